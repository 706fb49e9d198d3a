source flow/common.tcl

# hold in scan shift
# both clock pins come from the tester in phase in this mode, so the paths
# between clk and reg_clk registers and from the register port need hold
# there too, which the functional constraints leave out
set ::env(SDC_FILE) constraints/shift.sdc
set ::clock_tree_built 1
open_stage 11_global_route {slow fast}

estimate_parasitics -global_routing
global_route -start_incremental
repair_hold $shift_hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -min > $build/reports/shift_hold_slack.txt

save_stage 11_shift_hold
