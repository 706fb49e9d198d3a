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
