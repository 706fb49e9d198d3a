source flow/common.tcl
source flow/signoff_parasitics.tcl

# hold in scan shift and slew on sign-off's extraction
# the repair after routing times the functional constraints only, and on
# release 1.5's first layout the path from scan_in[5] to its chain's first
# flop missed hold in shift at FF by 2.1 ps, so the shift constraints get a
# round of their own on the routed wires
set ::env(SDC_FILE) constraints/shift.sdc
set ::clock_tree_built 1
open_stage 12_eco {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

read_signoff_parasitics 12_eco {slow fast}
report_worst_slack -min > $build/reports/shift_eco_slack.txt

lassign [split $signal_layers -] bottom top
set routing [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $build/reports/route_drc.rpt]
set cells [llength [get_cells *]]
global_route -start_incremental
repair_hold $signoff_hold_margin

# slew on sign-off's extraction
# a port buffer drives the port and the logic behind it, and is held
# against setup repair; a chain's last flop far from its scan_out pin left
# its buffer's net 18 ps over the slew limit at SS, so design repair may
# buffer that net here
set port_buffers [get_cells port_buffer*]
unset_dont_touch $port_buffers
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_dont_touch $port_buffers
detailed_placement
global_route -end_incremental
if {[llength [get_cells *]] != $cells} {
  detailed_route {*}$routing
}

save_stage 12_shift_eco
read_signoff_parasitics 12_shift_eco {slow fast}
report_worst_slack -min >> $build/reports/shift_eco_slack.txt
report_worst_slack -max >> $build/reports/shift_eco_slack.txt
