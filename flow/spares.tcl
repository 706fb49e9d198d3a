set db [ord::get_db]
set block [ord::get_db_block]
set pitch [ord::microns_to_dbu $spare_pitch]

# keep-outs of the macros
set halo [ord::microns_to_dbu $macro_halo]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# register boxes of each lane
set groups {engine scrub}
set boxes {}
foreach inst [$block getInsts] {
  if {![regexp {^u_lane_(\d+)\.(.*)$} [$inst getName] -> lane local]} continue
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  foreach group $groups {
    foreach pattern [set spare_${group}_registers] {
      if {![string match $pattern $local]} continue
      if {[dict exists $boxes $lane $group]} {
        lassign [dict get $boxes $lane $group] left bottom right top
        dict set boxes $lane $group [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] \
          [expr {max($right, $x)}] [expr {max($top, $y)}]]
      } else {
        dict set boxes $lane $group [list $x $y $x $y]
      }
    }
  }
}
foreach lane [dict keys $boxes] {
  foreach group $groups {
    if {![dict exists $boxes $lane $group]} {
      error "lane $lane has no registers matching [set spare_${group}_registers]"
    }
  }
}

# grid at the pitch, centred on the box, without points on a macro or its halo
proc cluster_points {box} {
  global pitch keepouts
  lassign $box left bottom right top
  set columns [expr {int(ceil(double($right - $left) / $pitch))}]
  set rows [expr {int(ceil(double($top - $bottom) / $pitch))}]
  set columns [expr {max($columns, 1)}]
  set rows [expr {max($rows, 1)}]
  set x0 [expr {($left + $right - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {($bottom + $top - ($rows - 1) * $pitch) / 2}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + $column * $pitch}]
      set y [expr {$y0 + $row * $pitch}]
      set free 1
      foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x >= $kx0 && $x <= $kx1 && $y >= $ky0 && $y <= $ky1} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend points [list $x $y]
      }
    }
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
# a tie cell of the cluster's own holds every input low, and the spare
# flops take the core clock's root net, so that the tree builder clocks
# them from a leaf near the cluster
set tie_master [$db findMaster $spare_tie]
set clock_net [[$block findBTerm clk] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width [ord::microns_to_dbu 3.0]
set spares 0
set ties 0
set untouched {}
foreach lane [lsort -integer [dict keys $boxes]] {
  foreach group $groups {
    set box [dict get $boxes $lane $group]
    set points [cluster_points $box]
    set clusters [llength $points]
    if {$clusters == 0} {
      error "no free cluster point over the $group registers of lane $lane"
    }

    # each kind starts in a later cluster than the one before, so that the
    # few flops and tie cells do not gather in the first clusters
    set members {}
    set offset 0
    foreach {name count} [set spare_${group}_cells] {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "no master $name"
      }
      for {set index 0} {$index < $count} {incr index} {
        dict lappend members [expr {($index * $clusters / $count + $offset) % $clusters}] $master
      }
      incr offset [expr {max(1, $clusters / 7)}]
    }

    set cells 0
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

      set column [expr {$left + [$tie_master getWidth]}]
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
          } else {
            $iterm connect $low
          }
        }
        lappend untouched $inst
        set column [expr {$column + [$master getWidth]}]
        incr number
        incr cells
      }
    }
    incr spares $cells
    lassign $box left bottom right top
    puts [format "spares lane %s %s: %d cells in %d clusters at %.1f um over the registers' box %.1f %.1f %.1f %.1f" \
      $lane $group $cells $clusters $spare_pitch [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom] \
      [ord::dbu_to_microns $right] [ord::dbu_to_microns $top]]
  }
}
global_connect

# the spares and their tie nets stay out of timing repair
foreach object $untouched {
  $object setDoNotTouch 1
}

detailed_placement
check_placement -verbose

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
