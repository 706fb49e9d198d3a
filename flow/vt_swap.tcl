source flow/common.tcl
source flow/signoff_parasitics.tcl

# setup at SS on sign-off's extraction, by threshold swaps
# the routed repair leaves a few ends short of the setup figure: on release
# 1.6's first layout, nine ends in lane 1 at 77.4 to 83.6 ps, clock-gate
# enables among them, on paths where repair found no move that its own
# extraction would take. a swap to the low-Vt form of the same cell keeps
# its footprint and pins, so the wires stay as they are; a path's regular
# and low-Vt cells, its launching clock gate among them, are swapped
# together, and the swap is taken back unless the shortfall of the ends
# below the target falls, the worst setup does not, and no end that is not
# timed from a port gets closer to or further below the hold margin at FF
set ::clock_tree_built 1
open_stage 12_fast_hold {slow fast}
read_signoff_parasitics 12_fast_hold {slow fast}

set report [open $build/reports/vt_swap.txt w]

# ends below the target at SS: end pin and slack in ps, worst first
proc setup_misses {target} {
  set misses {}
  foreach end [sta::find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
    lappend misses [list [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
  }
  lsort -real -index 1 $misses
}

proc shortfall {misses target} {
  set sum 0.0
  foreach miss $misses { set sum [expr {$sum + $target - [lindex $miss 1]}] }
  return $sum
}

proc worst {misses target} {
  expr {[llength $misses] ? [lindex $misses 0 1] : $target}
}

# ends below the hold margin at FF whose paths start at a register: end pin
# and slack in ps; a port's paths are left to the hold round before, which
# times them against sign-off's reference pin
proc hold_misses {margin} {
  set misses {}
  foreach end [sta::find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    if {[[get_property $end startpoint] is_top_level_port]} continue
    dict set misses [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
  }
  return $misses
}

# cells of an end's worst path at SS that have a low-Vt form of the same
# footprint: instance and that form; delay cells, latches and the cells
# held against changes stay as they are
proc candidates {pin} {
  set found {}
  set end [lindex [sta::find_timing_paths -path_delay max -corner slow -to [get_pins $pin] -group_path_count 1 -endpoint_path_count 1] 0]
  foreach step [[$end path] pins] {
    if {[$step is_top_level_port]} continue
    set instance [sta::sta_to_db_inst [$step instance]]
    if {[$instance isDoNotTouch] || [[$instance getMaster] isBlock]} continue
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$instance getMaster] getName] -> kind]} continue
    if {[regexp {^(HB|DLL|DHL)|xp} $kind]} continue
    if {![llength [get_lib_cells -quiet */${kind}_ASAP7_75t_SL]]} continue
    dict set found [$instance getName] ${kind}_ASAP7_75t_SL
  }
  return $found
}

set target $close_setup_target
set misses [setup_misses $target]
puts $report [format "before: %d ends below %.1f ps at SS, worst %.1f ps" [llength $misses] $target [worst $misses $target]]
set tried {}
set kept 0
for {set round 0} {$round < $close_rounds} {incr round} {
  set pick ""
  foreach miss $misses {
    if {[lindex $miss 0] ni $tried} { lassign $miss pick slack; break }
  }
  if {$pick eq ""} break
  lappend tried $pick
  set swaps [candidates $pick]
  if {![dict size $swaps]} {
    puts $report [format "%-60s %6.1f ps: no cell to swap" $pick $slack]
    continue
  }
  set holds [hold_misses $signoff_hold_margin]
  set masters {}
  dict for {instance twin} $swaps {
    dict set masters $instance [[[ord::get_db_block] findInst $instance] getMaster]
    replace_cell [get_cells $instance] $twin
  }
  set after [setup_misses $target]
  set held {}
  dict for {end slack} [hold_misses $signoff_hold_margin] {
    if {![dict exists $holds $end] || $slack < [dict get $holds $end] - 0.05} { lappend held $end }
  }
  set gain [expr {[shortfall $misses $target] - [shortfall $after $target]}]
  if {$gain > 0.1 && [worst $after $target] >= [worst $misses $target] - 0.05 && ![llength $held]} {
    incr kept [dict size $swaps]
    puts $report [format "%-60s %6.1f ps: kept %s, shortfall %.1f ps less" $pick $slack [dict keys $swaps] $gain]
    set misses $after
  } else {
    dict for {instance master} $masters {
      replace_cell [get_cells $instance] [$master getName]
    }
    puts $report [format "%-60s %6.1f ps: taken back %s, shortfall %.1f ps less, hold closer at %s" $pick $slack [dict keys $swaps] $gain $held]
  }
}
set misses [setup_misses $target]
puts $report [format "after: %d cells swapped, %d ends below %.1f ps at SS, worst %.1f ps" $kept [llength $misses] $target [worst $misses $target]]

# clock skew at SS, by threshold swaps of the clock cells at its ends
# on the layout of the release 1.7 RTL the tree put the flops and SRAMs of
# clk 54.6 ps apart at SS in the project's clock check, over its goal of
# 52.1 ps: 13 flops behind one clock gate of lane 0 were 341 to 343 ps late,
# every cell on their path already SLVT, and 28 flops behind gates of the
# counter snapshot 288 to 290 ps early. the cell that drives the earliest
# sink's clock net, a leaf buffer or a clock gate, takes its next higher Vt
# of the same footprint, and the one that drives the latest its next lower,
# so the wires stay as they are; a swap is taken back unless the sum of how
# far the sinks lie below the latest less the target falls, the spread does
# not grow, the worst setup at SS stays at or above the smaller of the target
# and its figure before, and no end timed from a register comes closer to
# or further below the hold margin at FF
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match ICG* [get_property [$pin instance] ref_name]]} { lappend sinks $pin }
  }
  return $sinks
}

# late arrivals in ps, earliest first: arrival and pin
proc sink_arrivals {sinks} {
  lsort -real -index 0 [lmap pin $sinks {list [expr {[get_property $pin arrival_max_rise]}] $pin}]
}

proc spread {arrivals} {
  expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}
}

# how far in sum the sinks lie below the latest less the target, so that a
# swap among sinks of equal arrival still counts
proc early_sum {arrivals target} {
  set floor [expr {[lindex $arrivals end 0] - $target}]
  set sum 0.0
  foreach arrival $arrivals {
    if {[lindex $arrival 0] >= $floor} break
    set sum [expr {$sum + $floor - [lindex $arrival 0]}]
  }
  return $sum
}

# the cell that drives a sink's clock net, and its form one Vt step slower
# or faster, or nothing where there is none
proc clock_driver {pin} {
  set net [get_nets -of_objects $pin]
  lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0
}

proc vt_step {instance direction} {
  if {[$instance isDoNotTouch]} { return "" }
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$instance getMaster] getName] -> kind vt]} { return "" }
  set order {SL L R}
  set index [expr {[lsearch $order $vt] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  set twin ${kind}_ASAP7_75t_[lindex $order $index]
  if {![llength [get_lib_cells -quiet */$twin]]} { return "" }
  return $twin
}

# worst setup at SS over every path group
proc worst_setup {} {
  set worst 1e30
  foreach path [sta::find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}

set sinks [clock_sinks]
set arrivals [sink_arrivals $sinks]
puts $report [format "clock before: %d sinks of clk, %.1f to %.1f ps at SS, spread %.1f ps" [llength $sinks] \
  [lindex $arrivals 0 0] [lindex $arrivals end 0] [spread $arrivals]]
set setup_floor [expr {min($close_setup_target, [worst_setup])}]
set tried {}
set kept 0
for {set round 0} {$round < $close_skew_rounds && [spread $arrivals] > $close_skew_target} {incr round} {
  # the earliest sink's driver, slower, else the latest sink's, faster
  set pick ""
  foreach {end direction} [list [lindex $arrivals 0 1] slower [lindex $arrivals end 1] faster] {
    set driver [clock_driver $end]
    if {$driver eq ""} continue
    set instance [sta::sta_to_db_inst [$driver instance]]
    set name [$instance getName]
    if {$name in $tried} continue
    set twin [vt_step $instance $direction]
    if {$twin eq ""} { lappend tried $name; continue }
    set pick $name
    break
  }
  if {$pick eq ""} break
  set master [$instance getMaster]
  set holds [hold_misses $signoff_hold_margin]
  set before [spread $arrivals]
  set sum_before [early_sum $arrivals $close_skew_target]
  replace_cell [get_cells $pick] $twin
  set after_arrivals [sink_arrivals $sinks]
  set held {}
  dict for {end slack} [hold_misses $signoff_hold_margin] {
    if {![dict exists $holds $end] || $slack < [dict get $holds $end] - 0.05} { lappend held $end }
  }
  set setup [worst_setup]
  if {[spread $after_arrivals] <= $before + 0.05 && [early_sum $after_arrivals $close_skew_target] < $sum_before - 0.1
      && $setup >= $setup_floor - 0.05 && ![llength $held]} {
    incr kept
    set arrivals $after_arrivals
    puts $report [format "%-40s %s to %s: spread %.1f ps, worst setup %.1f ps" $pick [$master getName] $twin [spread $arrivals] $setup]
  } else {
    replace_cell [get_cells $pick] [$master getName]
    lappend tried $pick
    puts $report [format "%-40s %s to %s: taken back, spread %.1f ps, worst setup %.1f ps, hold closer at %s" $pick \
      [$master getName] $twin [spread $after_arrivals] $setup $held]
  }
}
set arrivals [sink_arrivals $sinks]
puts $report [format "clock after: %d clock cells swapped, %.1f to %.1f ps at SS, spread %.1f ps" $kept \
  [lindex $arrivals 0 0] [lindex $arrivals end 0] [spread $arrivals]]
close $report

save_stage 12_vt_swap
read_signoff_parasitics 12_vt_swap {slow fast}
report_worst_slack -max -digits 1 > $build/reports/vt_swap_slack.txt
report_worst_slack -min -digits 1 >> $build/reports/vt_swap_slack.txt
