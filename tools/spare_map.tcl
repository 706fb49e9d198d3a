# words: the module of the new cones, its budgets, the mapped netlist, then
# the spare masters; the module is mapped onto the kinds of the spare cells
# alone, timed by the arrival and required times that the release gives it,
# at the higher effort, which gained some 30 ps on the worst cone
set module [lindex $argv 0]
set budgets [lindex $argv 1]
set out [lindex $argv 2]
set spares [lrange $argv 3 end]

set_thread_count 4

set platform $::env(FLOW_HOME)/platforms/asap7
read_liberty {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*]]

# every other cell is barred
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_property $cell name]
  if {[lsearch -exact $spares $name] < 0} {
    lappend barred $name
  }
}
set_dont_use $barred

read_rtl -top eco_patch $module
read_sdc $budgets
synthesize -effort high

report_cell_usage
report_checks -path_count 40
write_netlist $out
