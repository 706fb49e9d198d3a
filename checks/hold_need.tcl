# hold need of a synthesized netlist before layout
# ideal clocks and no wires, so this counts the ends that the netlist alone
# leaves below the hold margin at FF, and the buffers that their deficits
# take at the delay of one BUFx2; scan links are not stitched yet
#
# NEED_NETLIST   synthesized netlist
# NEED_MODE      func or shift
# NEED_OUT       one line an end below the margin: pin, class, slack in ps
source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $::env(KIT_DIR)/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_{211120,220122,220123}.lib*]] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(NEED_NETLIST)
link_design pacer

set ::clock_tree_built 0
set mode $::env(NEED_MODE)
if {$mode eq "func"} {
  read_sdc constraints/func_case.sdc
  read_sdc constraints/func.sdc
} elseif {$mode eq "shift"} {
  read_sdc constraints/shift.sdc
} else {
  puts "FAIL unknown mode $mode"
  exit 1
}

# ends below the margin
set buffer_delay 10.0
set out [open $::env(NEED_OUT) w]
set ends 0
set buffers 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[string match *u_macro/* $pin]} {
    set class sram
  } elseif {[string match */D $pin]} {
    set class register
  } else {
    set class other
  }
  set need [expr {int(ceil(($hold_margin - $slack) / $buffer_delay))}]
  puts $out [format "%s\t%s\t%.1f\t%d" $pin $class $slack $need]
  incr ends
  incr buffers $need
}
close $out
puts "hold_need: $mode: $ends ends below $hold_margin ps, about $buffers buffers of $buffer_delay ps"
