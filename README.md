# Ersekujvar-PACER

Ersekujvar-PACER is the rate-proportional pacing engine of one 400 Gb/s port
of an 800G SmartNIC. It holds up to 2,048 paced connections, takes each
connection's next segment descriptor, schedules it at the time that the
connection's congestion-control rate allows, and releases it in time order.
It is one flat block in ASAP7 at 1.05 GHz, with four lanes and 20 SRAM
macros. Each lane has a reciprocal unit, a flow-state table, a calendar
queue of 128 buckets and a linked descriptor store, between an ingress
router and an earliest-time merge.

![Routed layout of release 1.7](runs/release_1_7_routed.png)

**Release 1.7 is commit b0c54bc** and is signed off. It mends one fault of
release 1.6's RTL at its cause: a calendar sweep whose pops of a bucket went
on after now + D had passed it put the bucket's later entries back into it,
behind the release pointer, where they waited up to 128 windows. A sweep now
keeps an entry in the swept bucket only while now + D lies before that
bucket's window, and the case `sweep_behind` of `capacity` fails on release
1.6's RTL at every seed tried and passes on this one. The block is laid out
anew with release 1.6's outline, pins, macros, power grid and clock
structure, and the threshold-swap round after routing now also trims the
clock's spread at SS by swapping the threshold of the clock cells at its
ends. A clean clone of it beside the locked files, from an empty build
folder, ran `make signoff SIGNOFF_ARGS="--release -j 8"` and ended
**SIGNOFF PASS with 29 checks passed** in 72 minutes, its final DEF equal
byte for byte to the record run's. The whole sign-off of the same layout
with `--record` (build of 651a908, whose RTL and flow are the release's)
ended SIGNOFF PASS with 28 checks (runs/release_1_7.rst). Releases 1.0 to
1.7, with each commit, verdict and rebuild command, are described in
[doc/releases.rst](doc/releases.rst). Release 1.3 is not signed off.

## Targets

The figures are release 1.7's, from the whole sign-off of its layout with
`--record` (build of 651a908, whose RTL and flow are the release's) and the
project's own checks on that layout.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 1.05 GHz (952 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | met in both modes at SS, TT and FF, worst setup slack 96.2 ps at SS | whole sign-off |
| Hold | met at FF, 8 ps uncertainty | met in both modes at every corner, worst 7.3 ps at FF | whole sign-off |
| Throughput | 2.0 lane operations a cycle in the power-virus run | 2.0000, exact from two counter snapshots; in the simulator seeds 2 and 17 of 1 to 30 read 1.9997 and 1.9998. Other workloads lose more: at line rate with 0.43 updates a cycle to held segments the lanes do 1.53 to 1.76 counted operations a cycle and take 0.35 to 0.52 enqueues a cycle, under line rate's 0.567, because late copies start sweeps that hold `enq_ready` low (seeds 1 to 10) (open) | sign-off bench, `make idle-slots`, `make full-load` |
| Size | about 80,000 cells | 111,680 synthesized cells, 24,664 registers in the equivalence check | whole sign-off |
| Outline | 3:2 at 63% starting utilization, fixed at RTL freeze | 280.260 x 186.840 um (52,363.8 um2), 62.84% at freeze | RTL freeze record, `make check-floorplan` |
| Clock insertion | 380 ps at most, every corner | 342.9 ps at SS, 272.3 ps at TT, 234.5 ps at FF | `make check-clock-tree` |
| Clock skew | 60 ps at most | 50.2 ps at SS, 45.9 ps at TT, 45.0 ps at FF (sign-off's own figure 48.0 ps) | `make check-clock-tree` |
| Clock slew | sign-off's 60 ps at the register pins at TT | 30.44 ps | whole sign-off |
| SLVT share | 32% of cells at most | 6.8% | `make check-vt-mix` |
| Static IR drop | 3% per rail at 1.25 times the virus power (2.4% at the virus power) | VDD 1.22%, VSS 1.19% at sign-off's 165.8 mW; 1.10% and 1.05% in the project's own check at the bumps | whole sign-off, `make check-ir-drop` |
| Power, virus window at TT | each SRAM 2.5 mW when active (an estimate) | logic 44.73 mW, 165.8 mW by sign-off's count, which adds the SRAM Liberty views' power to the specification's 50.0 mW (integration notes, section Power) | whole sign-off |
| Scan | eight chains, full scan | 8 x 3,083 flops with the 16 spare flops, a walking one through every chain, all 24,664 take SI at every shift edge | `make check-scan-shift` |
| Equivalence | routed netlist equal to the RTL | equiv and rtl passed; the equivalence tool proves the routed netlist equal to the RTL in CI (`make equivalence`) | whole sign-off |
| March test | every SRAM, simulated on the final netlist | 20 of 20 pass, and a stuck cell in each macro kind is reported at its own macros | `make bist` |
| Router and DRC | no violations | 0 router violations, DRC 3 of 3 on each of three window draws (default and seeds 1 and 2, 244 of 551 windows) | whole sign-off, `--only drc --seed N` |
| Testbench | every run passes | 11 of 11 runs in 29.5 s of simulation (40.2 s in the release run, beside CI and other runs), coverage 99.86% of lines and 99.82% of branches | whole sign-off |
| Mutants | 85% over all modules and 70% in control logic at release | default draw 29 of 30 and 18 of 20; the control survivors 103 and 106 are proved equivalent where the lane reads them (`make mutant-proofs`), which sign-off does not count; seed 1 27 of 30 and 18 of 20, seed 2 26 of 30 and 18 of 20, seed 3 30 of 30 and 17 of 20 | whole sign-off, `--only mutants --seed N` |

The goals of release 1.7 come from its plan (runs/release_1_7.rst, section
Plan): release 1.6's timing, so that no timing is given back, and release
1.6's bounds for area, power, hold cells and the clock.

| Goal | Bound | Measured | Run |
|---|---|---|---|
| Standard-cell area without spares | 19,700 um2 at most | 19,403 um2 | whole sign-off |
| Logic power at the virus window, TT | 45.0 mW at most | 44.73 mW | whole sign-off |
| Worst setup slack at SS in function | 87.7 ps at least | 96.2 ps | whole sign-off |
| Worst hold slack, every mode and corner | 7.18 ps at least | 7.26 ps | whole sign-off |
| Hold cells | 2,505 at most, none at a D pin timed only in scan shift or a synchronizer input, none on the reset synchronizer's output but its scan link | 2,267, none in the barred places | `make hold-census` |
| Clock insertion and skew at SS | 366.5 ps and 52.1 ps at most | 342.9 ps and 50.2 ps | `make check-clock-tree` |

## Closed and open

Closed in release 1.5: the calendar run's bound is the specification's 256
and passes at every simulator seed tried, the testbench's eleven runs take
20.8 s of simulation in sign-off's bench check against 44 to 47 s, every
listed mutant of the scrub's compare is killed or proved equivalent, and
the routed repair and the hand-off views read sign-off's parasitics, so the
views time hold at FF as sign-off does.

Closed in release 1.6: the send bases after a load of `TIME` (cases a to e
of `registers`), the sweep that started again from a stale search and the
sweep's double pops (`sweep_restart` of `capacity`, the unit benches of the
sweep and the walk), CI's judgement of slack in scan shift (`check-flow`,
with its bad case), and the timing goals of its layout, by a hold round at
FF and a round of threshold swaps after the routed repair.

Closed in release 1.7: the sweep that put entries back into a bucket that
now + D had passed, behind the release pointer (`sweep_behind` of
`capacity`); case f of `registers`, which kills the seed-1 survivor 97 of
release 1.6 (a walk that kept setting every send base after a march), with
cases e and f failing when the model holds no segment after the acceptance;
the integration notes' march procedure after a load of `TIME`; and the
clock goal of the new layout, by threshold swaps of clock cells after the
routed repair.

Open items of sign-off stand in `signoff/pending` with their figures and
causes:

* `idle_slots`: the power-virus run reads 2.0000 at the seed that sign-off
  runs; in the simulator, seeds 2 and 17 of 1 to 30 read 1.9997 and
  1.9998, each idle slot held by the interlock on the lane's connections.
  At line rate with 0.43 updates a cycle to held segments the lanes do
  1.526 to 1.761 counted operations a cycle and take 0.35 to 0.52 enqueues
  a cycle, because copies find no slot at hand while freed slots wait on
  the free list, and each late rewrite starts a sweep that holds
  `enq_ready` low for every lane.

Known weaknesses, not fixed:

* The default mutant draw on release 1.7 scores 29 of 30 and 18 of 20, with
  release 1.6's survivors 6, 103 and 106. The control survivors 103 and
  106, both on the reset of lane 2's sweep, are proved equivalent where the
  lane reads the release engine, outside CI and sign-off (`make
  mutant-proofs`). The draws at seeds 1, 2 and 3 pass the bars with 14
  survivors between them, release 1.6's less 97, which case f of
  `registers` kills (runs/mutants.rst). Ten are reasoned equivalent, not
  proved, and four are gaps of the testbench with no case yet: 23 of seed 1
  (the scrub's raise of a base in lane 0), 91 of seed 1 (a list refill
  beside a head fetch from the other descriptor macro), 0 of seed 2 (a
  sweep's room at W of 11 or less) and 110 of seed 3 (the merge's pair
  buffer).
* The reference model does not raise a send base when the lane scrubs it,
  so a case for survivor 23 of release 1.6's seed-1 draw fails on the design
  as well; the model must follow the scrub before that case can go into a
  run.
* The layout tool and sign-off take different reference pins for the port
  budgets, since both pick among clock pins a few picoseconds apart. The
  hold round at FF covers the register port's inputs from the earliest
  `reg_clk` pin; the other inputs keep the routed repair's margin (9.4 ps
  at `rate_data[24]` in sign-off).
* The clock goal of 52.1 ps at SS is met with 1.9 ps to spare. The clock
  round stops where the earliest sinks' clock gate cannot be slowed without
  bringing a scan link closer to the hold margin, and the latest sinks,
  behind one clock gate of lane 0, are SLVT throughout.
* A copy can still go late while freed slots wait on the free list (review
  row 28). No directed case exercises it; the full-load run shows its effect
  on throughput.
* The metal-only change that the spares were made for was last tried on
  release 1.4's layout, where it missed setup by up to 695 ps, since the
  cones' gates lie on spares tens of um apart.
* Mutants that survive are listed with their reasons in runs/mutants.rst and
  in the ECO record of release 1.1, and the equivalences there are reasoned,
  not proved, but for the two proofs of the default draw.
* DRC on release 1.5 passed on seven window draws, which reached 347 of the
  551 windows; release 1.6's layout passed on four draws, which reached
  281, and release 1.7's on three (default and seeds 1 and 2), which
  reached 244. The other 307 windows of release 1.7 were not checked.
* The testbench's eleven runs took 40.2 s in the release run, which shared
  the machine with CI and other runs, and 29.5 s in the record run;
  sign-off notes that over 40 s slows its gate-level and mutant runs. The
  case `sweep_behind` added 22,530 cycles to `capacity` (65,626 to 88,156).
* The `sweep_after_march` case of `capacity` no longer reached the state
  that it names on release 1.6's RTL, where every march clear of lane 2 in
  that run ended on an issue cycle; this was not checked again on release
  1.7's.

## Building

The flow needs the machine's installed tools: the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD and KLayout, and the sign-off command `signoff`, which
judges the block and is not part of this repository. Only its verdict
SIGNOFF PASS signs the block off.

| Command | Result |
|---|---|
| `make synth` | netlist, `build/synth/pacer.v` |
| `make place` | floorplan, power grid, scan chains and placement |
| `make route` | clock tree, global and detailed routing, the repair of the routed layout, the hold rounds on sign-off's extraction in both modes and at FF with the fast corner alone, and the threshold swaps of the last setup paths and of the clock cells at the ends of the clock's spread |
| `make final` | final database, DEF and GDS, `build/pacer/final.*` |
| `make handoff` | routed database, GDS, LEF, Liberty and SPEF for SS, TT and FF, netlists with and without supply pins, and the SDC of both modes, in `build/handoff/` |
| `make handoff-timing` | the hand-off views read back in the open timer, one corner and mode a session |
| `make activity` | the power-virus activity over the workload's steady window, as SAIF in `build/handoff/` |
| `make bist` | the march test of all 20 SRAMs through the register port on the final netlist |
| `make bench` | the eleven testbench runs |
| `make xcheck` | four-state runs, no control output unknown after reset |
| `make units` | unit benches of the reciprocal unit, gap file, march, the scrub of a busy lane, a sweep behind a full reach bucket and the walk that sets the send bases |
| `make units-bad` | the scrub bench on two faulty copies of the lane and the walk bench on one, which they must reject |
| `make races-bad` | the races run on a copy of the RTL with a faulty pending-gap file, which it must reject |
| `make compare-mutants` | every listed mutant of the scrub's compare with now - S, each of which the eleven testbench runs must kill |
| `make compare-mutants-bad` | the same check on two mutants that no input can tell from the design, which it must report as survivors |
| `make mutant-proofs` | proofs by k-induction that mutants 103 and 106 of sign-off's default draw leave the release engine's outputs unchanged as the lane reads them (SymbiYosys and Yices, outside CI) |
| `make mutant-proofs-bad` | the same proof on mutant 103 without the settle wait of a sweep, and with every output compared in every cycle, which must fail |
| `make merge-bound` | the fewest descriptors that the merge delivers after a stall, by enumeration, and the merge alone on the worst order |
| `make calendar-seed` | the `calendar` run at the simulator's seed 1 |
| `make calendar-bad` | the `calendar` run on a copy of the merge that refuses lanes early, which its bound must reject |
| `make idle-slots` | the workload in the simulator with a probe that lists every idle lane slot and what held it |
| `make full-load` | line rate with 0.43 rate updates a cycle to held segments, seeds 1 to 10, with the probe: operations and enqueues a cycle per window |
| `make checks` | clock insertion and skew, Vt mix, scan shift with the check that every chained flop takes SI, static IR drop, the march test and the hold census |
| `make hold-census` | every hold buffer of the final layout by the pin that it protects, its class, stage, area and slack (power with `CENSUS_POWER`) |
| `make hold-need` | the hold need of the synthesized netlist before layout: ends below the margin at FF and the buffers that they take |
| `make ir-map` | maps of the static drop per rail and the worst tiles, from sign-off's node voltages |
| `make signoff` | the whole sign-off on the rebuilt layout (`SIGNOFF_ARGS` adds options) |
| `make eco` | a functional ECO on the routed layout: the patches in `eco/` applied to copies of the RTL and testbench, resynthesis, and the changed cones, mapped again by the release's timing, taken into the routed database, in `build/eco/` |
| `make eco-spare-map`, `make eco-metal` | the metal-only form of the ECO: its cones mapped onto the spare kinds and placed on spares, and that layout routed with every other wire held, in `build/eco/spares/` and `build/eco/metal/` |
| `make eco-equivalence` | the equivalence of the ECO's final netlist with the patched RTL |
| `make eco-checks` | the project's own checks on an ECO: clock tree, Vt mix, scan shift, floorplan and scan targets, the march test on the ECO's final netlist, and the four-state runs of the patched sources |
| `make handoff-eco` | the hand-off views from an ECO's final database, in `build/handoff_eco/` |

The ECO targets, their scripts and the patch folder `eco/` stay in the tree
for a later change and are outside the build and CI. They last ran with
release 1.3's ECO, at commit e1bb65b on release 1.2's layout (commit
0b341da), and the metal-only map of the same cones onto release 1.4's
spares is in the record "Spare cells of release 1.4".

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache elsewhere, and every result is rebuilt from the committed
files. A release is signed off on a clean checkout placed beside the locked
files, with `make signoff SIGNOFF_ARGS="--release -j 8"`, which rebuilds
synthesis and every layout stage and runs the sign-off command with the
release bars.

The test command is `bash .ci/run`, which runs `make ci`. It runs the
source checks of sign-off (lock, design, testbench, coverage and mutants),
the unit benches and their bad inputs, the merge bound and its bad input,
and then the flow to the repaired
routed layout with its own checks, setup and hold among them in both modes
with the constraints that sign-off reads, the equivalence of the routed netlist
with the RTL, the early sign-off of the placed design, the floorplan and
scan target check and the bad inputs of the flow checks. Last come the
calendar case at seed 1 and its bad input. CI's run time is given in the
run record of each release.

## Documents

The specification is `doc/plan.rst`, with the ports and registers in
`doc/interface.rst` and the units in `doc/lane.rst`, `doc/recip.rst`,
`doc/around.rst` and `doc/march.rst`. The review table is
`doc/design_review.rst`, the integration notes are `doc/integration.rst`,
the test plan is `doc/testbench.rst`, and the project's own checks are
described in `doc/checks.rst`. The history of releases 1.0 to 1.7 is in
`doc/releases.rst`. Run records are under `runs/`, with the table of runs in
`runs/runs.rst`. The tools that run each step, and their versions, are
listed in `tools/README.rst`.
