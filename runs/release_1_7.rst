Release 1.7
===========

Release 1.7 mends one fault of release 1.6's RTL at its cause: a calendar
sweep that went on popping a bucket after now + D had passed it put the
bucket's later entries back into it, behind the release pointer, where they
waited up to 128 windows. The integration notes' march procedure and their
pending item are brought up to the delivered design. The block is laid out
anew with release 1.6's outline, pins, macros, power grid and clock
structure. The layout's first record run ended in SIGNOFF PASS with 96.2 ps
of setup and 7.26 ps of hold, but the project's clock check read a spread
of 54.6 ps at SS against its goal of 52.1 ps; the threshold-swap round after
routing now trims the clock's spread too (sections Layout and Clock spread).
The whole sign-off with ``--record`` of the result (build of 651a908)
ended in SIGNOFF PASS with 28 checks, and the release run on a clean clone
of b0c54bc, with the release bars, in SIGNOFF PASS with 29 (sections
Sign-off and Release run). Release 1.7 is commit b0c54bc and is signed off.

.. image:: release_1_7_routed.png
   :alt: Routed layout of release 1.7

The picture is the final database of the record run on 651a908
(``make picture PICTURE_STAGE=13_final``, scaled to 900 x 619 pixels).

A sweep's keep behind the release pointer
-----------------------------------------

A sweep pops each chain that its search finds. An entry whose T lies in a
later window than the swept bucket's is put back into the swept bucket, so
that no entry is popped twice in one sweep, unless now + D has reached that
bucket (block specification, Lane, Sweep). Stage 2 of ``pacer_lane`` tested
that exception as ``floor_bucket != swept bucket``, which holds while now +
D lies before the swept bucket and again once now + D has passed it. A
chain whose pops went on after that put its later entries back into a bucket
at or behind C. While the chain was detached the bucket read empty, so the
release pointer had followed C past it, and from the pointer the bucket then
lay 127 windows ahead: its entries left when C came round again.

The keep now tests ``earlier(insert_floor, sweep_after_window - one
window)``, now + D before the start of the swept bucket's window. The only
other choice of a bucket for an insertion, ``insert_bucket``, compares
times already.

The new case ``sweep_behind``, the fifth sweep case of ``capacity``, runs
four trials at W = 6, each after a core reset, in all four lanes at once.
Every lane is full with one 16,000-byte segment a connection: 40 chosen at
random due in bucket 62 and moved in place to window 85, and 472 beyond the
reach. In the last 70 to 10 cycles before window 62 an earlier time for one
far connection a lane finds no slot and starts a sweep from bucket 62, and
the 40 are moved in place again, to window 86, one every 1 to 6 cycles in
random order, so that they meet the sweep's pops on the lane's interlock.
Each of the 40 must leave from the start of window 86 to 96 cycles after its
time, and none may be held 2,500 cycles after the moves.

In the simulator, ``capacity`` at seeds 1 to 7:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - release 1.6's lane
     - every seed fails: 2 to 7 segments a run still held 2,500 cycles after
       the moves; at seed 1, the bench's, two lanes in each of trials 0 and 1
   * - mended lane
     - every seed ends BENCH PASS; at seed 1 the last of the 40 left 32,
       54, 37 and 56 cycles after window 86 ends (time 5,568)

With the mended lane the other ten bench tests pass at the bench's seed,
in the simulator and in the bench build of ``make bench``.

Integration notes
-----------------

Step 1 of the march procedure waited only for every lane empty. After a load
of ``TIME`` a lane reads not ready for up to 1,030 cycles while it sets its
send bases, and a start then is refused, so the step now waits until
``STATUS`` reads 0x0F0F. The opening paragraph names the throughput at line
rate with rate updates on top as part of the pending item, with the
interface's Throughput section.

Throughput at full load
-----------------------

``make full-load`` on the mended RTL, seeds 1 to 10, three windows of about
20,000 cycles each (35.9 s):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6's RTL
     - Mended RTL
   * - counted operations a cycle (``FIGURE full_load_work``)
     - 1.526 to 1.828
     - 1.526 to 1.761
   * - operations a cycle with scrubs (``FIGURE full_load_ops``)
     - 1.99822 to 1.99970
     - 1.99822 to 1.99955
   * - rate updates a cycle
     - 0.440 to 0.454
     - 0.440 to 0.452
   * - enqueues a cycle (line rate 0.567)
     - 0.334 to 0.560
     - 0.349 to 0.518
   * - late rewrites a window
     - 12 to 42
     - 13 to 37
   * - cycles of a window with ``enq_ready`` low
     - 14,571 to 16,777
     - 14,944 to 16,706

Every run ended BENCH PASS. Of the probe's 214,632 lines on slots without
counted work, 207,098 (96.5%) fell in cycles where a lane swept, and the
sweeping lanes then had 175 to 419 slots free. The shortfall stays open as
before (pending row ``idle_slots``). ``make idle-slots`` at seeds 1 to 30
reads as on release 1.6: 2.0000 but at seeds 2 and 17, 1.9997 and 1.9998,
with 3 and 2 of the window's 22,564 slots idle.

Plan
----

The goals in the sign-off configuration keep release 1.6's timing, at least
87.7 ps of setup at SS in function and 7.18 ps of hold, so that no timing is
given back, and release 1.6's bounds of 19,700 um2 of cells without spares
and 45.0 mW of logic power. The clock goal of the project's check stays at
366.5 ps of insertion and 52.1 ps of skew at SS, and the hold census at
2,505 cells.

Layout
------

The flow ran unchanged from synthesis on the mended RTL. Synthesis gave
111,700 cells (release 1.6: 113,492) and the same 24,648 registers. At
global route, before the routed repair, the layout tool read -88.1 ps and
-0.3 ns of setup (release 1.6: -259.9 ps and -14.5 ns). The setup round
after routing found one end below 90 ps, an address of lane 2's descriptor
macro at 67.9 ps, and swapped nine cells of its path. Sign-off's slack and
electrical checks then read 96.2 ps of setup and 7.26 ps of hold, and the
whole sign-off with ``--record`` of that layout (``make signoff
SIGNOFF_ARGS="--record -j 8"`` on the build of aae5e9b, 40 minutes) ended
SIGNOFF PASS with 28 checks: 19,403 um2 of cells without spares, 44.74 mW
of logic power, 165.8 mW in all.

Clock spread
------------

``make check-clock-tree`` on that layout failed one goal: the clock's spread
at SS was 54.6 ps, over 52.1 ps. The late arrivals of clk at its 24,596
sinks lay between 288.3 and 342.9 ps. The latest 13, 341 to 343 ps, sat
behind ``clockgate$_421`` of lane 0, its buffer and four leaf buffers, all
already SLVT; the earliest 28, 288 to 290 ps, behind two leaf buffers of
``clockgate$_78`` of the counter snapshot and a few clock gates of 9 to 14
flops each.

The threshold-swap round after routing now goes on with the clock. The cell
that drives the earliest sink's clock net takes its next higher Vt of the
same footprint, or the one that drives the latest its next lower, so the
wires stay as they are. A swap stays only if the sum of how far the sinks lie
below the latest less 48 ps falls, the spread does not grow, the worst setup
at SS stays at 90 ps or its figure before, and no end timed from a register
comes closer to the 7 ps hold margin at FF. From
``build/pacer/reports/vt_swap.txt``::

  clock before: 24592 sinks of clk, 301.3 to 355.7 ps at SS, spread 54.4 ps
  clkbuf_leaf_1__026518_  BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_L: spread 54.0 ps, worst setup 91.8 ps
  ...
  clockgate$_555          ICGx5_ASAP7_75t_SL to ICGx5_ASAP7_75t_L: taken back, ... hold closer at
                          {u_merge.desc_bank[0][0][0][10]$_DFFE_PP_/SI}
  clock after: 30 clock cells swapped, 306.8 to 355.7 ps at SS, spread 48.9 ps

The 30 swaps fell on 18 clock gates and 10 leaf buffers: 26 of the 28
cells went from SLVT to LVT, and the two leaf buffers of ``clockgate$_78``
on to RVT. The layout
tool's own arrivals lie about 13 ps above the check's, which extracts the
wires itself; the check then read a spread of 50.2 ps at SS (292.7 to 342.9
ps), 45.9 ps at TT and 45.0 ps at FF, the same in both modes. The round
stopped where the earliest sinks' clock gate could not be slowed without
bringing a scan link closer to the hold margin.

Sign-off
--------

The whole sign-off with ``--record`` of the layout with the clock round
(``make signoff SIGNOFF_ARGS="--record -j 8"`` on 651a908, 44 minutes,
beside the project's own checks) ended::

  PASS  goals        6 of 6 items passed, 0 s
  figures: ... setup_slack_ns=0.096249 hold_slack_ns=0.007261 ...
    cell_area_without_spares_um2=19403 logic_power_mw=44.729
  SIGNOFF PASS pacer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench's eleven runs took 29.5 s of simulation (``rtl_simulation_s``,
limit 40 s; release 1.6 21.8 s, on a machine that the own checks shared
here), coverage reads 99.858% of lines and 99.824% of branches, the default
mutant draw 29 of 30 and 18 of 20 with the survivors 6, 103 and 106 of
release 1.6's draw, static drop 1.217% on VDD and 1.188% on VSS, DRC 0
violations on 111 of the 551 windows, clock slew 30.44 ps at TT and the
clock tree's skew 48.0 ps in sign-off's own figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - aae5e9b
     - Release 1.7 (651a908)
   * - setup, func, SS (ps, sign-off)
     - 87.7
     - 96.2
     - 96.2, ``mantissa[10]`` to ``product_high[18]`` in lane 3's pacing
       time
   * - hold, worst (ps, sign-off)
     - 7.2
     - 7.26
     - 7.26, a scan link in lane 2 at FF; worst port input ``rate_data[24]``
       9.4
   * - logic power at the virus window (mW)
     - 44.98
     - 44.74
     - 44.73
   * - total power, sign-off's count (mW)
     - 166.1
     - 165.8
     - 165.8
   * - standard-cell area without spares (um2)
     - 19,603
     - 19,403
     - 19,403
   * - synthesized cells
     - 113,492
     - 111,680
     - 111,680
   * - clock insertion / skew at SS, func, own check (ps)
     - 337.5 / 41.9
     - 342.9 / 54.6
     - 342.9 / 50.2
   * - SLVT share
     - 8.6 %
     - 6.8 %
     - 6.8 %
   * - hold cells (``make hold-census``)
     - 2,494 (limit 2,505)
     - 2,267
     - 2,267
   * - scan chains
     - 8 x 3,083
     - 8 x 3,083
     - 8 x 3,083
   * - default mutant draw
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The clock figures are those of ``make check-clock-tree``, the same in both
modes (272.3 ps and 45.9 ps at TT, 234.5 ps and 45.0 ps at FF). ``make
mutant-proofs`` passed on the head: the release engine, where 103 and 106
lie, did not change.

Release run
-----------

A clean clone of b0c54bc beside the locked files, with an empty build
folder, ran ``make signoff SIGNOFF_ARGS="--release -j 8"``, which rebuilt
synthesis and every layout stage and ended after 72.2 minutes::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS pacer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its final DEF is equal byte for byte to the record run's, and so is its
``12_vt_swap.def``, with the same ``vt_swap.txt``. The run shared the
machine with CI, the hand-off views and two mutant draws, and its bench
check noted that the eleven runs took 40 s in all (``rtl_simulation_s``
40.2), where over 40 s slows its gate-level and mutant runs; the record run
read 29.5 s beside the own checks.

Hand-off views
--------------

``make handoff`` rebuilt the views from the record layout, and ``make
handoff-timing`` read them back in the open timer, one corner and mode a
session (23 minutes for both, beside the release run and CI). Each
figure equals sign-off's to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, views and sign-off (ps)
     - Hold, views and sign-off (ps)
   * - func
     - SS
     - 96.2
     - 20.1
   * - func
     - TT
     - 211.7
     - 14.6
   * - func
     - FF
     - 269.4
     - 7.3
   * - shift
     - SS
     - 870.2
     - 20.1
   * - shift
     - TT
     - 897.7
     - 14.6
   * - shift
     - FF
     - 913.2
     - 7.3

Own checks
----------

On the record layout, all passed (``make checks``, beside the record run):
``make check-clock-tree`` (figures above), ``make check-vt-mix`` (SLVT
6.8%, limit 32%), ``make check-scan-shift`` (8 x 3,083 flops, 0 pattern
bits wrong, all 24,664 scan flops taking SI at each of 15,945 shift edges),
``make bist`` (20 of 20 macros; a stuck cell of each kind found, 10,530 and
10,531 cycles), ``make check-ir-drop`` (1.10% on VDD and 1.05% on VSS at
the bumps, limit 2.4%) and ``make hold-census`` (2,267 cells, limit 2,505,
none in the barred places, 7 of them from the hold round at FF).
``check-flow`` read 96.2 ps of setup and 7.3 ps of hold in function, 870.2
ps and 7.4 ps in scan shift.

Sign-off's DRC ran on two more window draws of the record layout
(``signoff run signoff/pacer.toml --only drc --seed N -j 4``, side by side),
111 windows each:

=======  ==========================  ==================  =========
Draw     Result                      Markers not judged  Time
=======  ==========================  ==================  =========
default  3 of 3 items, 0 violations  150,026             whole run
seed 1   3 of 3 items, 0 violations  152,247             1,036 s
seed 2   3 of 3 items, 0 violations  151,573             1,056 s
=======  ==========================  ==================  =========

``checks/drc_windows.py`` places the 333 windows of these draws at 244 of
the 551 grid positions (``runs/drc_windows_release_1_7.csv``, written by
that script from the window clips of the three runs). The other 307
positions were not checked. Each row of the grid of 29 by 19 windows is one
line below, from the top of the die, with x where a draw reached the window
and a dot where none did::

   18  .xx......xxx..x....xxx....x..
   17  xx.xx...x..x......xx.x...xx.x
   16  .xx.x......x.xx..........xxx.
   15  xx.x....xxxx.xx...xx.x...xxx.
   14  .xx.....xxxxxxx....x.....xxx.
   13  .x.xx...xxx..xx...x.x.....xx.
   12  x.x.....x..x.x.....xxx...x.xx
   11  xxx.x....xx.xxx...xxx....x.x.
   10  x.xxx....x.xxx.....x.....x..x
    9  .xxxx.....xx..x...xx.x....xx.
    8  x.x.x....xx..xx...xxxx.......
    7  ..xxx....xxx..x...xxxx.....x.
    6  .xxx....x.xx..x...xxx....xxx.
    5  x.x.xx..xxx..xx.....xx....xx.
    4  ..xxx...xx.x.x.....xx.....xxx
    3  .xx.....x.xx.xx....x.x...x.x.
    2  .xx.x....xx.x.x.....x....x...
    1  xx..xxxxxx.xxxx.xxxx..xx.xx.x
    0  .x.xxxxxxxx.xxxxxx.xxxxxx.x.x
       01234567890123456789012345678

Sign-off's mutants check ran on the release's RTL and testbench at seeds 1,
2 and 3: 27 of 30 and 18 of 20, 26 of 30 and 18 of 20, and 30 of 30 and 17
of 20, all above the bars, with the survivors of release 1.6's draws less
97 (run record of the mutants, section Draws at seeds 1 to 3 on release
1.7).

CI
--

``bash .ci/run`` with an empty HOME on a fresh clone of b0c54bc, the
release commit, passed in 48.2 minutes (``ci-flow`` 2,334 s), beside the
release run, the hand-off views and a mutant draw. ``check-flow`` read
96.2 ps of setup and 7.3 ps of hold in function, 870.2 ps and 7.4 ps in
scan shift, and the equivalence check ended EQUIVALENT in 43 s. On a fresh
clone of 45870db, the head with the records and documents of the release,
it passed in 39.4 minutes (``ci-flow`` 1,843 s), with no other run on the
machine.

What failed or went unchecked
-----------------------------

* The first layout of the mended RTL missed the project's clock goal (54.6
  ps against 52.1 ps at SS), which the clock round closes with 1.9 ps to
  spare. The round stops where the earliest sinks' clock gate cannot be
  slowed without bringing a scan link closer to the hold margin, and the
  latest sinks, behind ``clockgate$_421`` of lane 0, are SLVT throughout.
* The layout tool and sign-off still take different reference pins for the
  port budgets. The hold round at FF covers the register port's inputs; the
  other inputs keep the 7 ps margin of the earlier rounds, on which sign-off
  reads 9.4 ps at ``rate_data[24]``.
* Sign-off's mutant check still counts 103 and 106 as survivors; the proofs
  that they are equivalent at the lane run outside CI and sign-off.
* ``sweep_after_march`` of ``capacity`` was found on release 1.6's RTL not
  to reach the state that its comment names; that was not checked again on
  this RTL.
* The power-virus run's idle slots and the full-load throughput stay open.
* Review row 28 (copies late with slots on the free list) has no directed
  case; the full-load run shows its effect.
* The reference model does not raise a send base in a scrub, so a case for
  survivor 23 of release 1.6's seed-1 draw fails on the design too.
