# hold repair of the layout stages
# the repair pads every end that meets the margin narrowly, against coupling,
# which no limit asks for: in release 1.0 that was 2,851 buffers after
# routing and most of the 6,955 on scan links, so ends that meet the margin
# are left as they are
# the kit's delay cells are barred with its other sub-unit cells; hold repair
# alone may use their regular-Vt forms, which give more delay for less area
# than a buffer (2,428 cells in place of 2,771 on one layout)
proc repair_hold {margin} {
  unset_dont_use {HB*xp67_ASAP7_75t_R}
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set_dont_use {HB*xp67_ASAP7_75t_R}
}
