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
ones. ``make eco-release-cases`` runs them on the RTL of release 1.0 with the
simulator and passes only if the run ends BENCH FAIL. With the standard
error limit it stops at cycle 4,832. Run once more with the error limit
raised in a copy of the model (seed 1):

.. list-table::
   :header-rows: 1

   * - W
     - Load (windows)
     - Segments still held 232 to 244 cycles after the enable
     - Lanes
     - Windows past T
   * - 4
     - back 1, back 128, forward 1
     - none
     -
     -
   * - 4
     - 127
     - 1
     - 2
     - 32
   * - 4
     - 128 / 129
     - 8 / 7
     - 1, 2, 3 / 1, 2
     - 15 to 196 / 16 to 198
   * - 4
     - 500
     - 3
     - 2
     - 451 to 569
   * - 4
     - 2^22 (2^26 cycles)
     - 1
     - 3
     - 4,194,019
   * - 13
     - 127
     - 4
     - 2, 3
     - 0 to 63
   * - 16
     - 127
     - 4
     - 0, 1
     - 0 to 63

The run ended BENCH FAIL with 29 errors. The first line of the standard
run::

   ERROR: tb/pacer_model.sv:97: cycle 2466: W = 4, load of 127 windows: lane 2 connection 1130
   (T 3448) still held 240 cycles after the enable, time 3973

The pacing run of the release testbench shows the same fault at a larger
load. Its exact schedules are held with time loaded forward by about
395,000 cycles, about 190 turns of 128 windows at W = 4. Release 1.0 passes
it at seed 1 in sign-off's bench, but with the simulator 17 of 20 seeds (all
but 1, 6 and 10) left segments late, up to 1,367 cycles after their latest T.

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

A first version of the change let P follow C only after a search that
reached C. It passed the load cases, but it failed the pacing run in
sign-off's bench (seed 1, a segment left 107 cycles after its latest T).
After a load by many turns every bucket is due, and each window that a
search finds lies within one turn after P. A probe of lane 3 showed P moving
up by about 100 windows for each chain taken, most of them far chains moved
again and again, while C led by 24,500 windows. It took about 3,300 cycles
to catch up.

Change
------

``eco/rtl.patch`` changes ``pacer_release_engine.sv`` only.

* P follows C after an empty search only if that search covered all 128
  buckets or ended in C's bucket or the one before it.
* When C is behind P, P drops to C, and a search bounded before the drop
  finds nothing. The pointer raise of a long stall fires only for a
  difference of 3 or 4 in time bits 33:31.
* While P trails C by two turns or more, a window taken into P moves to the
  turn two before C's, with its bucket kept, so C - P stays above one turn
  and every bucket stays due.

Registers whose next state changes (the cone step's list): ``release_window``,
``release_bucket``, ``due_found``, ``due_lower``, ``due_upper`` and
``due_wraps`` in each lane, the enables of the four clock gates of each
lane's release pointer, and two new flops per lane, ``due_all`` and
``due_behind``. With the patch all eleven runs pass in
sign-off's bench, the load cases pass, and the pacing run passes on all 20
seeds of the simulator.

Two versions of the third step were dropped. A raise of P by half its turns
in every cycle between issue cycles met the runs, but its condition reached
the clock gates of the release pointer 84 ps late at SS. Raising a found
window against its own lag added a second 34-bit subtractor per lane, and
with 2,780 new cells the ECO's detailed route stopped with 12,958
violations.

ECO on the routed database
--------------------------

``make eco`` applies the patches to copies in the build folder,
resynthesizes the copy as the release was synthesized, and runs the ECO
stage on the release's repaired routed database (``12_eco``). Registers are
compared by simulating both netlists on two independent draws of 4,096
random patterns with ``scan_en`` at 0: a register is changed when the value
that it takes through its clock gate differs. The old side is the release's
routed netlist, because the repairs of the layout rebuilt logic under the
names that synthesis gave. The changed cones are copied in with an ``eco_``
prefix, and nets of the release whose values agree on both draws are
reused. A first ECO reused two nets that agreed on one draw only, and
sign-off's equivalence check found the register behind them
(``u_lane_0.u_release_engine.due_found``). Where synthesis of a patched RTL
splits the registers of one enable among clock gates in another way, a
clock gate of the release keeps its registers and takes the new enable
when that enable covers all of theirs, and a register with a narrower
enable holds its value through D. One of the dropped versions needed this;
the final patch keeps the release's grouping, and its 16 changed clock gates
take new enables as cone ends. Dead gates and their repair
buffers are removed, and new cells are placed with every release cell
locked. The touched nets are routed, the new logic is repaired on global
routes and then on extracted wires with release cells locked, and the
layout is filled and written as GDS. The eight new flops are scan flops on
the clock leaf of a nearby register, one in each chain (2,800 flops a
chain). ``signoff/pacer_eco.toml`` is the ECO's sign-off configuration.
Its bounds on the change were set from the cone plan of the patch (1,432
new cells and 2,866 nets to route) after a run of the stage, with the
margins that the first patch's bounds used.

Sign-off of the ECO
-------------------

``make signoff-eco`` ran the whole ECO configuration on the build of
commit ac40f22 (eight threads). Every check passed but ``record``, which
found no row of the configuration in ``runs/signoff.csv``: 28 checks passed,
and lock, antenna, rebuilt, levels and faults had nothing to judge outside
a checkout beside the locked limits. A second whole run with ``--record``
wrote the rows. Lines of the first run::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed, 914 s
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for pacer_eco: run once with --record, and commit it

Equivalence: all 22,400 registers' next states, clocks and resets, 165
outputs and 2,296 macro inputs of the ECO's final netlist were proved equal
to the resynthesized patched netlist. Against the patched RTL, 646 of 69,661
compare points rest on 64 random runs of 20,000 cycles, as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release run)
     - ECO
   * - cells added / removed / moved / resized
     -
     - 1,985 (8 registers) / 598 / 0 / 0
   * - nets rerouted (sign-off's count)
     -
     - 5,337
   * - bounds of the change (goals)
     -
     - 2,200 / 650 / 0 / -, 6,000 nets
   * - worst setup slack, func, SS / TT / FF
     - 30.3 / 204.3 / 270.8 ps
     - 38.6 / 205.1 / 270.6 ps
   * - worst setup slack, shift, SS / TT / FF
     - 854.8 / 890.4 / 906.5 ps
     - 854.8 / 890.4 / 906.5 ps
   * - worst hold slack, both modes, SS / TT / FF
     - 30.7 / 20.3 / 12.0 ps
     - 30.9 / 20.3 / 12.0 ps
   * - static drop, VDD / VSS
     - 1.14 / 1.18 % at 162.5 mW
     - 1.15 / 1.18 % at 164.6 mW
   * - standard-cell area
     - 18,256 um2
     - 18,406 um2
   * - testbench, coverage of lines / branches
     - 11 of 11, 99.86 / 99.64 %
     - 11 of 11 with the load cases, 99.86 / 99.64 %
   * - DRC, default draw of windows
     - 0
     - 0 (111 of 551 windows)

Mutant bars
-----------

Sign-off's mutants check on the ECO configuration, on the patched sources
and testbench, held both bars on the four draws that release 1.0 met:

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.0
     - ECO
     - ECO survivors
   * - default
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 6; 104
   * - seed 1
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 13, 24, 28; 96
   * - seed 2
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 1, 3, 22, 30; 98, 100
   * - seed 3
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 95, 101

The survivors of seeds 1 to 3 and mutant 104 of the default draw are those
of release 1.0, with the reasons in the mutant record. Mutant 6 of the
default draw (bit 4 of ``cycle_length`` inverted in lane 3) is new. It makes
a found window of the next turn 16 units late, and in the ``boundaries`` run
it sets P to C's window plus 16 units, ahead of C. Release 1.0 then takes C
as lagging P by almost the whole wrap, and the run catches the mutant by the
growth of the ``REINSERT`` counter. The ECO takes a P ahead of C as after a
backward load of ``TIME`` and drops P to C in the next issue cycle. A probe
with the change in all four lanes saw P set ahead of C 66 times in
``boundaries`` on the ECO (134 times on release 1.0), and ``boundaries``,
``pacing`` and ``stall_wrap`` passed on the ECO, while ``boundaries`` and
``stall_wrap`` failed on release 1.0. What is left of the mutant on the ECO
is one issue cycle with P 16 units ahead, whose search finds nothing. It is
argued equivalent at the ports from this probe, not proved, and no test
that catches it was found; it is listed as a miss.

Own checks on the ECO layout
----------------------------

``make eco-checks`` ran the project's checks on the ECO's final DEF and
netlist and on the patched sources:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock insertion and skew, both modes, SS / TT / FF
     - pass: ``clk`` 371.9 / 290.7 / 247.1 ps insertion, 49.2 / 45.4 / 42.9 ps
       skew; ``reg_clk`` 170.6 / 130.4 / 109.2 ps, 17.5 / 14.8 / 13.5 ps
   * - Vt mix
     - pass, SLVT 9.1 % of 125,677 cells
   * - scan shift
     - pass, a walking one through eight chains of 2,800 flops
   * - march test on the ECO's final netlist
     - pass, 20 macros, and a stuck cell in each macro kind reported
   * - floorplan and scan targets
     - pass after the chain tracer was deepened (see below)
   * - four-state runs (``resets``, ``registers``)
     - pass after the verdict parse was mended (see below)

The first run of these checks failed two of them without a fault of the
ECO. The floorplan check traced chain 4 only to ``u_reset_sync.stage2``
(2,571 flops), because its tracer followed at most eight buffers and the
scan-shift hold repair puts 13 in series there; the same check on release
1.0's final DEF failed in the same place, and both pass with a limit of 32.
The four-state runs ended BENCH PASS, but the check read the last line of
the log, which was the simulator's warning summary; it now reads the
bench's last verdict line, and a log that ends BENCH FAIL before such a
summary still fails. ``make eco-release-cases`` runs the load cases on
release 1.0's RTL and passes only when they fail there.

The picture ``eco_routed.png`` is the ECO's routed layout before fill, drawn
by ``make picture PICTURE_STAGE=12_eco BUILD_DIR=build/eco`` on the ECO's
sign-off build and scaled to 800 pixels.

Not done
--------

* Mutant 6 of the default draw survives on the ECO (above), argued
  equivalent at the ports, not proved.
* The ECO is a base-layer change. The spare cells that would have made it
  metal-only are worked out in the spare-cell record, as an estimate.
