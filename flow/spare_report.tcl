source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
if {![file readable $def_file]} {
  error "cannot read $def_file"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $::env(KIT_DIR)/$macro.lef
}
define_corners typical slow
foreach {corner process} {typical TT slow SS} {
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_{211120,220122,220123}.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_def $def_file
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

proc microns {value} {
  ord::dbu_to_microns $value
}

proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# spares by lane, group and kind
set counts {}
set lane_counts {}
set lane_areas {}
set areas {}
set groups {}
set kinds {}
set lanes {}
set clusters {}
set spares {}
set flops {}
set inputs 0
set tied 0
set outputs 0
set open 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}* $name]} continue
  if {![regexp "^${spare_prefix}(\\d+)_(\[a-z\]+)_(\\d+)_(.*)\$" $name -> lane group cluster member]} {
    error "cannot parse the spare name $name"
  }
  set master [$inst getMaster]
  set kind [expr {$member eq "tie" ? "cluster tie" : [$master getName]}]
  set column $group
  dict incr counts "$column $kind"
  dict incr lane_counts $lane
  dict set lane_areas $lane [expr {([dict exists $lane_areas $lane] ? [dict get $lane_areas $lane] : 0.0) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![dict exists $areas $column]} {
    dict set areas $column 0.0
  }
  dict set areas $column [expr {[dict get $areas $column] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict set clusters "$column $lane $cluster" 1
  if {$kind ni $kinds} {
    lappend kinds $kind
  }
  if {$column ni $groups} {
    lappend groups $column
  }
  lappend spares $name
  if {[string match SDF* [$master getName]]} {
    lappend flops $inst
  }
  if {$member eq "tie"} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
      incr open [expr {[$iterm getNet] eq "NULL"}]
    } elseif {[$mterm getSigType] ne "CLOCK"} {
      incr inputs
      incr tied [tie_driven [$iterm getNet]]
    }
  }
}
if {[llength $spares] == 0} {
  error "no cell named ${spare_prefix}* in $def_file"
}
set groups [lsort $groups]
set kinds [concat [lsearch -all -inline -not $kinds "cluster tie"] [list "cluster tie"]]

# kinds against lane and group
puts "spare cells of $def_file"
set header [format "%-22s" kind]
foreach column $groups {
  append header [format " %10s" $column]
}
puts $header
foreach kind $kinds {
  set line [format "%-22s" $kind]
  foreach column $groups {
    set count [expr {[dict exists $counts "$column $kind"] ? [dict get $counts "$column $kind"] : 0}]
    append line [format " %10d" $count]
  }
  puts $line
}
foreach {label figure} {clusters clusters "area um2" area} {
  set line [format "%-22s" $label]
  foreach column $groups {
    if {$figure eq "clusters"} {
      append line [format " %10d" [llength [dict keys $clusters "$column *"]]]
    } else {
      append line [format " %10.1f" [dict get $areas $column]]
    }
  }
  puts $line
}

foreach lane [lsort -integer [dict keys $lane_counts]] {
  puts [format "spares lane %s: %d cells, %.1f um2" $lane [dict get $lane_counts $lane] [dict get $lane_areas $lane]]
}

# thresholds of the spares and of the design
set spare_vt {}
set design_vt {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  regexp {_([A-Z]+)$} $master -> vt
  dict incr design_vt $vt
  if {[string match ${spare_prefix}* [$inst getName]]} {
    dict incr spare_vt $vt
  }
}
set spare_total [tcl::mathop::+ {*}[dict values $spare_vt]]
set design_total [tcl::mathop::+ {*}[dict values $design_vt]]
foreach vt {R L SL} {
  set spare_count [expr {[dict exists $spare_vt $vt] ? [dict get $spare_vt $vt] : 0}]
  set design_count [expr {[dict exists $design_vt $vt] ? [dict get $design_vt $vt] : 0}]
  puts [format "threshold %-2s spares %5d (%.1f%%), design %6d (%.1f%%)" $vt $spare_count \
    [expr {100.0 * $spare_count / $spare_total}] $design_count [expr {100.0 * $design_count / $design_total}]]
}

# room beside the spares: a cell of the design closer than the padding
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set crowded 0
set checked 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] left right name
    if {![string match ${spare_prefix}* $name] || [string match *_tie $name]} continue
    incr checked
    set close 0
    foreach other [list [expr {$index - 1}] [expr {$index + 1}]] {
      if {$other < 0 || $other >= $count} continue
      lassign [lindex $cells $other] other_left other_right other_name
      if {[string match ${spare_prefix}* $other_name] || [string match TAPCELL* [[[$block findInst $other_name] getMaster] getName]]} continue
      set space [expr {$other < $index ? $left - $other_right : $other_left - $right}]
      if {$space < $spare_padding * $site_width} {
        set close 1
      }
    }
    incr crowded $close
  }
}
puts [format "spares with a cell of the design closer than %d site: %d of %d" $spare_padding $crowded $checked]

# area against the standard cells and the core
set total_area 0.0
dict for {column value} $areas {
  set total_area [expr {$total_area + $value}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "spares %d cells, %.1f um2: %.2f%% of the %.0f um2 of standard cells, %.2f%% of the %.0f um2 core" \
  [llength $spares] $total_area [expr {100 * $total_area / $cell_area}] $cell_area \
  [expr {100 * $total_area / $core_area}] $core_area]
puts "spare inputs tied $tied of $inputs, spare outputs open $open of $outputs"

# spare flops and the clock tree
set on_tree 0
foreach inst $flops {
  set clock_net [[$inst findITerm CLK] getNet]
  set driver "none"
  set distance 0.0
  if {$clock_net ne "NULL"} {
    foreach term [$clock_net getBTerms] {
      set driver "port [$term getName]"
    }
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
        set driver "[$source getName] ([[$source getMaster] getName])"
        lassign [$source getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set distance [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        if {[string match *BUF* [[$source getMaster] getName]]} {
          incr on_tree
        }
      }
    }
  }
  set held {}
  foreach pin {D SI SE} {
    lappend held $pin=[expr {[tie_driven [[$inst findITerm $pin] getNet]] ? "tied" : "driven"}]
  }
  set output [expr {[[$inst findITerm QN] getNet] eq "NULL" ? "QN open" : "QN connected"}]
  puts [format "spare flop %s: clock from %s, %.1f um away, %s, %s" [$inst getName] $driver $distance [join $held " "] $output]
}
puts "spare flops clocked by a tree buffer $on_tree of [llength $flops]"

# leakage, with the cluster ties held at 0 since the timer gives a tie
# net the default activity
set instances [get_cells ${spare_prefix}*]
set_power_activity -pins [get_pins ${spare_prefix}*_tie/L] -activity 0 -duty 0
foreach corner {typical slow} {
  set leakage 0.0
  set internal 0.0
  set clocked 0.0
  foreach instance $instances {
    lassign [sta::instance_power $instance [sta::find_scene $corner]] inside switching leaking
    set leakage [expr {$leakage + $leaking}]
    set internal [expr {$internal + $inside + $switching}]
    if {[string match SDF* [get_property $instance ref_name]]} {
      set clocked [expr {$clocked + $inside}]
    }
  }
  set design [lindex [sta::design_power [sta::find_scene $corner]] 2]
  puts [format "spare leakage at %s %.3f uW against %.3f uW for the design (%.2f%%), dynamic power of the spares %.3f uW, internal power of the spare flops %.3f uW" \
    $corner [expr {$leakage * 1e6}] [expr {$design * 1e6}] [expr {100 * $leakage / $design}] [expr {$internal * 1e6}] [expr {$clocked * 1e6}]]
}
