source flow/common.tcl
source flow/signoff_parasitics.tcl

set ::clock_tree_built 1
open_stage 12_route {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# repair on the extracted wires
# the router's wires load some nets more than global routing foretold, which
# left a pin over its slew limit and the clock tree wider than built; each
# round is routed and extracted again, and a round that loses is undone
set setup_margin $routed_setup_margin
source tools/routed_repair.tcl

# reports on sign-off's extraction
save_stage 12_eco
read_signoff_parasitics 12_eco {slow fast}
report_wns > $build/reports/eco_slack.txt
report_tns >> $build/reports/eco_slack.txt
report_worst_slack -min >> $build/reports/eco_slack.txt
report_clock_spread $build/reports/eco_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/eco_slack.txt
report_clock_skew -corner slow -digits 1 >> $build/reports/eco_slack.txt
report_design_area >> $build/reports/eco_slack.txt
