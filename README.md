# Ersekujvar-PACER

Ersekujvar-PACER is the rate-proportional pacing engine of one 400 Gb/s port
of an 800G SmartNIC. It holds up to 2,048 paced connections, takes each
connection's next segment descriptor, schedules it at the time that the
connection's congestion-control rate allows, and releases it in time order.
It is one flat block in ASAP7 at 1.05 GHz, with four lanes and 20 SRAM
macros. Each lane has a reciprocal unit, a flow-state table, a calendar
queue of 128 buckets and a linked descriptor store, between an ingress
router and an earliest-time merge.

![Routed layout](runs/routed.png)

**Head** holds release 1.1's function: the ECO's patches to the RTL and
testbench are folded into `rtl/` and `tb/`, and the testbench is that of
release 1.1, which the locked files now hold. Head's `make` lays the block out
anew from this RTL with release 1.0's flow; that layout is not yet signed off.

Each release is rebuilt from its own commit on a clean checkout placed beside
the locked files of its time:

| Release | Commit | Rebuild and sign-off |
|---|---|---|
| 1.0 | 9b6a4a7 | `make signoff SIGNOFF_ARGS="--release -j 8"` |
| 1.1 | ae74879 | `make signoff-eco SIGNOFF_ARGS="--release -j 8"` (builds release 1.0's layout, then the ECO on it) |

**Release 1.1 is commit ae74879.** It is release 1.0 with the functional
ECO of review row 26, made on release 1.0's routed database: after a forward
load of `TIME`, segments whose time the load passed now leave within the late
bound of a release stall, where release 1.0 could hold them up to a turn of
the calendar (runs/eco_time_load.rst). The release run, `make signoff-eco
SIGNOFF_ARGS="--release -j 8"` on a clean checkout placed beside the locked
limits, ended SIGNOFF PASS with 30 checks passed in 44 minutes (runs/signoff_release.rst,
section Release 1.1). Its figures against release 1.0 are in the section
Release 1.1 below.

**Release 1.0 is commit 9b6a4a7.** The release run, `make signoff
SIGNOFF_ARGS="--release -j 8"` on a clean checkout of that commit placed
beside the locked limits, ended SIGNOFF PASS with 29 checks passed
(runs/signoff_release.rst). The block was signed off before at 0c705ce, and
release 1.0 changes only the testbench, its macro models and documents, so
its routed layout is that of 79f1ae9, byte for byte in the DEF. Release 1.0
stays buildable as it was: `make` and `make signoff` rebuild and judge it
from the same RTL, testbench, constraints and flow, and the ECO lives in
patches and a stage of its own. On the release checkout of release 1.1 the
rebuilt final DEF of release 1.0 equals its release run's byte for byte,
and its configuration ended SIGNOFF PASS again with 29 checks passed.

## Status

The RTL was frozen at commit b11624e and changed twice since: at da60369,
for a fault that a failing test showed (review row 25 in the review table),
and at 46a64ae, for a snapshot of the lane counters that makes the
throughput figure exact (run record of the throughput work). The outline is
fixed at 280.260 x 186.840 um. Since 79f1ae9 only the testbench, its macro
models, its bad cases, the hand-off target and documents changed, and the
routed layout that the release run rebuilt is the same as that of 79f1ae9,
byte for byte in the DEF. The layout figures of the table were read in the
closing sign-off of 0c705ce (runs/signoff_release.rst), and the release run
of 9b6a4a7 gave the same; rows marked 0c705ce come from the project's own
checks on that layout.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 1.05 GHz (952 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | met in both modes at SS, TT and FF, worst setup slack 30.3 ps | closing sign-off and release run |
| Hold | met at FF, 8 ps uncertainty | met in both modes at every corner, worst 12.0 ps | closing sign-off and release run |
| Throughput | 2.0 lane operations a cycle in the power-virus run | 2.0000, exact from two counter snapshots (seeds 2 to 30 read 1.9991 to 2.0000, open) | closing sign-off, `+test=workload` |
| Size | about 80,000 cells | 102,702 cells, 22,392 registers | closing sign-off and release run |
| Outline | 3:2 at 63% starting utilization, fixed at RTL freeze | 280.260 x 186.840 um (52,363.8 um2), 62.84% at freeze | closing sign-off, RTL freeze record |
| Clock insertion | 380 ps at most, every corner | 371.9 ps at SS, 290.7 ps at TT, 247.1 ps at FF | `make check-clock-tree`, 0c705ce |
| Clock skew | 60 ps at most | 50.0 ps at SS, 42.9 ps at FF (sign-off's own figure 49.5 ps) | `make check-clock-tree`, 0c705ce |
| Clock slew | sign-off's 60 ps at the register pins at TT | 35.1 ps | closing sign-off and release run |
| SLVT share | 32% of cells at most | 9.1% | `make check-vt-mix`, 0c705ce |
| Static IR drop | 3% per rail at 1.25 times the virus power (2.4% at the virus power) | VDD 1.14%, VSS 1.18% at sign-off's 162.5 mW (1.43% and 1.47% at 1.25 times), conservative, since that power counts the SRAMs twice | closing sign-off and release run |
| Power, virus window at TT | each SRAM 2.5 mW when active (an estimate) | 91.6 mW with the SRAMs at that estimate alone (logic 41.6 mW, SRAMs 50.0 mW), 162.5 mW by sign-off's count, which adds the SRAM Liberty views' 70.9 mW (integration notes, section Power) | closing sign-off and release run |
| Scan | eight chains, full scan | 8 x 2,799 flops, a walking one through every chain | `make check-scan-shift`, 0c705ce |
| Equivalence | routed netlist equal to the RTL | final netlist proved equal to the synthesized one; against the RTL, 647 of 69,637 compare points rest on 20,000 random cycles | closing sign-off and release run |
| March test | every SRAM, simulated on the final netlist | 20 of 20 pass, and a stuck cell in each macro kind is reported at its own macros | `make bist`, 0c705ce |
| Router and DRC | no violations | 0 router violations, DRC 3 of 3 | closing sign-off and release run |
| Testbench | every run passes | 11 of 11 runs, coverage 99.86% of lines and 99.64% of branches | release run, 9b6a4a7 |
| Mutants | 85% over all modules and 70% in control logic at release | default draw 30 of 30 and 19 of 20; seed 1 27 of 30 and 19 of 20; seed 2 26 of 30 and 18 of 20; seed 3 30 of 30 and 18 of 20 | release run, and sign-off's mutants check with seeds 1 to 3 (runs/mutants.rst) |
| DRC windows | no marker in any window | 0 violations in each of five draws, 303 of 551 windows reached | runs/drc_seeds.rst |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks passed | release run, runs/signoff_release.rst |

## Release 1.1

Release 1.1 is the ECO of release 1.0 on its routed database
(runs/eco_time_load.rst). The patch changes the release engine of each lane
only: its release pointer follows the time base only after a search that
reached it, drops to the time base when a backward load leaves it ahead, and
moves a taken window to two turns before the time base while it trails by
more. The RTL and testbench changes are patches in `eco/`, which the build
applies to copies. Release 1.0 is rebuilt and judged as before by `make` and
`make signoff`. The figures of release 1.1 come from the ECO's whole sign-off
run on the build of ac40f22 and the release run; those of release 1.0 from
its release run.

![Routed layout of the ECO, before fill](runs/eco_routed.png)

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Held segments after a forward load of `TIME` | held past the enable in 7 of the 24 load cases, up to 569 windows past their T below the largest load; exact schedules late on 17 of 20 seeds of the simulator | every load case and all 20 seeds within their bounds |
| Change on the routed database | | 1,985 cells added (8 registers), 598 removed, none moved or resized, 5,337 nets rerouted, within the bounds of 2,200, 650, 0 and 6,000 |
| Worst setup slack, func, SS / TT / FF | 30.3 / 204.3 / 270.8 ps | 38.6 / 205.1 / 270.6 ps |
| Worst hold slack, SS / TT / FF | 30.7 / 20.3 / 12.0 ps | 30.9 / 20.3 / 12.0 ps |
| Static IR drop, VDD / VSS | 1.14 / 1.18 % at 162.5 mW | 1.15 / 1.18 % at 164.6 mW |
| Standard-cell area | 18,256 um2 | 18,406 um2 |
| Equivalence | final netlist proved equal to the synthesized one | ECO netlist proved equal to the resynthesized patched netlist on all 22,400 registers |
| Clock insertion and skew at SS (own check) | 371.9 ps, 50.0 ps | 371.9 ps, 49.2 ps |
| SLVT share | 9.1 % | 9.1 % |
| Scan | 8 x 2,799 flops | 8 x 2,800 flops, walking one through each |
| March test on the final netlist | 20 of 20 | 20 of 20 |
| Testbench, coverage | 11 of 11 runs, 99.86 % lines, 99.64 % branches | 11 of 11 runs with the load cases, 99.86 %, 99.64 % |
| Mutants, default / seed 1 / seed 2 / seed 3 | 30+19, 27+19, 26+18, 30+18 of 30+20 | 29+19, 27+19, 26+18, 30+18 of 30+20 |
| Sign-off | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (the ECO configuration adds frozen) |

## Open items

Open items of sign-off stand in `signoff/pending`, each with its figure and
cause; the one row left is the project's own (idle lane slots in other seeds
of the power-virus run). These faults and weaknesses are known and not fixed
in release 1.1:

* The scrub releases a segment scheduled more than about 1.0e8 cycles ahead,
  which a 1 Mb/s connection with segments over about 12,000 bytes reaches
  (review row 27). Not fixed and not in the ECO.
* The eleven testbench runs take 56 to 60 s together in sign-off's bench
  check on a loaded machine, over the 40 s that it asks for.
* Mutants that survive on the four draws are listed with their reasons in
  runs/mutants.rst and, for the ECO's new survivor 6, in the ECO record; the
  equivalences there are reasoned, not proved.
* 248 of the 551 DRC windows were not in any draw of release 1.0
  (runs/drc_seeds.rst), and the ECO was checked on the default draw only.
* The `calendar` run, with the project's simulator at seed 1, gives 276
  descriptors in the first 150 cycles after a long stall on both releases,
  below its bound of 285; sign-off's bench gives 288. The bound holds for
  one draw and not for the other, and the cause was not traced.
* The ECO is a base-layer change; the spare cells that would have made it
  metal-only are an estimate (runs/eco_spare_cells.rst).

Fixed in release 1.1: the overdue segments after a forward load of `TIME`
(review row 26), which also left the exact schedules of the pacing run late
on most seeds of the simulator in release 1.0. Two of the project's own checks
were mended on the way: the floorplan check now traces a chain through the
13 hold buffers in series on chain 4 of the routed layout, and the four-state
runs read the bench's verdict before the simulator's warning summary; both
had failed on release 1.0's routed layout and sources without a fault of
the design.

One more weakness of the layout is not fixed. The scan-shift hold
stage of the flow also repairs hold at the D pins of scan flops, although no
D pin captures while `scan_en` is high. It added 1,132 hold buffers at 66
endpoints (8,872 hold buffers in the final layout of release 1.0). Thirteen
of them, 435 ps at SS, lie on the worst setup path of release 1.0, from
`u_reset_sync.stage2` to the D pin of `u_regport.u_request_sync.stage1`
(30.3 ps). The run record of the closing sign-off gives the figures, in its
section Known weakness.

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
| `make checks` | clock insertion and skew, Vt mix, scan shift, static IR drop and the march test |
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
early sign-off of the placed design. Release 1.1's CI also ran the ECO's
stage, the load cases on release 1.0's RTL and the patched sources' bench;
it took 26 minutes on a fresh clone of commit 65dbdc0. Since the patches are
folded, that step is left at release 1.1's commit.

## Documents

The specification is `doc/plan.rst`, with the ports and registers in
`doc/interface.rst`. The review table is `doc/design_review.rst`, the
integration notes are `doc/integration.rst`, the test plan is
`doc/testbench.rst`, and the project's own checks are described in
`doc/checks.rst`. Run records are under `runs/`, with the table of runs in
`runs/runs.rst`.
