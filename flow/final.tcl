source flow/common.tcl
source flow/signoff_parasitics.tcl

set ::clock_tree_built 1
# a functional ECO's build has no rounds after its routed repair
set from [expr {[file exists $build/12_vt_swap.odb] ? "12_vt_swap" : "12_eco"}]
open_stage $from {slow fast}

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

# reports on sign-off's extraction
read_signoff_parasitics final {slow fast}
report_wns > $build/reports/final_slack.txt
report_tns >> $build/reports/final_slack.txt
report_worst_slack -min >> $build/reports/final_slack.txt
report_clock_latency -corner slow -digits 1 >> $build/reports/final_slack.txt
report_clock_skew -corner slow -digits 1 >> $build/reports/final_slack.txt
report_design_area >> $build/reports/final_slack.txt
