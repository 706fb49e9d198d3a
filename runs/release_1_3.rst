Release 1.3: the scrub's compare of far times
==============================================

Release 1.3 fixes review row 27 of "Design review" on the routed database
of release 1.2, which stays frozen: make rebuilds release 1.2 byte for byte,
and the change is the patch ``eco/rtl.patch`` with its cases in
``eco/tb.patch``. This record gives the fault, the plan, the attempt to make
the change in metal alone and why it was given up, and the placed change
that followed.

Fault
-----

A scrub raises a queued T that lies before the floor now - S to the floor.
Release 1.2 compares T with the floor by the sign of their 34-bit
difference, so a T more than 2^33 - S units (1.0e8 cycles) ahead of now
reads as older, is raised, and the segment leaves at once. The same compare
raises the earliest window of a far bucket, so its chain is popped and
every slot placed again instead of the chain moving whole.

T can lie up to S ahead of now, and a backward load of ``TIME`` by 2^26
cycles adds 2^31 units to that. Behind the floor, T can lie one scrub
interval (2^30 units) plus one forward load (2^31 units). Measured from the
floor, T - (now - S) therefore lies between -3 x 2^30 and 12 x 2^30 units,
a span of 15 x 2^30 in a wrap of 16 x 2^30, and no compare by sign can
serve. The patch takes T as older only when the difference is 13 x 2^30 or
more (bits 33 and 32 set, and bit 31 or 30), at stage 4 on both copies of T
and at the scrub's visit of a bucket at stage 8. A first form of the patch
split at 14 x 2^30 (bits 33 to 31). It left out the forward load, and the
case that holds T behind the floor by 3 x 2^30 - 2^24 units failed on it
(below).

Cases
-----

The cases are part of the ``stall_wrap`` run (task ``far_scrub``), reached
by loads of ``TIME``, in ``eco/tb.patch``. The model needs no change,
because it keeps unwrapped times. On release 1.2's RTL with the
simulator::

   ERROR: ... connection 2023 handle 4054e3f1f5 left at time 2953..2960, before the window (137617200) of its earliest T 137617200
   ERROR: ... connection 480 handle 4e778ee868 left at time 2953..2960, before the window (137617200) of its earliest T 137617200
   ERROR: ... connection 993 handle 741699c6db left at time 2955..2962, before the window (167772160) of its earliest T 167772160
   ERROR: ... lane 3: REINSERT grew by 0 in a turn and a half for one chain of two segments due at 137617200 cycles, expected 1
   ERROR: ... connection 1506 handle 7231a53d4e left at time 36954012..36954044, before the window (137617200) of its earliest T 137617200

On the first form of the patch (split at 14 x 2^30)::

   ERROR: ... segment held behind now - S of connection 1438 still held after 2000 cycles
   ERROR: ... 15 segments still held after 2000 cycles of draining

=========================================  =============  ===========  ===========
Case                                       Release 1.2    First form   Patch
=========================================  =============  ===========  ===========
review case, 16,383 bytes at 1 Mb/s        fails          passes       passes
T exactly S ahead                          fails          passes       passes
stage 8, a chain of two in a far bucket    fails          passes       passes
T just past 2^33 - S ahead                 fails          passes       passes
T just inside 2^33 - S ahead               passes         passes       passes
T behind the floor by 2^30 - 2^24          passes         passes       passes
T behind the floor by 3 x 2^30 - 2^24      passes         fails        passes
=========================================  =============  ===========  ===========

The two cases that pass on release 1.2 guard the edges, which a sign
compare meets. With the stage-4 fix alone the stage-8 case fails (REINSERT
grows by 2, not 1), so each half of the fix has its own case.

Calendar run at the simulator's seed 1
--------------------------------------

The ``calendar`` run counts 276 descriptors in the first 150 cycles after
``rel_ready`` rises with the simulator at any seed, against its bound of
285 (sign-off's bench gives 288). A probe of the lanes over those cycles on
release 1.2's RTL found 12 cycles with no descriptor at the port and 30
lane issue slots without a pop while the lane held a due chain. In every
one of them the merge held that lane's ``rel_ready`` low, because its queue
held three entries (queue of four, skid of two), and the lane issued a
scrub instead. Eleven come at the start, when every queue holds three
entries from the stall, and the rest where the merge took two entries of
other lanes by their T. No slot was lost with ``rel_ready`` high. The
design does what the specification states, and the bound of 285 is not
derived in any document, so it is the bound that is wrong. No bound was
derived from the specification in this work, so the assertion stays as it
is, and the run at seed 1 is a case that fails, listed in
``signoff/pending``.

Plan
----

Changed cones
~~~~~~~~~~~~~

``flow/eco_cones.py`` compares the release's routed netlist with the
patched RTL synthesized as the release was. 116 cone ends differ in
function, on 20 cells: ``plan_held[1][12]`` of each lane (the slot write
of a scrub, from the stage-4 decision), the 25 bits of the earliest window
in each bucket table's write word, and 12 bits of lane 0's copy of that
word in the release engine (``bypass_word``). In each cone one net of the
release, given a new function, makes every changed end right and leaves
every other end as it was (option ``--rectify``), so only that function is
built and the net's loads move to it::

   rectified 1 ends of u_lane_0 at net _101449_ (1 loads) with 101 new cells
   rectified 25 ends of u_lane_0 at net _053917_ (1 loads) with 79 new cells
   rectified 1 ends of u_lane_1 at net net21795 (1 loads) with 103 new cells
   rectified 25 ends of u_lane_1 at net _091342_ (1 loads) with 60 new cells
   rectified 1 ends of u_lane_2 at net _095880_ (1 loads) with 103 new cells
   rectified 25 ends of u_lane_2 at net net20044 (1 loads) with 60 new cells
   rectified 1 ends of u_lane_3 at net _075920_ (1 loads) with 101 new cells
   rectified 25 ends of u_lane_3 at net net20207 (1 loads) with 81 new cells
   eco_cones: 688 new cells, 695 new nets, 0 new registers, 13 registers removed
   eco_cones: 587 cells of the release lose every load, 1852 nets change their pins

The "registers removed" are the eight spare flops and five lockup latches,
which the patched synthesis does not have; the change leaves them as they
are. Without ``--rectify`` the cones needed 843 new cells. No register is
added, so no scan chain changes.

The slack of the changed ends in release 1.2's sign-off, at SS in
function, against the release's worst of 61.5 ps:

=====  ========================  =================================
Lane   ``plan_held[1][12]``      earliest window, worst write bit
=====  ========================  =================================
0      78.7 ps                   128.9 ps (bit 45)
1      86.1 ps                   148.8 ps (bit 44)
2      119.2 ps                  138.3 ps (bit 42)
3      92.1 ps                   87.0 ps (bit 33)
=====  ========================  =================================

Metal only
~~~~~~~~~~

``make eco-spare-map`` writes the eight new functions as one module, takes
the arrival time of each input and the required time of each output from
release 1.2's routed layout at SS (``flow/eco_budgets.tcl``, less 40 ps for
the wires to and between spares), maps the module onto the seven spare
kinds alone at the synthesis tool's high effort, and puts each gate on the
nearest free spare of its kind in its lane. At the plan the gates fitted the
allotment:

=====  =====  =====  =====  =====  =====  =====  =====
Lane   AOI22  INV    NAND2  NOR2   OAI22  XOR2   total
=====  =====  =====  =====  =====  =====  =====  =====
0      73     104    153    58     34     9      431
1      71     77     78     28     24     11     289
2      66     81     78     29     30     9      293
3      76     97     95     34     33     9      344
each   207    566    345    176    102    174    1,842
=====  =====  =====  =====  =====  =====  =====  =====

The timing did not. Seven of the eight cones missed their budget before
any wire was drawn, by 18 to 66 ps::

   Endpoint out_eco_net_512, slack -66.1099
   Endpoint out_eco_net_695, slack -45.5042
   Endpoint out_eco_net_347, slack -40.4833
   Endpoint out_eco_net_452, slack -35.6577
   Endpoint out_eco_net_103, slack -31.0037
   Endpoint out_eco_net_614, slack -28.8223
   Endpoint out_eco_net_182, slack -18.1143
   Endpoint out_eco_net_287, slack 91.6646

The budgets let each cone spend the whole slack that the release leaves
its end, so these are misses at zero slack, not against the goal of 61.5
ps. The cones are 13 to 16 gates deep in regular-Vt gates of the smallest
size, where the release's compare uses low-Vt AO and OA gates. The smallest
change that could keep the release's compare, an AND of its decision with
the new bits of the difference, still puts a spare NAND2 and INV (35 ps or
more at SS with a load) in series on the stale decision of lane 0, which
has 17.2 ps above the release's worst slack.

The metal-only layout was then built from that map to measure it (``make
eco-metal``: ``flow/eco_metal.tcl`` wires the spares, ``flow/eco_metal_route.tcl``
routes the changed nets with every other wire held, ``flow/eco_splice.py``
puts the routes into the release's final layout). It used 1,357 spares,
changed 2,190 nets (1,357 new, 96 tie nets, 729 release nets that gained a
load, 8 that lost one) and added, removed, moved and resized no cell. The
route closed only on M2 to M7 and only with the 40,456 release nets within
2 um of a changed net's cells routed again:

=====  ======================  ==========================================
Try    Layers, nets freed      Result
=====  ======================  ==========================================
1      M2-M5, none             global route over capacity (274 % at one edge)
2      M2-M6, none             global route over capacity
3      M2-M7, none             no access to two spare outputs under held M2
4      M2-M7, 11 over them     12,800 violations, three more calls no better
5      M2-M7, 1 um window      129 violations, 2 wiring faults
6      M2-M7, 2 um window      0 violations, 0 wiring faults, 0 antenna faults
=====  ======================  ==========================================

Timed at SS with parasitics extracted from it and read back, as the flow's
final stage does, the layout of try 6 misses setup by 4.07 ns at lane 1's
stale decision, where the release has 63.6 ps by the same method::

    35   17.1  247.1  ... ^ _148175_/Y (INVx1_ASAP7_75t_R)
   796.4 2165.4 ^ spare_1_engine_10_19/Y (AOI22xp5_ASAP7_75t_R)
   564.7 2730.1 v spare_1_scrub_9_28/Y (AOI22xp5_ASAP7_75t_R)
   ...
     1.2 5269.8 ^ u_lane_1.plan_held[1][12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)

The map puts one lane's gates on clusters of both sets, tens of um apart,
and each smallest-size gate drives such a wire, so a stage takes 100 to 800
ps. A first timing of the same layout without reading the extracted
parasitics back gave -13.0 ps; that figure is wrong and is given here only
because it was reported first. With the map of the final scripts (cones
split on the merge select, drivers of the release in the budgets) the
metal-only form needs 1,941 spares, its cones miss by 24 to 152 ps in the
estimate, and its route does not close (832 violations with the 2 um
window). The spares cannot time the change, so it falls back to a placed
functional ECO like release 1.1's, and release 1.3 is not metal-only.

Placed change
-------------

``make eco`` builds the rectified cones from the kit's cells on release
1.2's routed database (stage ``12_eco``), places them beside the pins that
they join with the release's cells locked, removes the 587 gates that lose
every load, routes the changed nets incrementally, and repairs timing with
no cell moved. The spare cells stay tied. The plan set the frozen check's
bounds before the first run: 688 cells times release 1.1's ratio of added
to planned cells (1.39) plus a tenth gave 1,050 cells added, 587 removed
plus a tenth gave 650, 0 moved and 0 resized, and 1,852 nets times release
1.1's ratio of rerouted to planned nets (1.86) plus a tenth gave 3,800 nets
rerouted. Signal layers M1 to M7 and V1 to V6 may change, since the router
moves neighbours, and M8, M9, V7 and V8 stay as released. Setup at SS in
function must stay at 61.5 ps or more.

The runs of the stage, each judged by the layout tool's timing at SS on the
extracted wires (the release reads 60.6 ps at lane 0's stale decision by
this method, against 78.7 ps in sign-off):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells added
     - Nets rerouted
     - Worst setup
     - Worst changed end
     - Hold
   * - 1
     - cones as the patched synthesis drew them
     - 1,569
     - 6,214
     - 20.0
     - 20.0
     - 10.0
   * - 2
     - cones mapped by the release's budgets
     - 1,238
     - 5,332
     - -28.2
     - 21.4
     - 10.0
   * - 3
     - 2, new cells on the removed gates' places
     - stopped
     -
     -
     -
     - 691 route violations
   * - U
     - 2, the layout tool's own ECO command
     -
     -
     - 11.9
     -
     - 1.9
   * - 4
     - 2, repair aimed at 50 ps on both stages
     - 1,869
     - 6,725
     - 19.6
     - 19.6
     - 10.1
   * - 6
     - 4, hold repair keeps the setup margin, release cells and nets held by dont_touch
     - 864
     - 4,473
     - 12.2
     - 12.2
     - -3.1
   * - 7
     - 6, the release's drivers in the budgets
     - 797
     - 4,404
     - -9.3
     - -9.3
     - -4.7
   * - 8
     - 7, stale cones split on the merge select
     - stopped
     -
     -
     -
     - 880 route violations
   * - 9
     - 8, a second route call
     - 1,129
     - 5,334
     - -2.3
     - -2.3
     - -4.1
   * - 10
     - 9, release cells and nets not held
     - 2,072
     - 7,492
     - 53.3
     - 53.7
     - 10.1
   * - 12
     - 10, repair at 20 ps on global routes
     - 1,662
     - 6,257
     - 51.7
     - 51.7
     - 7.3

Figures in ps and counts of cells and nets. Run 5 was stopped on global
routes, where the repair at 50 ps had buffered 223 ends, most of them far
from the change. Run 11 was run 10 without the held option in the scripts,
and its layout equals run 10's byte for byte.

What each run showed:

* Run 1: the stale decision of lane 0 started at -476 ps on global routes,
  with the late merge select read 14 gates before D, and the repair added
  881 cells to mend it. Two slew misses at the output buffer of
  ``scan_out[0]`` (334.6 ps against 320 ps) came from rerouted wires.
* Run 2: the cones were synthesized again by the release's arrival and
  required times, and started at -224 ps. The worst end was then a port path
  that the change does not touch (``enq_data[6]``, -28.2 ps), lengthened by
  the router's detours.
* Run 3: the freed places lie where the release's routes are densest.
* Trial U: ``update_layout`` started at -436 ps and ended with four slew
  misses.
* Run 4: a hold buffer at the D pin of lane 1's stale decision took 35.7 ps
  of its setup slack; the hold repair now keeps the setup margin.
* Runs 6, 7 and 9: with the release's cells and the nets that join only
  them held, the repair could not size the drivers of the cones' inputs, and
  hold misses appeared on scan links beside them.
* Run 8: the select-last cones are larger (922 cells), and the first route
  stopped with 880 violations; a second call closes it.
* Runs 10 and 12: the repair of the select-last cones holds every changed
  end above 51 ps. Run 12 repairs on global routes at the flow's 20 ps and
  on the routed layout at 50 ps, and adds 410 fewer cells than run 10.

Run 12 is release 1.3. It misses the plan's bounds on cells added (1,662
against 1,050) and nets rerouted (6,257 against 3,800). The bounds were
release 1.1's ratios; the select-last cones and the repair that holds the
changed paths at the release's margin need more. Both misses stand in
``signoff/pending``, and the bounds were not moved.

Sign-off of run 12
------------------

``make signoff-eco SIGNOFF_ARGS="--record -j 8"`` on the build of e0f9546
took 36 minutes::

   PASS  frozen       8 of 8 items passed, 407 s
   PASS  electrical   13 of 13 items passed, 449 s
   PASS  slack        36 of 36 items passed, 458 s
   PASS  lvs          7 of 7 items passed, 693 s
   PASS  equiv        6 of 6 items passed, 862 s
   PASS  ir           2 of 2 items passed, 1415 s
   PASS  gatesim      22 of 22 items passed, 1755 s
   PASS  rtl          7 of 7 items passed, 1771 s
   PASS  drc          3 of 3 items passed, 2030 s
   PASS  mutants      2 of 2 items passed, 2163 s
   FAIL  goals        5 of 8 items passed, 0 s
           fail setup_slack_func_SS_ns: 0.060017 (at least 0.0615)
           fail cells_added: 1662 (at most 1050) [open: ...]
           fail nets_rerouted: 6828 (at most 3800) [open: ...]
   SIGNOFF FAIL pacer_eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The frozen check held pins, pin order, outline, clock tree and the layers
V7, M8, V8 and M9 unchanged, so the masks of those four layers are
release 1.2's, while the signal layers M1 to M7 and their vias V1 to V6
may differ. Sign-off counts 598 cells removed (587 old gates and 11 buffers
that the repair took out) and no cell moved or resized. The setup miss was
then added to ``signoff/pending``, so the same layout gives SIGNOFF OPEN.

Release 1.2 against release 1.3, from the two whole sign-offs and the own
checks of each:

==========================================  ======================  ======================
Figure                                      Release 1.2             Release 1.3
==========================================  ======================  ======================
setup, func, SS / TT / FF                   61.5 / 195.5 / 264.7    60.0 / 202.4 / 280.4
setup, shift, SS / TT / FF                  848.3 / 886.9 / 904.2   848.3 / 886.9 / 904.2
hold, both modes, SS / TT / FF              20.8 / 16.3 / 6.2       17.7 / 15.9 / 6.0
worst setup path at SS                      queue_count[0] to a     lane 0's earliest-window
                                            clock gate's ENA        write, wdata_in[50]
worst hold path at FF                       rate_valid to           rate_valid to
                                            rate_port_valid         rate_port_valid
power, sign-off's count                     164.53 mW               164.84 mW
logic power                                 43.48 mW                43.79 mW
static drop, VDD / VSS                      1.18 / 1.17 %           1.18 / 1.17 %
clock insertion, SS / TT / FF               372.3 / 294.4 / 253.2   372.6 / 294.6 / 253.4
clock skew, SS / TT / FF                    48.5 / 43.6 / 42.5      48.4 / 43.4 / 42.4
SLVT share                                  6.3 %                   6.6 %
cell area                                   18,469 um2              18,573 um2
==========================================  ======================  ======================

Times in ps. The changed ends at SS in sign-off: the stale decisions of
lanes 0 to 3 had 78.7, 86.1, 119.2 and 92.1 ps in release 1.2, and the
earliest-window writes 128.9, 148.8, 138.3 and 87.0 ps; in release 1.3 the
worst of all of them is lane 0's write at 60.0 ps. Shift mode is unchanged,
since the change is in logic that scan shift does not time.

Other checks of release 1.3
---------------------------

* ``make eco-checks`` on run 12's layout: clock insertion and skew above,
  SLVT 6.6 %, eight chains of 2,800 flops with a walking one and every
  chained flop taking SI at each of 14,530 shift edges, the floorplan and
  scan targets (22,400 scan flops on the chains, 8 spare flops off them),
  the march test of all 20 SRAMs on the ECO's final netlist (four marches,
  one without a fault and one with a stuck cell in each macro kind), and the
  four-state runs of resets and registers on the patched sources. All pass.
* ``make eco-equivalence``: the equivalence tool proved the ECO's final
  netlist equal to the patched RTL in 26 s.
* ``make eco-release-cases`` fails on release 1.2's RTL as it must, and run
  with the patched RTL in place of the release's it reports "the far-time
  cases passed on the release's RTL" and fails.
* Mutants of the patched sources, ``--only mutants`` on each draw:

  =======  ===========  ===========  ===========================
  Draw     All          Control      Survivors
  =======  ===========  ===========  ===========================
  default  29 of 30     19 of 20     6; 104
  seed 1   28 of 30     19 of 20     13, 24; 96
  seed 2   26 of 30     18 of 20     1, 3, 22, 30; 98, 100
  seed 3   30 of 30     18 of 20     95; 101
  =======  ===========  ===========  ===========================

  Every survivor was one on release 1.2 too, with the same mutated line,
  and none lies in a hunk of the patch. Release 1.2's seed-1 survivor 28 was
  in the old stale compare, which the patch rewrote. Seed 3 drew one mutant
  of the new compare (``keep_earliest_8`` of lane 3), which the long stall
  of ``stall_wrap`` kills. No mutant of the new compare at stage 4 was drawn.
* Hand-off views from the ECO's database (``make handoff-eco``): the LEF
  equals release 1.2's byte for byte (410 pins).

DRC on five draws
-----------------

Besides the default draw of the record run, ``signoff run
signoff/pacer_eco.toml --only drc --seed N`` ran for N from 1 to 4, each with
its own output folder and two cores, as for release 1.0:

=======  ==========================  ==================  =========
Draw     Result                      Markers not judged  Time
=======  ==========================  ==================  =========
default  3 of 3 items, 0 violations  152,702             whole run
seed 1   3 of 3 items, 0 violations  155,302             1,972 s
seed 2   3 of 3 items, 0 violations  153,004             4,277 s
seed 3   3 of 3 items, 0 violations  149,258             1,974 s
seed 4   3 of 3 items, 0 violations  146,687             1,956 s
=======  ==========================  ==================  =========

Seed 2 ran on one core, since its core list reached past the machine's.

``checks/drc_windows.py`` places the windows of the five draws at 301 of the
551 grid positions (``runs/drc_windows_release_1_3.csv``), 282 of them where
release 1.0's draws of the same seeds were; the script can be one window off
where a clip is mostly long straps. The change touches every lane, and the
other 250 positions were not checked.

CI and the rebuild
------------------

``bash .ci/run`` with no HOME passed on a fresh clone of 88f931d, whose
sources are release 1.3's, in 36 minutes: 13 minutes for the release's flow
and its checks and 16 for the ECO (stage, equivalence in 35 s, the far-time
cases failing on release 1.2's RTL, the calendar case at seed 1 failing as a
listed miss, and the lock, design and bench of the ECO's configuration). The
machine ran four DRC draws and the rebuild below beside it.

A clean clone of e1bb65b beside the locked files, with an empty build
folder, ran ``make signoff-eco SIGNOFF_ARGS="-j 8"``. It rebuilt release
1.2's final DEF and the ECO's final DEF, each equal byte for byte to those of
the record run, and ended in 55 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN pacer_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

The three open goals are the rows of ``signoff/pending``. A run with
``--release`` allows no open item, so release 1.3 has no release run.

Failed or unchecked
-------------------

* The three goals above. The plan's bounds on cells and nets were release
  1.1's ratios and did not foresee cones read select-last; setup lost
  1.5 ps at lane 0's earliest-window write. A routed repair aimed at 60 ps
  (run 13) made the changed ends worse, not better.
* The metal-only form: its map fits the spares but misses its budgets, and
  its layout misses setup by 4.07 ns. Its route needed 40,456 release nets
  freed, which is no small metal change either.
* The first form of the patch split at 14 x 2^30 and forgot the forward
  load; the cases caught it before any layout.
* The calendar bound of 285 is not derived; the case at seed 1 stays a
  listed miss.
* The far-time cases add about 3.6 s to ``stall_wrap`` in Verilator (1.7 s
  to 5.3 s, measured with the first form of the patch); the bench took 47 s
  in the record run, over the 40 s that sign-off asks for.
* No mutant of the new compare at stage 4 was drawn in any of the four
  draws, so the cases were not shown to kill one there.
* The hold-buffer census of release 1.2 was not run on release 1.3, and the
  hand-off views were not read back in a timer.
* The layout tool's timing and sign-off's differ by 8 to 18 ps at the
  changed ends; the runs above were judged by the former.
