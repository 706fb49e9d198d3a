source flow/common.tcl

set ::clock_tree_built 1
read_libraries {slow fast}

read_db $::env(ECO_START).odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
source $::env(ECO_PLAN)
set report [open $build/reports/eco_cells.txt w]

# net of a plan reference: a new net, an input port past its buffer, or the
# net on a pin of a cell that the release holds
proc plan_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new {
      return [$block findNet $name]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    pin {
      set iterm [[$block findInst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_open_[incr ::open_nets]]
        $iterm connect $net
      }
      return $net
    }
  }
  error "plan reference $reference is not known"
}

set open_nets 0
set touched {}

# starting state for the incremental global route
global_route -start_incremental

# new cells and nets of the changed cones
foreach row $eco_new_nets {
  odb::dbNet_create $block [lindex $row 0]
}
set new_cells {}
foreach row $eco_new_cells {
  lassign $row name master_name
  set master [[ord::get_db] findMaster $master_name]
  lappend new_cells [odb::dbInst_create $block $master $name]
  puts $report "added $name $master_name"
}
foreach row $eco_cell_pins {
  lassign $row name pin reference
  set net [plan_net $reference]
  [[$block findInst $name] findITerm $pin] connect $net
  dict set touched [$net getName] 1
}

# changed cone ends move to the new cones
set old_nets {}
foreach row $eco_changed_pins {
  lassign $row name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    lappend old_nets [$old_net getName]
    dict set touched [$old_net getName] 1
    $iterm disconnect
  }
  set net [plan_net $reference]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# sweep of the gates that only the old cones used, repair buffers included
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    return 0
  }
  return [expr {![regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP)} [$master getName]]}]
}

# clock pins count as loads too
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return 1
    }
  }
  return 0
}

set removed 0
set work $old_nets
while {[llength $work] > 0} {
  set work [lassign $work name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![is_logic $driver]} {
    continue
  }
  set dead 1
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
      if {[has_loads [$iterm getNet]]} {
        set dead 0
      }
    }
  }
  if {!$dead} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend work [[$iterm getNet] getName]
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  puts $report "removed [$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  incr removed
  foreach output $outputs {
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
}
puts "eco: [llength $new_cells] cells added, $removed removed, [dict size $touched] nets touched"

# first places of the new cells, beside the drivers and loads that they join
proc neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    # of a net that the release had, only the driver counts
    set own [string match eco_* [$net getName]]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced] && ($own || [$other isOutputSignal])} {
        lappend places [$cell getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend places [list $x $y]
      }
    }
  }
  return $places
}

foreach pass {1 2 3 4} {
  foreach inst $new_cells {
    set places [neighbours $inst]
    if {[llength $places] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach place $places {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    $inst setLocation [expr {round($x / [llength $places])}] [expr {round($y / [llength $places])}]
    $inst setPlacementStatus PLACED
  }
}

# new registers take the clock net of the nearest register on the same
# clock, and a place in the nearest chain that has not grown yet, after a
# flop whose successor it reaches directly, so the chains stay balanced
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

if {[llength $eco_new_registers] > 0} {
  set chains {}
  set channel [open $::env(ECO_CHAINS)]
  while {[gets $channel line] >= 0} {
    lassign $line word index
    dict set chains $index [lrange $line 2 end]
  }
  close $channel
}
set grown {}
foreach row $eco_new_registers {
  lassign $row name pin peers
  set register [$block findInst $name]
  set nearest ""
  foreach peer $peers {
    set other [$block findInst $peer]
    if {$nearest eq "" || [distance $register $other] < [distance $register $nearest]} {
      set nearest $other
    }
  }
  [$register findITerm $pin] connect [[$nearest findITerm $pin] getNet]

  set best ""
  dict for {index flops} $chains {
    if {[lsearch -exact $grown $index] >= 0} {
      continue
    }
    foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
      set before [$block findInst [string map {\\ ""} $flop]]
      set after [$block findInst [string map {\\ ""} $next]]
      if {[$before findITerm QN] eq "NULL" || [$after findITerm SI] eq "NULL"} {
        continue
      }
      set link [[$after findITerm SI] getNet]
      if {$link ne [[$before findITerm QN] getNet]} {
        continue
      }
      set length [distance $register $before]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $index $before $after]
      }
    }
  }
  if {$best eq ""} {
    error "no scan chain can take $name"
  }
  lassign $best length index before after
  lappend grown $index
  set link [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  [$register findITerm SI] connect $link
  [$after findITerm SI] connect [[$register findITerm QN] getNet]
  [$register findITerm SE] connect [[$before findITerm SE] getNet]
  foreach net [list $link [[$register findITerm QN] getNet] [[$before findITerm SE] getNet] [[$register findITerm $pin] getNet]] {
    dict set touched [$net getName] 1
  }
  puts $report "chained $name into chain $index after [$before getName]"
}

# legal places for the new cells alone
# every other cell is locked while the placer runs and placed again after
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# nets whose pins changed lose their wires and are routed again
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report "rerouted $name"
  incr rerouted
}
close $report
puts "eco: $rerouted nets to route"

global_route -end_incremental

# repair of the new logic on global routes, with the release's cells held
estimate_parasitics -global_routing
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
source tools/eco_repair.tcl
repair_eco_global
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

lassign [split $signal_layers -] bottom top
detailed_route -output_drc $build/reports/eco_route_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top

# a route that stops with violations goes on from its wires in a second
# call, as the router advises; a third is not tried
set left [finish_route]
if {$left > 0} {
  puts "eco: $left violations after the first route, routing again"
  detailed_route -output_drc $build/reports/eco_route_drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top
  set left [finish_route]
}
if {$left > 0} {
  error "eco: $left routing violations left"
}
check_antennas

save_stage 12_function
