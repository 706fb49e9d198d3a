============================
Measurements beside sign-off
============================

Sign-off judges timing, the electrical rules, the layout and a static drop
at its own feed points, but not every target of the specification in the
form that the specification gives it. The block measures five of them with
short scripts of its own in ``checks/``: the insertion delay, skew and slew of the clock trees, the share
of SLVT cells, the static drop per rail with the bumps as the specification
places them, a scan shift through every chain, and the march test of every
SRAM on the final netlist. Each script prints its
figures beside their limits, ends with a failing status when a limit is
missed, and stops with an error when an input is missing or cannot be read.

.. list-table::
   :header-rows: 1

   * - Script
     - Reads
     - Limit
     - Target
   * - ``clock_tree.tcl``
     - layout DEF, the kit's LEF and one corner's Liberty, the mode's SDC,
       SPEF if given
     - insertion 380 ps, skew 60 ps, slew at the SDC's clock-path limit
     - ``check-clock-tree``
   * - ``vt_mix.py``
     - layout DEF
     - SLVT at most 32% of the cells
     - ``check-vt-mix``
   * - ``ir_drop.tcl``
     - layout DEF, typical Liberty, functional SDC, activity of the
       power-virus run
     - 2.4% of the supply on each rail at the virus power
     - ``check-ir-drop``
   * - ``tests/scan/scan_shift_tb.sv``
     - netlist of the layout, chain lengths from the stitching report
     - every chain as long as stitched, every bit out intact, every scan
       flop takes SI with SE at 1 at every shift edge
     - ``check-scan-shift``
   * - ``tests/bist/bist_tb.sv``
     - final netlist, macro models with a stuck cell
     - every macro passes, and a stuck cell is reported at its own macros
     - ``bist``
   * - ``hold_census.tcl``, ``hold_census.py``
     - final DEF and SPEF, the stage DEFs, the SDC of both modes, sign-off's
       power per instance if given
     - no hold buffer at a D pin timed only in scan shift, at a
       synchronizer input or on the reset synchronizer's output ahead of a
       function pin, at most 2,700 hold buffers
     - ``hold-census``

The make targets come from ``checks/checks.mk``. They read the layout named
by ``CHECK_DEF``, by default the final one, and ``make checks`` runs all
six. The march test reads the final netlist itself (``BIST_NETLIST``).
Before routing, a placed or clock-tree DEF can be given instead, for
example ``make check-clock-tree CHECK_DEF=build/pacer/10_cts.def``. The
gate-level runs use the simulator of the tool settings (see
``tools/README.rst``) without the cells' timing, and ``GATE_SIMULATION`` can
name another. Logs and intermediate files go to ``build/checks/``.

Parasitics come from a SPEF when ``CHECK_SPEF`` names one, from the routed
wires by extraction when the DEF carries them, and otherwise from an
estimate at placement with clock wires valued as M5, as the flow estimates
them (``checks/parasitics.tcl``). An extraction reaches the timer only by way
of a SPEF, which the scripts write and read back. Each script prints how
many drivers are left without parasitics. These are the drivers of nets
without wires or loads, such as unused carry outputs.


Clock trees
===========

The script is run for each corner (slow, typical, fast) and mode (``func``,
``shift``), six runs in all. It reads the mode's constraints as sign-off
does and propagates every clock.

The sinks of a clock are the clock pins of its registers and lockup latches,
less those of clock gates, and every clock pin of the SRAMs, both ``rclk``
and ``wclk`` of the register files. The latency of a sink is the late
arrival of the rising edge at its pin, with the constraints' derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit
   * - insertion
     - the largest latency over the sinks
     - 380 ps
   * - mean
     - the mean latency over the sinks
     - none
   * - skew
     - the largest latency less the smallest
     - 60 ps
   * - slew
     - the largest slew at any pin of the tree, from the clock port through
       every buffer, inverter, gate and mux to the sinks' clock pins
     - the SDC's ``set_max_transition -clock_path``, if set

Both clocks are held to the same insertion and skew limits. A register or
macro clock pin that no clock reaches fails the check, and so does a net of
the tree without parasitics. The slew is reported for every tree but judged
only where the constraints set a clock-path limit.

In the ``shift`` mode the constraints hold ``scan_en`` at 1. OpenSTA then
passes no rising edge through a clock gate whose enable is constant 1, and
every register behind a gate would be left without a latency. The script
therefore leaves out case values of 1 and says so in its output. The gates'
clock arcs do not depend on that value.


Threshold voltage mix
=====================

The script counts the placed standard cells of the DEF by the suffix of
their names: ``_R`` (RVT), ``_L`` (LVT), ``_SL`` (SLVT) and ``_SRAM``. Tap,
fill and decap cells carry no logic and are left out of the count, and so
are the SRAM macros. The check fails when SLVT cells are more than 32% of
the counted cells, or when a cell name has none of the suffixes.


Static IR drop
==============

The drop is computed on the layout's own grid with OpenROAD's static solver,
at the typical corner (0.70 V) at which the power is analyzed, against 2.4%
of the supply (16.8 mV) on each rail. That is the specification's 3% at 1.25
times the virus power, since static drop is linear in current.

Power
-----

The activity is that of the workload run of the testbench, the power virus,
on the netlist of the layout. The run is made twice. The first must end with
``BENCH PASS`` and gives the start of the steady window
(``FIGURE window_start_ns`` and ``window_end_ns``). The second,
``tests/power/workload_dump.sv`` around the same bench, dumps the netlist's
nets over that whole window, the one that sign-off's power analysis takes,
and then ends. ``checks/ir_activity.py`` turns the dump into the switching
rate and duty of every net, and the IR script gives these to every pin of the
net. It fails when the activity covers less than 95% of the nets. The same
script also writes each net's time at 0, at 1 and unknown and its count of
transitions, from which ``make activity`` writes the SAIF of the hand-off.

Each SRAM is counted at 2.5 mW, as the specification states, in place of
what its Liberty view gives. The power figures are therefore estimates. The
script prints the power of the cells and of the SRAMs beside the drop.

Grid and sources
----------------

The bumps stand on a 50 um pitch over the whole die, as a grid centred on
the die, VDD and VSS alternating in a checkerboard with VDD at the lower
left. This is the grid of the power plan's feed points for sign-off. Each bump is a source of 16 um square, so
that it feeds the M9 straps of its rail under the pad. The layer
resistances are the platform's, and M8 and M9, which the platform leaves at
zero, take the extraction rules' 8.4e-3 and 8.9e-3 in the platform's units
(about 0.34 and 0.36 ohm a square at the layers' minimum width).

For each rail the script writes the source file (``VDD.vsrc``, ``VSS.vsrc``)
and the voltage at every instance pin (``VDD.voltage.csv``,
``VSS.voltage.csv``) to ``build/checks/ir/``, and reports the worst drop in
mV and as a share of the supply, with the instance where it occurs.

Map of the drop
---------------

``make ir-map`` turns the node voltages of each rail into a picture of the
drop over the die and a list of the ten worst 10 x 10 um tiles
(``checks/ir_map.py``). It reads the check's own voltages from
``build/checks/ir/``, or sign-off's when ``IR_VOLTAGES`` names its ``ir``
folder, and the layout named by ``CHECK_DEF``, which must be the layout that
the voltages came from. A macro has a single node, and its drop fills its
outline in the picture. Clock buffers are drawn as white marks. The colour
scale ends at the worst drop, or at ``IR_MAP_SCALE`` in mV, which two maps
need to be compared.

For each tile the list gives the room or macro column, the worst node, the
macro edges that cross the tile (with the pin edge marked), and the clock
buffers and clock gates whose centres lie in it with their share of the
tile's area. The rooms are the gaps between the macro columns of the DEF,
named in the order of the floorplan settings. The script fails when the
voltages lack the node of a macro of the layout or have nodes outside its
die, since they then belong to another layout. Pictures and lists go to
``build/checks/ir/map/``.


Scan shift
==========

``checks/netlist.tcl`` writes the gate-level netlist of the layout without its
tap, fill and decap cells, and traces each chain from ``scan_in[i]`` to
``scan_out[i]``. Timing repair puts buffers and inverter pairs on some
chains, so the trace counts the inverters that a bit passes. A net that
keeps a port's name after the port was moved to another net would short
that port in Verilog, so such a net is renamed in the simulation netlist and
reported.

The testbench loads that netlist with the kit's cell models, without timing,
and the project's macro models. The kit models RVT cells only, and the LVT
and SLVT models are renamed copies made in the build folder. ``scan_en`` is
held at 1, both resets are held inactive, and ``clk`` and ``reg_clk`` are
driven in phase at 10 ns. Inputs change and outputs are sampled at the
falling edge. Every chain is shifted at once.

.. list-table::
   :header-rows: 1

   * - Step
     - Shifted in
     - Expected at ``scan_out[i]``
   * - flush
     - zeros, longest chain plus 8 cycles
     - the chain's parity, never X
   * - walking one
     - a single 1, then zeros
     - the 1 after exactly as many shifts as the chain has flops
   * - pattern
     - alternating bits for the longest chain, then 512 pseudo-random bits
     - each bit after as many shifts as the chain has flops, with the
       chain's parity

The expected length of a chain is the stitching report's count
(``build/pacer/reports/scan_chains.txt``). The ASAP7 scan flop has only an
inverted output, so a bit is inverted once for each flop and once for each
inverter on the chain, and the parity is the sum of the two counts, modulo 2.
A lockup latch from the ``reg_clk`` flops to the ``clk`` flops holds the bit
for half a cycle and adds no shift.

The bench also checks every scan flop (``SDFHx1`` to ``SDFHx4`` of each
flavour) at every rising edge while ``scan_en`` is 1. SE must be 1 before the
edge, and QN after the edge must be the inverse of SI before it. This check
is the written reason for the shift mode's exception at the D pins of the
scan flops. Beside its arcs for SE at 0, the kit's Liberty gives D a setup
and a hold check without a condition, but a flop with SE at 1 takes SI
whatever D is, so D need not be timed in shift. The shifted data alone
cannot show this, since a flop with SE at 0 whose D carries the same value
as SI passes them on intact.

``checks/scan_flops.tcl`` reads the flat netlist and writes, into the build
folder, a module that taps SE, SI and QN of every scan flop by its escaped
instance name and holds the names for the report. The bench samples the taps
a quarter period before each rising edge, when the inputs changed at the
falling edge have settled, and compares QN at the next sample, one edge
later. A flop whose SI and QN are both unknown passes, as before the first
flush. The bench names the first ten flops that fail, with the edge and the
values, and counts every flop that fails at least once. The script stops
with an error at a scan flop cell that it does not know and at a netlist
that is not one flat module. The number of listed flops must equal the sum
of the stitched chain lengths, so a flop left off the chains fails the run.
Ahead of the simulation the target also requires as many chains as the
settings' ``scan_chains``, balanced within one flop, holding every scan flop
of the netlist. From release 1.4 the spare flops are on the chains, so they
are listed and checked like the others. The lockup latches are covered by
the shifted data only.

On the final layout of release 1.1 (``build/eco/final.def``, as ``make
eco-checks`` reads it) the run gave:

.. code-block:: text

   chain 0: 2800 flops, walking one after 2800 shifts, 0 of 3312 pattern bits wrong
   scan capture: pass, 22400 scan flops took their scan input with SE high at each of 14530 shift edges
   scan shift: pass

On release 1.4's layout (build of b9ce798) each of the eight chains gave
2,802 flops and 0 of 3,314 pattern bits wrong, and 22,416 scan flops took
their scan input at each of 14,540 shift edges.

On release 1.1 the other seven chains gave the same line as chain 0. With
four threads the simulation took about 17 s, against about 3 s without the
flop check, and the whole target, with the netlist and the flop list, took
24 s.


Hold census
===========

``checks/hold_census.tcl`` finds every buffer that hold repair added (named
``hold`` and a number, and checked to be a buffer) and follows it through the
buffers after it to the pins that it delays. Where it reaches a gate, the
protected pin is the end of the worst hold path through it. The timer gives
the worst hold and setup slack through each buffer, once with the functional
constraints and once with the shift constraints. ``checks/hold_census.py``
sorts the buffers by the class of the pin that they protect (SRAM input,
scan-in link inside one clock or between the clocks, D pin timed in
function, synchronizer input, D pin timed only in scan shift), by the layout
stage that added them, and sums their area and, given sign-off's power per
instance (``CENSUS_POWER``), their power. A D pin counts as timed only in
shift when no hold path reaches it in function, or when the worst hold path
through the buffer in shift is 20 ps or more below that in function. The
target fails when a buffer serves a D pin timed only in shift or a
synchronizer input, when a buffer driven from the reset synchronizer's
output protects any pin other than a scan-in link, or when the count is over
release 1.4's planned 2,700 (run record of release 1.4, section Plan). The
reset rule sees a buffer by the register that drives its chain of buffers,
so a buffer further down a path from the synchronizer, behind a gate, is not
caught by it.

``checks/hold_need.tcl`` (``make hold-need``) gives the hold need of a
synthesized netlist before any layout: the ends below the margin at FF with
ideal clocks and no wires, and the buffers that their deficits take at 10 ps
a buffer. It is a planning figure and judges nothing.

The census passes no clock edge through a clock gate whose test enable the
shift constraints hold high, so in shift it leaves the registers behind
those gates untimed. Their classes still come from the functional run.

March test on the final netlist
===============================

The routed netlist runs the march test of its 20 SRAMs through the register
port, as the interface specification describes it (Ersekujvar-PACER
interface, section "March test"). ``tests/bist/bist_tb.sv`` drives only the
block's ports, with ``clk`` at 0.952 ns and ``reg_clk`` at 5 ns. After both
resets it waits for ``STATUS`` to read 0x0F0F, reads ``ID``, clears
``CTRL.ENABLE`` and then runs four marches, each started by writing 0xF to
``BIST_CTRL``. ``BIST_STATUS`` must read 0x01010101 just after the start.
It is then polled every 500 core cycles until every lane shows ``DONE``
without ``BUSY``, at most 13,000 cycles, and must then hold the value below
in each of its four bytes. The bench waits for ``STATUS`` to read 0x0F0F
again before the next march.

.. list-table::
   :header-rows: 1

   * - March
     - Stuck cell
     - Each byte of ``BIST_STATUS``
   * - 1
     - none
     - 0x02
   * - 2
     - in the flow-state macros (fakeram_256x64)
     - 0x1A
   * - 3
     - in the descriptor macros (fakeram_256x128)
     - 0xC2
   * - 4
     - in the bucket tables (fakeregfile_128x64)
     - 0x22

The stuck cell comes from the macro models and applies to every instance of
its kind, so all four lanes report it. Its word and bit are drawn from the
seed (``+seed``, default 1), and its value alternates between the kinds.
``+fault_kind=K`` runs only the march with a cell of kind K stuck, and
``+expect_kind=J`` makes the bench expect the report of kind J instead.

The netlist is ``final.v`` of the final layout, from ``build/pacer/`` or
from the folder that ``HANDOFF_FROM`` names, unless ``BIST_NETLIST`` names
another. It keeps its fill, tap and decap cells, which get empty models
beside the kit's cell models. The cells run without timing.


Bad inputs
==========

Each check has a case that it must reject, and its make target passes only
when the check fails with a verdict of its own. A check that stops with an
error on that case does not count as a rejection.

.. list-table::
   :header-rows: 1

   * - Target
     - Case in ``tests/cases/``
     - Why it must fail
   * - ``check-bad-clock-tree``
     - ``clock_tree_bad.def`` and ``clock_tree_bad.sdc``
     - a clock chain of 24 unsized buffers to one flop and an SRAM, with a
       60 ps clock-path slew limit: insertion, skew and slew are over
   * - ``check-bad-vt-mix``
     - ``vt_mix_bad.def``
     - two of the five counted cells are SLVT, beside a tap, a filler and a
       decap that must not count
   * - ``check-bad-ir-drop``
     - ``ir_drop_bad.tcl`` and ``ir_drop_bad.sdc``
     - the script builds a die of 1,200 buffers fed only by M1 rails and one
       M9 strap per rail, with every net switching at twice the clock
   * - ``check-bad-scan-shift``
     - ``scan_shift_bad.v`` and ``scan_shift_bad.args``
     - eight chains of four flops in which chain 5 bypasses a flop and a
       flop of chain 6 has its scan enable tied low
   * - ``check-bad-scan-capture``
     - ``scan_capture_bad.v`` and ``scan_capture_bad.args``
     - eight chains of two flops in which a flop of chain 3 has its scan
       enable tied low and its D on its SI net, so the shifted data are
       intact and only the flop check fails
   * - ``check-bad-scan-count``
     - ``scan_count_bad.v`` and ``scan_count_bad.chains``
     - a small netlist whose chains hold 16 of its 17 scan flops, the spare
       flop left off
   * - ``check-bad-bist``
     - ``bist_bad.args``
     - a cell of a flow-state macro is stuck, and the bench expects the
       report of the descriptor macros
   * - ``check-bad-activity``
     - ``activity_bad.durations``
     - activity for eight ports of the final netlist only, so the SAIF of
       the hand-off covers far less than 95% of the pins
   * - ``check-bad-ir-map``
     - ``ir_map_bad/``
     - the 20 macros and ten clock cells of a layout, with node voltages
       that lack the bucket-table macro of lane 2

``scan_shift_bad.v`` is built with generate loops, and the target flattens
it with Yosys before the flop list is written. ``check-bad-scan-capture``
passes only when the log carries the verdict line of the flop check.
``check-bad-hold-census`` gives the sorting script two censuses, one with a
buffer at a register port D pin that only the shift constraints time and
one with a buffer on the reset synchronizer's output ahead of a function D
pin, and expects each to fail. ``make checks-bad`` runs the ten.

Checks of an ECO
================

A functional ECO brings its own cases, which must fail on the release that
the ECO changes. Release 1.3's CI ran its far-time cases on release 1.2's
RTL with ``make eco-release-cases`` (commit e1bb65b), which passed only when
the run ended in ``BENCH FAIL``; with the patched RTL in place of the
release's, the target printed "the far-time cases passed on the release's
RTL" and failed. ``make calendar-seed`` runs the ``calendar`` run at the
simulator's seed 1 and passes only on ``BENCH PASS``, and ``make
calendar-bad`` passes only when the run's bound of 256 descriptors rejects a
faulty copy of the merge. CI runs both.
``make eco-equivalence`` proves the ECO's final netlist equal to the
patched RTL with the equivalence tool, as ``make equivalence`` does for the
release. ``make eco-checks`` runs the checks above on the ECO's layout and
final netlist.
