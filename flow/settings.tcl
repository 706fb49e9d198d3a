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
# each lane carries the allotment for a change of its release engine over
# that engine's registers, and the cells of a wider scrub compare over the
# scrub's registers and its floor of now - S
set spare_prefix spare_
set spare_pitch 14.0
set spare_tie TIELOx1_ASAP7_75t_R
set spare_engine_registers {u_release_engine.*}
set spare_engine_cells {
  SDFHx1_ASAP7_75t_R     2
  INVx1_ASAP7_75t_R    496
  BUFx3_ASAP7_75t_R    170
  NAND2xp5_ASAP7_75t_R 229
  NOR2xp67_ASAP7_75t_R 125
  AOI22xp5_ASAP7_75t_R 177
  OAI22xp5_ASAP7_75t_R  45
  XOR2xp5_ASAP7_75t_R   74
  TIEHIx1_ASAP7_75t_R    6
  TIELOx1_ASAP7_75t_R    1
}
set spare_scrub_registers {scrub_* base_floor*}
set spare_scrub_cells {
  INVx1_ASAP7_75t_R     70
  BUFx3_ASAP7_75t_R     93
  NAND2xp5_ASAP7_75t_R 116
  NOR2xp67_ASAP7_75t_R  51
  AOI22xp5_ASAP7_75t_R  30
  OAI22xp5_ASAP7_75t_R  57
  XOR2xp5_ASAP7_75t_R  100
}

# clocks
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set macro_clock_buffer BUFx8_ASAP7_75t_SL
set macro_clock_delay 25
set macro_clock_reach 40
set clock_skew_limit 40
set clock_cluster_span 30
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
# least release 1.2's 61.5 ps at SS, which read 10 ps above the layout's
# own figure there
set routed_setup_margin 60

# fill
set fill_cells {
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
}

# eco
# kinds of the spare cells that a metal-only change may use, and the time
# that wires to and between them take out of each new cone's budget
set eco_spare_masters {
  INVx1_ASAP7_75t_R BUFx3_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NOR2xp67_ASAP7_75t_R
  AOI22xp5_ASAP7_75t_R OAI22xp5_ASAP7_75t_R XOR2xp5_ASAP7_75t_R
}
set eco_wire_margin 40

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set slew_margin 10
