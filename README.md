# Ersekujvar-PACER

Ersekujvar-PACER is the rate-proportional pacing engine of one 400 Gb/s port
of an 800G SmartNIC. It holds up to 2,048 paced connections, takes each
connection's next segment descriptor, schedules it at the time that the
connection's congestion-control rate allows, and releases it in time order.
It is one flat block in ASAP7 at 1.05 GHz, with four lanes and 20 SRAM
macros. Each lane has a reciprocal unit, a flow-state table, a calendar
queue of 128 buckets and a linked descriptor store, between an ingress
router and an earliest-time merge.

![Routed layout of release 1.3](runs/release_1_3_routed.png)

**Head carries release 1.3's function, folded into `rtl/` and `tb/`,** and
is the start of release 1.4: a new layout of that function, to be signed off
with the release bars. The testbench at head is release 1.2's with the
far-time cases of release 1.3, equal to the locked copy.

**Release 1.3 is not signed off.** It fixes the scrub's compare of far
times (review row 27) as a functional ECO on release 1.2's routed database
(commit e1bb65b, its patches in `eco/` there; runs/release_1_3.rst). It was
planned as a metal-only change on release 1.2's spare cells, but the spares
could not time it, so it is a placed ECO like release 1.1's. The whole
sign-off of its layout passed every check but its goals: setup at SS is
60.0 ps against release 1.2's 61.5 ps, and the change added 1,662 cells and
rerouted 6,828 nets against the plan's 1,050 and 3,800. Those three misses
stood in its `signoff/pending`, so its verdict was SIGNOFF OPEN and no
release run could pass. A clean clone of e1bb65b beside the locked files
rebuilt release 1.2's layout and the ECO's, each equal byte for byte to the
record run's, and ended SIGNOFF OPEN with 29 checks passed.

**Release 1.2 is commit 0b341da** and is signed off. It lays the block out
anew from release 1.1's function, with the ECO's changes folded into `rtl/`
and `tb/`. Outline, pins and macros stay as released. The layout drops the
hold check at the D pins of scan flops in scan shift, repairs hold only
where an end misses its margin, and carries spare cells in every lane
(runs/release_1_2.rst, runs/spare_cells.rst). Its release run ended SIGNOFF
PASS with 29 checks passed (runs/signoff_release.rst, section Release 1.2).

Each release is rebuilt from its own commit on a clean checkout placed beside
the locked files of its time:

| Release | Commit | Rebuild and sign-off |
|---|---|---|
| 1.0 | 9b6a4a7 | `make signoff SIGNOFF_ARGS="--release -j 8"` |
| 1.1 | ae74879 | `make signoff-eco SIGNOFF_ARGS="--release -j 8"` (builds release 1.0's layout, then the ECO on it) |
| 1.2 | 0b341da | `make signoff SIGNOFF_ARGS="--release -j 8"` |
| 1.3 (not signed off) | e1bb65b | `make signoff-eco SIGNOFF_ARGS="-j 8"` (builds release 1.2's layout, then the ECO on it; ends SIGNOFF OPEN) |

**Release 1.1 is commit ae74879.** It is release 1.0 with the functional
ECO of review row 26, made on release 1.0's routed database: after a forward
load of `TIME`, segments whose time the load passed now leave within the late
bound of a release stall, where release 1.0 could hold them up to a turn of
the calendar (runs/eco_time_load.rst). Its release run ended SIGNOFF PASS
with 30 checks passed (runs/signoff_release.rst, section Release 1.1).

**Release 1.0 is commit 9b6a4a7.** Its release run ended SIGNOFF PASS with
29 checks passed (runs/signoff_release.rst). Its routed layout is that of
79f1ae9, byte for byte in the DEF, and the release checkout of release 1.1
rebuilt it byte for byte again.

## Status

The RTL was frozen at commit b11624e and changed three times since: at
da60369, for a fault that a failing test showed (review row 25 in the review
table), at 46a64ae, for a snapshot of the lane counters that makes the
throughput figure exact (run record of the throughput work), and at 37d2144,
where release 1.1's ECO of review row 26 was folded in, and at the fold of
release 1.3's ECO of review row 27. The outline is fixed at 280.260 x 186.840 um.
The figures below are release 1.3's, from the whole sign-off of its layout
with `--record` (build of e0f9546, run record of release 1.3) and the
project's own checks on that layout (`make eco-checks` at e1bb65b). Release
1.2's figures stand in the section Releases.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 1.05 GHz (952 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | met in both modes at SS, TT and FF, worst setup slack 60.0 ps (release 1.2: 61.5 ps, the goal of no timing lost is missed by 1.5 ps) | whole sign-off of the ECO |
| Hold | met at FF, 8 ps uncertainty | met in both modes at every corner, worst 6.0 ps at FF | whole sign-off of the ECO |
| Throughput | 2.0 lane operations a cycle in the power-virus run | 2.0000, exact from two counter snapshots (seeds 2 to 30 read 1.9991 to 2.0000, open) | sign-off bench |
| Size | about 80,000 cells | 103,155 synthesized cells, 22,400 registers | whole sign-off of the ECO |
| Outline | 3:2 at 63% starting utilization, fixed at RTL freeze | 280.260 x 186.840 um (52,363.8 um2), 62.84% at freeze | RTL freeze record, `make check-floorplan` |
| Clock insertion | 380 ps at most, every corner | 372.6 ps at SS, 294.6 ps at TT, 253.4 ps at FF | `make eco-checks` |
| Clock skew | 60 ps at most | 48.4 ps at SS, 43.4 ps at TT, 42.4 ps at FF (sign-off's own figure 48.5 ps) | `make eco-checks` |
| Clock slew | sign-off's 60 ps at the register pins at TT | 37.8 ps | whole sign-off of the ECO |
| SLVT share | 32% of cells at most | 6.6% | `make eco-checks` |
| Static IR drop | 3% per rail at 1.25 times the virus power (2.4% at the virus power) | VDD 1.18%, VSS 1.17% at sign-off's 164.8 mW | whole sign-off of the ECO |
| Power, virus window at TT | each SRAM 2.5 mW when active (an estimate) | logic 43.79 mW, 164.8 mW by sign-off's count, which adds the SRAM Liberty views' 71.0 mW to the specification's 50.0 mW (integration notes, section Power) | whole sign-off of the ECO |
| Scan | eight chains, full scan | 8 x 2,800 flops, a walking one through every chain, every chained flop takes SI at every shift edge | `make eco-checks` |
| Equivalence | routed netlist equal to the RTL | equiv and rtl passed against the patched RTL, and the equivalence tool proves the ECO's netlist equal to it | whole sign-off of the ECO, `make eco-equivalence` |
| March test | every SRAM, simulated on the final netlist | 20 of 20 pass, and a stuck cell in each macro kind is reported at its own macros | `make eco-checks` |
| Router and DRC | no violations | 0 router violations, DRC 3 of 3 on each of five window draws (301 of 551 windows) | whole sign-off of the ECO, `--only drc --seed N` |
| Testbench | every run passes | 11 of 11 runs with the far-time cases, coverage 99.86% of lines and 99.82% of branches | whole sign-off of the ECO |
| Mutants | 85% over all modules and 70% in control logic at release | default draw 29 of 30 and 19 of 20; draws 1 to 3 pass too | whole sign-off of the ECO, `--only mutants --seed N` |

## Releases

| Figure | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|---|
| Layout | release flow | ECO on release 1.0's routed database | new layout of release 1.1's function, same outline, pins and macros | placed ECO of review row 27 on release 1.2's routed database |
| Hold buffers | 8,872 | 8,872 | 3,197 | not counted |
| Hold buffers at D pins timed only in scan shift, and on the path from `u_reset_sync.stage2` | 602 and 13 | 602 and 13 | none | not counted |
| Standard-cell area (without spares) | 18,256 um2 | 18,406 um2 | 17,924 um2 (18,469 um2 with 545 um2 of spares) | 18,028 um2 (18,573 um2 with spares) |
| Logic power at the virus window, TT | 41.58 mW | 43.54 mW | 43.48 mW (spares left out) | 43.79 mW |
| Total power, sign-off's count | 162.5 mW | 164.6 mW | 164.5 mW | 164.8 mW |
| Worst setup slack, func, SS / TT / FF | 30.3 / 204.3 / 270.8 ps | 38.6 / 205.1 / 270.6 ps | 61.5 / 195.5 / 264.7 ps | 60.0 / 202.4 / 280.4 ps |
| Worst setup slack, shift, SS / TT / FF | | 854.8 / 890.4 / 906.5 ps | 848.3 / 886.9 / 904.2 ps | 848.3 / 886.9 / 904.2 ps |
| Worst hold slack, both modes, SS / TT / FF | 30.7 / 20.3 / 12.0 ps | 30.9 / 20.3 / 12.0 ps | 20.8 / 16.3 / 6.2 ps | 17.7 / 15.9 / 6.0 ps |
| Static IR drop, VDD / VSS | 1.14 / 1.18 % at 162.5 mW | 1.15 / 1.18 % at 164.6 mW | 1.18 / 1.17 % at 164.5 mW | 1.18 / 1.17 % at 164.8 mW |
| Clock insertion at SS / TT / FF (own check) | 371.9 / 290.7 / 247.1 ps | 371.9 / 290.7 / 247.1 ps | 372.3 / 294.4 / 253.2 ps | 372.6 / 294.6 / 253.4 ps |
| Clock skew at SS / TT / FF (own check) | 50.0 / 45.4 / 42.9 ps | 49.2 / 45.4 / 42.9 ps | 48.5 / 43.6 / 42.5 ps | 48.4 / 43.4 / 42.4 ps |
| SLVT share | 9.1 % | 9.1 % | 6.3 % | 6.6 % |
| Scan | 8 x 2,799 flops | 8 x 2,800 flops | 8 x 2,800 flops, and 8 spare flops off the chains | 8 x 2,800 flops, and 8 spare flops off the chains |
| Spare cells | none | none | 1,842 a lane, 7,368 with 192 cluster ties | release 1.2's, all still tied |
| Testbench | release 1.0's, 11 of 11 runs | with the load cases of `TIME`, 11 of 11 runs | release 1.1's, locked, 11 of 11 runs | release 1.2's with the far-time cases (`eco/tb.patch`), 11 of 11 runs |
| Mutants, default draw | 30 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| Sign-off | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks | SIGNOFF FAIL on three goals, 28 checks passed; OPEN with the misses listed |

Release 1.2 was laid out after a census of release 1.1's hold buffers. Most
of them padded ends that met hold already, since the layout tool's repair
pads every end that meets its margin narrowly, and 615 served D pins that
only scan shift timed. The planned figures were 3,000 hold buffers,
17,950 um2 of standard cells and 43.10 mW of logic power. The area met its
plan. The hold buffers came out 197 over it, because the scan-shift stage
repairs the scan links on global-route estimates. The logic power stayed
0.06 mW below release 1.1's and missed its plan by 0.38 mW, because a new
clock tree (0.32 mW more in its buffers) and the sizes of the flops took back
most of the 0.32 mW that the hold buffers gave. Worst hold at FF fell from
12.0 to 6.2 ps, since no end is padded past the margin any more.

Release 1.3 is a placed ECO because the metal-only form failed on timing.
Its cones fitted the spares of every lane by kind and count, but mapped onto
the spares' regular-Vt gates of the smallest size they missed their budgets
by 18 to 66 ps before any wire was drawn, and the metal-only layout built to
measure it missed setup by 4.07 ns at lane 1's stale decision, its gates
spread over clusters tens of um apart. The placed ECO reads the late merge
select of each lane's stale decision last, where the cones as first
synthesized read it 14 gates before the register, and its repair holds every
changed end at the release's margin. That cost the plan's bounds on cells and
nets, and left the earliest-window write of lane 0 1.5 ps below release 1.2's
worst slack (run record of release 1.3).

## Open items

Open items of sign-off stand in `signoff/pending`, each with its figure and
cause: two rows of the project's own (idle lane slots in other seeds of the
power-virus run, and the calendar run at the simulator's seed 1). These
faults and weaknesses are known and not fixed in release 1.3:

* Release 1.3 is not signed off (see above), and it is not metal-only.
* The `calendar` run, with the project's simulator at any seed, gives 276
  descriptors in the first 150 cycles after a long stall, below its bound of
  285; sign-off's bench gives 288. The design does what the specification
  states (the merge holds a lane whose queue holds three entries), and the
  bound is derived in no document. `make calendar-seed` runs the case in
  CI as a listed miss.
* The eleven testbench runs take 47 to 53 s together in sign-off's bench
  check, over the 40 s that it asks for.
* Mutants that survive are listed with their reasons in runs/mutants.rst and
  in the ECO record of release 1.1 (6 and 104 on the default draw); the
  equivalences there are reasoned, not proved.
* DRC passed on the five window draws of release 1.0's seeds, which reached
  301 of the 551 windows; the other 250 were not checked.
* Hold at FF keeps 6.0 ps. Flat timing at a chip's top read hold inside a
  block 4 to 6 ps worse than the block alone, so the top must check it.
* The logic power missed release 1.2's plan, and the spare flops are not
  scanned.

Fixed in release 1.3: the scrub's compare of far times (review row 27),
which released a segment scheduled more than about 1.0e8 cycles ahead at
once.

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
| `make route` | clock tree, global and detailed routing, and the repair of the routed layout |
| `make final` | final database, DEF and GDS, `build/pacer/final.*` |
| `make handoff` | routed database, GDS, LEF, Liberty and SPEF for SS, TT and FF, netlists with and without supply pins, and the SDC of both modes, in `build/handoff/` |
| `make activity` | the power-virus activity over the workload's steady window, as SAIF in `build/handoff/` |
| `make bist` | the march test of all 20 SRAMs through the register port on the final netlist |
| `make bench` | the eleven testbench runs |
| `make xcheck` | four-state runs, no control output unknown after reset |
| `make units` | unit benches of the reciprocal unit, gap file, march and the scrub of a busy lane |
| `make units-bad` | the scrub bench on two faulty copies of the lane, which it must reject |
| `make races-bad` | the races run on a copy of the RTL with a faulty pending-gap file, which it must reject |
| `make calendar-seed` | the `calendar` run at the simulator's seed 1, a listed miss |
| `make idle-slots` | the workload with a probe that lists every idle lane slot and what held it |
| `make checks` | clock insertion and skew, Vt mix, scan shift with the check that every chained flop takes SI, static IR drop, the march test and the hold census |
| `make hold-census` | every hold buffer of the final layout by the pin that it protects, its class, stage, area and slack (power with `CENSUS_POWER`) |
| `make ir-map` | maps of the static drop per rail and the worst tiles, from sign-off's node voltages |
| `make signoff` | the whole sign-off on the rebuilt layout (`SIGNOFF_ARGS` adds options) |
| `make eco` | a functional ECO on the routed layout: the patches in `eco/` applied to copies of the RTL and testbench, resynthesis, and the changed cones, mapped again by the release's timing, taken into the routed database, in `build/eco/` |
| `make eco-spare-map`, `make eco-metal` | the metal-only form of the ECO: its cones mapped onto the spare kinds and placed on spares, and that layout routed with every other wire held, in `build/eco/spares/` and `build/eco/metal/` |
| `make eco-equivalence` | the equivalence of the ECO's final netlist with the patched RTL |
| `make eco-checks` | the project's own checks on an ECO: clock tree, Vt mix, scan shift, floorplan and scan targets, the march test on the ECO's final netlist, and the four-state runs of the patched sources |
| `make handoff-eco` | the hand-off views from an ECO's final database, in `build/handoff_eco/` |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache elsewhere, and every result is rebuilt from the committed
files. The test command is `bash .ci/run`, which runs `make ci`: the
source checks of sign-off (testbench, coverage, mutants), the unit benches
and their bad inputs, then the flow to the repaired routed layout with its
own checks, the equivalence of the routed netlist with the RTL, and the
early sign-off of the placed design, the floorplan and scan target check,
and the bad inputs of the flow checks (the placed layout with a spare flop on
a chain or a flop off one among them), and then the calendar case at seed 1
(a listed miss). Release 1.3's CI, which also ran its ECO stage, passed in
36 minutes on a fresh clone of 88f931d, beside other runs on the machine.

## Documents

The specification is `doc/plan.rst`, with the ports and registers in
`doc/interface.rst`. The review table is `doc/design_review.rst`, the
integration notes are `doc/integration.rst`, the test plan is
`doc/testbench.rst`, and the project's own checks are described in
`doc/checks.rst`. Run records are under `runs/`, with the table of runs in
`runs/runs.rst`.
