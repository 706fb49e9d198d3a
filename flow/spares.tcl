set db [ord::get_db]
set block [ord::get_db_block]
set pitch [ord::microns_to_dbu $spare_pitch]
set core [$block getCoreArea]

# keep-outs of the macros, wider than their halo so that no cluster sits in
# the congested pin channel of a bucket table
set halo [ord::microns_to_dbu $spare_macro_clearance]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc in_keepout {x y} {
  global keepouts
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|DLL|DHL|TIE|TAPCELL)} [$master getName]]}
}

# combinational fan-in of a pin, to the given number of gate levels
proc fan_in {iterm depth} {
  upvar cone cone
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} return
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    set driver [$other getInst]
    if {![is_logic $driver] || [dict exists $cone [$driver getName]]} continue
    dict set cone [$driver getName] [centre $driver]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        fan_in $input [expr {$depth - 1}]
      }
    }
  }
}

# late logic of each lane, found by its ends
# the database escapes the brackets of bus bits in names, and the patterns
# are matched against the plain name
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

set cones {}
foreach {group query} $spare_groups {
  lassign $query kind pattern pins depth
  foreach inst [$block getInsts] {
    set ends {}
    if {$kind eq "pins"} {
      if {![regexp {^u_lane_(\d+)\.(.*)$} [plain_name $inst] -> lane local] || ![string match $pattern $local]} continue
      set anchor $inst
      foreach iterm [$inst getITerms] {
        if {[string match $pins [[$iterm getMTerm] getName]]} {
          lappend ends $iterm
        }
      }
    } else {
      # a clock gate belongs to the lane of the registers that it clocks
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set clocked [[$inst findITerm GCLK] getNet]
      if {$clocked eq "NULL"} continue
      set lane ""
      foreach load [$clocked getITerms] {
        if {[regexp {^u_lane_(\d+)\.(.*)$} [plain_name [$load getInst]] -> number local] && [string match $pattern $local]} {
          set lane $number
          break
        }
      }
      if {$lane eq ""} continue
      set anchor $inst
      lappend ends [$inst findITerm $pins]
    }
    if {[llength $ends] == 0} continue
    set cone [expr {[dict exists $cones $lane $group] ? [dict get $cones $lane $group] : {}}]
    dict set cone [$anchor getName] [centre $anchor]
    foreach iterm $ends {
      fan_in $iterm $depth
    }
    dict set cones $lane $group $cone
  }
}
foreach lane [dict keys $cones] {
  foreach {group query} $spare_groups {
    if {![dict exists $cones $lane $group]} {
      error "lane $lane has no ends for the $group spares ($query)"
    }
  }
}

# cluster points: the cells of each cone are counted on a grid at the
# pitch, and the fullest squares outside the keep-outs take a cluster at the
# mean of their cells
proc cluster_points {cone clusters} {
  global pitch core
  set squares {}
  dict for {name place} $cone {
    lassign $place x y
    set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
    dict lappend squares $key $place
  }
  set ranked {}
  dict for {key places} $squares {
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    set count [llength $places]
    lappend ranked [list $count [expr {$x / $count}] [expr {$y / $count}]]
  }
  set points {}
  foreach square [lsort -integer -decreasing -index 0 $ranked] {
    lassign $square count x y
    if {![in_keepout $x $y]} {
      lappend points [list $x $y]
    }
    if {[llength $points] == $clusters} break
  }
  return $points
}

# legal start, so that the moves counted below are the insertion's own
detailed_placement
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before [$inst getName] [$inst getLocation]
  }
}

# clusters
# a tie cell of the cluster's own holds every input low; the spare flops
# take the core clock's root net, so that the tree builder clocks them from
# a leaf near the cluster, and the scan enable, so that the stitch puts them
# on the chains
set tie_master [$db findMaster $spare_tie]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set gap [expr {2 * $spare_padding * [$site getWidth]}]
set row_width [ord::microns_to_dbu 3.0]
set spares 0
set ties 0
set untouched {}
foreach lane [lsort -integer [dict keys $cones]] {
  foreach {group query} $spare_groups {
    set count 0
    foreach {name number} [set spare_${group}_cells] {
      incr count $number
    }
    set cone [dict get $cones $lane $group]
    set wanted [expr {max(1, ($count + $spare_cluster_size - 1) / $spare_cluster_size)}]
    set points [cluster_points $cone $wanted]
    set clusters [llength $points]
    if {$clusters == 0} {
      error "no free cluster point beside the $group logic of lane $lane"
    }

    # each kind starts in a later cluster than the one before, so that the
    # few flops and tie cells do not gather in the first clusters
    set members {}
    set offset 0
    foreach {name number} [set spare_${group}_cells] {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "no master $name"
      }
      for {set index 0} {$index < $number} {incr index} {
        dict lappend members [expr {($index * $clusters / $number + $offset) % $clusters}] $master
      }
      incr offset [expr {max(1, $clusters / 7)}]
    }

    for {set cluster 0} {$cluster < $clusters} {incr cluster} {
      lassign [lindex $points $cluster] x y
      set stem ${spare_prefix}${lane}_${group}_$cluster
      set left [expr {$x - $row_width / 2}]
      set tie [odb::dbInst_create $block $tie_master ${stem}_tie]
      $tie setLocation $left $y
      $tie setPlacementStatus PLACED
      set low [odb::dbNet_create $block ${stem}_low]
      [$tie getFirstOutput] connect $low
      lappend untouched $tie $low
      incr ties

      set column [expr {$left + [$tie_master getWidth] + $gap}]
      set row $y
      set number 0
      foreach master [expr {[dict exists $members $cluster] ? [dict get $members $cluster] : {}}] {
        if {$column + [$master getWidth] > $left + $row_width} {
          set column $left
          set row [expr {$row + $row_height}]
        }
        set inst [odb::dbInst_create $block $master ${stem}_$number]
        $inst setLocation $column $row
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] ne "INPUT"} continue
          if {[$mterm getSigType] eq "CLOCK"} {
            $iterm connect $clock_net
          } elseif {[$mterm getName] eq "SE"} {
            $iterm connect $scan_enable
          } elseif {[$mterm getName] ne "SI"} {
            $iterm connect $low
          }
        }
        # the stitch must still connect SI and QN of a flop
        if {![string match SDF* [$master getName]]} {
          lappend untouched $inst
        }
        set column [expr {$column + [$master getWidth] + $gap}]
        incr number
        incr spares
      }
    }
    puts [format "spares lane %s %s: %d clusters at %.1f um beside %d cells of its logic" \
      $lane $group $clusters $spare_pitch [dict size $cone]]
  }
}
global_connect

# empty sites beside every spare keep its pins open to the router
set_placement_padding -instances [get_cells ${spare_prefix}*] -left $spare_padding -right $spare_padding
detailed_placement
check_placement -verbose

# the spares stay where they are, and out of timing repair
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
foreach object $untouched {
  $object setDoNotTouch 1
}

# the padding lasts only for this session, so a one-site placement blockage
# on each side keeps the room through the legalizing of later stages
set site_width [$site getWidth]
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $spare_padding * $site_width}] [$box yMin] [$box xMin] [$box yMax]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $spare_padding * $site_width}] [$box yMax]
}

# moves of the other cells
set moved 0
set farthest 0
set farthest_name ""
dict for {name location} $before {
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$distance > 0} {
    incr moved
  }
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name $name
  }
}
puts [format "spares: %d cells and %d tie cells inserted, %d of %d other cells moved, at most %.2f um (%s)" \
  $spares $ties $moved [dict size $before] [ord::dbu_to_microns $farthest] $farthest_name]
