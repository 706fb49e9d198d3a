source flow/common.tcl

open_stage 8_scan_stitch

# spare flops are held only now that the stitch has wired them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
# stitching and synthesis leave a few ports wired straight to logic, and a
# port's budget assumes a buffer of its own, so each such net gets one
proc is_buffer {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {clk reg_clk} || $net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![is_buffer $iterm]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
  }
}

# setup repair takes out buffers that cost time on a port's path, which
# left three ports wired straight to logic, so the port buffers are held
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match port_buffer* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/place_paths.txt
report_wns > $build/reports/place_slack.txt
report_tns >> $build/reports/place_slack.txt
report_design_area >> $build/reports/place_slack.txt
report_wns
report_tns

save_stage 9_place
