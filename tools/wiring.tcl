source flow/common.tcl

read_libraries
read_db $build/12_vt_swap.odb

set faults [check_wiring -verbose]
set file [open $::env(WIRING_REPORT) w]
puts $file "wiring faults $faults"
close $file
