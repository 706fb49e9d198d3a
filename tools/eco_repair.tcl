# repair of the ECO at the margins of the release's repair
# Setup repair moves no cell and leaves the clock tree as built. Hold repair
# pads only ends that miss the margin, because laypnr otherwise pads every
# end that meets it narrowly (654 buffers over the whole block in the first
# trial of the ECO), which is no part of the change, and keeps the setup
# margin, since a hold buffer at the D pin of release 1.3's stale decision in
# lane 1 took 36 ps of its setup slack.

# on global routes, ahead of detailed routing
proc repair_eco_global {} {
  global setup_margin hold_margin slew_margin
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -setup_margin $setup_margin
}

# on the routed layout, with the router's own loops
proc repair_eco_routed {} {
  global platform build signal_layers setup_margin hold_margin slew_margin
  set extraction [list -ext_model_file $platform/rcx_patterns.rules]
  lassign [split $signal_layers -] bottom top
  set routing [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $build/reports/eco_repair_drc.rpt]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -design_args [list -slew_margin $slew_margin -cap_margin $slew_margin] \
    -repair_args {-skip_cell_moves} -hold_args {-hold_missed_only} -route_args $routing -extract_args $extraction
}
