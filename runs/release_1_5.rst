Release 1.5
===========

Release 1.5 closes the listed misses of release 1.4 at their causes: the
idle lane slots of the power-virus run at seeds other than sign-off's, the
calendar run's bound, the testbench's run time, the untested compare of far
times, and the hand-off parasitics. The idle slots and the run time are
fixed in the RTL, so the block is laid out anew with release 1.4's outline,
pins, macros, power grid, clock structure and spare design.

Idle lane slots
---------------

``make idle-slots`` and a probe of each lane's grants, router queues, slot
allocator and sweeps over the window of ``+test=workload`` showed two causes
at simulator seeds 1 to 30.

* **Late rewrites with free slots.** At seed 27 the window read 1.9884. Each
  of its six late rewrites found the recycle queue of 8 empty while the free
  list held 321 to 462 slots. In the virus run every rewrite and pop reads the
  descriptor macros, so refill reads, which wait for a free macro cycle, came
  too seldom at a refill level of 3. A late rewrite starts a sweep, and during
  a sweep the release engine is served ahead of enqueues, so the lane's router
  queue stayed full and ``enq_ready`` low for all four lanes for several
  hundred cycles (lane 3 at cycles 11,017 to 11,900: 0 enqueues and 53 pops in
  200 cycles, the other lanes issuing scrubs).
* **A full router queue with work held by the interlock.** At the other
  seeds, 1 to 13 slots idle a window came where one lane's queue reached the
  bound of ``enq_ready`` while another lane, its queue empty, held only
  operations on connections with an operation at stage 2, 4 or 6, or
  updates still in the reciprocal unit (``probe: ... router queues 0 6 0 0,
  enq_ready 0``).

Attempts, each at seeds 1 to 30 of the virus run (scratch copies of the RTL
with the probe):

.. list-table::
   :header-rows: 1

   * - RTL
     - Windows below 2.0000
     - Lowest figure
     - Late rewrites
   * - release 1.4
     - 15 (seed 1 reads 2.0000)
     - 1.9884 (seed 27)
     - 6 at seed 27
   * - router queues of 16
     - 6
     - 1.9793 (seed 24)
     - sweeps at seeds 14 and 24
   * - recycle queue of 16, refill level 3
     - 15 (seed 1 reads 1.9999)
     - 1.9996
     - none at 1 to 30, 4 at seed 26 with router queues of 12
   * - refill level 5, queues as release 1.4
     - 14 (seed 1 reads 1.9999)
     - 1.9994
     - none
   * - refill level 5, router queues of 16
     - 4 (seeds 2, 11, 18 and 24)
     - 1.9998
     - none
   * - refill level 5, router queues of 24
     - 4
     - 1.9999
     - none
   * - recycle queue of 16, and a lane whose queue holds ``enq_ready`` low
       takes enqueues ahead of pops
     - 29
     - 1.9991
     - none

The release takes a refill level of 5 and router queues of 16. The remaining
idle slots have work only behind the interlock, with descriptors in the
lane's own queue whose head is also held, so no queue depth removes them.

Plan
----

The plan was written from the first synthesis of the release's RTL and
release 1.4's sign-off, before the first layout run.

* **Layout.** Release 1.4's outline, pins, macros, power grid, clock
  structure and spare cells. The repair after routing ends with a round of
  hold repair on sign-off's own extraction (record "Hand-off parasitics"),
  which aims at 6 ps, since its parasitics are sign-off's.
* **Cost of the change.** Synthesis gives 110,208 cells and 24,460 registers
  against release 1.4's 103,175 and 22,400, and 1,147.3 um2 more area. The
  2,048 new registers are the router queues' entries 8 to 15.

=====================================================  ===========  =============  =======
Figure                                                 Release 1.4  Change's cost  Plan
=====================================================  ===========  =============  =======
standard-cell area without spares (um2)                17,819       1,402          19,222
logic power at the virus window (mW)                   42.60        0.35           42.95
hold buffers                                           2,305        200            2,505
worst setup slack at SS in function (ps)               79.4                        79.4
worst hold slack at FF (ps)                            5.6                         5.6
clock insertion at SS, own check (ps)                  366.5                       366.5
clock skew at SS, own check (ps)                       52.1                        52.1
=====================================================  ===========  =============  =======

Derivations:

* **Area.** Release 1.4 grew from 14,581.7 um2 of standard cells in
  synthesis to 17,819.5 um2 without spares after routing (1.222 times, with
  scan flops, the clock tree, hold buffers and repair). The change's
  1,147.3 um2 at that growth is 1,402 um2.
* **Logic power.** In sign-off's power of release 1.4, the 2,048 entries of
  the router queues drew 0.197 mW and their 40 clock gates and pointers
  0.057 mW. Entries 8 to 15 take the same writes in turn, so the data
  toggles stay, and their clock gates and leakage add about as much again,
  0.25 mW. The read multiplexers gain one level of 2,048 two-input cells,
  which switch only when a lane reads its queue, about 0.1 mW. The refill
  reads fall on the macros, which the logic figure leaves out.
* **Hold buffers.** Release 1.4's census put 198 buffers on scan links
  between the queues' entries. The new entries double them: 200 more.
* **Timing and clock.** Release 1.4's figures, as the goals require.

The goals in the sign-off configuration are at most 19,222 um2 of cells
without spares, at most 42.95 mW of logic power, at least 79.4 ps of setup
slack at SS in function and at least 5.6 ps of hold slack in every mode and
corner. The hold census (``make hold-census``) allows at most 2,505 buffers,
with the barred places of release 1.4, and the clock-tree check fails an
insertion over 366.5 ps or a skew over 52.1 ps at SS.

Calendar bound
--------------

The ``calendar`` run asserted 285 descriptors in the first 150 cycles after
``rel_ready`` rises behind a long stall. The bound came with the first
testbench, written from the interface's "up to two a cycle" as 95% of 300,
and no document derived it. The simulator gives 276 at every seed, sign-off's
bench 288. The specification derives 256 as the fewest that the merge can
deliver there in the worst order of T (section Throughput after a stall),
which ``make merge-bound`` checks by enumeration, and the run now takes that
bound. It passes at simulator seeds 1 to 10 (276 each) and in sign-off's
bench (288). ``make calendar-bad`` builds the bench on a copy of the merge
that refuses a lane while two of its entries are counted instead of three
(``tests/cases/merge_refuse_early.patch``), which delivers 225, and passes
only when the bound rejects it::

  ERROR: tb/pacer_model.sv:97: 225 descriptors in 150 cycles with rel_ready high and segments due, fewer than 256

Bench time
----------

Sign-off's bench check sums the wall times of the eleven runs, 44.9 s on
2bfa798 against 40 s. A profile of the workload run on sign-off's build of
the bench put 86% of the instructions in the four lanes and 14% in the
testbench, the model and the rest of the design. More than half of a lane's
went to the lowest-bit function of ``pacer_find_first``, whose level arrays
were unpacked and cleared element by element in every call, four calls a
lane a cycle. Queues in the testbench are short and popped at the front,
messages are formatted only on a failure, and printing does not show in the
profile, so the testbench was not changed for speed.

The function is now written in place in packed vectors, as the same tree of
pairs (equal to the old one on 216,513 inputs in two simulators, and its
synthesis alone equal to the old). Sign-off's build of the eleven runs, one
at a time on this machine:

.. list-table::
   :header-rows: 1

   * - Run
     - Before (s)
     - After, in a scratch copy (s)
   * - workload
     - 1.80
     - 1.05
   * - line_rate
     - 2.05
     - 1.36
   * - pacing
     - 9.81
     - 6.22
   * - races
     - 1.92
     - 1.15
   * - capacity
     - 5.85
     - 3.52
   * - calendar
     - 3.47
     - 2.23
   * - resets
     - 2.10
     - 1.34
   * - registers
     - 9.07
     - 5.58
   * - stall_wrap
     - 5.97
     - 3.77
   * - merge
     - 2.03
     - 1.30
   * - boundaries
     - 3.61
     - 2.21
   * - total
     - 47.7
     - 29.7

The new cases of ``stall_wrap`` below add about 2.5 s. The workload run keeps
its window (1,879 to 12,319 ns) and its figure.

Mutants of the scrub's compare
------------------------------

Sign-off's mutant draws had never hit ``below_floor`` or its two uses in the
lane. ``make compare-mutants`` applies 45 listed mutants of that compare
(operators, bit selects, constants, negations, argument and copy swaps, and
release 1.2's compare by sign) to one copy of the RTL, selected per run with
``+mutant=N``, and runs the eleven bench runs on each; every mutant must fail
a run, except those listed as equivalent with their reason. On the testbench
of 2bfa798 it found 36 killed and 9 survivors. Two are equivalent to the
design: the stage-4 compare on the word read alone, and its arguments
swapped on the merged word, since a scrub's slot is written two operations
ahead only by a chain move, whose tail it reads after the move's writes and
whose T lies 5 to 13 x 2^30 units past the floor. Three cases were added to
``stall_wrap`` for the other seven:

* ``far_base``: a send base 2.75 x 2^30 units ahead of now after a load of
  ``TIME`` with every lane empty, so that T lies 12.75 x 2^30 units past the
  floor;
* ``far_chains``: 16 far segments over 8 windows in lane 3, where
  ``REINSERT`` must grow by 8 or 9 in a turn;
* ``scrub_after_move``: 128 chains of one segment a lane, indexed so that a
  scrub meets the move of its own slot two operations behind.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Killed
     - Survived
     - Equivalent
   * - 2bfa798
     - 36
     - 9
     - none listed
   * - with the three cases
     - 43
     - 0
     - 2

``make compare-mutants-bad`` runs the check on two rewrites that no input
can tell from the design and passes only when it reports them as survivors.
The whole check took 19 min 51 s at five jobs, most of it the build.

Hand-off parasitics
-------------------

The record "Extraction against sign-off's" gives the cause: the layout
tool's extraction gives a net 5 to 15% more capacitance than sign-off's from
the same rules, and on release 1.4's worst hold path at FF the difference
fell on the launch branch. The routed repair now ends with a hold round on
OpenROAD's extraction, run as sign-off runs it, the final reports and the
hand-off SPEF take it, and each mode's constraints are written per corner.
On release 1.4's layout the views then read sign-off's setup and hold in
every mode and corner.

The README's sentence that a flat top reads hold inside a block 4 to 6 ps
worse than the block alone had no run behind it in this project and was
removed, from the integration notes too.

Layout
------

The first layout of 4bef015, with the plan's flow, took 8.5 minutes to GDS
at eight threads. The repair after routing read worst hold 5.6 ps and setup
76.0 ps on sign-off's extraction before its last round, which padded 227
ends with 269 buffers to 6 ps. Sign-off's slack check then passed every
item but one::

  fail hold/shift/FF: -0.00208 ns (at least 0), scan_in[5] to u_lane_3.u_pace_time.product_low[6]$_DFF_P_/SI

The repair after routing times the functional constraints only, and the
path from a scan input to its chain's first flop exists only in scan shift,
where the port's delay counts from the register of mean clock arrival
(0.193 ns at FF) and the first flop's clock came at 0.225 ns. A stage of its
own (``12_shift_eco``) now opens the repaired layout with the shift
constraints, reads sign-off's extraction and repairs hold to the same 6 ps.
It found that one end (-3.6 ps in the layout's timer), placed one buffer and
routed it with no violation; the layout's timer then read 6.7 ps in shift.
Final database, DEF and GDS followed in 5.8 minutes from the repaired layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS, func (ps)
     - Hold, worst (ps)
     - Router violations
     - Area after placement (um2)
   * - 4bef015, first layout
     - 83.7 (sign-off)
     - -2.1, shift at FF (sign-off)
     - 0
     - 19,074
   * - 7b4fe57, shift hold round
     - 83.7 (sign-off)
     - 6.4, func at FF (sign-off)
     - 0
     - 19,074

Sign-off
--------

The whole sign-off of 7b4fe57's layout with ``--record`` (``make signoff
SIGNOFF_ARGS="--record -j 8"``, 38.9 minutes) ended::

  SIGNOFF PASS pacer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its bench check passed with the eleven runs in 20.8 s of simulation
(``rtl_simulation_s``), coverage 99.85% of lines and 99.82% of branches, and
the default mutant draw 29 of 30 and 19 of 20 with release 1.4's survivors
(6 and 106, at the lines of release 1.4's 6 and 104). Static drop read
1.2017% on VDD and 1.1691% on VSS, DRC 0 violations on 111 windows, 0 of
128,808 signal nets open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
     - Goal of release 1.5
   * - setup slack, func SS / TT / FF (ps)
     - 79.4 / 218.0 / 275.1
     - 83.7 / 224.7 / 270.8
     - at least 79.4 at SS
   * - setup slack, shift SS / TT / FF (ps)
     - 791.4 / 848.8 / 877.2
     - 576.8 / 702.3 / 768.8
     -
   * - hold slack, SS / TT / FF (ps)
     - 17.5 / 14.8 / 5.6
     - 19.6 / 15.5 / 6.4 (shift at FF 6.7)
     - at least 5.6
   * - synthesized cells, registers
     - 103,155, 22,400
     - 110,188, 24,460
     -
   * - standard-cell area without spares (um2)
     - 17,819
     - 18,986
     - at most 19,222
   * - logic power at the virus window (mW)
     - 42.60
     - 42.32
     - at most 42.95
   * - power by sign-off's count (mW)
     - 163.6
     - 163.4
     -
   * - hold buffers (census)
     - 2,305
     - 2,187
     - at most 2,505
   * - clock insertion, SS / TT / FF (ps, own check)
     - 366.5 / 284.8 / 240.8
     - 356.4 / 273.8 / 231.3
     - at most 366.5 at SS
   * - clock skew, SS / TT / FF (ps, own check)
     - 52.1 / 44.8 / 41.4
     - 45.3 / 35.8 / 34.7
     - at most 52.1 at SS
   * - clock skew, clock slew (sign-off, ps)
     - 51.0, 37.0
     - 37.4, 37.6
     -
   * - SLVT share
     - 15.6%
     - 9.7%
     -
   * - static drop VDD / VSS, sign-off
     - 1.15% / 1.17%
     - 1.20% / 1.17%
     -
   * - static drop VDD / VSS at the bumps, own check
     - 1.04% / 1.03%
     - 1.08% / 1.03%
     -
   * - bench, simulation time of the eleven runs (s)
     - 47.0
     - 20.8
     - 40 at most (sign-off)
   * - windows below 2.0000, seeds 1 to 30
     - 15
     - 4
     -

Logic power fell although the change added 2,048 flops, where the plan
allowed 0.35 mW more. The layout also has 118 fewer hold buffers and 6
points less SLVT than release 1.4's; how much of the difference each gives
was not measured. The hold census gives 173 buffers at functional D pins,
58 at SRAM inputs, 1,948 on scan links inside one clock, 6 on links from a
scan input port (one from the shift round) and 2 through logic, none in a
barred place. Shift setup is lower than release 1.4's, on the reset
synchronizer's input against the tester's 10 ns clock, and far inside it.

Own checks on the record layout, all passed: ``make checks`` (clock tree in
both modes at every corner with the goals at SS, Vt mix, static drop at the
bumps after the activity rerun, scan shift with 8 x 3,059 flops and every
one of 24,476 taking SI at every shift edge, the march test of the 20 SRAMs
on the final netlist with a stuck cell in each kind found, and the hold
census), and ``make equivalence``, which ended EQUIVALENT in 29 s.

Hand-off views
--------------

``make handoff`` rebuilt the views from the record layout in 12.8 minutes,
with OpenROAD's extraction and per-corner constraints, and ``make
handoff-timing`` read them back in the open timer, one corner and mode a
session. Each figure equals sign-off's to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, views (ps)
     - Setup, sign-off (ps)
     - Hold, views (ps)
     - Hold, sign-off (ps)
   * - func
     - SS
     - 83.7
     - 83.739
     - 19.6
     - 19.627
   * - func
     - TT
     - 224.7
     - 224.694
     - 15.5
     - 15.516
   * - func
     - FF
     - 270.8
     - 270.756
     - 6.4
     - 6.358
   * - shift
     - SS
     - 576.8
     - 576.771
     - 19.6
     - 19.627
   * - shift
     - TT
     - 702.3
     - 702.255
     - 15.5
     - 15.516
   * - shift
     - FF
     - 768.8
     - 768.763
     - 6.7
     - 6.712

Mutant draws
------------

Sign-off's mutant check on draws 1 to 3 (``signoff run signoff/pacer.toml
--only mutants --seed N``) of 7b4fe57, against release 1.4's:

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.4, all / control
     - 7b4fe57, all / control
     - Survivors on 7b4fe57
   * - default
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 6; 106 (release 1.4's 6 and 104)
   * - seed 1
     - 28 of 30 / 19 of 20
     - 27 of 30 / 18 of 20
     - 1, 13, 24; 96, 110
   * - seed 2
     - 26 of 30 / 18 of 20
     - 25 of 30 / 19 of 20, under the bar of 85%
     - 1, 3, 22, 24, 30; 99
   * - seed 3
     - 30 of 30 / 18 of 20
     - 30 of 30 / 17 of 20
     - 95, 99, 110 (control)

The draws are taken over the design's mutation points, which the change
renumbered, so a draw of 7b4fe57 holds partly other mutants than the same
draw of release 1.4. The known survivors are there under their old or new
numbers (seed 1: 13, 24, 96; seed 2: 1, 3, 22, 30; seed 3: 95, and 99 for
release 1.4's 101). The new ones are:

* seed 1, 1: the last level of the find-first tree in lane 1's sweep
  search, bit 0 stuck at 0 where buckets 0 to 63 of the range are empty, so
  an odd bucket above 63 reads as the even one below it. The calendar run's
  full-lane sweep had lane 1's near segment in bucket 122, which is even.
* seed 1, 110 (control): bit 13 of the merge's compare of lane 3's second
  with lane 0's head stuck at 0.
* seed 2, 24: a node of the find-first tree in lane 2's sweep search whose
  found bit is stuck at 0, in the part of the range past bucket 127.
* seed 3, 110 (control): the merge's pair buffer shifts its second flags
  when no pair moves.

The first two come from the tree's new form and from a compare that no case
made differ in bit 13. 8c11770 adds a merge round whose lane-3 second and
lane-0 head lie just below and just above 2^13 units; a copy of the RTL
with survivor 110's fault, switched on in that compare alone, fails it in
the merge run's replay check::

  straddle round at 2^13 units: pair 0 left as 686e993a66 (lane 3, length 4800) 1c28b70f4c (lane 0, length 5589), the merge should have chosen 686e993a66 (lane 3, length 4800) 1609a410d9 (lane 3, length 5333)

The same commit puts lane 1's near segment of the calendar run's sweep in
bucket 123, for survivor 1 of seed 1; no hand-made copy of that fault was
shown to fail, but sign-off's run at seed 1 on 8c11770 no longer lists it
(below).

DRC on the draws
----------------

Besides the default draw of the record run, ``signoff run signoff/pacer.toml
--only drc --seed N`` ran on the record layout for N from 1 to 6, each with
its own output folder and one core, beside other runs:

=======  ==========================  ==================  =========
Draw     Result                      Markers not judged  Time
=======  ==========================  ==================  =========
default  3 of 3 items, 0 violations  147,395             whole run
seed 1   3 of 3 items, 0 violations  146,320             4,450 s
seed 2   3 of 3 items, 0 violations  146,201             4,462 s
seed 3   3 of 3 items, 0 violations  148,529             4,455 s
seed 4   3 of 3 items, 0 violations  138,884             4,312 s
seed 5   3 of 3 items, 0 violations  146,820             4,451 s
seed 6   3 of 3 items, 0 violations  145,757             4,421 s
=======  ==========================  ==================  =========

``checks/drc_windows.py`` places the 777 windows of these draws at 347 of
the 551 grid positions (``runs/drc_windows_release_1_5.csv``, written by
that script from the window clips of the seven runs). The other 204
positions were not checked. Below, each row of the grid of 29 by 19
windows is one line, from the top of the die, with x where a draw reached
the window and a dot where none did::

   18  .xx.x....xxxxxx...xxxx....xxx
   17  xx.xx...xxxx.xx...xxxx...xxxx
   16  .xxxx...xxxx.xx...xxxx...xxxx
   15  xxxxx...xxxx.xx....xxx...xxxx
   14  .xxxx.x.xxxxxxx...xxx....xxx.
   13  xxxxx...xxxx.xx...xxx.....xxx
   12  x.xxx...x.xx.xx...xxxx...xxxx
   11  xxxxx...xxx.xxx...xxx....xxxx
   10  x.xxxx...x.xxxx..xxxxx...x.xx
    9  xx.xx...xxxxxxx...xxxx...xxx.
    8  xxxxx...xxx..xx...xxxx...x.xx
    7  xxxxx...xxxx.xx....xxx...x.xx
    6  .xxxx...xxxx.xx...xxx....xxx.
    5  xxxxx...xxx..xx.....xx....xxx
    4  xxxxx...xxxx.xx...xxx....xxxx
    3  xxxxx...xxxx.xx...xx.x...xxxx
    2  .xx.x...xxxxxxx...x.x....xxxx
    1  xxxxxxxxxxxxxxxx.xxxxxxxxxxxx
    0  .x.x.xxxxxxxxxxxxxxxxxxxxxxxx
       01234567890123456789012345678

Release run and CI
------------------

The first release run, on a clean clone of 52de0e2, was stopped by the
machine's memory limit in its sign-off (the kernel ended the sign-off
process at 7.6 GB while six DRC draws, CI and mutant draws ran beside it),
after synthesis and every layout stage; it gave no verdict. A clean clone of
8c11770 beside the locked files, from an empty build folder, then ran
``make signoff SIGNOFF_ARGS="--release -j 8"``. It rebuilt synthesis and every layout stage in 44.6 minutes with
the sign-off, and its final DEF equals the record run's byte for byte. It
ended::

  SIGNOFF PASS pacer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check's 21 figures within 2% of ``runs/signoff.csv``, setup
83.7 ps and hold 6.4 ps, the bench's eleven runs in 17.0 s of simulation
and the default mutant draw at 29 of 30 and 19 of 20.

CI (``bash .ci/run`` without HOME) passed on a fresh clone of 7b4fe57, whose
flow and RTL are the release's, in 2,867 s, of which the flow to the routed
layout with its checks took 2,236 s. It ran at a lower priority beside the
first release run, six DRC draws and two mutant draws, so the time is
longer than the machine alone gives. Its calendar cases gave 295
descriptors at seed 1 and 236 on the faulty merge, which the bound rejected.
A run on a fresh clone of 22e0c00, the head with the records, stopped after
680 s when the machine's disk ran full in the repair after routing
(``ODB-0172 ... No space left on device``), after the source checks, unit
benches and merge bound had passed. Old build folders were removed and CI
was started again on a fresh clone at 03:27. When this record was written,
20 minutes in, it had passed the source checks of sign-off, the unit benches
and their bad inputs, the merge bound, the flow to the routed layout with
its flow check and the equivalence of the routed netlist (EQUIVALENT), and
was in the early sign-off; its end is not recorded here.

After the release commit
------------------------

d162797 adds the wrapped sweep of ``stall_wrap`` for seed 2's survivor 24.
A copy of the RTL with that node forced to 0 in lane 2's sweep search alone
fails it (``a_late_rewrite``: connection 2046 left 74 cycles after its
bound), and sign-off's bench and coverage pass with it (``--only
lock,design,bench,coverage``: 17.1 s of simulation, 99.85% and 99.82%).
Sign-off's mutant check at seed 2 on d162797 (``--only mutants --seed 2``)
then scored 26 of 30 and 18 of 20, release 1.4's figures, over the bar,
with survivors 1, 3, 22 and 30; 99 and 101 (control). The run at seed 1 on
8c11770 scored 28 of 30 and 19 of 20, release 1.4's, with its known
survivors 13, 24 and 96: the near segment in bucket 123 and the merge round
killed both new ones.

Open and not run
----------------

* ``idle_slots`` stays in the pending list with the best of three changes:
  seeds 2, 11, 18 and 24 leave 1, 1, 1 and 2 slots idle, each with work only
  behind the interlock.
* Review row 28: a run of copies can still go late while slots wait on the
  free list. No directed case exercises it.
* Seed 3's new survivor 110 (the pair buffer's second flags shifted when no
  pair moves) has no case. Seed 3 on d162797 scored 30 of 30 and 17 of 20
  with survivors 95, 99 and 110, as on 7b4fe57 (release 1.4: 18 of 20).
* The interface's bound of 64 cycles from acceptance to processing while a
  lane is not backlogged was not derived again for router queues of 16.
* The metal-only change on the spares was not tried on this layout.
* DRC reached 347 of 551 window positions over seven draws.
* CI passed only on 7b4fe57, beside other runs.
