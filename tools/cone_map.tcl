# words: the module of an ECO's new cones, its budgets, the mapped netlist,
# then the masters of the spare cells, if the cones are to be mapped onto
# those alone; the arrival and required times that the release gives the
# cones time them, at the higher effort, which gained some 30 ps on the
# worst cone of the spare mapping
set module [lindex $argv 0]
set budgets [lindex $argv 1]
set out [lindex $argv 2]
set spares [lrange $argv 3 end]

set_thread_count 4

set platform $::env(FLOW_HOME)/platforms/asap7

# spare kinds alone, or the cells that synthesis of the release used
if {[llength $spares] > 0} {
  foreach vt {RVT LVT SLVT} suffix {R L SL} {
    if {[lsearch -glob $spares *_$suffix] >= 0} {
      read_liberty {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
    }
  }
  set barred {}
  foreach cell [get_lib_cells *] {
    set name [get_property $cell name]
    if {[lsearch -exact $spares $name] < 0} {
      lappend barred $name
    }
  }
  set_dont_use $barred
} else {
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
  }
  set_dont_use [list \
    *x1p*_ASAP7* *xp*_ASAP7* \
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* \
    SDF* DHL* DLL* ICG*]
}

read_rtl -top eco_patch $module
read_sdc $budgets
synthesize -effort high

report_cell_usage
report_checks -path_count 40
write_netlist $out
