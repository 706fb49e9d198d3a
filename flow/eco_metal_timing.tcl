source flow/common.tcl

set ::clock_tree_built 1
read_libraries {slow fast}
read_def $::env(ECO_DEF)
read_constraints
source $::env(ECO_PLAN)
set reports $build/reports
file mkdir $reports

# the spliced layout's own wires, read back, since the timer otherwise
# times the changed nets without their wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

set report $reports/metal_slack.txt
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report
report_worst_slack -max >> $report

# the changed cone ends
set channel [open $report a]
foreach row $eco_changed_pins {
  lassign $row cell pin
  set object [get_pins [string map {[ \\[ ] \\]} $cell]/$pin]
  puts $channel [format "end %s/%s setup %.1f hold %.1f" $cell $pin \
    [get_property $object slack_max] [get_property $object slack_min]]
}
close $channel
report_checks -path_delay max -corner slow -digits 1 -fields {fanout cap slew} >> $report
report_checks -path_delay min -corner fast -digits 1 >> $report
