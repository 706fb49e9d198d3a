source flow/common.tcl

read_libraries
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

proc missing {object} {
  return [expr {$object eq "" || $object eq "NULL"}]
}

proc shape_via {shape} {
  set via [$shape getTechVia]
  if {[missing $via]} {
    set via [$shape getVia]
  }
  return $via
}

# nets of the change
set routed_list $::env(ECO_ROUTED_NETS)
set changed {}
set channel [open $::env(ECO_NETS)]
while {[gets $channel line] >= 0} {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {[missing $net]} {
    error "changed net $name is not in the design"
  }
  if {[$net isSpecial]} {
    error "changed net $name is a special net"
  }
  if {![missing [$net getWire]]} {
    puts "eco: $name still carries wiring, which is dropped"
    odb::dbWire_destroy [$net getWire]
  }
  dict set changed $name $net
}
close $channel
if {[dict size $changed] == 0} {
  error "$::env(ECO_NETS) names no net"
}
puts "eco: [dict size $changed] nets to route"

# pins that held wires shut in
# A spare's output has no net in the release, and its inputs only a short
# tie wire, so other nets' M2 wires may run over a pin on every track that
# could reach it. Held wiring never gives way, so the nets on those tracks
# are routed again with the change.
set tech [ord::get_db_tech]
set pin_layer [$tech findLayer M1]
set track_layer [$tech findLayer M2]
set half_cut [expr {[[$tech findLayer V1] getWidth] / 2}]
set reach [expr {[$track_layer getSpacing] + [$track_layer getArea] / [$track_layer getWidth] / 2}]
set track_ys [[$block findTrackGrid $track_layer] getGridY]
set entries {}
set candidates {}
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {$layer ne $pin_layer} {
        continue
      }
      set first [lsearch -integer -sorted -bisect $track_ys [expr {[$box yMin] + $half_cut - 1}]]
      foreach y [lrange $track_ys [expr {$first + 1}] end] {
        if {$y > [$box yMax] - $half_cut} {
          break
        }
        set entry [list $pin $y [expr {[$box xMin] + $half_cut}] [expr {[$box xMax] - $half_cut}]]
        dict lappend entries $y $entry
        dict lappend candidates $pin $entry
      }
    }
  }
}

set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set covers {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [missing [$net getWire]]} {
    continue
  }
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia] || [$shape getTechLayer] ne $track_layer} {
      continue
    }
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {![dict exists $entries $y]} {
      continue
    }
    set left [expr {[$shape xMin] - $reach}]
    set right [expr {[$shape xMax] + $reach}]
    foreach entry [dict get $entries $y] {
      lassign $entry pin y low high
      if {$left <= $high && $right >= $low} {
        dict lappend covers "$pin $y $low $high" [list $left $right [$net getName]]
      }
    }
  }
}

# a place is open where some stretch of a candidate track is not covered
proc open_place {entry spans} {
  lassign $entry pin y low high
  set reached $low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$left > $reached} {
      return 1
    }
    set reached [expr {max($reached, $right + 1)}]
  }
  return [expr {$reached <= $high}]
}

set freed {}
set shut 0
dict for {pin entries_of_pin} $candidates {
  set blockers {}
  set open 0
  foreach entry $entries_of_pin {
    set key [join $entry]
    set spans [expr {[dict exists $covers $key] ? [dict get $covers $key] : {}}]
    if {[open_place $entry $spans]} {
      set open 1
      break
    }
    foreach span $spans {
      lappend blockers [lindex $span 2]
    }
  }
  if {$open} {
    continue
  }
  incr shut
  foreach name [lsort -unique $blockers] {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK" || ![missing [$net getNonDefaultRule]]} {
      puts "eco: $pin is shut in by clock net $name, which stays"
      continue
    }
    dict set freed $name $net
  }
}
dict for {name net} $freed {
  odb::dbWire_destroy [$net getWire]
  dict set changed $name $net
}
puts "eco: $shut pins shut in by held wires, [dict size $freed] nets over them routed again: [dict keys $freed]"

# nets near the change
# Spare cells sit in tight clusters, and a change that uses many of them
# brings more pins to a cluster than the tracks left over it can reach. Nets
# with wiring within ECO_WINDOW um of a cell on a changed net are routed
# again with it (0, the default, keeps them all held).
set reach_microns 0
if {[info exists ::env(ECO_WINDOW)]} {
  set reach_microns $::env(ECO_WINDOW)
}
set window [expr {round($reach_microns * [$block getDbUnitsPerMicron])}]
set nearby {}
if {$window > 0} {
  set bucket [expr {2 * $window}]
  set windows {}
  dict for {name net} $changed {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set area [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
        [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
      lassign $area left bottom right top
      for {set i [expr {$left / $bucket}]} {$i <= $right / $bucket} {incr i} {
        for {set j [expr {$bottom / $bucket}]} {$j <= $top / $bucket} {incr j} {
          dict lappend windows "$i $j" $area
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [missing [$net getWire]]
        || [$net getSigType] eq "CLOCK" || ![missing [$net getNonDefaultRule]]} {
      continue
    }
    $walker begin [$net getWire]
    set near 0
    while {!$near && [$walker next $shape]} {
      set left [$shape xMin]
      set bottom [$shape yMin]
      set right [$shape xMax]
      set top [$shape yMax]
      for {set i [expr {$left / $bucket}]} {!$near && $i <= $right / $bucket} {incr i} {
        for {set j [expr {$bottom / $bucket}]} {!$near && $j <= $top / $bucket} {incr j} {
          if {![dict exists $windows "$i $j"]} {
            continue
          }
          foreach area [dict get $windows "$i $j"] {
            lassign $area x0 y0 x1 y1
            if {$left <= $x1 && $right >= $x0 && $bottom <= $y1 && $top >= $y0} {
              set near 1
              break
            }
          }
        }
      }
    }
    if {$near} {
      dict set nearby [$net getName] $net
    }
  }
  dict for {name net} $nearby {
    odb::dbWire_destroy [$net getWire]
    dict set changed $name $net
  }
}
puts "eco: [dict size $nearby] nets within $reach_microns um of the change routed again"

# every other net is held
# The router moves regular wires of other nets to make way, even fixed ones,
# so their shapes become special wiring, which it only keeps clear of. Nets
# without wiring turn special too, so that nothing but the change is routed.
# Wires of a non-default rule (the clock trunk) lose their wider spacing
# that way, so an obstruction over each one, widened by the difference, keeps
# new wires at that spacing until the router is done.
set held 0
set held_shapes 0
set keepouts {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {![missing $wire]} {
    set rule [$net getNonDefaultRule]
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special [shape_via $shape] $x $y NONE
      } else {
        set layer [$shape getTechLayer]
        odb::dbSBox_create $special $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        if {![missing $rule] && ![missing [$rule getLayerRule $layer]]} {
          set extra [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
          if {$extra > 0} {
            lappend keepouts [odb::dbObstruction_create $block $layer \
              [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
              [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}]]
          }
        }
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held with $held_shapes shapes, [llength $keepouts] keep-outs of non-default spacing"

# count and coordinate sum of all special shapes, before and after routing
proc special_signature {block} {
  set count 0
  set sum 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        incr count
        set sum [expr {$sum + [$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]}]
      }
    }
  }
  return [list $count $sum]
}
set signature [special_signature $block]

# route the change
set layers $::env(ECO_LAYERS)
set_routing_layers -signal $layers
set_net_routing -layers $layers [dict keys $changed]
global_route -congestion_report_file $reports/metal_eco_congestion.rpt
detailed_route -output_drc $reports/metal_eco_route_drc.rpt -no_timing

if {[special_signature $block] ne $signature} {
  error "the router changed held wiring"
}

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# checks of the routed change
# The held shapes are those of the edited layout, so the rule check of this
# design holds for the spliced one as well.
drt::check_drc -output_file $reports/metal_eco_drc.rpt
set category [$block findMarkerCategory DRC]
set violations [expr {[missing $category] ? 0 : [$category getMarkerCount]}]
set wiring_faults [check_wiring -verbose]

# figures of the change
set top [lindex [split $layers -] end]
set top_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
set unrouted {}
set outside {}
set wire_lengths {}
set via_counts {}
dict for {name net} $changed {
  set wire [$net getWire]
  if {[missing $wire]} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend unrouted $name
    }
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [shape_via $shape]
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          dict incr via_counts [[$box getTechLayer] getName]
        }
      }
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set long [expr {max([$shape getDX], [$shape getDY])}]
      set wide [expr {min([$shape getDX], [$shape getDY])}]
      dict incr wire_lengths [[$shape getTechLayer] getName] [expr {$long - $wide}]
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level > $top_level} {
      dict set outside $name 1
    }
  }
}

set units [$block getDbUnitsPerMicron]
set total 0
set by_layer {}
foreach layer [lsort [dict keys $wire_lengths]] {
  set microns [expr {double([dict get $wire_lengths $layer]) / $units}]
  set total [expr {$total + $microns}]
  lappend by_layer [format "%s %.1f" $layer $microns]
}
set lines [list \
  "changed nets [dict size $changed], of them [dict size $freed] from over shut pins and [dict size $nearby] near the change" \
  "held nets $held" \
  [format "wire length %.1f um" $total] \
  "wire length by layer (um) [join $by_layer {, }]" \
  "vias by cut layer [lsort -stride 2 -index 0 $via_counts]" \
  "routing violations $violations" \
  "wiring faults $wiring_faults" \
  "nets without wiring [llength $unrouted] $unrouted" \
  "nets above $top [dict size $outside] [dict keys $outside]"]
set figures [open $reports/metal_eco.txt w]
foreach line $lines {
  puts $figures $line
  puts "eco: $line"
}
close $figures

write_def $::env(ECO_ROUTED)
set channel [open $routed_list w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel

if {$violations > 0 || $wiring_faults > 0 || [llength $unrouted] > 0 || [dict size $outside] > 0} {
  error "the routed change is not clean, see $reports/metal_eco.txt"
}
