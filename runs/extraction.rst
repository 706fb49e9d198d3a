Extraction against sign-off's
=============================

The hand-off views of release 1.4 read hold at FF as 10.1 ps and setup at SS
as 68.7 ps, where sign-off of the same layout read 5.6 ps and 79.4 ps. The
routed repair saw the same figures, since both took their parasitics from
the layout tool's own extraction. Sign-off extracts with OpenROAD.

Cause
-----

Both extractions read the kit's one rules file, and neither scales it by
corner: each writes one SPEF that serves SS, TT and FF. The via resistance
is also the same, 17.2, 11.8, 8.2 and 6.3 ohm a cut from V1 up, which the
layout tool keeps in its database from the platform's settings and sign-off
puts on the cut layers before it extracts. The difference lies in how the
two engines compute capacitance from the rules. On release 1.4's final DEF,
over all 121,284 nets:

.. list-table::
   :header-rows: 1

   * - Sum over the nets
     - Sign-off (pF)
     - Layout tool (pF)
     - Ratio
   * - total capacitance
     - 200.5
     - 217.4
     - 1.084
   * - grounded
     - 90.8
     - 143.9
     - 1.584
   * - coupling
     - 109.7
     - 73.6
     - 0.670

A net carries about 4.7% more capacitance and 0.014 fF more a pin in the
layout tool's file (median ratio 1.15, 5th to 95th percentile 1.05 to 1.43),
and 2% less resistance. Coupling is kept in both files and read as grounded
by the timer, so the split between the two kinds does not matter, only the
total. The layout tool's options (context depth, coupling reach and
threshold, engine versions, resistance from the LEF) moved the total but
left the spread of a net's ratio at 0.97 to 1.25 or wider, so no setting
makes the two agree.

On the worst hold path at FF the difference falls unevenly on the two
clock branches, which part after ``clkbuf_leaf_13_clk``. The launch branch
gains more than the capture branch, so its clock arrives later and hold
reads better:

.. list-table::
   :header-rows: 1

   * - Net, by its driver
     - Branch
     - Sign-off (fF)
     - Layout tool (fF)
   * - ``clkbuf_leaf_78_clk/Y``
     - launch
     - 14.70
     - 15.23
   * - ``clockgate$_738/GCLK``
     - launch
     - 4.39
     - 5.31
   * - ``clkbuf_0__024365_/Y``
     - capture
     - 30.01
     - 29.85
   * - ``clkbuf_leaf_4__024365_/Y``
     - capture
     - 1.08
     - 1.38

The short data nets on the worst setup path at SS (from
``u_lane_3.u_pace_time.product_low[7]`` to ``span[17]``) carry 11 to 44%
more, which accounts for the 10.7 ps of setup. Resistance differs by 1 to 3%
on both paths.

With sign-off's FF SPEF in place of the views' own, the views' function
session at FF read 5.6 ps of hold. The worst hold path is the scan-in link
from ``u_router.g_queue[3].u_queue.entries[2][37]`` to the SI pin of
``u_lane_3.held_desc[53]``, whose launch and capture branches part after
``clkbuf_leaf_13_clk``. Setup at FF then read 273.8 ps against sign-off's
275.1 ps, on the port path from ``rate_valid``, because the views' one
constraints file for each mode counted the port delays from a register
picked by the layout tool's timer (``u_lane_0.word_held[3][100]``), while
sign-off picks the register of mean clock arrival at each corner.

Fix
---

``flow/extract.tcl`` runs sign-off's extraction in OpenROAD: the final DEF
with the kit's LEFs, the platform's via resistance on the cut layers
(settings, section extraction), model 0 of the rules. Its SPEF equals
sign-off's ``FF.spef`` line for line past the header.

* ``make handoff`` writes that SPEF as the three corners' files. OpenROAD
  writes the constraints of each mode for each corner
  (``pacer_func_fast.sdc`` and so on) after reading the SPEF, so the port
  delays count from the register that sign-off picks at that corner
  (``u_lane_1.u_release_engine.sweep_cycle[24]`` at SS,
  ``u_router.enq_port_desc[1][22]`` at FF). Written with the SS register at
  FF, setup there read 267.3 ps. Each Liberty view is still written in a
  session of its own corner, from that corner's constraints without their
  driving cells.
* The routed repair keeps its own loops, then times the result on sign-off's
  extraction and pads the ends that miss the hold margin there, and routes
  once more. The reports of the route and final stages, and ``12_eco.spef``
  and ``final.spef``, come from sign-off's extraction too.

Results
-------

``make handoff`` and ``make handoff-timing`` on release 1.4's final DEF
(the build of b9ce798), against the whole sign-off with ``--record`` of the
same build:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before (ps)
     - Setup after (ps)
     - Sign-off setup (ps)
     - Hold before (ps)
     - Hold after (ps)
     - Sign-off hold (ps)
   * - func
     - SS
     - 68.7
     - 79.4
     - 79.4
     - 17.7
     - 17.5
     - 17.5
   * - func
     - TT
     - 218.7
     - 218.0
     - 218.0
     - 15.1
     - 14.8
     - 14.8
   * - func
     - FF
     - 273.2
     - 275.1
     - 275.1
     - 10.1
     - 5.6
     - 5.6
   * - shift
     - SS
     - 784.4
     - 791.4
     - 791.4
     - 17.7
     - 17.5
     - 17.5
   * - shift
     - TT
     - 844.2
     - 848.8
     - 848.8
     - 15.1
     - 14.8
     - 14.8
   * - shift
     - FF
     - 874.2
     - 877.2
     - 877.2
     - 10.1
     - 5.6
     - 5.6

Every figure after the fix equals sign-off's to 0.1 ps. The fast view's
clock-to-output from ``clk`` to ``enq_ready`` (rising, 0 ps transition,
smallest load) is 380.4 ps, against 586.5 ps in the slow view, so the fast
view carries the fast delays. ``make check-bad-handoff-timing`` still
rejects both of its bad inputs.

The route stage was run again on a copy of release 1.4's ``12_route.odb``.
Its loops ended as in the release ("Round 2 kept: setup slack 68.720, ...
hold slack 10.075"), with the same DEF byte for byte. The new last round
read on sign-off's extraction::

   routed_repair: on sign-off's extraction, worst hold 5.6 ps, worst setup 77.5 ps

It padded 208 ends that missed the 10 ps margin with 236 buffers and routed
them. Timed as sign-off times, on the stage's new ``12_eco.spef``, the result
gives 9.6 ps of hold at FF and 72.0 ps of setup at SS in function (273.3 ps
at FF), and 9.6 ps and 791.3 ps in shift. The layout tool's timer reads
setup 1.9 ps below OpenSTA's on the same SPEF.

Not run: the rest of the flow from that stage (final, GDS, sign-off), so the
7.4 ps of setup that the hold buffers took at SS is not yet confirmed by
sign-off. The ECO scripts (``flow/eco_repair.tcl``,
``flow/eco_metal_timing.tcl``), ``flow/detail_route.tcl`` and the project's
clock tree and IR checks still extract with the layout tool or without the
via resistance. The make targets took 10 minutes for ``make handoff``
(mostly the six OpenROAD sessions that read the DEF for the constraints)
and 2.5 minutes for ``make handoff-timing``.
