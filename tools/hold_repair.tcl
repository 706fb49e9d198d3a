# hold repair of the layout stages
# the repair pads every end that meets the margin narrowly, against coupling,
# which no limit asks for: in release 1.0 that was 2,851 buffers after
# routing and most of the 6,955 on scan links, so ends that meet the margin
# are left as they are
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
