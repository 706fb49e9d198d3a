source flow/settings.tcl
source tools/hold_repair.tcl

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}

# slow corner alone before the clock tree, slow and fast after it
proc read_libraries {{corners slow}} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $::env(KIT_DIR)/$macro.lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set process [dict get {slow SS fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
      foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_{211120,220122,220123}.lib*]] {
        read_liberty {*}$option $lib
      }
    }
    foreach macro $macro_masters {
      read_liberty {*}$option $platform/lib/NLDM/$macro.lib
    }
  }
}

# port budgets follow the tree once it is built
proc read_constraints {} {
  global platform
  read_sdc $::env(SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl

  # clock wires are estimated on M5, which the trunk and the upper tree use,
  # in place of the platform's average clock wire; the hook then has the
  # estimates follow the extraction rules where the router can
  set_wire_rc -clock -layer M5
  source tools/estimates.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* ICG*DC_*}
}

proc open_stage {name {corners slow}} {
  global build
  read_libraries $corners
  read_db $build/$name.odb
  read_constraints
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

# spread of the late arrivals at the flops and SRAMs of the core clock
proc report_clock_spread {file} {
  set late {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match ICG* [get_property [$pin instance] ref_name]]} {
      lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
  }
  set late [lsort -real -index 0 $late]
  lassign [lindex $late 0] earliest earliest_pin
  lassign [lindex $late end] latest latest_pin
  set channel [open $file a]
  puts $channel [format "clk late arrivals at %d flop and SRAM clock pins: %.1f ps at %s to %.1f ps at %s, spread %.1f ps" \
    [llength $late] $earliest $earliest_pin $latest $latest_pin [expr {$latest - $earliest}]]
  close $channel
}
