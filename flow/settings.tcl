# floorplan
set core_utilization 0.63
set least_utilization 0.61
set aspect_ratio 1.5
set core_margin 1.08
# cell area of the netlist at RTL freeze (commit b11624e), which fixes the outline
set frozen_cell_area 14297.0
set site_name asap7sc7p5t

# macros
set macro_stacks {
  flow_state   fakeram_256x64     4
  bucket_table fakeregfile_128x64 4
  descriptor   fakeram_256x128    2
}
set macro_halo 2.0
set macro_stack_gap 0.48
set pin_channel 12.0
set macro_grid 0.048
set room_shares {west 0.27 calendar_west 0.20 calendar_east 0.13 descriptor 0.18 east 0.22}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
  left   {enq_* rate_*}
  right  {rel_*}
  bottom {reg_* scan_*}
  corner {clk rst_n}
}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set place_density 0.68
set scan_chains 8
set port_buffer BUFx2_ASAP7_75t_R

# spares
# each lane carries four groups of spares, each beside late logic that a
# change of the scrub's compare reaches: the fan-in of the stale decision,
# the merge select of the stage-4 word, the drivers of the bucket table's
# write word and the enables of the slot allocator's clock gates; the groups
# on the stale path are mostly low Vt
set spare_prefix spare_
set spare_pitch 7.0
set spare_cluster_size 12
set spare_padding 1
set spare_macro_clearance 6.0
set spare_tie TIELOx1_ASAP7_75t_R
set spare_groups {
  stale  {pins {plan_held\[1\]\[12\]*} D 16}
  merge  {pins {word_held\[2\]*} D 2}
  bucket {pins u_bucket_table.u_macro wdata_in* 8}
  slots  {gates u_slot_alloc.* ENA 3}
}
set spare_stale_cells {
  SDFHx1_ASAP7_75t_R      1
  INVx2_ASAP7_75t_L       2
  INVx2_ASAP7_75t_R       4
  BUFx4_ASAP7_75t_L       2
  BUFx4_ASAP7_75t_R       1
  NAND2x1_ASAP7_75t_L     9
  NAND2x1_ASAP7_75t_R     2
  NAND2x2_ASAP7_75t_L     2
  NOR2x1_ASAP7_75t_L      9
  NOR2x1_ASAP7_75t_R      2
  AND2x2_ASAP7_75t_L     26
  AND2x2_ASAP7_75t_R     11
  OR2x2_ASAP7_75t_L      26
  OR2x2_ASAP7_75t_R       9
  AOI21x1_ASAP7_75t_L    10
  AOI21x1_ASAP7_75t_R     1
  OAI21x1_ASAP7_75t_L     9
  OAI21x1_ASAP7_75t_R     2
  AO21x2_ASAP7_75t_L     21
  AO21x2_ASAP7_75t_R      8
  OA21x2_ASAP7_75t_L     20
  OA21x2_ASAP7_75t_R     25
  AO22x2_ASAP7_75t_L      7
  AO22x2_ASAP7_75t_R     11
  XOR2x1_ASAP7_75t_L      2
  XOR2x1_ASAP7_75t_R      1
  XNOR2x1_ASAP7_75t_L     4
  XNOR2x1_ASAP7_75t_R     1
}
set spare_merge_cells {
  SDFHx1_ASAP7_75t_R      1
  INVx2_ASAP7_75t_L       1
  INVx2_ASAP7_75t_R       1
  BUFx4_ASAP7_75t_L       1
  BUFx4_ASAP7_75t_R       1
  NAND2x1_ASAP7_75t_L     3
  NAND2x1_ASAP7_75t_R     1
  NAND2x2_ASAP7_75t_L     1
  NOR2x1_ASAP7_75t_L      3
  NOR2x1_ASAP7_75t_R      1
  AND2x2_ASAP7_75t_L     10
  AND2x2_ASAP7_75t_R      4
  OR2x2_ASAP7_75t_L      10
  OR2x2_ASAP7_75t_R       3
  AOI21x1_ASAP7_75t_L     4
  AOI21x1_ASAP7_75t_R     1
  OAI21x1_ASAP7_75t_L     3
  OAI21x1_ASAP7_75t_R     1
  AO21x2_ASAP7_75t_L      8
  AO21x2_ASAP7_75t_R      3
  OA21x2_ASAP7_75t_L      7
  OA21x2_ASAP7_75t_R      9
  AO22x2_ASAP7_75t_L      2
  AO22x2_ASAP7_75t_R      4
  XOR2x1_ASAP7_75t_L      1
  XOR2x1_ASAP7_75t_R      1
  XNOR2x1_ASAP7_75t_L     1
}
set spare_bucket_cells {
  SDFHx1_ASAP7_75t_R      1
  INVx2_ASAP7_75t_L       1
  INVx2_ASAP7_75t_R       6
  BUFx4_ASAP7_75t_L       1
  BUFx4_ASAP7_75t_R       2
  NAND2x1_ASAP7_75t_L     3
  NAND2x1_ASAP7_75t_R     4
  NAND2x2_ASAP7_75t_L     1
  NOR2x1_ASAP7_75t_L      3
  NOR2x1_ASAP7_75t_R      4
  AND2x2_ASAP7_75t_L     10
  AND2x2_ASAP7_75t_R     18
  OR2x2_ASAP7_75t_L      10
  OR2x2_ASAP7_75t_R      15
  AOI21x1_ASAP7_75t_L     3
  AOI21x1_ASAP7_75t_R     2
  OAI21x1_ASAP7_75t_L     3
  OAI21x1_ASAP7_75t_R     3
  AO21x2_ASAP7_75t_L      7
  AO21x2_ASAP7_75t_R     13
  OA21x2_ASAP7_75t_L      7
  OA21x2_ASAP7_75t_R     42
  AO22x2_ASAP7_75t_L      2
  AO22x2_ASAP7_75t_R     19
  XOR2x1_ASAP7_75t_L      1
  XOR2x1_ASAP7_75t_R      2
  XNOR2x1_ASAP7_75t_L     1
  XNOR2x1_ASAP7_75t_R     1
  TIEHIx1_ASAP7_75t_R     2
  TIELOx1_ASAP7_75t_R     1
}
set spare_slots_cells {
  SDFHx1_ASAP7_75t_R      1
  INVx2_ASAP7_75t_R       1
  NAND2x1_ASAP7_75t_L     1
  NAND2x1_ASAP7_75t_R     1
  NOR2x1_ASAP7_75t_L      1
  NOR2x1_ASAP7_75t_R      1
  AND2x2_ASAP7_75t_L      2
  AND2x2_ASAP7_75t_R      3
  OR2x2_ASAP7_75t_L       2
  OR2x2_ASAP7_75t_R       3
  AOI21x1_ASAP7_75t_L     1
  OAI21x1_ASAP7_75t_L     1
  AO21x2_ASAP7_75t_L      2
  AO21x2_ASAP7_75t_R      2
  OA21x2_ASAP7_75t_L      2
  OA21x2_ASAP7_75t_R      8
  AO22x2_ASAP7_75t_L      1
  AO22x2_ASAP7_75t_R      4
  TIEHIx1_ASAP7_75t_R     1
}

# clocks
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set macro_clock_buffer BUFx8_ASAP7_75t_SL
set macro_clock_delay 25
# within 40 um, lane 0's second descriptor store found only a late tree net
# on release 1.4's placement and set the insertion at 379 ps and the skew at
# 64 ps at SS; at 60 um every SRAM finds a net near the median
set macro_clock_reach 60
set clock_skew_limit 40
set clock_cluster_span 35
set hold_margin 10
# the tree stage repairs only what misses on placement estimates: its
# buffers kept a median 22 to 28 ps of hold slack on the routed wires,
# where the margin is 10, and the later stages repair the rest
set tree_hold_margin 0
# the scan-shift stage repairs on global-route estimates, where its buffers
# kept 10 to 30 ps more than the margin on the routed wires (census of
# release 1.3), so it also repairs only misses and the routed repair keeps
# the margin
set shift_hold_margin 0
set setup_margin 20
# on the routed wires the repair aims further, so that sign-off keeps at
# least release 1.5's 83.7 ps at SS; the repair times sign-off's
# extraction, which read 2.7 ps below the layout's own figure at 60
set routed_setup_margin 90

# fill
set fill_cells {
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
}

# eco
# kinds of the spare cells that a metal-only change may use, in both of
# their thresholds, and the time that wires to and between them take out of
# each new cone's budget
set eco_spare_masters {
  INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x2_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AOI21x1_ASAP7_75t_R
  OAI21x1_ASAP7_75t_R AO21x2_ASAP7_75t_R OA21x2_ASAP7_75t_R AO22x2_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
  INVx2_ASAP7_75t_L BUFx4_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AOI21x1_ASAP7_75t_L
  OAI21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L OA21x2_ASAP7_75t_L AO22x2_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
}
set eco_wire_margin 40

# extraction
# ohms a cut, the platform's via values, which the technology LEF lacks;
# sign-off puts them on the cut layers before it extracts
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
# the last hold round after routing reads sign-off's parasitics, so it aims
# at release 1.5's 6.4 ps at FF with a little to spare, not at the 10 ps
# that covers the layout tool's own extraction
set signoff_hold_margin 7

# closing
# the threshold swaps after routing aim at this setup figure at SS on
# sign-off's extraction, a little above release 1.5's 83.7 ps, and try at
# most this many ends
set close_setup_target 90
set close_rounds 60
# and the threshold swaps of clock cells aim at this spread of the late
# arrivals of clk at SS, under the clock goal of 52.1 ps with room for the
# clock check's own extraction, in at most this many tries
set close_skew_target 48
set close_skew_rounds 120

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set slew_margin 10
