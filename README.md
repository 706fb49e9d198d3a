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

**The block is not signed off.** Every open item stands in
`signoff/pending` with its figure, and the table below marks each target
that is missed or not yet measured.

## Status

The RTL was frozen at commit b11624e and changed once since, at da60369, for
a fault that a failing test showed (review row 25 in the review table). The
outline is fixed at 280.260 x 186.840 um. The figures below come from the
layout of commit da60369 unless the table says otherwise.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 1.05 GHz (952 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | met in both modes at SS, TT and FF, worst setup slack 21.5 ps | sign-off of 90b33b6 |
| Hold | met at FF, 8 ps uncertainty | met in both modes at every corner, worst 6.7 ps | sign-off of 90b33b6 |
| Placement timing at SS | worst setup slack no worse than -48 ps | 0.00 ps | RTL freeze record |
| Throughput | 2.0 lane operations a cycle in the power-virus run | 1.9997 (seeds from 1.9995 to 2.0002) | `+test=workload`, da60369 |
| Size | about 80,000 cells | 99,536 cells, 21,296 registers | synthesis of da60369 |
| Outline | 3:2 at 63% starting utilization | 280.260 x 186.840 um, 62.84% | RTL freeze record |
| Clock insertion | 380 ps at most | 373.9 ps at SS, 243.6 ps at FF | `make checks`, 90b33b6 |
| Clock skew | 60 ps at most | **74.5 ps at SS** (open), 48.3 ps at FF | `make checks`, 90b33b6 |
| SLVT share | 32% of cells at most | 6.8% | `make checks`, 90b33b6 |
| Static IR drop | 2.4% per rail at the virus power (3% at 1.25 times) | VDD 1.16%, VSS 1.19% at sign-off's feed points, 1.05% and 1.04% in the block's own check over the whole steady window (SRAMs at the 2.5 mW estimate) | sign-off IR and `make check-ir-drop`, 8930e61, runs/ir.rst |
| Scan | eight chains balanced within one flop | 8 x 2,662 flops, a walking one through every chain | `make checks`, 90b33b6 |
| Equivalence | routed netlist equal to the RTL | equivalent | CI flow and sign-off of 90b33b6 |
| March test | every SRAM, simulated on the final netlist | 20 of 20 pass, and a stuck cell in each macro kind is reported at its own macros | `make bist`, 90b33b6 |
| Router | no violations, no overflow | 0 violations | final layout, 90b33b6 |
| Testbench | every run passes | 9 of 9 runs pass, coverage 99.4% of lines and 99.2% of branches | sign-off of 90b33b6 |
| Mutants | 26 of 30, and 14 of 20 in control | **22 of 30 and 12 of 20** (open) | CI of 0346da3 |
| Slew and port buffers | Liberty limits, a buffer at each port | **one pin at 0.328 ns against 0.32 ns, three ports without a buffer** (open) | sign-off of 90b33b6 |
| Sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, 24 checks passed; electrical, the throughput goal and one crossing entry (removed since) failed, mutants open | sign-off of 90b33b6, runs/signoff_final.rst |


## Building

The flow needs the machine's installed tools: the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD and KLayout, and the sign-off command `signoff`, which
judges the block and is not part of this repository.

| Command | Result |
|---|---|
| `make synth` | netlist, `build/synth/pacer.v` |
| `make place` | floorplan, power grid, scan chains and placement |
| `make route` | clock tree, global and detailed routing |
| `make final` | final database, DEF and GDS, `build/pacer/final.*` |
| `make handoff` | GDS, LEF, Liberty and SPEF for SS, TT and FF, netlists with and without supply pins, and the SDC of both modes, in `build/handoff/` |
| `make activity` | the power-virus activity over the workload's steady window, as SAIF in `build/handoff/` |
| `make bist` | the march test of all 20 SRAMs through the register port on the final netlist |
| `make bench` | the nine testbench runs |
| `make xcheck` | four-state runs, no control output unknown after reset |
| `make units` | unit benches of the reciprocal unit, gap file, march and the scrub of a busy lane |
| `make units-bad` | the scrub bench on two faulty copies of the lane, which it must reject |
| `make checks` | clock insertion and skew, Vt mix, scan shift, static IR drop and the march test |
| `make ir-map` | pictures of the static drop per rail and the ten worst tiles, from the IR check's voltages or sign-off's (`IR_VOLTAGES`) |
| `make signoff` | the whole sign-off on the rebuilt layout |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache elsewhere, and every result is rebuilt from the committed
files. The test command is `bash .ci/run`, which runs `make ci`: the
source checks of sign-off (testbench, coverage, mutants), then the flow to
detailed routing with its own checks, the equivalence of the routed
netlist with the RTL, and the early sign-off of the placed design.

## Documents

The specification is `doc/plan.rst`, with the ports and registers in
`doc/interface.rst`. The review table is `doc/design_review.rst`, the
integration notes are `doc/integration.rst`, the test plan is
`doc/testbench.rst`, and the project's own checks are described in
`doc/checks.rst`. Run records are under `runs/`, with the table of runs in
`runs/runs.rst`.
