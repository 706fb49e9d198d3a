source flow/common.tcl

open_stage 6_scan

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density

# spares join before the stitch, so that their flops are on the chains
source flow/spares.tcl

save_stage 7_global_place
