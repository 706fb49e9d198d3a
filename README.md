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

**Release 1.0 is commit 9b6a4a7.** The release run, `make signoff
SIGNOFF_ARGS="--release -j 8"` on a clean checkout of that commit placed
beside the locked limits, ended SIGNOFF PASS with 29 checks passed
(runs/signoff_release.rst). The block was signed off before at 0c705ce, and
release 1.0 changes only the testbench, its macro models and documents, so
its routed layout is that of 79f1ae9, byte for byte in the DEF. Closed in
release 1.0: every target in the table below, the mutant bars on the
default draw and on the draws of seeds 1 to 3, and DRC on four more window
draws. Open: the items under Open items below, and the ECO that follows the
release (release 1.1 is not cut).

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

## Open items

Open items of sign-off stand in `signoff/pending`, each with its figure and
cause; the one row left is the project's own (idle lane slots in other seeds
of the power-virus run). These faults and weaknesses are known and not fixed
in release 1.0:

* A forward load of `TIME` by two windows or more can leave held segments
  waiting up to a turn of the calendar, about 1 ms at W = 13 (review row
  26). The ECO after release 1.0 fixes it (runs/eco_time_load.rst). Its
  layout passed the frozen, placement, routing and timing checks of its own
  sign-off configuration, but equivalence is not proved and the whole ECO
  sign-off was not run, so release 1.1 is not cut.
* The scrub releases a segment scheduled more than about 1.0e8 cycles ahead,
  which a 1 Mb/s connection with segments over about 12,000 bytes reaches
  (review row 27). Not fixed and not in the ECO.
* The eleven testbench runs take 56 to 59 s together in sign-off's bench
  check on a loaded machine, over the 40 s that it asks for.
* Mutants that survive on the four draws are listed with their reasons in
  runs/mutants.rst; the equivalences there are reasoned, not proved.
* 248 of the 551 DRC windows were not in any draw (runs/drc_seeds.rst).

One more weakness of the layout is not fixed in this release. The scan-shift hold
stage of the flow also repairs hold at the D pins of scan flops, although no
D pin captures while `scan_en` is high. It added 1,132 hold buffers at 66
endpoints (8,872 hold buffers in the final layout). Thirteen of them, 435 ps
at SS, lie on the worst setup path, from `u_reset_sync.stage2` to the D pin
of `u_regport.u_request_sync.stage1` (30.3 ps). The run record of the closing
sign-off gives the figures, in its section Known weakness.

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
| `make eco` | the ECO after release 1.0: the patches in `eco/` applied to copies of the RTL and testbench, resynthesis, and the changed cones taken into the release's routed database, in `build/eco/` |
| `make signoff-eco` | the ECO's sign-off (`signoff/pacer_eco.toml`) |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache elsewhere, and every result is rebuilt from the committed
files. The test command is `bash .ci/run`, which runs `make ci`: the
source checks of sign-off (testbench, coverage, mutants), the unit benches
and their bad inputs, then the flow to the repaired routed layout with its
own checks, the equivalence of the routed netlist with the RTL, and the
early sign-off of the placed design. It took 24 minutes on a fresh clone of
commit 9b6a4a7.

## Documents

The specification is `doc/plan.rst`, with the ports and registers in
`doc/interface.rst`. The review table is `doc/design_review.rst`, the
integration notes are `doc/integration.rst`, the test plan is
`doc/testbench.rst`, and the project's own checks are described in
`doc/checks.rst`. Run records are under `runs/`, with the table of runs in
`runs/runs.rst`.
