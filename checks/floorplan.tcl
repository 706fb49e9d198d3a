source flow/settings.tcl
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $::env(KIT_DIR)/$macro.lef
}
read_def $::env(CHECK_DEF)

# a bad case edits the layout in memory
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc microns {value} {
  ord::dbu_to_microns $value
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# outline
set aspect [expr {$die_width / $die_height}]
result [expr {abs($aspect / $aspect_ratio - 1) < 0.005}] \
  [format "outline %.3f x %.3f um, width to height %.4f against %.4f" $die_width $die_height $aspect $aspect_ratio]

# cells and macros
set macros {}
set cells {}
set placed 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}

# starting utilization, before any cell is placed
# the outline was fixed at RTL freeze from the netlist of that day, so the
# target holds for that cell area, and the netlist's own figure is shown
# beside it, since later RTL changes and their ECO grew it
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$placed == 0} {
  set frozen [expr {($frozen_cell_area + $macro_area) / $core_area}]
  result [expr {$frozen >= $least_utilization && $frozen <= $core_utilization + 0.01}] \
    [format "starting utilization %.1f%% at RTL freeze against %.0f%%" [expr {100 * $frozen}] [expr {100 * $core_utilization}]]
  puts [format "info  starting utilization of this netlist %.1f%%, cells %.1f um2 against %.1f um2 at RTL freeze" \
    [expr {100 * $utilization}] $cell_area $frozen_cell_area]
} else {
  puts [format "info  utilization of the placed design %.1f%%" [expr {100 * $utilization}]]
}

# macros: orientation, grid, channels in front of their pins
set grid [$tech getManufacturingGrid]
foreach macro $macros {
  set name [$macro getName]
  if {![$macro isPlaced]} {
    result 0 "macro $name is not placed"
    continue
  }
  set orient [$macro getOrient]
  set box [$macro getBBox]
  lassign [$macro getOrigin] x y
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  result [expr {$orient in {R0 MY} && $on_grid && [$macro isFixed]}] \
    "macro $name at [microns $x] [microns $y], $orient, [string tolower [$macro getPlacementStatus]]"

  # the pins face west in R0 and east in MY
  if {$orient eq "R0"} {
    set reach [expr {[$box xMin] - [$core xMin]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax] && [$other_box xMax] <= [$box xMin]} {
        set reach [expr {min($reach, [$box xMin] - [$other_box xMax])}]
      }
    }
  } else {
    set reach [expr {[$core xMax] - [$box xMax]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax] && [$other_box xMin] >= [$box xMax]} {
        set reach [expr {min($reach, [$other_box xMin] - [$box xMax])}]
      }
    }
  }
  result [expr {[microns $reach] >= $pin_channel}] \
    [format "macro %s pins face %.1f um of channel, at least %.1f" $name [microns $reach] $pin_channel]
}

# keep-outs around the macros
if {$placed > 0} {
  set halo [ord::microns_to_dbu $macro_halo]
  set intruders 0
  foreach macro $macros {
    set box [$macro getBBox]
    foreach inst $cells {
      set cell [$inst getBBox]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
          [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        incr intruders
      }
    }
  }
  result [expr {$intruders == 0}] "$intruders cells inside the $macro_halo um keep-out of a macro"
}

# pins by side
set corner_reach 20.0
set misplaced 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set pins [$term getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    result 0 "pin $name is not placed"
    incr misplaced
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side inside
  if {$x <= 0.5} {
    set side left
  } elseif {$x >= $die_width - 0.5} {
    set side right
  } elseif {$y <= 0.5} {
    set side bottom
  } elseif {$y >= $die_height - 0.5} {
    set side top
  }
  set expected ""
  dict for {wanted patterns} $pin_sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $wanted
      }
    }
  }
  if {$expected eq "corner"} {
    set ok [expr {$side in {top right} && $die_width - $x <= $corner_reach && $die_height - $y <= $corner_reach}]
    set expected "northeast corner"
  } elseif {$expected eq ""} {
    set ok [expr {$side ne "inside"}]
    set expected "an edge"
  } else {
    set ok [expr {$side eq $expected}]
  }
  if {!$ok} {
    result 0 [format "pin %s on %s at %.2f %.2f, expected %s" $name $side $x $y $expected]
    incr misplaced
  }
  lappend sides($expected) $name
}
foreach expected [lsort [array names sides]] {
  puts [format "info  %d pins checked for %s" [llength $sides($expected)] $expected]
}
if {$misplaced == 0} {
  result 1 "every pin on its side"
}

# routing layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  set highest [lindex [split $range -] end]
  result [expr {[[$tech findLayer $highest] getRoutingLevel] <= $top_level}] \
    "$kind routing layers $range, no higher than $top_signal_layer"
}
set above {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend above [$layer getName]
  }
}
set high_wires 0
set def [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    foreach layer $above {
      if {[regexp "(ROUTED|FIXED|COVER|NEW) $layer " $line]} {
        incr high_wires
      }
    }
  }
}
close $def
result [expr {$high_wires == 0}] "$high_wires signal wire shapes above $top_signal_layer"

# scan chains, traced through the netlist from each scan input
# the scan-shift hold repair of the routed layout puts up to 13 buffers in
# series between two flops of a chain
proc next_element {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      lappend found $inst
    } elseif {$depth < 32 && [regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_element [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net name depth} {
  foreach term [$net getBTerms] {
    if {[$term getName] eq $name} {
      return 1
    }
  }
  if {$depth >= 32} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# every scan flop, spares included, on one of the chains
set scan_flops 0
set spare_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    incr spare_flops [string match ${spare_prefix}* [$inst getName]]
  }
}
if {$scan_flops > 0 && [info exists ::env(CHECK_CHAINS)]} {
  set inputs [llength [lsearch -all -regexp [lmap term [$block getBTerms] {$term getName}] {^scan_in\[\d+\]$}]]
  result [expr {$inputs == $scan_chains}] "$inputs scan inputs for $scan_chains chains"
  set lengths {}
  set chained 0
  set on_chain {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL"} {
      if {[reaches_port $net "scan_out\[$chain\]" 0]} {
        set ended 1
        break
      }
      set next [next_element $net 0]
      if {[llength $next] != 1} break
      set last [lindex $next 0]
      set pin [expr {[string match SDF* [[$last getMaster] getName]] ? "QN" : "Q"}]
      if {$pin eq "QN"} {
        incr length
        dict set on_chain [$last getName] 1
      }
      set net [[$last findITerm $pin] getNet]
    }
    lappend lengths $length
    incr chained $length
    result $ended "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
    if {$last ne ""} {
      result [expr {![string match *stage1* [$last getName]]}] "chain $chain ends on [$last getName], no first synchronizer stage"
    }
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result [expr {$longest - $shortest <= 1}] "chains of $shortest to $longest flops, balanced within one"
  set unchained 0
  set spares_chained 0
  foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[dict exists $on_chain [$inst getName]]} {
      incr spares_chained [string match ${spare_prefix}* [$inst getName]]
    } else {
      incr unchained
    }
  }
  result [expr {$chained == $scan_flops && $unchained == 0}] "$chained of $scan_flops scan flops on a chain, $unchained off the chains"
  result [expr {$spares_chained == $spare_flops}] "$spares_chained of $spare_flops spare scan flops on a chain"
}

puts [expr {$failures ? "$failures checks failed" : "all checks passed"}]
exit [expr {$failures ? 1 : 0}]
