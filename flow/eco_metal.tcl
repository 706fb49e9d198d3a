source flow/common.tcl

read_libraries
read_def $::env(ECO_RELEASE_DEF)
set block [ord::get_db_block]
source $::env(ECO_PLAN)
file mkdir $build/reports

# net of a plan reference: a new net, an input port past its buffer, or the
# net on a pin of a cell that the release holds
proc plan_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new {
      if {[dict exists $::joined $name]} {
        return [dict get $::joined $name]
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        dict set ::created $name 1
      }
      return $net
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
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "plan reference $reference names no cell of the release"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_open_[incr ::open_nets]]
        $iterm connect $net
        dict set ::created [$net getName] 1
      }
      return $net
    }
  }
  error "plan reference $reference is not known"
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

set open_nets 0
set created {}
set tie_nets {}
set lost_load {}
set gained_load {}
set used {}
set joined {}

proc is_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# the scan load of a spare flop's output
# A spare flop stays on its scan chain. Its QN already drives the next SI
# (or a scan output), so the change's loads join that net in place of a new
# one, and the net keeps its scan load.
foreach row $eco_spare_pins {
  lassign $row name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![is_flop $inst]} {
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  if {[lindex $reference 0] ne "new"} {
    error "output $name/$pin would join release net [lindex $reference 1]"
  }
  set net [$iterm getNet]
  foreach load [$net getITerms] {
    if {$load ne $iterm && [[$load getMTerm] getName] ne "SI"} {
      error "output $name/$pin drives [[$load getInst] getName]/[[$load getMTerm] getName], which is no scan input"
    }
  }
  dict set joined [lindex $reference 1] $net
}

# spare cells join the new cones
# Every input that the plan takes must come off a tie net, since any other
# net there means that the release already uses the cell and the plan is
# stale. A spare flop takes only D and the load of its output from the
# change: CLK, SE and SI stay on the clock, scan enable and chain.
foreach row $eco_spare_pins {
  lassign $row name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match $spare_prefix* $name]} {
    error "$name is not a spare cell of the release"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare $name has no pin $pin"
  }
  if {[is_flop $inst] && $pin in {CLK SE SI}} {
    error "spare flop $name keeps $pin on its scan chain, the plan cannot take it"
  }
  set old [$iterm getNet]
  dict set used $name [[$inst getMaster] getName]
  if {[$iterm isInputSignal]} {
    if {$old eq "NULL" || ![string match TIE* [driver_master $old]]} {
      error "input $name/$pin is not on a tie net"
    }
    dict set tie_nets [$old getName] 1
  } elseif {$old ne "NULL"} {
    if {[is_flop $inst] && [dict exists $joined [lindex $reference 1]]} {
      dict set gained_load [$old getName] 1
      continue
    }
    error "output $name/$pin already drives [$old getName]"
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  set net [plan_net $reference]
  $iterm connect $net
  if {[$iterm isInputSignal]} {
    dict set gained_load [$net getName] 1
  }
}

# a used spare with an input left on its tie net computes a constant
foreach name [dict keys $used] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $tie_nets [$net getName]]} {
      error "spare $name keeps [[$iterm getMTerm] getName] on its tie net"
    }
  }
}

# keep-outs over the outputs of the used spares
# A route obstruction no larger than the cell over a used spare's output,
# such as the M2 keep-out that a spare set may hold over every open output,
# goes, so that the router can reach the output. Other obstructions stay.
# Where the settings name a keep-out layer, every used spare but the flops
# must have one.
set outputs {}
dict for {name master} $used {
  set inst [$block findInst $name]
  if {[is_flop $inst]} {
    continue
  }
  set cell [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend outputs [expr {$x / 1000}] [list $name $x $y [$cell getDX] [$cell getDY]]
    }
  }
}
set opened {}
set obstructions 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getType] ne "ROUTING"} {
    continue
  }
  incr obstructions
  set covered ""
  for {set column [expr {[$box xMin] / 1000}]} {$column <= [$box xMax] / 1000} {incr column} {
    if {![dict exists $outputs $column]} {
      continue
    }
    foreach output [dict get $outputs $column] {
      lassign $output name x y width height
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]
          && [$box getDX] <= $width && [$box getDY] <= $height} {
        set covered $name
      }
    }
  }
  if {$covered ne ""} {
    dict lappend opened $covered $obstruction
  }
}
if {[info exists spare_output_keepout]} {
  dict for {name master} $used {
    if {![is_flop [$block findInst $name]] && ![dict exists $opened $name]} {
      error "spare $name has no keep-out over its output on $spare_output_keepout"
    }
  }
}
set removed 0
dict for {name over} $opened {
  foreach obstruction $over {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}

# changed cone ends move to the new nets
foreach row $eco_changed_pins {
  lassign $row name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set lost_load [$old getName] 1
    $iterm disconnect
  }
  set net [plan_net $reference]
  $iterm connect $net
  dict set gained_load [$net getName] 1
}

# every new net has one driver and a load
foreach name [dict keys $created] {
  set drivers 0
  set loads 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "new net $name has $drivers drivers and $loads loads"
  }
}

# nets whose pins changed lose their wiring
set changed [lsort -unique [concat [dict keys $created] [dict keys $tie_nets] [dict keys $lost_load] [dict keys $gained_load]]]
set unwired 0
foreach name $changed {
  set net [$block findNet $name]
  if {[$net isSpecial]} {
    error "changed net $name is a special net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}

write_def $::env(ECO_DEF)
set channel [open $::env(ECO_NETS) w]
puts $channel [join $changed \n]
close $channel

# figures
set counts {}
dict for {name master} $used {
  set lane [lindex [split $name _] 1]
  dict incr counts [list $lane [string map {_ASAP7_75t ""} $master]]
}
set lines {}
foreach key [lsort [dict keys $counts]] {
  lappend lines "spares lane [lindex $key 0] [lindex $key 1] [dict get $counts $key]"
}
foreach lane [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]] {
  set total 0
  dict for {key count} $counts {
    if {[lindex $key 0] eq $lane} {
      incr total $count
    }
  }
  lappend lines "spares lane $lane $total"
}
set gained_count 0
foreach name [dict keys $gained_load] {
  if {![dict exists $created $name]} {
    incr gained_count
  }
}
lappend lines "spares used [dict size $used]"
lappend lines "route obstructions over used outputs removed $removed, others left [expr {$obstructions - $removed}]"
lappend lines "changed pins [llength $eco_changed_pins]"
lappend lines "nets changed [llength $changed]: [dict size $created] new, [dict size $tie_nets] tie, [dict size $lost_load] that lost a load, $gained_count release nets that gained a load"
lappend lines "nets whose wiring was removed $unwired"
set figures [open $build/reports/metal_edit.txt w]
foreach line $lines {
  puts $figures $line
  puts "eco_metal: $line"
}
close $figures
