Releases
========

Ersekujvar-PACER is released as one flat routed block. A release is a
commit from which make rebuilds the layout on a clean checkout, and whose
layout the whole sign-off judged with the release bars. Releases 1.0, 1.1,
1.2, 1.4, 1.5, 1.6 and 1.7 are signed off. Release 1.3 is not, and its
sign-off ends SIGNOFF OPEN with three goals listed as missed. Release 1.7's
figures stand in the README and in the run record "Release 1.7", release
1.6's in its run record, and release 1.4's and 1.5's below.

The RTL was frozen at commit b11624e and has changed seven times since: at
da60369, for a fault that a failing test showed (review row 25 of "Design
review"), at 46a64ae, for a snapshot of the lane counters that makes the
throughput figure exact (run record "Throughput figure and idle slots"), at
37d2144, where release 1.1's ECO of review row 26 was folded in, and at
ab75b99, where release 1.3's ECO of review row 27 was folded in, and at
4bef015, where the router's queues grew to 16 and the slot allocator's
refill level to 5 for the idle lane slots of the power-virus run, and the
find-first tree took a form that the simulator evaluates cheaply (run record
"Release 1.5"), and at 0b65494, where a large load of ``TIME`` sets the send
bases and a calendar sweep neither restarts from a stale search nor pops an
entry twice (run record "Release 1.6"), and at 48fce5c, where a sweep keeps
a popped entry in the swept bucket only while now + D lies before that
bucket's window (run record "Release 1.7"). The outline is fixed at 280.260
x 186.840 um.

Rebuilding a release
--------------------

Each release is rebuilt from its own commit, on a clean checkout placed
beside the locked files of its time, with the command of that commit:

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Rebuild and sign-off
   * - 1.0
     - 9b6a4a7
     - ``make signoff SIGNOFF_ARGS="--release -j 8"``
   * - 1.1
     - ae74879
     - ``make signoff-eco SIGNOFF_ARGS="--release -j 8"`` (builds release
       1.0's layout, then the ECO on it)
   * - 1.2
     - 0b341da
     - ``make signoff SIGNOFF_ARGS="--release -j 8"``
   * - 1.3 (not signed off)
     - e1bb65b
     - ``make signoff-eco SIGNOFF_ARGS="-j 8"`` (builds release 1.2's
       layout, then the ECO on it, and ends SIGNOFF OPEN)
   * - 1.4
     - b0a3c64
     - ``make signoff SIGNOFF_ARGS="--release -j 8"``
   * - 1.5
     - 8c11770
     - ``make signoff SIGNOFF_ARGS="--release -j 8"``
   * - 1.6
     - 695103c
     - ``make signoff SIGNOFF_ARGS="--release -j 8"``
   * - 1.7
     - b0c54bc
     - ``make signoff SIGNOFF_ARGS="--release -j 8"``

The reports of these runs stand in the record of the release runs, in its
sections "Release 1.0", "Release 1.1" and "Release 1.2", and for release
1.3 in its run record, section "CI and the rebuild". What failed or went
unchecked in a release is listed in its run record.

Release 1.0
-----------

Release 1.0 is commit 9b6a4a7, the layout of the RTL of 46a64ae. Its
release run ended SIGNOFF PASS with 29 checks passed (record of the release
runs, section "Release 1.0"). Its routed layout is that of 79f1ae9, byte for
byte in the DEF, and the release checkout of release 1.1 rebuilt it byte for
byte again.

Release 1.1
-----------

Release 1.1 is commit ae74879. It is release 1.0 with the functional ECO of
review row 26, made on release 1.0's routed database. After a forward load
of ``TIME``, segments whose time the load passed now leave within the late
bound of a release stall, where release 1.0 could hold them for up to a turn
of the calendar (run record "ECO after release 1.0: overdue segments after a
load of TIME"). Its release run ended SIGNOFF PASS with 30 checks passed
(record of the release runs, section "Release 1.1").

Release 1.2
-----------

Release 1.2 is commit 0b341da and is signed off. It lays the block out anew
from release 1.1's function, with the ECO's changes folded into ``rtl/`` and
``tb/``. Outline, pins and macros stay as released. The layout drops the
hold check at the D pins of scan flops in scan shift, repairs hold only where
an end misses its margin, and carries spare cells in every lane (run records
"Release 1.2: new layout of release 1.1's function" and "Spare cells of
release 1.2"). Its release run ended SIGNOFF PASS with 29 checks passed
(record of the release runs, section "Release 1.2").

Release 1.2 was laid out after a census of release 1.1's hold buffers. Most
of them padded ends that met hold already, because the layout tool's repair
pads every end that meets its margin narrowly, and 615 served D pins that
only scan shift timed. The plan was 3,000 hold buffers, 17,950 um2 of
standard cells and 43.10 mW of logic power. The area met its plan. The hold
buffers came out 197 over it, because the scan-shift stage repairs the scan
links on global-route estimates. The logic power stayed 0.06 mW below
release 1.1's and missed its plan by 0.38 mW. A new clock tree (0.32 mW more
in its buffers) and the flops (more of them LVT) took back most of the
0.32 mW that the hold buffers gave (run record of release 1.2, section
"Results"). Worst hold at FF fell from 12.0 to 6.2 ps, since no end is
padded past the margin any more.

Release 1.3
-----------

Release 1.3 is commit e1bb65b and is not signed off. It fixes the scrub's
compare of far times (review row 27), which released a segment scheduled
more than about 1.0e8 cycles ahead at once. The fix is a functional ECO on
release 1.2's routed database, with its patches in ``eco/`` at that commit
(run record "Release 1.3: the scrub's compare of far times"). It was planned
as a metal-only change on release 1.2's spare cells, but the spares could
not time it, so it is a placed ECO like release 1.1's.

The whole sign-off of its layout passed every check but its goals. Setup at
SS is 60.0 ps against release 1.2's 61.5 ps, and the change added 1,662
cells and rerouted 6,828 nets (sign-off's counts) against the plan's 1,050
and 3,800. Those three misses stood in its list of open items
(``signoff/pending``), so its verdict was SIGNOFF OPEN and no release run
could pass. A clean clone of e1bb65b beside the locked files rebuilt release
1.2's layout and the ECO's, each equal byte for byte to the record run's,
and ended SIGNOFF OPEN with 29 checks passed.

The metal-only form failed on timing. The cones of the change fitted the
spares of every lane by kind and count, but mapped onto the spares'
regular-Vt gates of the smallest size they missed their budgets by 18 to
66 ps before any wire was drawn. The metal-only layout built to measure it
missed setup by 4.07 ns at lane 1's stale decision, with its gates spread
over clusters tens of um apart (run record of release 1.3, section "Metal
only"). The placed ECO reads the late merge select of each lane's stale
decision last, where the cones as first synthesized read it 14 gates before
the register, and its repair holds every changed end at the release's
margin. That cost the plan's bounds on cells and nets, and left the
earliest-window write of lane 0 1.5 ps below release 1.2's worst slack
(section "Placed change").

Commit ab75b99 folds the change into ``rtl/`` and ``tb/``, and release 1.4
lays that function out anew.

Figures
-------

The figures of each release come from its whole sign-off and the project's
own checks on its layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - Layout
     - release flow
     - ECO on release 1.0's routed database
     - new layout of release 1.1's function, same outline, pins and macros
     - placed ECO of review row 27 on release 1.2's routed database
   * - Hold buffers
     - 8,872
     - 8,872
     - 3,197
     - not counted
   * - Hold buffers at D pins timed only in scan shift, and on the path from
       ``u_reset_sync.stage2``
     - 602 and 13
     - 602 and 13
     - none
     - not counted
   * - Standard-cell area (without spares)
     - 18,256 um2
     - 18,406 um2
     - 17,924 um2 (18,469 um2 with 545 um2 of spares)
     - 18,028 um2 (18,573 um2 with spares)
   * - Logic power at the virus window, TT
     - 41.58 mW
     - 43.54 mW
     - 43.48 mW (spares left out)
     - 43.79 mW
   * - Total power, sign-off's count
     - 162.5 mW
     - 164.6 mW
     - 164.5 mW
     - 164.8 mW
   * - Worst setup slack, func, SS / TT / FF
     - 30.3 / 204.3 / 270.8 ps
     - 38.6 / 205.1 / 270.6 ps
     - 61.5 / 195.5 / 264.7 ps
     - 60.0 / 202.4 / 280.4 ps
   * - Worst setup slack, shift, SS / TT / FF
     -
     - 854.8 / 890.4 / 906.5 ps
     - 848.3 / 886.9 / 904.2 ps
     - 848.3 / 886.9 / 904.2 ps
   * - Worst hold slack, both modes, SS / TT / FF
     - 30.7 / 20.3 / 12.0 ps
     - 30.9 / 20.3 / 12.0 ps
     - 20.8 / 16.3 / 6.2 ps
     - 17.7 / 15.9 / 6.0 ps
   * - Static IR drop, VDD / VSS
     - 1.14 / 1.18 % at 162.5 mW
     - 1.15 / 1.18 % at 164.6 mW
     - 1.18 / 1.17 % at 164.5 mW
     - 1.18 / 1.17 % at 164.8 mW
   * - Clock insertion at SS / TT / FF (own check)
     - 371.9 / 290.7 / 247.1 ps
     - 371.9 / 290.7 / 247.1 ps
     - 372.3 / 294.4 / 253.2 ps
     - 372.6 / 294.6 / 253.4 ps
   * - Clock skew at SS / TT / FF (own check)
     - 50.0 / 45.4 / 42.9 ps
     - 49.2 / 45.4 / 42.9 ps
     - 48.5 / 43.6 / 42.5 ps
     - 48.4 / 43.4 / 42.4 ps
   * - SLVT share
     - 9.1 %
     - 9.1 %
     - 6.3 %
     - 6.6 %
   * - Scan
     - 8 x 2,799 flops
     - 8 x 2,800 flops
     - 8 x 2,800 flops, and 8 spare flops off the chains
     - 8 x 2,800 flops, and 8 spare flops off the chains
   * - Spare cells
     - none
     - none
     - 1,842 a lane, 7,368 with 192 cluster ties
     - release 1.2's, all still tied
   * - Testbench
     - release 1.0's, 11 of 11 runs
     - with the load cases of ``TIME``, 11 of 11 runs
     - release 1.1's, locked, 11 of 11 runs
     - release 1.2's with the far-time cases (``eco/tb.patch``), 11 of 11
       runs
   * - Mutants, default draw
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL on three goals, 28 checks passed; OPEN with the misses
       listed

Release 1.3's hold buffers were counted after its record, for the plan of
release 1.4. The census gives 3,299, none of them at a D pin timed only in
scan shift or at a synchronizer input (run record of release 1.4, section
"Census of release 1.3's hold buffers").

Targets of release 1.3
----------------------

The figures below are release 1.3's, from the whole sign-off of its layout
with ``--record`` (build of e0f9546, run record of release 1.3, section
"Sign-off of run 12") and the project's own checks on that layout (``make
eco-checks`` at e1bb65b, section "Other checks of release 1.3").

.. list-table::
   :header-rows: 1

   * - Target
     - Requirement
     - Measured
     - Run
   * - Core clock
     - 1.05 GHz (952 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup
       uncertainty
     - met in both modes at SS, TT and FF, worst setup slack 60.0 ps
       (release 1.2: 61.5 ps, the goal of no timing lost is missed by
       1.5 ps)
     - whole sign-off of the ECO
   * - Hold
     - met at FF, 8 ps uncertainty
     - met in both modes at every corner, worst 6.0 ps at FF
     - whole sign-off of the ECO
   * - Throughput
     - 2.0 lane operations a cycle in the power-virus run
     - 2.0000, exact from two counter snapshots (seeds 2 to 30 read 1.9991
       to 2.0000, open)
     - sign-off bench
   * - Size
     - about 80,000 cells
     - 103,155 synthesized cells, 22,400 registers
     - whole sign-off of the ECO
   * - Outline
     - 3:2 at 63% starting utilization, fixed at RTL freeze
     - 280.260 x 186.840 um (52,363.8 um2), 62.84% at freeze
     - RTL freeze record, ``make check-floorplan``
   * - Clock insertion
     - 380 ps at most, every corner
     - 372.6 ps at SS, 294.6 ps at TT, 253.4 ps at FF
     - ``make eco-checks``
   * - Clock skew
     - 60 ps at most
     - 48.4 ps at SS, 43.4 ps at TT, 42.4 ps at FF (sign-off's own figure
       48.5 ps)
     - ``make eco-checks``
   * - Clock slew
     - sign-off's 60 ps at the register pins at TT
     - 37.8 ps
     - whole sign-off of the ECO
   * - SLVT share
     - 32% of cells at most
     - 6.6%
     - ``make eco-checks``
   * - Static IR drop
     - 3% per rail at 1.25 times the virus power (2.4% at the virus power)
     - VDD 1.18%, VSS 1.17% at sign-off's 164.8 mW
     - whole sign-off of the ECO
   * - Power, virus window at TT
     - each SRAM 2.5 mW when active (an estimate)
     - logic 43.79 mW, 164.8 mW by sign-off's count, which adds the SRAM
       Liberty views' 71.0 mW to the specification's 50.0 mW (integration
       notes, section "Power")
     - whole sign-off of the ECO
   * - Scan
     - eight chains, full scan
     - 8 x 2,800 flops, a walking one through every chain, every chained
       flop takes SI at every shift edge
     - ``make eco-checks``
   * - Equivalence
     - routed netlist equal to the RTL
     - equiv and rtl passed against the patched RTL, and the equivalence
       tool proves the ECO's netlist equal to it
     - whole sign-off of the ECO, ``make eco-equivalence``
   * - March test
     - every SRAM, simulated on the final netlist
     - 20 of 20 pass, and a stuck cell in each macro kind is reported at its
       own macros
     - ``make eco-checks``
   * - Router and DRC
     - no violations
     - 0 router violations, DRC 3 of 3 on each of five window draws (301 of
       551 windows)
     - whole sign-off of the ECO, ``--only drc --seed N``
   * - Testbench
     - every run passes
     - 11 of 11 runs with the far-time cases, coverage 99.86% of lines and
       99.82% of branches
     - whole sign-off of the ECO
   * - Mutants
     - 85% over all modules and 70% in control logic at release
     - default draw 29 of 30 and 19 of 20; draws 1 to 3 pass too
     - whole sign-off of the ECO, ``--only mutants --seed N``

The DRC draws took the seeds of release 1.0's draws and reached 301 of the
551 windows. The other 250 were not checked on release 1.3's layout (run
record of release 1.3, section "DRC on five draws").

Release 1.4
-----------

Release 1.4 is commit b0a3c64 and is signed off. It is a new layout of
release 1.3's function (the scrub's compare of far times, review row 27),
folded into the RTL and testbench at ab75b99. Outline, pins, macros, power
grid and clock structure stay as in release 1.2. Hold repair may use the
kit's delay cells, the repair after routing aims at 60 ps, and the spare
cells are designed anew, with the spare flops on the scan chains (run record
of release 1.4, record "Spare cells of release 1.4"). A clean clone of it
beside the locked files, from an empty build folder, ran ``make signoff
SIGNOFF_ARGS="--release -j 8"`` and ended SIGNOFF PASS with 29 checks passed
in 37 minutes, its final DEF equal byte for byte to the record run's.

Its open items were the idle lane slots of the power-virus run at seeds
other than sign-off's, the calendar run's bound of 285, and the testbench's
run time of 44 to 47 s. Its hand-off views took their parasitics from the
layout tool's extraction, and read hold at FF as 10.1 ps against sign-off's
5.6 ps. Release 1.5 closes these (run record of release 1.5).

Targets of release 1.4
----------------------

The figures are release 1.4's, from the whole sign-off of its layout with
``--record`` (build of b9ce798, whose flow is the release's and whose final
DEF the release run rebuilt byte for byte) and the project's own checks on
that layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Requirement
     - Measured
     - Run
   * - Core clock
     - 1.05 GHz (952 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup
       uncertainty
     - met in both modes at SS, TT and FF, worst setup slack 79.4 ps at
       SS
     - whole sign-off
   * - Hold
     - met at FF, 8 ps uncertainty
     - met in both modes at every corner, worst 5.6 ps at FF
     - whole sign-off
   * - Throughput
     - 2.0 lane operations a cycle in the power-virus run
     - 2.0000, exact from two counter snapshots (seeds 2 to 30 read
       1.9991 to 2.0000, open)
     - sign-off bench
   * - Size
     - about 80,000 cells
     - 103,155 synthesized cells, 22,400 registers
     - whole sign-off
   * - Outline
     - 3:2 at 63% starting utilization, fixed at RTL freeze
     - 280.260 x 186.840 um (52,363.8 um2), 62.84% at freeze
     - RTL freeze record, ``make check-floorplan``
   * - Clock insertion
     - 380 ps at most, every corner
     - 366.5 ps at SS, 284.8 ps at TT, 240.8 ps at FF
     - ``make check-clock-tree``
   * - Clock skew
     - 60 ps at most
     - 52.1 ps at SS, 44.8 ps at TT, 41.4 ps at FF (sign-off's own figure
       51.0 ps)
     - ``make check-clock-tree``
   * - Clock slew
     - sign-off's 60 ps at the register pins at TT
     - 37.0 ps
     - whole sign-off
   * - SLVT share
     - 32% of cells at most
     - 15.6%
     - ``make check-vt-mix``
   * - Static IR drop
     - 3% per rail at 1.25 times the virus power (2.4% at the virus
       power)
     - VDD 1.15%, VSS 1.17% at sign-off's 163.6 mW; 1.04% and 1.03% in
       the project's own check at the bumps
     - whole sign-off, ``make check-ir-drop``
   * - Power, virus window at TT
     - each SRAM 2.5 mW when active (an estimate)
     - logic 42.60 mW, 163.6 mW by sign-off's count, which adds the SRAM
       Liberty views' power to the specification's 50.0 mW (integration
       notes, section Power)
     - whole sign-off
   * - Scan
     - eight chains, full scan
     - 8 x 2,802 flops with the 16 spare flops, a walking one through
       every chain, all 22,416 take SI at every shift edge
     - ``make check-scan-shift``
   * - Equivalence
     - routed netlist equal to the RTL
     - equiv and rtl passed; the equivalence tool proves the routed
       netlist equal to the RTL
     - whole sign-off, ``make equivalence``
   * - March test
     - every SRAM, simulated on the final netlist
     - 20 of 20 pass, and a stuck cell in each macro kind is reported at
       its own macros
     - ``make bist``
   * - Router and DRC
     - no violations
     - 0 router violations, DRC 3 of 3 on each of seven window draws
       (default and seeds 1 to 6, 330 of 551 windows)
     - whole sign-off, ``--only drc --seed N``
   * - Testbench
     - every run passes
     - 11 of 11 runs with the far-time cases, coverage 99.86% of lines
       and 99.82% of branches
     - whole sign-off
   * - Mutants
     - 85% over all modules and 70% in control logic at release
     - default draw 29 of 30 and 19 of 20; draws 1 to 3 pass, with the
       survivors of release 1.3
     - whole sign-off, ``--only mutants --seed N``

The goals of release 1.4 came from its plan (run record of release 1.4,
section Plan):

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Measured
     - Run
   * - Standard-cell area without spares
     - 17,900 um2 at most
     - 17,819 um2
     - whole sign-off
   * - Logic power at the virus window, TT
     - 43.55 mW at most
     - 42.60 mW
     - whole sign-off
   * - Worst setup slack at SS in function
     - 61.5 ps at least
     - 79.4 ps
     - whole sign-off
   * - Hold cells
     - 2,700 at most, none at a D pin timed only in scan shift or a
       synchronizer input, none on the reset synchronizer's output but
       its scan link
     - 2,305, none in the barred places
     - ``make hold-census``

Release 1.5
-----------

Release 1.5 is commit 8c11770 and is signed off. It closes release 1.4's
listed misses at their causes: the slot allocator refills its recycle queue
from 5 slots down and the router's lane queues hold 16, for the idle lane
slots of the power-virus run, the find-first tree takes a form that the
simulator evaluates cheaply, the calendar run's bound is the
specification's 256, 45 mutants of the scrub's compare are all killed or
proved equivalent, and the routed repair and the hand-off views take
sign-off's extraction. The block was laid out anew with release 1.4's
outline, pins, macros, power grid, clock structure and spare design, with a
hold round in scan shift after the routed repair. A clean clone of it beside
the locked files, from an empty build folder, ran ``make signoff
SIGNOFF_ARGS="--release -j 8"`` and ended SIGNOFF PASS with 29 checks passed
in 45 minutes, its final DEF equal byte for byte to the record run's (run
record of release 1.5).

Its open item was the idle lane slots of the power-virus run at seeds 2, 11,
18 and 24 of 1 to 30. Its RTL left a send base ahead of ``now`` after a
backward or large load of ``TIME``, which held a connection's next segment
for up to 2^28 cycles, and a sweep that started again could skip buckets
that the sweep before it had passed. Release 1.6 mends both.

Targets of release 1.5
----------------------

The figures are release 1.5's, from the whole sign-off of its layout with
``--record`` (build of 7b4fe57, whose RTL and flow are the release's) and the
project's own checks on that layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Requirement
     - Measured
     - Run
   * - Core clock
     - 1.05 GHz (952 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty
     - met in both modes at SS, TT and FF, worst setup slack 83.7 ps at SS
     - whole sign-off
   * - Hold
     - met at FF, 8 ps uncertainty
     - met in both modes at every corner, worst 6.4 ps at FF
     - whole sign-off
   * - Throughput
     - 2.0 lane operations a cycle in the power-virus run
     - 2.0000, exact from two counter snapshots; seeds 2, 11, 18 and 24 of 1 to 30 read 1.9998 to 1.9999 (open)
     - sign-off bench, ``make idle-slots``
   * - Size
     - about 80,000 cells
     - 110,188 synthesized cells, 24,460 registers
     - whole sign-off
   * - Outline
     - 3:2 at 63% starting utilization, fixed at RTL freeze
     - 280.260 x 186.840 um (52,363.8 um2), 62.84% at freeze
     - RTL freeze record, ``make check-floorplan``
   * - Clock insertion
     - 380 ps at most, every corner
     - 356.4 ps at SS, 273.8 ps at TT, 231.3 ps at FF
     - ``make check-clock-tree``
   * - Clock skew
     - 60 ps at most
     - 45.3 ps at SS, 35.8 ps at TT, 34.7 ps at FF (sign-off's own figure 37.4 ps)
     - ``make check-clock-tree``
   * - Clock slew
     - sign-off's 60 ps at the register pins at TT
     - 37.6 ps
     - whole sign-off
   * - SLVT share
     - 32% of cells at most
     - 9.7%
     - ``make check-vt-mix``
   * - Static IR drop
     - 3% per rail at 1.25 times the virus power (2.4% at the virus power)
     - VDD 1.20%, VSS 1.17% at sign-off's 163.4 mW; 1.08% and 1.03% in the project's own check at the bumps
     - whole sign-off, ``make check-ir-drop``
   * - Power, virus window at TT
     - each SRAM 2.5 mW when active (an estimate)
     - logic 42.32 mW, 163.4 mW by sign-off's count, which adds the SRAM Liberty views' power to the specification's 50.0 mW (integration notes, section Power)
     - whole sign-off
   * - Scan
     - eight chains, full scan
     - 8 x 3,059 flops with the 16 spare flops, a walking one through every chain, all 24,476 take SI at every shift edge
     - ``make check-scan-shift``
   * - Equivalence
     - routed netlist equal to the RTL
     - equiv and rtl passed; the equivalence tool proves the routed netlist equal to the RTL (``make equivalence``)
     - whole sign-off
   * - March test
     - every SRAM, simulated on the final netlist
     - 20 of 20 pass, and a stuck cell in each macro kind is reported at its own macros
     - ``make bist``
   * - Router and DRC
     - no violations
     - 0 router violations, DRC 3 of 3 on each of seven window draws (default and seeds 1 to 6, 347 of 551 windows)
     - whole sign-off, ``--only drc --seed N``
   * - Testbench
     - every run passes
     - 11 of 11 runs in 20.8 s of simulation, coverage 99.85% of lines and 99.82% of branches
     - whole sign-off
   * - Mutants
     - 85% over all modules and 70% in control logic at release
     - default draw 29 of 30 and 19 of 20, with release 1.4's survivors; seed 1 28 of 30 and 19 of 20; seed 2 25 of 30 and 19 of 20 on 7b4fe57, under the bar, whose testbench lacks two cases of the release, and 26 of 30 and 18 of 20 on d162797 (open for the release commit); seed 3 30 of 30 and 17 of 20 on 7b4fe57
     - whole sign-off, ``--only mutants --seed N``

The goals of release 1.5 came from its plan (run record of release 1.5,
section Plan):

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Measured
     - Run
   * - Standard-cell area without spares
     - 19,222 um2 at most
     - 18,986 um2
     - whole sign-off
   * - Logic power at the virus window, TT
     - 42.95 mW at most
     - 42.32 mW
     - whole sign-off
   * - Worst setup slack at SS in function
     - 79.4 ps at least
     - 83.7 ps
     - whole sign-off
   * - Worst hold slack, every mode and corner
     - 5.6 ps at least
     - 6.4 ps
     - whole sign-off
   * - Hold cells
     - 2,505 at most, none at a D pin timed only in scan shift or a synchronizer input, none on the reset synchronizer's output but its scan link
     - 2,187, none in the barred places
     - ``make hold-census``
   * - Clock insertion and skew at SS
     - 366.5 ps and 52.1 ps at most
     - 356.4 ps and 45.3 ps
     - ``make check-clock-tree``

Release 1.6
-----------

Release 1.6 is commit 695103c and is signed off. It mends release 1.5's two
RTL faults: a large load of ``TIME`` now makes the lanes set the send bases
that it would leave ahead of ``now``, and a calendar sweep neither restarts
from a stale search nor pops an entry twice. CI judges the routed layout's
slack in scan shift as well. The block was laid out anew with release 1.5's
outline, pins, macros, power grid and clock structure, with leaf clusters of
up to 35 um, and with two rounds after the routed repair, a hold round at FF
with the fast corner alone and a round of threshold swaps on the last setup
paths, so that its timing is no worse than release 1.5's. A clean clone of it beside the locked files, from an
empty build folder, ran ``make signoff SIGNOFF_ARGS="--release -j 8"`` and
ended SIGNOFF PASS with 29 checks passed in 60 minutes, its final DEF equal
byte for byte to the record run's (run record of release 1.6). Its
targets and goals stand in the README, and its open items in its run record.

Release 1.7
-----------

Release 1.7 is commit b0c54bc and is signed off. It mends one fault of
release 1.6's RTL: a calendar sweep whose pops of a bucket went on after now
+ D had passed it put the bucket's later entries back into it, behind the
release pointer, where they waited up to 128 windows. The block was laid out
anew with release 1.6's outline, pins, macros, power grid and clock
structure, and the threshold-swap round after routing also trims the clock's
spread at SS, by swapping the threshold of the clock cells at its ends. Its
goals keep release 1.6's timing. A clean clone of it beside the locked
files, from an empty build folder, ran ``make signoff SIGNOFF_ARGS="--release
-j 8"`` and ended SIGNOFF PASS with 29 checks passed in 72 minutes, its
final DEF equal byte for byte to the record run's (run record of release
1.7). Its targets and goals stand in the README, and its open items in its
run record.
