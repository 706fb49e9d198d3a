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
