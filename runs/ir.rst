Static IR drop at the power virus
=================================

The last sign-off, on the layout of commit 90b33b6, read a static drop of
2.00% on VDD at ``u_lane_0.u_bucket_table.u_macro`` (118.3, 164.6) and 1.66%
on VSS at ``u_lane_1.u_bucket_table.u_macro`` (118.3, 121.8), inside the
limit of 2.4% at the virus power. This record follows the drop to its
places, clears the worst of them in the power grid and compares the block
before and after.

Where the drop lies
-------------------

``make ir-map`` drew the maps below from sign-off's node voltages of that
run. The four bucket-table register files are the worst places on VDD, and
those of lanes 1 and 3 on VSS, beside the flow-state RAMs of lanes 0 and 2.
On VDD next come the clock leaf buffers along the
column's east edge in the calendar east room and each register file's own
clock buffer in its pin channel, 4 mV below the macros::

  1. tile 110-120 x 160-170 um, macro column: 13.98 mV (2.00 %) at u_lane_0.u_bucket_table.u_macro (118.3, 164.6)
  2. tile 110-120 x 70-80 um, macro column: 13.57 mV (1.94 %) at u_lane_2.u_bucket_table.u_macro (118.3, 79.7)
  3. tile 110-120 x 30-40 um, macro column: 11.19 mV (1.60 %) at u_lane_3.u_bucket_table.u_macro (118.3, 37.2)
  4. tile 110-120 x 120-130 um, macro column: 10.11 mV (1.44 %) at u_lane_1.u_bucket_table.u_macro (118.3, 122.2)
  5. tile 120-130 x 170-180 um, calendar_east: 9.80 mV (1.40 %) at clkbuf_leaf_26_clk (125.2, 170.9)
        3 clock buffers and 5 clock gates, 2.1 % of the tile
  7. tile 110-120 x 170-180 um, macro column: 9.56 mV (1.37 %) at u_lane_0.u_bucket_table.u_macro_clock_buffer (111.6, 179.6)

.. figure:: ir_vdd_before.png

   VDD drop of the layout of 90b33b6 from sign-off's voltages, on a scale
   that ends at 14 mV (``IR_MAP_SCALE=14``). Each macro is filled with the
   drop at its node and clock buffers are white.

.. figure:: ir_vss_before.png

   VSS drop of the same run, on the same scale.

A register file of 8.4 x 33.6 um draws the 2.5 mW of a RAM from less than
half of a flow-state RAM's area. Its M4 supply bars were reached by M5
straps at a 2.16 um pitch, and the core's M7 straps, at a 12.8 um pitch,
passed over the column with one VSS strap and no VDD strap. The VDD current
of each register file therefore ran sideways along the 0.288 um M6 straps
to M7 straps 6 um away on either side. The rest of the drop is spread from
the bumps. The register files of lanes 0 and 2 lie halfway between two VDD
bumps of their bump row and next to a VSS bump, and those of lanes 1 and 3
the other way round, so VDD peaks at the first pair and VSS at the second.

The clock tree's upper levels are spread over the die from the root buffer
at the northeast corner (275.5, 184.9), and none of them stands in one of
the worst tiles, so no straps were added over the trunk.

Changes
-------

The grid script finds the four bucket-table macros by name and gives them a
macro grid of their own. Their M5 straps are twice as dense (1.08 um pitch),
and two M7 straps of each rail at a 4 um pitch, 0.544 um wide, come down
from M8 over each macro, 1.2 um clear of the pin edge. The other macros
keep their grid. M8 and M9 carry no signals, so their straps were widened
from 1.6 to 2.0 um, the widest that the kit allows, at the 1.0 um spacing of
wide wires. The bump feed points were regenerated (``make bumps``). Nothing
changed on M6, where the signals that cross the column run, and no strap
lies in a pin channel.

The grid options were first screened on the placed cells of 90b33b6. The
grid was rebuilt under them and the VDD drop solved with the block's own IR
settings and the activity of its own check on that layout. The screen took
the worst VDD drop from 12.7 mV to 8.7 mV with the register-file straps,
and to 7.8 mV with the wider M8 and M9 as well. M5 at twice the density over
the other macros gained nothing (7.75 mV) and was left out. M7 straps over
every macro stopped the grid build, because the 0.48 um gaps between
stacked macros left M7 channels that no core strap fits.

The wider M9 straps reach under more bump pads, so sign-off's VSS feed
points rose from 128 to 144 (VDD stays at 144). The block's own check feeds
each bump as a 16 um source and does not depend on this.

Clock buffers were also spread by placement padding on the clock buffer
cells of the settings (BUFx8, BUFx12, BUFx16f and BUFx24 SLVT), each time
as a change in the working tree on 8930e61. Four sites on each side from
placement on worsened global routing (worst setup there -118.4 ps against
-51.5 ps, overflow 29,039 against 20,729), and detailed routing still had
293 violations in its ninth pass, so that run was stopped. Two sites on
each side once the tree stood left placement as it was but raised the
overflow to 23,568 and the setup at global routing to -67.3 ps, and was
stopped there. Neither was kept, and the clock buffers stand where the tree
builder and the legalizer put them.

Results
-------

Each row is a run of the flow at four threads. The drop
is the block's own check (``make check-ir-drop``, typical corner, 0.70 V)
on the routed layout, slack is sign-off's (``signoff run --only slack``,
extracted parasitics), and the overflow is the sum of usage over capacity
in the global router's congestion report.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
     - Setup SS / TT / FF, func (ps)
     - Setup SS / TT / FF, shift (ps)
     - Hold SS / TT / FF, both modes (ps)
     - Overflow
     - Router violations
   * - before, 7853aba
     - 12.72 mV (1.82%) at ``u_lane_0.u_bucket_table.u_macro``
     - 9.99 mV (1.43%) at ``u_lane_1.u_bucket_table.u_macro``
     - 11.9 / 191.3 / 256.0
     - 824.4 / 867.4 / 889.5
     - 22.0 / 16.8 / 9.30
     - 20,988
     - 0
   * - grid, 8930e61
     - 7.34 mV (1.05%) at ``u_lane_0.u_bucket_table.u_macro``
     - 7.29 mV (1.04%) at ``u_lane_1.u_bucket_table.u_macro``
     - 31.5 / 191.3 / 245.4
     - 834.7 / 873.7 / 895.1
     - 27.7 / 18.5 / 9.27
     - 20,729
     - 0
   * - grid and padding of four sites
     - not routed
     -
     - -118.4 at global routing (SS)
     -
     -
     - 29,039
     - 293 in the ninth pass
   * - grid and padding of two sites after the tree
     - not routed
     -
     - -67.3 at global routing (SS)
     -
     -
     - 23,568
     -

Worst setup at the slow corner improved by 19.6 ps. Setup at the fast
corner fell by 10.6 ps on the path from ``rate_valid`` to
``u_router.rate_port_valid``, far from the column and with 245 ps to spare.
Hold at the fast corner is 9.27 ps against 9.30 ps, both just under the
10 ps margin to which the flow repairs hold, on different scan paths.
The congestion report lists overflowing gcell edges before and after the
change, and their sum fell by 1%. Detailed routing ended clean both times.

Sign-off
--------

Sign-off's IR check ran on the routed layout of 8930e61, rebuilt from the
committed files and identical to the grid run's DEF
(``signoff run signoff/pacer.toml --only ir``, 23 minutes, 160 mW)::

  PASS  ir           2 of 2 items passed, 1368 s
        note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 144 points of power.sources
  drop/VDD pass 1.1561 % (at most 2.4), 8.09 mV at u_lane_0.u_bucket_table.u_macro (118.276, 164.64)
  drop/VSS pass 1.1874 % (at most 2.4), 8.31 mV at u_lane_1.u_bucket_table.u_macro (118.276, 121.776)

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD drop
     - VSS drop
     - At 1.25 times the virus power
   * - 90b33b6, before
     - 2.00% (13.98 mV) at ``u_lane_0.u_bucket_table.u_macro``
     - 1.66% (11.60 mV) at ``u_lane_1.u_bucket_table.u_macro``
     - 2.50% and 2.07%
   * - 8930e61, after
     - 1.16% (8.09 mV) at ``u_lane_0.u_bucket_table.u_macro``
     - 1.19% (8.31 mV) at ``u_lane_1.u_bucket_table.u_macro``
     - 1.45% and 1.48%

The same register files stay the worst nodes, now within 1 mV of the
clock leaf buffers beside them and of the flow-state RAMs. The worst tiles
after the change::

  VDD 1. tile 110-120 x 160-170 um, macro column: 8.09 mV (1.16 %) at u_lane_0.u_bucket_table.u_macro (118.3, 164.6)
  VDD 4. tile 120-130 x 170-180 um, calendar_east: 7.10 mV (1.01 %) at clkbuf_leaf_112_clk (125.0, 179.6)
        3 clock buffers and 5 clock gates, 2.2 % of the tile
  VDD 6. tile 180-190 x 110-120 um, descriptor: 6.48 mV (0.93 %) at clkbuf_leaf_25_clk (180.8, 115.8)
        7 clock buffers and 8 clock gates, 4.8 % of the tile
  VSS 1. tile 110-120 x 120-130 um, macro column: 8.31 mV (1.19 %) at u_lane_1.u_bucket_table.u_macro (118.3, 121.8)
  VSS 2. tile 70-80 x 160-170 um, macro column: 7.77 mV (1.11 %) at u_lane_0.u_flow_state_1.u_macro (71.9, 164.5)

.. figure:: ir_vdd.png

   VDD drop of the layout of 8930e61 from sign-off's voltages, on the
   14 mV scale of the maps before.

.. figure:: ir_vss.png

   VSS drop of the same run.

On the same layout sign-off's grid, drc and routing groups passed
(``--only grid,drc,routing``): every supply pin and shape is connected,
the deck found no marker outside the rules that stock blocks break too in
the 111 of 551 windows that it drew, and the router left no open, short or
rule violation.

Not checked
-----------

The drc group samples windows, so most of the wider M8 and M9 straps and
the new M7 straps were not run through the deck. The other sign-off groups
were not run on the new layout. The power is an estimate, since each SRAM
is counted at 2.5 mW.
