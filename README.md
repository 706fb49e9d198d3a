# Ersekujvar-PACER

Ersekujvar-PACER is the rate-proportional pacing engine of one 400 Gb/s port
of an 800G SmartNIC. It holds up to 2,048 paced connections, takes each
connection's next segment descriptor, schedules it at the time that the
connection's congestion-control rate allows, and releases it in time order.
It is one flat block in ASAP7 at 1.05 GHz, with four lanes and 20 SRAM
macros. Each lane has a reciprocal unit, a flow-state table, a calendar
queue of 128 buckets and a linked descriptor store, between an ingress
router and an earliest-time merge.

![Routed layout of release 1.2](runs/release_1_2_routed.png)

**Release 1.2 is commit 0b341da.** It lays the block out anew from release
1.1's function, with the ECO's changes folded into `rtl/` and `tb/` and the
testbench held as the locked copy of release 1.1's. Outline, pins and macros
stay as released, so integration sees new timing and power views only. The
layout drops the hold check at the D pins of scan flops in scan shift,
repairs hold only where an end misses its margin, and carries spare cells in
every lane for a metal-only change (runs/release_1_2.rst, runs/spare_cells.rst).
The release run, `make signoff SIGNOFF_ARGS="--release -j 8"` on a clean
checkout of that commit placed beside the locked files, rebuilt the layout
from scratch and ended SIGNOFF PASS with 29 checks passed in 47 minutes
(runs/signoff_release.rst, section Release 1.2). Its final DEF is equal byte
for byte to that of the `--record` run whose figures stand below.

Each release is rebuilt from its own commit on a clean checkout placed beside
the locked files of its time:

| Release | Commit | Rebuild and sign-off |
|---|---|---|
| 1.0 | 9b6a4a7 | `make signoff SIGNOFF_ARGS="--release -j 8"` |
| 1.1 | ae74879 | `make signoff-eco SIGNOFF_ARGS="--release -j 8"` (builds release 1.0's layout, then the ECO on it) |
| 1.2 | 0b341da | `make signoff SIGNOFF_ARGS="--release -j 8"` |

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
where release 1.1's ECO of review row 26 was folded in. The outline is fixed
at 280.260 x 186.840 um. The figures below are release 1.2's, from the whole
sign-off of the build of 78e0337 with `--record` (runs/release_1_2.rst) and
the project's own checks on that build. That run failed only its first
logic-power goal (the plan's 43.10 mW), which the section Releases explains.
The release run of 0b341da rebuilt the same final DEF, byte for byte, and
ended SIGNOFF PASS with the same figures.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 1.05 GHz (952 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | met in both modes at SS, TT and FF, worst setup slack 61.5 ps | whole sign-off of 78e0337 |
| Hold | met at FF, 8 ps uncertainty | met in both modes at every corner, worst 6.2 ps at FF | whole sign-off of 78e0337 |
| Throughput | 2.0 lane operations a cycle in the power-virus run | 2.0000, exact from two counter snapshots (seeds 2 to 30 read 1.9991 to 2.0000, open) | sign-off bench |
| Size | about 80,000 cells | 103,100 synthesized cells, 22,400 registers | whole sign-off of 78e0337 |
| Outline | 3:2 at 63% starting utilization, fixed at RTL freeze | 280.260 x 186.840 um (52,363.8 um2), 62.84% at freeze (64.1% with the folded ECO's netlist) | RTL freeze record, `make check-floorplan` |
| Clock insertion | 380 ps at most, every corner | 372.3 ps at SS, 294.4 ps at TT, 253.2 ps at FF | `make check-clock-tree`, 78e0337 |
| Clock skew | 60 ps at most | 48.5 ps at SS, 43.6 ps at TT, 42.5 ps at FF (sign-off's own figure 49.4 ps) | `make check-clock-tree`, 78e0337 |
| Clock slew | sign-off's 60 ps at the register pins at TT | 37.8 ps | whole sign-off of 78e0337 |
| SLVT share | 32% of cells at most | 6.3% | `make check-vt-mix`, 78e0337 |
| Static IR drop | 3% per rail at 1.25 times the virus power (2.4% at the virus power) | VDD 1.18%, VSS 1.17% at sign-off's 164.5 mW; own check 1.06% and 1.03% at the bumps | whole sign-off and `make check-ir-drop`, 78e0337 |
| Power, virus window at TT | each SRAM 2.5 mW when active (an estimate) | logic 43.48 mW, 164.5 mW by sign-off's count, which adds the SRAM Liberty views' 71.0 mW to the specification's 50.0 mW (integration notes, section Power) | whole sign-off of 78e0337 |
| Scan | eight chains, full scan | 8 x 2,800 flops, a walking one through every chain, every chained flop takes SI at every shift edge | `make check-scan-shift`, 78e0337 |
| Equivalence | routed netlist equal to the RTL | equiv passed (6 of 6) | whole sign-off of 78e0337 |
| March test | every SRAM, simulated on the final netlist | 20 of 20 pass, and a stuck cell in each macro kind is reported at its own macros | `make bist`, 78e0337 |
| Router and DRC | no violations | 0 router violations, DRC 3 of 3 | whole sign-off of 78e0337 |
| Testbench | every run passes | 11 of 11 runs, coverage 99.86% of lines and 99.64% of branches | whole sign-off of 78e0337 |
| Mutants | 85% over all modules and 70% in control logic at release | default draw 29 of 30 and 19 of 20 | whole sign-off of 78e0337 |

## Releases

| Figure | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Layout | release flow | ECO on release 1.0's routed database | new layout of release 1.1's function, same outline, pins and macros |
| Hold buffers | 8,872 | 8,872 | 3,197 |
| Hold buffers at D pins timed only in scan shift, and on the path from `u_reset_sync.stage2` | 602 and 13 | 602 and 13 | none |
| Standard-cell area (without spares) | 18,256 um2 | 18,406 um2 | 17,924 um2 (18,469 um2 with 545 um2 of spares) |
| Logic power at the virus window, TT | 41.58 mW | 43.54 mW | 43.48 mW (spares left out) |
| Total power, sign-off's count | 162.5 mW | 164.6 mW | 164.5 mW |
| Worst setup slack, func, SS / TT / FF | 30.3 / 204.3 / 270.8 ps | 38.6 / 205.1 / 270.6 ps | 61.5 / 195.5 / 264.7 ps |
| Worst setup slack, shift, SS / TT / FF | | 854.8 / 890.4 / 906.5 ps | 848.3 / 886.9 / 904.2 ps |
| Worst hold slack, both modes, SS / TT / FF | 30.7 / 20.3 / 12.0 ps | 30.9 / 20.3 / 12.0 ps | 20.8 / 16.3 / 6.2 ps |
| Static IR drop, VDD / VSS | 1.14 / 1.18 % at 162.5 mW | 1.15 / 1.18 % at 164.6 mW | 1.18 / 1.17 % at 164.5 mW |
| Clock insertion at SS / TT / FF (own check) | 371.9 / 290.7 / 247.1 ps | 371.9 / 290.7 / 247.1 ps | 372.3 / 294.4 / 253.2 ps |
| Clock skew at SS / TT / FF (own check) | 50.0 / 45.4 / 42.9 ps | 49.2 / 45.4 / 42.9 ps | 48.5 / 43.6 / 42.5 ps |
| SLVT share | 9.1 % | 9.1 % | 6.3 % |
| Scan | 8 x 2,799 flops | 8 x 2,800 flops | 8 x 2,800 flops, and 8 spare flops off the chains |
| Spare cells | none | none | 1,842 a lane, 7,368 with 192 cluster ties |
| Testbench | release 1.0's, 11 of 11 runs | with the load cases of `TIME`, 11 of 11 runs | release 1.1's, locked, 11 of 11 runs |
| Mutants, default draw | 30 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| Sign-off | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks |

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

## Open items

Open items of sign-off stand in `signoff/pending`, each with its figure and
cause; the one row left is the project's own (idle lane slots in other seeds
of the power-virus run). These faults and weaknesses are known and not fixed
in release 1.2:

* The scrub releases a segment scheduled more than about 1.0e8 cycles ahead,
  which a 1 Mb/s connection with segments over about 12,000 bytes reaches
  (review row 27). Each lane carries spare cells sized for a fix.
* The eleven testbench runs take 50 to 60 s together in sign-off's bench
  check, over the 40 s that it asks for.
* Mutants that survive are listed with their reasons in runs/mutants.rst and
  in the ECO record of release 1.1; the equivalences there are reasoned, not
  proved.
* 248 of the 551 DRC windows were not in any draw of release 1.0
  (runs/drc_seeds.rst), and releases 1.1 and 1.2 were checked on the default
  draw only.
* The `calendar` run, with the project's simulator at seed 1, gives 276
  descriptors in the first 150 cycles after a long stall, below its bound of
  285; sign-off's bench gives 288. The cause was not traced.
* Hold at FF keeps 6.2 ps. Flat timing at a chip's top read hold inside a
  block 4 to 6 ps worse than the block alone, so the top must check it.
* The logic power missed its plan (see above), and the spare flops are not
  scanned.

Fixed in release 1.2: the hold repair of scan shift at D pins that never
capture in shift (the weakness that the records of releases 1.0 and 1.1
list), the padding of ends that met hold, and the lack of spare cells.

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
| `make idle-slots` | the workload with a probe that lists every idle lane slot and what held it |
| `make checks` | clock insertion and skew, Vt mix, scan shift with the check that every chained flop takes SI, static IR drop, the march test and the hold census |
| `make hold-census` | every hold buffer of the final layout by the pin that it protects, its class, stage, area and slack (power with `CENSUS_POWER`) |
| `make ir-map` | maps of the static drop per rail and the worst tiles, from sign-off's node voltages |
| `make signoff` | the whole sign-off on the rebuilt layout (`SIGNOFF_ARGS` adds options) |
| `make eco` | a functional ECO on the routed layout: the patches in `eco/` (none while no change is open) applied to copies of the RTL and testbench, resynthesis, and the changed cones taken into the routed database, in `build/eco/` |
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
a chain or a flop off one among them). It passed in 22 minutes on a fresh
clone of ae4b513, whose sources are release 1.2's. Release 1.1's CI also ran
the ECO's stage and the load cases on release 1.0's RTL; that step is left
at release 1.1's commit, since the patches are folded.

## Documents

The specification is `doc/plan.rst`, with the ports and registers in
`doc/interface.rst`. The review table is `doc/design_review.rst`, the
integration notes are `doc/integration.rst`, the test plan is
`doc/testbench.rst`, and the project's own checks are described in
`doc/checks.rst`. Run records are under `runs/`, with the table of runs in
`runs/runs.rst`.
