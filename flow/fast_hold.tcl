source flow/common.tcl

# hold at FF on sign-off's extraction, with the fast corner alone
# each port budget's reference pin is the register clock pin nearest the
# mean arrival, and the layout does not take sign-off's pin: on release
# 1.6's first layout it took command_wdata[5]'s clock pin at 100.3 ps at FF
# where sign-off took scan_lockup_2's at 96.8 ps, so that hold from
# reg_addr[13] read 7.9 ps here and 4.5 ps at sign-off. this round times the
# register port's inputs from the earliest clock pin of reg_clk's registers
set ::clock_tree_built 1
open_stage 12_shift_eco fast
set_routing_layers -signal $signal_layers -clock $clock_layers

proc read_fast_parasitics {name} {
  global build
  exec env EXTRACT_DEF=$build/$name.def EXTRACT_SPEF=$build/$name.spef {*}$::env(OPENROAD_STEP) flow/extract.tcl \
    > $build/reports/extract_$name.log 2>@1
  read_spef $build/$name.spef
}

read_fast_parasitics 12_shift_eco

set earliest {}
foreach pin [all_registers -clock reg_clk -clock_pins] {
  lappend earliest [list [get_property $pin arrival_min_rise] $pin]
}
lassign [lindex [lsort -real -index 0 $earliest] 0] arrival reference
set_input_delay -clock reg_clk -reference_pin $reference -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
puts [format "fast_hold: register port inputs from %s at %.1f ps" [get_full_name $reference] $arrival]
report_worst_slack -min -digits 1 > $build/reports/fast_hold_slack.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build/reports/fast_hold_slack.txt

lassign [split $signal_layers -] bottom top
set routing [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $build/reports/route_drc.rpt]
set cells [llength [get_cells *]]
global_route -start_incremental
repair_hold $signoff_hold_margin
detailed_placement
global_route -end_incremental
if {[llength [get_cells *]] != $cells} {
  detailed_route {*}$routing
}
puts "fast_hold: [expr {[llength [get_cells *]] - $cells}] cells added"

save_stage 12_fast_hold
read_fast_parasitics 12_fast_hold
report_worst_slack -min -digits 1 >> $build/reports/fast_hold_slack.txt
