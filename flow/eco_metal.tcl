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

# spare cells join the new cones
# An input of a spare must come off a tie net. Any other net there means
# the release already uses the cell, and the plan is stale.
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
  set old [$iterm getNet]
  if {[$iterm isInputSignal]} {
    if {$old eq "NULL" || ![string match TIE* [driver_master $old]]} {
      error "input $name/$pin is not on a tie net"
    }
    dict set tie_nets [$old getName] 1
  } elseif {$old ne "NULL"} {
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
  dict set used $name [[$inst getMaster] getName]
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
  dict incr counts [list $lane [string map {_ASAP7_75t_R ""} $master]]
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
lappend lines "changed pins [llength $eco_changed_pins]"
lappend lines "nets changed [llength $changed]: [dict size $created] new, [dict size $tie_nets] tie, [dict size $lost_load] that lost a load, $gained_count release nets that gained a load"
lappend lines "nets whose wiring was removed $unwired"
set figures [open $build/reports/metal_edit.txt w]
foreach line $lines {
  puts $figures $line
  puts "eco_metal: $line"
}
close $figures
