source flow/settings.tcl
set platform $::env(PLATFORM_DIR)

set failures 0
set pending {}

# the mode whose constraints are read; the layout itself is judged in the
# functional run alone
set mode func
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
}
set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
set pending_used {}

# project rows of the pending list: a key without a colon, then the reason
if {[file readable $::env(CHECK_PENDING)]} {
  set file [open $::env(CHECK_PENDING)]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set key [lindex [split $line] 0]
    if {[string first : $key] < 0} {
      dict set pending $key [string trim [string range $line [string length $key] end]]
    }
  }
  close $file
}

proc result {key ok text} {
  global failures pending pending_used
  if {$ok} {
    puts "ok    $text"
  } elseif {[dict exists $pending $key]} {
    puts "open  $text ($key is pending: [dict get $pending $key])"
    lappend pending_used $key
  } else {
    puts "FAIL  $text ($key)"
    incr failures
  }
}

proc readable {key path what} {
  if {$path eq "" || ![file readable $path]} {
    result $key 0 "cannot read $what '$path'"
    return 0
  }
  return 1
}

proc microns {value} {
  ord::dbu_to_microns $value
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $::env(KIT_DIR)/$macro.lef
}

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_{211120,220122,220123}.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

if {![readable flow_unrouted $::env(CHECK_DEF) "the routed layout"]} {
  puts "$failures checks failed"
  exit 1
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# parasitics of the routed wires, at both corners
set annotated 0
if {[readable flow_setup_slack $::env(CHECK_SPEF) "parasitics"]} {
  read_spef -corner slow $::env(CHECK_SPEF)
  read_spef -corner fast $::env(CHECK_SPEF)
  set annotated 1
}

# constraints, with every name that matches nothing caught on its way to the log
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_logged
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched $message
  }
  ::sta::sta_warn_logged $id $message
}
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  if {[readable flow_unmatched$suffix $sdc "constraints"]} {
    read_sdc $sdc
  }
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_logged ::sta::sta_warn
set_propagated_clock [all_clocks]

result flow_unmatched$suffix [expr {[llength $unmatched] == 0}] \
  "$mode: [llength $unmatched] constraint names match nothing [lrange $unmatched 0 4]"

if {$mode eq "func"} {

  # endpoints and registers without a constraint; in shift, scan_en at 1
  # leaves the D pins and the macro inputs untimed by design
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
  set listed {}
  set heading ""
  foreach line [split $report \n] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> - heading]} continue
    if {$heading ne "" && [regexp {^\s+(\S+)} $line -> name]} {
      dict lappend listed $heading $name
    }
  }
  set loose 0
  dict for {heading names} $listed {
    incr loose [llength $names]
    puts "      $heading: [lrange $names 0 9]"
  }
  result flow_unconstrained [expr {$loose == 0}] "$loose unconstrained endpoints or unclocked registers"

  # macros: placed on the grid, in the core, in their orientation family, apart
  set core [$block getCoreArea]
  set grid [$tech getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set illegal {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    lassign [$macro getOrigin] x y
    if {![$macro isPlaced]} {
      lappend illegal "$name not placed"
      continue
    }
    if {[$macro getOrient] ni {R0 MY}} {
      lappend illegal "$name in [$macro getOrient]"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend illegal "$name off the [microns $grid] um grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal "$name outside the core"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set one [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set other [[lindex $macros $j] getBBox]
      if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
        lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  foreach line [lrange $illegal 0 9] {
    puts "      $line"
  }
  result flow_macros [expr {[llength $macros] > 0 && [llength $illegal] == 0}] \
    "[llength $illegal] faults in the placement of [llength $macros] macros"

  # supplies: every supply pin on a net of its kind
  set loose_pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend loose_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach line [lrange $loose_pins 0 9] {
    puts "      $line"
  }
  result flow_supply [expr {[llength $loose_pins] == 0}] "[llength $loose_pins] supply pins without their supply"

  # the grid itself is checked where it is built, so here each supply net
  # needs only its straps and its block pins
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set ok [expr {$net ne "NULL" && [$net isSpecial] && [llength [$net getSWires]] > 0 && [llength [$net getBTerms]] > 0}]
    result flow_supply $ok "supply net $supply with straps and block pins"
  }

  # signal nets without wires
  set unrouted {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    } else {
      incr routed
    }
  }
  result flow_unrouted [expr {[llength $unrouted] == 0}] \
    "[llength $unrouted] nets without wires, $routed routed [lrange $unrouted 0 4]"

  # opens, by the router's own trace of the metal
  if {[readable flow_unrouted $::env(CHECK_WIRING) "the wiring report"]} {
    set file [open $::env(CHECK_WIRING)]
    set text [read $file]
    close $file
    if {[regexp {wiring faults (\d+)} $text -> faults]} {
      result flow_unrouted [expr {$faults == 0}] "$faults opens, dead ends or loops in the wiring"
    } else {
      result flow_unrouted 0 "no fault count in $::env(CHECK_WIRING)"
    }
  }

  # violations that the router left
  if {[readable flow_router_drc $::env(CHECK_DRC) "the router's violation report"]} {
    set file [open $::env(CHECK_DRC)]
    set text [read $file]
    close $file
    set markers [regexp -all -line {^\s*violation type:} $text]
    if {$markers == 0 && [string trim $text] ne ""} {
      result flow_router_drc 0 "cannot read the violations in $::env(CHECK_DRC)"
    } else {
      result flow_router_drc [expr {$markers == 0}] "$markers violations left by the router"
    }
  }
}

# slack on the extracted wires, both corners
if {$annotated} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  result flow_setup_slack$suffix [expr {$setup >= 0}] [format "%s: worst setup slack %.1f ps, total %.1f ps" $mode $setup [total_negative_slack -max]]
  result flow_hold_slack$suffix [expr {$hold >= 0}] [format "%s: worst hold slack %.1f ps" $mode $hold]
  if {$setup < 0} {
    report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 1
  }
  if {$hold < 0} {
    report_checks -path_delay min -group_path_count 1 -digits 1
  }
} else {
  result flow_hold_slack$suffix 0 "$mode: hold not judged without parasitics"
}

# pending rows that nothing needs now
dict for {key reason} $pending {
  set own [expr {$suffix eq "" ? ![string match *_shift $key] : [string match *$suffix $key]}]
  if {[string match flow_* $key] && $own && $key ni $pending_used} {
    puts "note  $key is pending but passes: take it off the list"
  }
}

puts [expr {$failures ? "$failures checks failed" : "all checks passed"}]
exit [expr {$failures ? 1 : 0}]
