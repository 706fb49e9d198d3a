Release 1.2
===========

Release 1.2 is commit 0b341da, the new layout of release 1.1's function (run
record of release 1.2). A clean clone of it was placed beside the locked
files, ``rsync -rl --exclude pending`` from the lock changed no file (the
testbench in the lock equals ``tb/``), and ``make signoff
SIGNOFF_ARGS="--release -j 8"`` rebuilt synthesis and every layout stage
from an empty build folder and ran the sign-off command with the release
bars. It took 2,809 s (47 minutes), 6.5 minutes of them in the flow. The
rebuilt final DEF is equal byte for byte to that of the build of 78e0337,
whose whole sign-off with ``--record`` renewed the record, so the figures of
the run record stand.

Lines of the report::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  structure    7 of 7 items passed, 100 s
    PASS  bench        15 of 15 items passed, 241 s
    PASS  equiv        6 of 6 items passed, 469 s
    PASS  slack        36 of 36 items passed, 532 s
    PASS  coverage     3 of 3 items passed, 620 s
    PASS  constrained  19 of 19 items passed, 1417 s
    PASS  power        4 of 4 items passed, 1631 s
    PASS  ir           2 of 2 items passed, 1962 s
    PASS  drc          3 of 3 items passed, 2208 s
    PASS  mutants      2 of 2 items passed, 2382 s
            note: survivor 6 (all): ... cycle_length
            note: survivor 104 (control): ... sweep_steps
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pacer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals are the planned standard-cell area without spares (17,924 um2
against at most 17,950), the setup slack at SS (61.5 ps against at least
40) and the logic power at the virus window (43.483 mW against at most
43.54, release 1.1's figure, since the plan's 43.10 was missed). The
survivors are those of release 1.1's ECO record.

CI (``bash .ci/run`` with no HOME) passed on a fresh clone of ae4b513, whose
sources equal those of 0b341da, in 22 minutes; its flow part took 858 s.

Release 1.1
===========

Release 1.1 is commit ae74879, the ECO of release 1.0 (ECO record). A clean
clone of it was placed beside the locked limits, and ``make signoff-eco
SIGNOFF_ARGS="--release -j 8"`` rebuilt synthesis and every layout stage of
release 1.0, the resynthesis of the patched RTL and the ECO stage, and ran
the sign-off command on the ECO configuration with the release bars. It took
2,656 s (44 minutes). The rebuilt final DEF of release 1.0 is equal byte for
byte to that of release 1.0's release run, and the ECO's final DEF is equal
byte for byte to that of the ECO's sign-off build, so the figures of the ECO
record stand.

Lines of the report::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        15 of 15 items passed, 268 s
            note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 375 s
    PASS  frozen       6 of 6 items passed, 419 s
    PASS  slack        36 of 36 items passed, 580 s
    PASS  equiv        6 of 6 items passed, 702 s
    PASS  rtl          7 of 7 items passed, 1605 s
    PASS  routing      6 of 6 items passed, 1798 s
    PASS  ir           2 of 2 items passed, 1818 s
    PASS  gatesim      22 of 22 items passed, 1908 s
    PASS  drc          3 of 3 items passed, 2078 s
    PASS  mutants      2 of 2 items passed, 2139 s
            note: survivor 6 (all): ... cycle_length
            note: survivor 104 (control): ... sweep_steps
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pacer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``bash .ci/run``) passed on a fresh clone of 65dbdc0, whose sources
equal those of ae74879, in 26 minutes; its ECO part took 396 s.

Release 1.0 stays signed off on the same checkout. After the ECO's run,
``make signoff SIGNOFF_ARGS="--release -j 8"`` judged release 1.0's
configuration on the rebuilt layout and ended ``SIGNOFF PASS pacer: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`` in
2,071 s, with its record check 19 of 19. A first try of it stopped when
the disk of the machine ran full, with checks ending in errors, and was run
again after space was freed.

Release 1.0
===========

Release 1.0 is commit 9b6a4a7. A clean clone of it was placed beside the
locked limits, so that the lock check compares, and ``make signoff
SIGNOFF_ARGS="--release -j 8"`` rebuilt synthesis and every layout stage
and ran the sign-off command with the release bars. It took 3,012 s (50
minutes) on a machine shared with a CI run and a mutant run. The rebuilt
final DEF is equal byte for byte to that of 79f1ae9, so every layout figure
below stands as recorded. The figures of ``signoff.csv`` were not written
again: the only one that moved, ``bench_cycles``, went from 17,977 to
17,814 with the new testbench, inside the record check's band.

Lines of the report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 369 s
    PASS  bench        15 of 15 items passed, 370 s
            note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow
    PASS  equiv        6 of 6 items passed, 1065 s
    PASS  gatesim      22 of 22 items passed, 1915 s
    PASS  ir           2 of 2 items passed, 1958 s
    PASS  slack        36 of 36 items passed, 795 s
    PASS  clocks       16 of 16 items passed, 2052 s
    PASS  routing      6 of 6 items passed, 2089 s
    PASS  drc          3 of 3 items passed, 2338 s
    PASS  mutants      2 of 2 items passed, 2492 s
            note: survivor 104 (control): ... sweep_steps
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pacer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutants check caught 30 of 30 over all modules and 19 of 20 in control
logic. Coverage was 99.86% of lines (1,377 of 1,379) and 99.64% of branches
(547 of 549). The bench runs took 61 s together in this run, over the 40 s
that the bench should take; this is listed as open. CI (``bash .ci/run``)
passed on fresh clones of 9b6a4a7 (24 minutes) and of the later commit
0ad762f that adds the ECO work and records (23 minutes).

Closing sign-off
================

The whole sign-off was run on a clean checkout of commit 0c705ce, with
``make signoff SIGNOFF_ARGS="--record -j 4"``. Make rebuilt synthesis and
every layout stage from the committed files, and the sign-off command then
judged the result. It took 80 minutes, of which about 8 were the flow.
The figures it recorded are in ``signoff.csv``, unchanged from the run of
79f1ae9, since the routed layout is the same (its DEF is equal byte for
byte) and the workload run did not change.

Verdict
-------

The run ended SIGNOFF PASS with 27 checks passed. The lock check had
nothing to compare in the clean checkout, which has no copy of the locked
files beside it. Run alone on the project's own checkout (``--only lock``),
it passes 2 of 2 items.

Lines of the report::

    PASS  bench        15 of 15 items passed, 1600 s
    PASS  coverage     3 of 3 items passed, 825 s
    PASS  equiv        6 of 6 items passed, 628 s
    PASS  rtl          7 of 7 items passed, 1622 s
    PASS  gatesim      22 of 22 items passed, 3343 s
    PASS  crossings    5 of 5 items passed, 481 s
    PASS  power        4 of 4 items passed, 2060 s
    PASS  ir           2 of 2 items passed, 2626 s
    PASS  electrical   13 of 13 items passed, 1138 s
    PASS  slack        36 of 36 items passed, 1151 s
    PASS  clocks       16 of 16 items passed, 2407 s
    PASS  drc          3 of 3 items passed, 4015 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 4331 s
    SIGNOFF PASS pacer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The eleven bench runs took 38.5 s together in this run's bench, which ran
beside the project's own checks and a CI run, against the 40 s that the
bench is allowed. Alone, the same runs took 29.6 s (run record of the
mutants).

Earlier runs
------------

The same command on a clean checkout of 79f1ae9 ended SIGNOFF OPEN with 26
checks passed: the mutants check caught 25 of 30 mutants over all modules,
one short. The directed cases in the run record of the mutants followed. A
run on 077db79, with the first of them alone, ended SIGNOFF PASS with 27
checks passed and 26 of 30 mutants caught; the other three cases came after
it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack, SS, func
     - 30.3 ps
     - 0
   * - hold slack, FF
     - 12.0 ps
     - 0
   * - clock latency and skew of ``clk``, SS (sign-off's measure)
     - 329.6 ps, 49.5 ps
     -
   * - clock slew at the register pins, TT
     - 35.1 ps
     - 60 ps
   * - static drop at the virus power, VDD and VSS
     - 1.14% and 1.18% (8.24 mV)
     - 2.4%
   * - the same at 1.25 times the virus power
     - 1.43% and 1.47%
     - 3%
   * - power of the virus window at TT
     - 162.5 mW by sign-off's count, which counts the SRAMs twice, and
       91.6 mW with the SRAMs at the specification's estimate alone
     -
   * - throughput, ``+test=workload``
     - 2.0000 operations a cycle
     - at least 2.0
   * - die area
     - 52,363.8 um2
     - at most 52,364
   * - cells after synthesis, and placed with fill
     - 102,702 and 124,275
     -
   * - coverage, lines and branches
     - 99.6% and 99.5%
     - 90%
   * - mutants caught, over all modules and in control logic
     - 29 of 30 and 16 of 20
     - 85% and 70%

The drop at 1.25 times the power is the measured drop scaled, since static
drop is linear in current. The power and the drop are estimates, since the
SRAM power rests on the kit's typical Liberty views and on the
specification's estimate (section Power).

The project's own checks ran on the same build of 0c705ce, with
``make -k checks check-floorplan xcheck``, and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree, ``clk``, both modes
     - insertion 371.9 ps and skew 50.0 ps at SS, 290.7 and 45.4 ps at TT,
       247.1 and 42.9 ps at FF, against 380 ps and 60 ps
   * - clock tree, ``reg_clk``, both modes
     - insertion 170.6 ps and skew 17.5 ps at SS, 109.2 and 13.5 ps at FF
   * - Vt mix
     - SLVT 9.1% of cells, against 32%
   * - static drop, own script (hot-spot map only)
     - 1.04% on VDD, 1.03% on VSS
   * - scan shift
     - eight chains of 2,799 flops, a walking one through each, 0 bits wrong
   * - march test on the final netlist
     - all 20 SRAMs pass; a stuck cell in each macro kind is reported at
       its own macros (zero delay)
   * - floorplan and scan targets
     - starting utilization 64.0% against 63%, 68.6% placed, macros,
       channels, pin sides and chains as planned
   * - four-state runs
     - no control output unknown after reset in ``resets`` and ``registers``

The static drop that counts is sign-off's below; the project's own script
reads lower and serves only to map the hot spots.

Static drop
-----------

``make ir-map`` drew the maps below from the node voltages of the run of
79f1ae9, whose layout this is, on the scale of the grid's run record
(``IR_MAP_SCALE=14``). The worst places
are still the bucket-table register files, now at 8.0 mV on VDD and 8.2 mV
on VSS, and then the clock leaf buffers beside the column::

  VDD  1. tile 110-120 x 160-170 um: 8.00 mV (1.14 %) at u_lane_0.u_bucket_table.u_macro
       2. tile 110-120 x 70-80 um:   7.68 mV (1.10 %) at u_lane_2.u_bucket_table.u_macro
       4. tile 100-110 x 70-80 um:   6.87 mV (0.98 %) at clkbuf_leaf_78_clk, 3 clock buffers and 2 gates
  VSS  1. tile 110-120 x 120-130 um: 8.24 mV (1.18 %) at u_lane_1.u_bucket_table.u_macro

.. figure:: ir_vdd_release.png

   VDD drop of the closing layout, 0 to 14 mV.

.. figure:: ir_vss_release.png

   VSS drop of the closing layout, on the same scale.

Power
-----

Sign-off's power check read the virus window (1,879 to 12,319 ns of the
workload run) at TT, and its figures in ``report.json`` are::

    "power_mw": 162.53065748306216,
    "internal_power_mw": 92.90029871358149,
    "switching_power_mw": 16.836859485881046,
    "leakage_power_mw": 2.7934988232226647,
    "clock_power_mw": 12.949384169374412,
    "sequential_power_mw": 16.700783427107126,
    "combinational_power_mw": 11.932351752027413,
    "macro_power_mw": 120.94813813455406,

Internal, switching and leakage power add up to 112.53 mW, 50.00 mW short of
the total. Those 50 mW are the 2.5 mW a macro that the configuration adds for
each of the 20 SRAMs, all of them active in the window. The other 70.95 mW of
the macro group come from the kit's SRAM Liberty views, which carry pin
energies and leakage. The check's table of instances gives each RAM 2.97 to
3.00 mW and each register file 5.80 to 5.81 mW, of which 68.05 mW in all is
pin energy, 2.58 mW leakage and 0.32 mW the switching of the SRAM outputs.
The drop analysis was fed with both counts, for example 5.49 mW for
``u_lane_0.u_descriptor_0.u_macro`` (2.99 mW in the table) and 8.30 mW for
``u_lane_0.u_bucket_table.u_macro`` (5.80 mW).

.. list-table::
   :header-rows: 1

   * - Count
     - Logic (mW)
     - SRAMs (mW)
     - Block (mW)
   * - sign-off, Liberty views and the estimate
     - 41.58
     - 120.95
     - 162.53
   * - Liberty views alone
     - 41.58
     - 70.95
     - 112.53
   * - the specification's estimate alone
     - 41.58
     - 50.00
     - 91.58

The logic is the clock network (12.95 mW), the sequential cells (16.70 mW)
and the combinational cells (11.93 mW), with 0.22 mW of leakage among them.
The IR figures stand as signed off. They rest on 162.5 mW, of which 70.9 mW
(43.7%) is counted twice, so they are conservative by that share of the
current. The drop with the SRAMs counted once was not run. The double count
also accounts for most of the gap between sign-off's power and that of the
project's own IR check, which counts each SRAM once at 2.5 mW (88.4 mW against
160.1 mW in the run record of the power-virus activity).

Worst paths
-----------

The five worst setup paths at SS in the functional mode, from sign-off's
timing reports, all on ``clk``. Skew is the capture clock's arrival less the
launch clock's at SS, before the common-path pessimism that the timer gives
back.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - Path
   * - ``u_reset_sync.stage2``
     - ``u_regport.u_request_sync.stage1``, D
     - 30.3
     - 21 cells: 7 inverters and buffers of the reset fanout (320 ps), the
       reset gate (NOR2, 40 ps), 13 hold buffers (435 ps). Skew -48.0 ps,
       24.3 ps given back.
   * - ``u_lane_1.u_flow_state_0.u_macro``, rd_out[54]
     - ``u_lane_1.u_descriptor_0.u_macro``, addr_in[7]
     - 55.0
     - 13 cells: SRAM read 240 ps, a buffer (52 ps), 10 logic levels
       (357 ps), a buffer and a hold buffer (148 ps) into the address pin,
       50 ps of SRAM setup. Skew -38.1 ps, 18.9 ps given back.
   * - ``u_lane_1.base_floor[3]``
     - ``u_lane_1.plan_held[1][12]``, D
     - 63.0
     - 17 cells: 15 logic levels (631 ps, with an AO332 driving 17 fF in
       126 ps), 2 hold buffers (66 ps). Capture behind a clock gate, skew
       -24.5 ps, 18.9 ps given back.
   * - ``u_lane_2.u_pace_time.product_low[8]``
     - ``u_lane_2.u_pace_time.span[17]``, D
     - 86.0
     - 18 cells: a carry chain of 7 full adders with two inverters and an
       AO32 (396 ps), then 8 levels (282 ps) with an AND3 at a fanout of 20.
       No buffers. Skew -50.1 ps, 33.3 ps given back.
   * - ``u_lane_0.base_floor[3]``
     - ``u_lane_0.plan_held[1][12]``, D
     - 87.9
     - 17 cells: 16 logic levels (622 ps), one hold buffer (35 ps). Capture
       behind a clock gate, skew -39.5 ps, 18.9 ps given back.

The worst hold path at FF is the same in both modes, a scan link between two
flops under one clock gate. The report's lines::

    Startpoint: u_lane_1.u_recip.seed_value[8]$_DFFE_PP_
    Endpoint: u_lane_1.u_recip.seed_value[7]$_DFFE_PP_
                                            0.0120   slack (MET)

.. list-table::
   :header-rows: 1

   * - Mode
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Path
   * - function
     - ``u_lane_1.u_recip.seed_value[8]``
     - ``u_lane_1.u_recip.seed_value[7]``, SI
     - 12.0
     - no cell between the two flops, clock to output 24.3 ps. Skew
       +31.0 ps behind ``clockgate$_1101``, 30.6 ps of it given back, 8 ps
       of uncertainty and 4.1 ps of hold time.
   * - scan shift
     - ``u_lane_1.u_recip.seed_value[8]``
     - ``u_lane_1.u_recip.seed_value[7]``, SI
     - 12.0
     - the same path and figures

Known weakness
--------------

The worst setup path carries 13 hold buffers after the reset gate (9 BUFx2
and 4 BUFx4, from ``hold29875`` on), 435 ps at SS of its 850 ps of data
delay. All 13 came from the scan-shift hold stage of the flow. The shift
constraints time ``clk`` and ``reg_clk`` together, so the timer checks hold
at this D pin against the request flop ``u_regport.request`` on ``reg_clk``,
whose clock arrives 181 ps earlier at SS (154.2 against 334.9 ps) and 124 ps
earlier at FF. With ``scan_en`` high every scan flop takes its scan input,
so no D pin captures during shift. The kit's scan flop carries a hold check
at D with no condition beside those under a low scan enable, so holding
``scan_en`` at 1 in the constraints does not remove it. The buffers
therefore guard no transfer in scan shift, and on this path they cost setup
margin in function.

This is not fixed in this release. The constraints and the flow are as
signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - hold buffers added in scan shift
     - 1,132 at 66 endpoints, with 210 cells resized. The worst endpoint
       before the repair was ``u_regport.access_wdata[0]``, D, at -164.0 ps
     - the stage's log
   * - hold buffers in the final layout (instances ``hold`` and a number)
     - 8,872 (6,691 BUFx2, 2,181 BUFx4): 2,265 from the clock tree stage,
       2,624 from global routing, 1,132 from scan shift, 2,851 from the
       repair after routing
     - final DEF and the DEF of each stage
   * - on the worst setup path
     - 13, 435 ps at SS
     - sign-off's setup report, SS
   * - hold slack at that D pin in scan shift
     - 232.8 ps at SS, 70.9 ps at FF
     - sign-off's timing, shift mode
