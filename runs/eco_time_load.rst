ECO after release 1.0: overdue segments after a load of TIME
===========================================================

A probe during the mutant work saw one forward load of ``TIME`` by about 500
windows at W = 13 leave the far segments of the reach bucket held, with the
release pointer settled on the new time. The interface chapter said only
that held segments keep their times across a load. It now states the rule
(section "Time and the gap"): after a forward load of at most 2^26 cycles,
every held segment whose T the load passed leaves as due segments do after
a release stall that ends when the block is enabled again, and after a
backward load none leaves early. Release 1.0 does not meet it. The review
table carries the case as row 26.

Failing cases on release 1.0
----------------------------

The cases are in ``eco/tb.patch``: at the start of ``stall_wrap``, loads of
``TIME`` back by 1 and 128 windows and forward by 1, 127, 128, 129 and 500
windows and by 2^26 cycles, at W = 4, 13 and 16, with a segment in the reach
bucket, one beyond the reach and a stale copy in every lane but the empty
ones. Run on the RTL of release 1.0 with the error limit raised (seed 1):

.. list-table::
   :header-rows: 1

   * - W
     - Load (windows)
     - Segments still held after the enable
     - Lanes
     - Windows past T
   * - 4
     - back 1, back 128, forward 1
     - none
     -
     -
   * - 4
     - 127
     - 4, held 240 cycles
     - 1, 2
     - 30 to 51
   * - 4
     - 128 / 129
     - 16 / 16
     - 1, 2
     - up to 213 / 354
   * - 4
     - 500
     - 10
     - 1, 2
     - 450 to 727
   * - 13
     - 127 / 128
     - 2 / 1
     - 2 / 0
     - up to 63 / 0
   * - 16
     - 128 / 129
     - 5 / 6
     - 0, 1 / 1
     - up to 125 / 192

Lane 1 never became empty (``STATUS`` read 0x0d0f) and the run stopped at
its watchdog. With the standard error limit the run ends BENCH FAIL at cycle
2,760, after the loads of 127 and 128 windows at W = 4.

Diagnosis
---------

In an issue cycle the release engine sets P to C when the due search found
nothing (``pacer_release_engine``, ``release_window`` and
``release_bucket``). That search was bounded two cycles earlier. In the
first issue cycle after a forward load its range still ended at the old C,
so an idle lane found nothing and P jumped to the new C, over every window
in between, the reach bucket among them. Those buckets then looked like
future windows and waited until C came round to them, up to 128 windows.
A backward load could leave P ahead of C when a stale result was taken;
this part was found by reading the RTL, and no case failed on it.

Change
------

``eco/rtl.patch`` changes ``pacer_release_engine.sv`` only. P follows C
after an empty search only if that search covered all 128 buckets or ended
in C's bucket or the one before it. When C is behind P, P drops to C, and a
search bounded before the drop finds nothing. The pointer raise fires only
for a difference of 3 or 4 in time bits 33:31. Registers whose next state
changes: ``release_window``, ``release_bucket``, ``due_found``,
``due_lower``, and two new flops per lane, ``due_all`` and ``due_behind``.
The estimate before the layout was about 40 cells a lane. All eleven runs
pass on the patched RTL with the patched testbench.

ECO on the routed database
--------------------------

``make eco`` applies the patches to copies in the build folder,
resynthesizes the copy as the release was synthesized, and runs the ECO
stage on the release's repaired routed database (``12_eco``). Registers are
compared by simulating both netlists on 4,096 random patterns with
``scan_en`` at 0: a register is changed when the value that it takes
through its clock gate differs. The old side is the release's routed
netlist, because the repairs of the layout rebuilt logic under the names
that synthesis gave. The changed cones are copied in with an ``eco_``
prefix, nets of the release with equal values are reused, dead gates and
their repair buffers are removed, and new cells are placed with every
release cell locked. The touched nets are routed, the new logic is repaired
on global routes and then on extracted wires with release cells locked, and
the layout is filled and written as GDS. The eight new flops are scan flops
on the clock leaf of a nearby register, one in each chain (2,800 flops a
chain). ``signoff/pacer_eco.toml`` is the ECO's sign-off configuration.

Figures of the ECO stage on the real patch, from partial sign-off runs in a
separate build of the ECO branch:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
   * - cells added / removed / moved / resized
     -
     - 822 (8 flops) / 342 / 0 / 0
   * - nets rerouted (sign-off's count)
     -
     - 2,275
   * - worst setup slack, SS / TT / FF
     - 30.3 / 204 / 271 ps
     - 48.9 / 204 / 270 ps
   * - worst hold slack, SS / TT / FF
     - 31 / 20 / 12.0 ps
     - 31 / 20 / 12.0 ps
   * - frozen, placement, routing
     -
     - 6 of 6, 4 of 4, 6 of 6 items passed
   * - slack, corners, parasitics, electrical
     -
     - 36 of 36, 11 of 11, 3 of 3, 13 of 13 items passed

::

   PASS  frozen       6 of 6 items passed, 274 s
   PASS  routing      6 of 6 items passed, 1086 s
   PASS  slack        36 of 36 items passed, 1122 s
   figures: period_ns=0.952 setup_slack_ns=0.048945 hold_slack_ns=0.011977

Not done
--------

Release 1.1 has not been cut. Still open:

* Equivalence of the ECO netlist is not proved. The equivalence tool ended
  inconclusive twice (1,428 registers without a partner), and the ECO
  netlist is matched to the patched synthesis only by the random
  simulation above.
* The whole ECO sign-off (``make signoff-eco``) was not run, nor its
  equivalence, gate simulation, DRC, LVS, IR and bench checks, nor the
  project's own checks on the ECO layout, nor the mutant bars on the
  patched testbench.
* The testbench patch was made on an earlier testbench. It still applies to
  the release's testbench, with offsets, but it was not run there.
* CI does not yet build the ECO stage.
* Spare cells that would have made the change metal-only were not worked
  out.
* The ``[frozen]`` except list of ``signoff/pacer_eco.toml`` follows the
  current patch and must be written again (``make eco-except``) if the patch
  changes.
