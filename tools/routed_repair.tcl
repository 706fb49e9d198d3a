# repair on the routed layout with the router's own loops, which route and
# extract after each round and take back a round that loses

set extraction [list -ext_model_file $platform/rcx_patterns.rules]
lassign [split $signal_layers -] bottom top
set routing [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $build/reports/route_drc.rpt]

repair_clock_tree -max_skew $clock_skew_limit -route_args $routing -extract_args $extraction

# the delay cells are free for this call's hold repair, as in hold_repair.tcl
unset_dont_use {HB*xp67_ASAP7_75t_R}
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -design_args [list -slew_margin $slew_margin -cap_margin $slew_margin] \
  -hold_args {-hold_missed_only} -route_args $routing -extract_args $extraction
set_dont_use {HB*xp67_ASAP7_75t_R}

# last round on sign-off's extraction
# the loops above time laypnr's own extraction, on which release 1.4 kept
# 10.1 ps of hold at FF where sign-off read 5.6; the ends that miss the
# margin on sign-off's parasitics are padded here and routed once more
write_def $build/12_eco_loops.def
read_signoff_parasitics 12_eco_loops {slow fast}
set cells [llength [get_cells *]]
puts "routed_repair: on sign-off's extraction, worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
global_route -start_incremental
repair_hold $signoff_hold_margin
detailed_placement
global_route -end_incremental
if {[llength [get_cells *]] != $cells} {
  detailed_route {*}$routing
}
file delete $build/12_eco_loops.def $build/12_eco_loops.spef
