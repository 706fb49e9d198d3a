source flow/common.tcl

open_stage 9_place {slow fast}
set block [ord::get_db_block]

# the SRAM clock pins leave the tree builder, which would give them a macro
# tree of their own clocked early against the flops, and join the register
# tree once it is built
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm
      $iterm disconnect
    }
  }
}

# register tree
set_routing_layers -signal $signal_layers -clock $clock_layers
# the span of a leaf cluster is bounded, because a leaf that reached two
# registers 45 um from the rest gave them 67 ps of clock slew at TT
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_skew_limit -apply_ndr root_only -sink_clustering_max_diameter $clock_cluster_span

# nets of the ungated core tree, with their drivers
proc tree_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[clock_root $driver] ne "clk"} continue
    lappend found [list $net $driver]
  }
  return $found
}

proc clock_root {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
  }
  return ""
}

proc late_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# the tree net near a macro whose arrival, plus the delay of the macro's
# own buffer, comes nearest the median register arrival
proc feeding_net {x y delay} {
  global candidates median macro_clock_reach
  set best ""
  set best_cost 0
  foreach candidate $candidates {
    lassign $candidate net net_x net_y arrival
    set distance [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
    set cost [expr {$distance <= $macro_clock_reach ? abs($arrival + $delay - $median) : 1e6 + $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# each SRAM takes its clock from a buffer of its own beside its pins,
# because a macro clock pin loads a leaf net like fifty flops and left the
# register files the latest sinks of the tree
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match SDF* [get_property [$pin instance] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
set candidates {}
foreach entry [tree_nets] {
  lassign $entry net driver
  lassign [$driver getLocation] x y
  lappend candidates [list $net $x $y [late_arrival [$driver getName]/Y]]
}

set macro_buffers {}
foreach iterm $macro_clocks {
  dict lappend pins [[$iterm getInst] getName] $iterm
}
dict for {macro iterms} $pins {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
  }
  # the buffer and its net get different names, because a netlist reader
  # takes an instance and a net of one name as a clash
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] ${macro}_clock_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [feeding_net $x $y $macro_clock_delay]
  set net [odb::dbNet_create $block ${macro}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend macro_buffers $buffer [lindex $iterms 0]
}
global_connect
detailed_placement

# a second choice of feeding net, with the buffers' own delays
estimate_parasitics -placement
set moved 0
foreach {buffer iterm} $macro_buffers {
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set delay [expr {[late_arrival $pin] - [late_arrival [$buffer getName]/A]}]
  lassign [$buffer getLocation] x y
  set net [feeding_net $x $y $delay]
  set input [$buffer findITerm A]
  if {$net ne [$input getNet]} {
    $input disconnect
    $input connect $net
    incr moved
  }
  set_dont_touch [get_cells [$buffer getName]]
}
puts [format "%d SRAMs clocked by buffers of their own, %d moved in the second choice, median register arrival %.1f ps" \
  [expr {[llength $macro_buffers] / 2}] $moved $median]

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_hold $tree_hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_latency -corner slow -digits 1 > $build/reports/cts_clocks.txt
report_clock_skew -corner slow -digits 1 >> $build/reports/cts_clocks.txt
report_clock_skew -hold -corner fast -digits 1 >> $build/reports/cts_clocks.txt

report_clock_spread $build/reports/cts_clocks.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build/reports/cts_paths.txt
report_wns > $build/reports/cts_slack.txt
report_tns >> $build/reports/cts_slack.txt
report_worst_slack -min >> $build/reports/cts_slack.txt
report_design_area >> $build/reports/cts_slack.txt

save_stage 10_cts
