source flow/common.tcl

set ::clock_tree_built 1
open_stage 10_cts {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build/reports/congestion.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin

# no hold repair on global routes
# hold buffers added here against these estimates were left with a median
# of 40 ps of hold slack on the routed wires, where the margin is 10, so hold
# waits for the shift stage and the repair after routing
detailed_placement
global_route -end_incremental

# the incremental routes of the repairs take clock nets round the new hold
# buffers in the crowded centre, which spread the registers' clock arrivals
# by about 20 ps more than the tree was built with, so every net is routed
# afresh
global_route -congestion_report_file $build/reports/congestion.rpt

# reports
estimate_parasitics -global_routing
report_wns > $build/reports/global_route_slack.txt
report_tns >> $build/reports/global_route_slack.txt
report_worst_slack -min >> $build/reports/global_route_slack.txt
report_clock_spread $build/reports/global_route_slack.txt
report_checks -path_delay max -group_path_count 5 > $build/reports/global_route_paths.txt

save_stage 11_global_route
