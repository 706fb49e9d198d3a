source flow/common.tcl

set ::clock_tree_built 1
open_stage 12_function {slow fast}

# the new cones aim at the margin of the release's routed repair, which
# gave every end of the release its slack
set setup_margin $routed_setup_margin
set_routing_layers -signal $signal_layers -clock $clock_layers

# slack at both corners on extracted wires
proc report_slack {name} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef -corner slow $build/$name.spef
  read_spef -corner fast $build/$name.spef
  set file $build/reports/${name}_slack.txt
  report_wns > $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set file $build/reports/${name}_paths.txt
  report_checks -corner slow -path_delay max -group_path_count 5 > $file
  report_checks -corner fast -path_delay max -group_path_count 1 >> $file
  report_checks -corner slow -path_delay min -group_path_count 1 >> $file
  report_checks -corner fast -path_delay min -group_path_count 5 >> $file
}

report_slack 12_function

# repair on the extracted wires
# the cells that the release placed are locked, so that only the new cells
# and the repair's own buffers take new places
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
source tools/eco_repair.tcl
repair_eco_routed
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_antennas

save_stage 12_eco
report_slack 12_eco
report_clock_spread $build/reports/12_eco_slack.txt
report_design_area >> $build/reports/12_eco_slack.txt
