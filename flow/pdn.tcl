source flow/common.tcl

open_stage 4_taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# lower straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.504
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.512

# sparse M7 leaves nine tenths of the layer to signals
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 5.856 -pitch 12.8 -offset 2.0

# upper meshes carry no signals, so each rail takes a third of the layer,
# in straps at the kit's widest and the spacing of wide wires
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the kit's spacing rules for V6 and V8 need wider cut pitches than pdngen picks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros by role
set bucket_tables {}
set other_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {u_bucket_table\W} [$inst getName]]} {
    lappend bucket_tables [$inst getName]
  } else {
    lappend other_macros [$inst getName]
  }
}
if {[llength $bucket_tables] != 4} {
  error "found [llength $bucket_tables] bucket-table macros, expected 4"
}

# their supply pins are M4 bars across the full width, reached by M5 straps
define_pdn_grid -name macros -macro -instances $other_macros -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# a register file draws as much as a RAM from under half the area, and the
# sparse M7 passes over it with one strap at most, so each gets M5 at twice
# the density and M7 straps of its own from M8; these keep 1.2 um clear of
# the pin edge
define_pdn_grid -name bucket_tables -macro -instances $bucket_tables -voltage_domains CORE
add_pdn_stripe -grid bucket_tables -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid bucket_tables -layer M7 -width 0.544 -spacing 1.456 -pitch 4.0 -offset 1.2
add_pdn_connect -grid bucket_tables -layers {M4 M5}
add_pdn_connect -grid bucket_tables -layers {M5 M6}
add_pdn_connect -grid bucket_tables -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bucket_tables -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_pdn
