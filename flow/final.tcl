source flow/common.tcl

set ::clock_tree_built 1
open_stage 12_eco {slow fast}

# the spares' one-site blockages end here, since sites left unfilled break
# the n-well between taps
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# the layout is saved before extraction, which drops the router's patches
save_stage 13_final
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# reports on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
report_wns > $build/reports/final_slack.txt
report_tns >> $build/reports/final_slack.txt
report_worst_slack -min >> $build/reports/final_slack.txt
report_clock_latency -corner slow -digits 1 >> $build/reports/final_slack.txt
report_clock_skew -corner slow -digits 1 >> $build/reports/final_slack.txt
report_design_area >> $build/reports/final_slack.txt
