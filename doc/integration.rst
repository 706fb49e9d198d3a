Ersekujvar-PACER integration notes
==================================

The NIC carries two instances of ``pacer``, one for each 400 Gb/s port. Each
is a flat hard block in ASAP7 with its own clocks, resets, register port and
scan chains, and the two share nothing. Signals inside the block use M1 to M7
and its power grid takes M8 and M9, so no chip signal can be routed over it.
The ports, formats and registers are defined in the interface specification,
and the structure, floorplan and clocking in the block specification.

The current release is 1.7, commit b0c54bc, and it is signed off: the whole
sign-off with ``--record`` of the build of commit 651a908, whose RTL and flow
are the release's, ended SIGNOFF PASS with 28 checks passed. Each section
names the release and the run that its figures come from. Where none is named,
the figures come from release 1.0's layout, that of commit 79f1ae9 (RTL of
46a64ae), signed off by the whole sign-off of commit 0c705ce, and from ``make
handoff``, ``make activity``, ``make bist`` and the project's checks run on
it. One own item stays in the sign-off configuration's pending list,
throughput: idle lane slots in other seeds of the power-virus run, and at line
rate with 0.43 rate updates a cycle to held segments the lanes take 0.35 to
0.52 enqueues a cycle, under line rate's 0.567 (interface specification,
Throughput; figures of ``make full-load``, seeds 1 to 10, on release 1.7's
RTL). Size the rate-update stream with that figure.

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff/`` from the flow's final
database, and ``make activity`` adds the power-virus activity. Each Liberty
view is written in a session of its own, with one corner's libraries loaded.
The SPEF is extracted from the final DEF by OpenROAD with the settings that
sign-off uses, and the constraints are written by OpenROAD for each mode and
corner, so the views time as sign-off does.
``HANDOFF_FROM`` can name another folder that holds ``final.odb``,
``final.def``, ``final.v`` and ``final.gds``.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Rests on
   * - ``pacer.odb``
     - the routed database after fill, for an ECO or a look at the layout
     - the flow's final stage
   * - ``pacer.gds``
     - the layout merged with the kit's cell views
     - the flow's GDS, with the kit's fakeram abstracts as the SRAMs
   * - ``pacer.lef``
     - outline, signal pins, VDD and VSS pins on the M8 and M9 straps, and
       an obstruction over every layer from M1 to M9
     - the final DEF
   * - ``pacer_slow.lib``, ``pacer_typical.lib``, ``pacer_fast.lib``
     - one cell ``pacer`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C): port checks, clock-to-output arcs, clock tree paths,
       pin loads and limits
     - the functional constraints without their driving cells, the
       extracted wires, the kit's Liberty of that corner, and the SRAMs'
       typical views at every corner
   * - ``pacer.v``
     - the routed netlist, scan stitched, without supply pins
     - the flow's final netlist, on which the march test and the
       equivalence check ran
   * - ``pacer_supply.v``
     - the same netlist with VDD and VSS on every cell
     - the final DEF
   * - ``pacer_slow.spef``, ``pacer_typical.spef``, ``pacer_fast.spef``
     - extracted parasitics, one file for each corner
     - sign-off's extraction of the final DEF, with the kit's one set of
       rules and the platform's via resistance, so the three files are equal
   * - ``pacer_func_slow.sdc``, ``pacer_shift_slow.sdc`` and the same for
       ``typical`` and ``fast``
     - the block's constraints of each mode and corner as the timer read
       them, with propagated clocks and the port delays resolved to the
       register clock pin of mean arrival at that corner
     - the committed constraints
   * - ``pacer_workload.saif``
     - time at 0 and 1 and toggles of every pin over the steady window of
       the power virus
     - the workload run of the testbench on the final netlist

The timing views carry the block's own 5% on-chip variation, and 10% on the
SRAMs' delays. The chip should not derate the ``pacer`` cell again. The
views leave out the exceptions that end at the scan outputs (the bound of
one core period and the waived hold check), so those outputs show plain
clock-to-output arcs. Fill, tap and decap cells are in both netlists and
have no logic.

The SAIF names the instances and pins of ``pacer.v`` under the scope
``workload_dump/bench/dut``, which is given to a reader as its scope. It
covers all 507,127 pins of the netlist of 79f1ae9, over 10,790 ns of the
workload run. The run record of the power-virus activity gives the window.
Release 1.4's SAIF, written by ``make activity`` on the build of b9ce798,
reads back on 501,732 of that netlist's 503,879 pins over the same
10,790 ns. The pins that it leaves out were not traced.

Reading the views in a timer
----------------------------

``make handoff-timing`` reads the views in OpenSTA as a chip team would,
from the folder that ``HANDOFF`` names. Each mode and corner gets a session
of its own, which reads the kit's Liberty of that corner for the three
threshold flavours, the SRAMs' typical views, ``pacer.v``, the corner's SPEF
and the mode's constraints. The worst setup and hold slack of the six
sessions are printed in one table, which is also written to
``table.txt`` in the check's folder. With ``HANDOFF_SIGNOFF`` naming a
sign-off run of the same layout, sign-off's worst slacks are set beside
them. The target fails when an input is missing or can't be read, when a
driver with a load has no parasitics, when a register is unclocked or an
endpoint unconstrained, or when a session gives no figure.

The kit's clock gates carry a condition on one clock arc, under which
OpenSTA passes no clock edge once ``scan_en`` holds their SE pin at 1. In
shift mode that left 22,503 endpoints unconstrained, so the sessions read a
copy of the kit's sequential Liberty without the condition, as sign-off
does. Fill and decap cells have no timing view and are read as black boxes.
The outputs of spare cells, of the SRAMs' tie cells and of unused adder
outputs drive no load and have no parasitics (2,318 drivers on release
1.4's layout).

Views written by ``make handoff`` from release 1.7's final DEF (that of the
build of 651a908) read as follows in ``make handoff-timing``. Sign-off's
figures are from the whole sign-off with ``--record`` of the same build.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Sign-off setup (ps)
     - Hold (ps)
     - Sign-off hold (ps)
   * - function
     - SS
     - 96.2
     - 96.2
     - 20.1
     - 20.1
   * - function
     - TT
     - 211.7
     - 211.7
     - 14.6
     - 14.6
   * - function
     - FF
     - 269.4
     - 269.4
     - 7.3
     - 7.3
   * - scan shift
     - SS
     - 870.2
     - 870.2
     - 20.1
     - 20.1
   * - scan shift
     - TT
     - 897.7
     - 897.7
     - 14.6
     - 14.6
   * - scan shift
     - FF
     - 913.2
     - 913.2
     - 7.3
     - 7.3

On release 1.4's layout the worst hold at FF is the scan-in link from
``u_router.g_queue[3].u_queue.entries[2][37]`` to the SI pin of
``u_lane_3.held_desc[53]``. The views first written for release 1.4 took
their SPEF from the layout tool's own extraction, which gives each net 5 to
15% more capacitance than sign-off's from the same rules, and read setup at
SS 10.7 ps worse and hold at FF 4.5 ps better than sign-off. Their single
constraints file for each mode also counted the port delays from one
register at every corner. Those views should not be used.

The clock-to-output arcs differ by corner, as they must when each view is
written with one corner loaded. In release 1.4's views, from ``clk`` to
``enq_ready``, the first entry of the rising table (0 ps input transition,
smallest load) is 586.5, 452.2 and 380.4 ps at SS, TT and FF.

Placement and pins
------------------

The outline is 280.260 x 186.840 um, 3:2 width to height. Coordinates below
are from the lower left corner of the outline.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Ports
     - Pins
     - Position along the side
   * - west
     - M4
     - ``enq_valid``, ``enq_data``, ``enq_ready``
     - 131
     - y 83.4 to 137.2 um
   * - west
     - M4
     - ``rate_valid``, ``rate_data``, ``rate_ready``
     - 42
     - y 89.0 to 99.3 um
   * - east
     - M4
     - ``rel_valid``, ``rel_data``, ``rel_ready``
     - 131
     - y 99.1 to 121.9 um
   * - south
     - M5
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 85
     - x 111.6 to 273.6 um, ``reg_clk`` at 258.1 um
   * - south
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - ``scan_en`` and ``scan_in[0]`` at 2.0 and 2.1 um, ``scan_in[7:1]``
       at 277.2 to 278.2 um, ``scan_out`` at 216.8 to 218.9 um
   * - north
     - M5
     - ``clk``, ``rst_n``
     - 2
     - x 276.3 and 274.3 um, at the northeast corner

The VDD and VSS pins are the block's M9 straps, which run north to south,
and its M8 straps, which run east to west. On both layers each rail's straps
are 2.0 um wide on a 6 um pitch, between those of the other rail. Each
instance should sit with its west edge next to the unit that drives its
enqueue port and its northeast corner at the end of a branch of the NIC's
clock spine. The port budgets assume the enqueue source adjacent and the
rate-update source anywhere on the die. A mirrored instance moves the clock
entry and the pin sides with it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - ``scan_en``
   * - function
     - 1.05 GHz (952 ps)
     - 200 MHz, asynchronous to ``clk``
     - 0
   * - scan shift
     - 100 MHz from the tester
     - 100 MHz, in phase with ``clk``
     - 1

``clk`` enters on M5 at the northeast corner, and ``reg_clk`` on M5 among the
register pins on the south edge, at x 258.1 um. ``reg_clk`` may stop while
``reg_req`` and ``reg_ack`` are both low, and must run while either is high
and while ``reg_rst_n`` is low. Every register captures on the rising edge.
Release 1.4's Liberty views give the insertion from each clock pin to the
registers as the clock tree paths below, for a rising edge with 20 ps of
transition at the pin. They carry no on-chip variation.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, earliest to latest
     - TT
     - FF
   * - ``clk``
     - 282 to 345 ps
     - 221 to 275 ps
     - 188 to 237 ps
   * - ``reg_clk``
     - 120 to 139 ps
     - 94 to 109 ps
     - 80 to 92 ps

On release 1.7's layout (build of 651a908) the project's clock tree check
measured in both modes 342.9 ps of insertion and 50.2 ps of skew on ``clk``
at SS, 272.3 ps and 45.9 ps at TT, and 234.5 ps and 45.0 ps at FF, against
limits of 380 ps and 60 ps, with the registers' arrivals from 292.7 ps at
SS, 226.4 ps at TT and 189.5 ps at FF. ``reg_clk`` reached its registers at
159.8 to 175.6 ps at SS, 117.9 to 129.0 ps at TT and 96.2 to 105.5 ps at
FF. On release 1.4's layout (build of b9ce798) the registers'
arrivals ran from 314.5 to 366.5 ps at SS, 240.1 to 284.8 ps at TT and 199.5
to 240.8 ps at FF. ``reg_clk`` reached its registers at 142.5 to 155.4 ps at
SS, 106.9 to 117.4 ps at TT and 87.3 to 97.6 ps at FF.

Sign-off of release 1.7's build read 48.0 ps of clock skew and 30.4 ps of
clock slew at TT. Sign-off of release 1.4's build puts the mean clock arrival
at the registers as follows, with every port register's clock within 14.0 ps
of its clock's mean.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 324.9 ps
     - 252.2 ps
     - 213.9 ps
   * - ``reg_clk``
     - 145.1 ps
     - 110.6 ps
     - 91.9 ps

In function the two clocks meet only in the register handshake, which
crosses through synchronizers.

Port budgets
------------

Every port is registered at the boundary. ``enq_ready``, ``rate_ready`` and
``rel_valid`` come from flops, and ``rel_ready`` drives the load enable of
the release output registers. The outside delay is counted from the mean
clock arrival at the block's registers, and the inside budget of a port is
its clock period less the outside delay and 30 ps of setup uncertainty. Hold
is checked with 8 ps of uncertainty and no outside delay. In release 1.4
sign-off reads the least hold slack of the ports at FF on the register
port's inputs, 11.2 ps at ``reg_wdata[11]``. The core clock's inputs keep at
least 17.2 ps (``enq_data[123]``), and ``rate_valid``, which held releases
1.2 and 1.3 to 6.2 and 6.0 ps, keeps 25.2 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Outside delay
     - Inside budget
   * - function
     - ``enq_``
     - ``clk``
     - 380 ps
     - 542 ps
   * - function
     - ``rate_``
     - ``clk``
     - 520 ps
     - 402 ps
   * - function
     - ``rel_``
     - ``clk``
     - 475 ps
     - 447 ps
   * - function
     - ``reg_``
     - ``reg_clk``
     - 2.25 ns
     - 2.72 ns
   * - function
     - ``scan_in``, ``scan_out``, ``rst_n``, ``reg_rst_n``
     - ``clk`` or ``reg_clk``
     - 0
     - a bound of one core period (952 ps), no hold check
   * - scan shift
     - every port
     - ``clk`` or ``reg_clk``
     - 3.0 ns
     - 6.97 ns

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the register port. Both
are asynchronous inputs, active low, and may be asserted and released in any
order. ``rst_n`` must be held low for at least 8 ``clk`` cycles and
``reg_rst_n`` for at least 4 ``reg_clk`` cycles. Both clocks must run while
their resets are low, because each reset is synchronized by two flops and
acts on clock edges. A reset takes effect at the third or fourth edge of its
clock after the pin falls.

After a core reset every lane clears its flow-state table in 256 cycles, and
``enq_ready`` and ``rate_ready`` stay low until all four have finished.
``STATUS`` then reads 0x0F0F. ``CTRL.ENABLE`` is 1 after reset. ``WINDOW`` is
written only while ``ENABLE`` is 0 and every lane is empty, and ``TIME`` only
while ``ENABLE`` is 0, so a start-up that changes them clears ``ENABLE``,
writes them and sets ``ENABLE`` again. A register access that meets a core
reset is acknowledged once. It is performed before the reset takes effect,
after the core leaves it, or both when the reset clears the core's ``done``
before the ``reg_clk`` side has seen it, and a write performed before the
reset is cleared by it. A register-port reset alone changes no register, and
the requester must repeat an access that was not acknowledged. Each instance
counts time from its own reset. To align the two, load ``TIME`` in both while
they are disabled.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``. The requester
drives ``reg_we``, ``reg_addr`` and ``reg_wdata``, raises ``reg_req`` and holds
all four until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is
high. The requester then lowers ``reg_req``, and the block lowers ``reg_ack``
before the next request may start. An access takes about 10 ``reg_clk``
cycles.

Scan
----

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. In
release 1.7's layout each holds 3,083 flops, with the 16 spare
flops, four a lane, on the chains like every other flop. Chains 3, 4, 6 and 7
each pass one lockup latch from ``reg_clk`` flops to ``clk`` flops, which holds the
bit for half a cycle and adds no shift. Release 1.2's layout held 2,800
flops a chain and kept its eight spare flops off the chains. The chains are
stitched by location after placement, so their order and lengths come with
each layout, in the flow's stitching report.

To shift, hold ``scan_en`` at 1 and both resets inactive, and drive ``clk``
and ``reg_clk`` in phase at 10 ns. ``scan_en`` is also the test enable of
every clock gate, so gated flops shift. Change ``scan_in`` and sample
``scan_out`` at the falling edge. A bit leaves a chain as many falling edges
after it entered as the chain has flops. The ASAP7 scan flop has only an
inverted output, and timing repair left inverters on some chains, so a bit is
inverted once for each flop and each inverter that it passes. On release
1.7's layout (build of 651a908) the project's scan shift check confirmed the
length and the parity of every chain with a walking one and a pseudo-random
pattern, and saw all 24,664 scan flops take their scan input at every shift
edge.
``scan_en`` must be held at 0 in function.

March test
----------

Each lane has a march controller that runs March C- at the core clock on its
five SRAMs, with four data backgrounds. To test the 20 SRAMs through the
register port:

#. Write 0 to ``CTRL`` and wait until ``STATUS`` reads 0x0F0F: every lane
   empty (bits 11:8) and ready (bits 3:0). After a load of ``TIME`` an idle
   lane reads not ready for up to 1,030 cycles while it sets its send bases
   (interface specification, Time and the gap).
#. Write 1 to bit i of ``BIST_CTRL`` for each lane i to test, 0xF for all
   four. ``BIST_STATUS`` byte i then shows ``BUSY`` (0x01).
#. Poll ``BIST_STATUS`` until each started lane shows ``DONE`` (bit 1)
   without ``BUSY`` (bit 0). A test takes 10,242 core cycles, within the
   interface specification's 12,000.
#. Read bits 7:3 of each byte. A bit set names a macro that returned a wrong
   word: bit 3 flow-state macro 0, bit 4 flow-state macro 1, bit 5 the
   bucket table, bit 6 descriptor macro 0 and bit 7 descriptor macro 1.
#. Wait until ``STATUS`` reads 0x0F0F again, because each tested lane clears
   its flow-state table afterwards, then set ``ENABLE``.

A start while the block is enabled, the lane is not empty or its ``STATUS``
bit 3:0 reads 0 is refused and
sets ``REFUSED`` (bit 2), because the march destroys queued descriptors. On
the routed netlist of 79f1ae9, four marches of all lanes, with no fault and
with a stuck cell in each macro kind, read 0x02, 0x1A, 0xC2 and 0x22 in every
byte, about 10,530 cycles after each start at a 500-cycle polling step (run
record of the march test). That run used the project's behavioural SRAM
models and no cell delays.

Power
-----

The block is fed from bumps on a 50 um pitch over its whole outline,
alternating VDD and VSS in a checkerboard. Each bump lands on a 16 um pad
over the block's M9 straps of its rail. The grid's top layers are the M8 and
M9 meshes, each of which gives a third of its area to each rail,
and the chip connects to the block only through the bumps.

The highest draw is the steady window of the power virus, where every lane
rewrites back to back and all 20 SRAMs are accessed. On release 1.7's
layout, the whole sign-off with ``--record`` of the build of 651a908 read
165.8 mW there at the typical corner, with 44.73 mW of logic power by the
sign-off goal's count, but that total counts the SRAMs twice. The kit's SRAM
Liberty views carry pin energies and leakage, and the sign-off configuration
adds the specification's estimate of 2.5 mW for each active macro, 50.0 mW,
on top of them. A chip's power budget should count the SRAMs once. On
release 1.4's layout (build of b9ce798), where sign-off read 163.6 mW, the
Liberty views gave 71.0 mW over the 20 macros in that window, and the budget
is 92.6 mW with the specification's estimate (below) and 113.6 mW with the
Liberty views.

.. list-table::
   :header-rows: 1

   * - Part, virus window at TT, release 1.4
     - Sign-off (mW)
     - Budget (mW)
   * - clock network
     - 12.26
     - 12.26
   * - sequential cells
     - 17.50
     - 17.50
   * - combinational cells
     - 12.86
     - 12.86
   * - SRAMs by their Liberty views (3.0 mW a RAM, 5.8 mW a register file)
     - 71.02
     -
   * - SRAMs by the specification's estimate, 20 x 2.5 mW
     - 50.00
     - 50.00
   * - total
     - 163.65
     - 92.63

The logic's 42.63 mW includes 0.29 mW of leakage and the spare cells. The
sign-off goal is judged on 42.60 mW, which leaves out 0.026 mW, the spare
cells' leakage and their flops' internal power as estimated for them. Of the
Liberty views' 71.02 mW, 68.05 mW is pin energy, 2.58 mW leakage and 0.39 mW
the switching of the SRAM outputs (sign-off's power per instance). Release
1.2 read 164.53 mW with 43.48 mW of logic, and release 1.0 162.5 mW with
41.6 mW.

The block's static drop limit is 3% per rail at 1.25 times its power-virus
power, checked as 2.4% at the virus power, since static drop is linear in
current. On release 1.7's layout sign-off read 1.22% (8.52 mV) on VDD and
1.19% (8.32 mV) on VSS at its 165.8 mW. These drops are conservative,
because the SRAMs' power is counted twice, and each bucket-table register
file is counted there at 8.3 mW (5.8 mW by its Liberty view and 2.5 mW by
the estimate). The project's own drop check (``make check-ir-drop``) feeds
each rail from its bumps and counts each SRAM once at 2.5 mW. On the same
layout it read 1.10% on VDD and 1.05% on VSS, against its limit of
16.8 mV.

At 1.25 times the signed-off power the block's own drop is 1.52% and
1.49%. In a hierarchy the drops of the levels add, so the limit is shared
between them. A chip that holds each rail to 3% from its supply to the
block's cells therefore has 1.49% of VDD (10.4 mV at 0.70 V) and 1.53% of
VSS for its package, bumps and any grid of its own, at 1.25 times the virus
power.

Estimates
---------

The SRAMs are the kit's fakeram macros. Their LEF views are abstracts, their
Liberty views are typical only, and the project simulates them with
behavioural models of its own. These figures rest on them and are estimates:

* The SRAM power, both the Liberty views' pin energies and the
  specification's 2.5 mW a macro. The IR drop and the share left to the
  chip follow from it.
* Every SS and FF figure whose path passes through an SRAM or whose load
  includes an SRAM pin rests on the typical views, which serve every corner
  with a 10% derate on the SRAMs' delays. The clock tree paths and the
  block's internal slack are among them.
* The parasitics near the macros see only the abstracts' pins and
  obstructions.
* The march test result shows the controller, the register port and the
  wiring of the routed netlist, around behavioural SRAM models.
