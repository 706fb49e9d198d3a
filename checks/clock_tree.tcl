proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set platform [setting PLATFORM_DIR]
set def_file [setting CHECK_DEF]
set corner [setting CHECK_CORNER slow]
set mode [setting CHECK_MODE func]
set sdc_files [setting CHECK_SDC]
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}

# insertion and skew in ps
set limits {
  clk {insertion 380 skew 60}
  reg_clk {insertion 380 skew 60}
}

# release 1.5 keeps at least release 1.4's margin at SS (run record of
# release 1.5, section Plan)
set goals {
  slow {clk {insertion 366.5 skew 52.1}}
}

foreach file [concat $def_file $sdc_files] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  error "corner '$corner' is not slow, typical or fast"
}
set process [dict get {slow SS typical TT fast FF} $corner]

# libraries of one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# the flow's own copies of the macro abstracts, where it made them
set macro_lefs [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$platform/lef"}]
foreach macro $macro_masters {
  read_lef $macro_lefs/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_{211120,220122,220123}.lib*]] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $def_file

# clock-path slew limits
# set_max_transition keeps no limit that a script can read back, so the
# clock-path values are noted on their way into the timer
set slew_limits {}
rename set_max_transition timer_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
    foreach clock [get_clocks [lindex $args end]] {
      dict set ::slew_limits [get_name $clock] $value
    }
  }
  timer_set_max_transition {*}$args
}

# OpenSTA passes no rising edge through a clock gate whose enable is held at
# 1, so a case value of 1 is left out. The gates' clock arcs do not depend
# on that value.
set lifted {}
rename set_case_analysis timer_set_case_analysis
proc set_case_analysis {value objects} {
  if {$value in {1 one}} {
    lappend ::lifted {*}[lmap object $objects {get_full_name $object}]
    return
  }
  timer_set_case_analysis $value $objects
}

# the port budgets take no part here, so the constraints are read as before
# the tree and the clocks are propagated afterwards
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]

source checks/parasitics.tcl

puts "clock tree of $def_file"
puts "corner $corner ($process), mode $mode, parasitics $parasitics"
puts "[llength $unannotated] drivers have no parasitics"
puts "latencies are late rising arrivals with the constraints' derates"
if {[llength $lifted]} {
  puts "case value 1 left out on [join $lifted {, }]"
}

# sinks of each clock
# register clock pins come from the timer, less those of clock gates, and
# macros count every clock pin that their views name
proc drives_clock {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

set macro_pins {}
foreach master $macro_masters {
  foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property [$pin liberty_port] is_clock]} {
        lappend macro_pins $pin
      }
    }
  }
}
if {[llength $macro_pins] == 0} {
  error "no macro clock pins found"
}

# the tree of each clock, from its port through every cell that passes it on
proc tree_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  set nets {}
  foreach source [get_property [get_clocks $clock] sources] {
    set term [$block findBTerm [get_full_name $source]]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      lappend nets [get_nets [[$term getNet] getName]]
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        dict set pins [get_full_name $load] $load
        set inst [$load instance]
        if {![drives_clock $inst]} continue
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          if {![dict exists $pins [get_full_name $output]]} {
            dict set pins [get_full_name $output] $output
            lappend next [get_nets -of_objects $output]
          }
        }
      }
    }
    set nets $next
  }
  return $pins
}

set failed 0
set clocked {}
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![drives_clock [$pin instance]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set macro_sinks 0
  foreach pin $macro_pins {
    if {$clock in [lmap object [get_property $pin clocks] {get_name $object}]} {
      dict set sinks [get_full_name $pin] $pin
      incr macro_sinks
    }
  }

  set arrivals {}
  set missing 0
  dict for {name pin} $sinks {
    dict set clocked $name 1
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e9} {
      incr missing
      continue
    }
    lappend arrivals [list $arrival $name]
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL $clock: no sink has an arrival"
    incr failed
    continue
  }
  if {$missing} {
    puts "FAIL $clock: $missing sinks have no arrival"
    incr failed
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set figures [dict create insertion $latest mean [expr {$sum / [llength $arrivals]}] skew [expr {$latest - $earliest}]]

  puts [format "%s: %d sinks, %d of them macro clock pins" $clock [llength $arrivals] $macro_sinks]
  puts [format "  earliest  %7.1f ps at %s" $earliest $earliest_pin]
  puts [format "  latest    %7.1f ps at %s" $latest $latest_pin]
  dict for {name value} $figures {
    if {[dict exists $limits $clock $name]} {
      set limit [dict get $limits $clock $name]
      set verdict [expr {$value > $limit ? "FAIL" : "pass"}]
      if {$value > $limit} {
        incr failed
      }
      puts [format "  %-9s %7.1f ps  limit %d ps  %s" $name $value $limit $verdict]
      if {[dict exists $goals $corner $clock $name]} {
        set goal [dict get $goals $corner $clock $name]
        if {$value > $goal} {
          incr failed
        }
        puts [format "  %-9s %7.1f ps  goal %.1f ps  %s" $name $value $goal [expr {$value > $goal ? "FAIL" : "pass"}]]
      }
    } else {
      puts [format "  %-9s %7.1f ps" $name $value]
    }
  }

  # slew at every pin of the tree
  set tree [tree_pins $clock]
  set worst 0.0
  set worst_pin ""
  set over 0
  set limit [expr {[dict exists $slew_limits $clock] ? [dict get $slew_limits $clock] : ""}]
  dict for {name pin} $tree {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
    }
  }
  set bare {}
  foreach pin $unannotated {
    if {[dict exists $tree $pin]} {
      lappend bare $pin
    }
  }
  if {[llength $bare]} {
    puts "FAIL $clock: [llength $bare] tree nets have no parasitics, driven by [lrange $bare 0 4]"
    incr failed
  }
  if {[dict size $tree] == 0} {
    puts "FAIL $clock: no tree found from its source"
    incr failed
  } elseif {$limit eq ""} {
    puts [format "  slew      %7.1f ps at %s, over %d tree pins (no clock-path limit set)" $worst $worst_pin [dict size $tree]]
  } else {
    set verdict [expr {$over ? "FAIL" : "pass"}]
    if {$over} {
      incr failed
    }
    puts [format "  slew      %7.1f ps  limit %s ps  %s (at %s, %d of %d tree pins over)" \
      $worst $limit $verdict $worst_pin $over [dict size $tree]]
  }
}

# every register and macro clock pin must belong to a clock
set loose 0
foreach pin [concat [all_registers -clock_pins] $macro_pins] {
  if {[dict exists $clocked [get_full_name $pin]] || [drives_clock [$pin instance]]} continue
  if {$loose < 5} {
    puts "  unclocked: [get_full_name $pin]"
  }
  incr loose
}
if {$loose} {
  puts "FAIL $loose register or macro clock pins have no clock"
  incr failed
}

if {$failed} {
  puts "clock tree: FAIL ($failed misses)"
  exit 1
}
puts "clock tree: pass"
