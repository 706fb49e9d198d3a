# census of the hold buffers of a routed layout
# every buffer that hold repair added is followed through the buffers after
# it to the pins that it delays, and each pin is judged by the timer in the
# mode given: its hold and setup slack, and whether any hold check reaches it
# there. The classes are made from these lines by checks/hold_census.py.
#
# CENSUS_DEF       routed layout
# CENSUS_MODE      func or shift, with the sign-off constraints of that mode
# CENSUS_SPEF_SS, CENSUS_SPEF_FF   extracted parasitics of the two corners
# CENSUS_OUT       lines written: buffer, endpoint and register records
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
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_{211120,220122,220123}.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_def $::env(CENSUS_DEF)
read_spef -corner slow $::env(CENSUS_SPEF_SS)
read_spef -corner fast $::env(CENSUS_SPEF_FF)

# port budgets follow the routed tree, as in sign-off
set ::clock_tree_built 1
set mode $::env(CENSUS_MODE)
if {$mode eq "func"} {
  read_sdc constraints/func_case.sdc
  read_sdc constraints/func.sdc
} elseif {$mode eq "shift"} {
  read_sdc constraints/shift.sdc
} else {
  puts "FAIL unknown mode $mode"
  exit 1
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out [open $::env(CENSUS_OUT) w]

proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# pins that a buffer delays: the loads after it and after every buffer that
# follows it
proc endpoints_after {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set output [output_of $current]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    foreach term [$net getBTerms] {
      lappend found "port:[$term getName]"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend queue $load
      } else {
        lappend found [pin_name $iterm]
      }
    }
  }
  return $found
}

# the first pin before a buffer that is not itself a buffer's
proc source_before {inst} {
  set current $inst
  for {set depth 0} {$depth < 200} {incr depth} {
    set input [input_of $current]
    if {$input eq "" || [$input getNet] eq "NULL"} { return "none" }
    set net [$input getNet]
    foreach term [$net getBTerms] {
      return "port:[$term getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "none" }
    if {![is_buffer [$driver getInst]]} { return [pin_name $driver] }
    set current [$driver getInst]
  }
  return "none"
}

proc slack_text {value} {
  if {abs($value) > 1e10} { return "none" }
  return [format %.2f $value]
}

# the worst path through a pin, as its endpoint and slack in ps
proc worst_through {pin delay} {
  set ends [find_timing_paths -path_delay $delay -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {none none}
  }
  set end [lindex $ends 0]
  return [list [get_full_name [$end pin]] [format %.2f [expr {[$end slack] * 1e12}]]]
}

# hold buffers: the buffers that hold repair named, each checked to be a
# buffer; a name of the hold repair on another cell fails the census
set endpoints {}
set buffers 0
set limit [expr {[info exists ::env(CENSUS_LIMIT)] ? $::env(CENSUS_LIMIT) : 0}]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  if {![is_buffer $inst]} {
    puts "FAIL [$inst getName] is named by hold repair but is a [[$inst getMaster] getName]"
    exit 1
  }
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6 / 1e0}]
  set ends [lsort -unique [endpoints_after $inst]]
  set output [get_pins [$inst getName]/Y]
  set hold_slack [slack_text [get_property $output slack_min]]
  set setup_slack [slack_text [get_property $output slack_max]]

  # a buffer ahead of a gate protects the register or macro pin that the
  # worst hold path through it reaches
  set hold_end none
  if {[lsearch -regexp $ends {/(D|SI|SE|ENA|[a-z_]+\[[0-9]+\]|[a-z_]+)$}] < 0 || [lsearch -regexp $ends {/(A|A[0-9]|B|B[0-9]|C|C[0-9])$}] >= 0} {
    lassign [worst_through $output min] hold_end
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron] * [$block getDbUnitsPerMicron])}]
  puts $out [join [list buffer [$inst getName] [$master getName] [format %.5f $area] [source_before $inst] [join $ends ,] \
    $hold_slack $setup_slack $hold_end] \t]
  foreach end $ends { dict set endpoints $end 1 }
  incr buffers
  if {$limit && $buffers >= $limit} break
}

# registers of each clock
foreach clock {clk reg_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    puts $out "register\t[get_full_name $cell]\t$clock"
  }
}


foreach end [dict keys $endpoints] {
  if {[string match port:* $end]} {
    set pin [get_ports [string range $end 5 end]]
  } else {
    set pin [get_pins $end]
  }
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  puts $out "endpoint\t$end\t[slack_text $hold]\t[slack_text $setup]"
}
close $out
puts "census: $buffers hold buffers, [dict size $endpoints] pins after them, mode $mode"
