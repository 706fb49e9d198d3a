source flow/common.tcl

open_stage 2_macros

# every port stays where release 1.0 placed it, so that a new layout of
# the same ports gives integration new views only
source flow/pin_positions.tcl

save_stage 3_pins
