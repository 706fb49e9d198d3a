Ersekujvar-PACER integration notes
==================================

The NIC carries two instances of ``pacer``, one for each 400 Gb/s port. Each
is a flat hard block in ASAP7 with its own clocks, resets, register port and
scan chains, and the two share nothing. Signals inside the block use M1 to M7
and its power grid takes M8 and M9, so no chip signal can be routed over it.
The ports, formats and registers are defined in the interface specification,
and the structure, floorplan and clocking in the block specification.

The block is signed off: the whole sign-off of commit 0c705ce ended SIGNOFF
PASS. Its routed layout is the same as that of commit 79f1ae9 (RTL of
46a64ae). Unless a section says otherwise, the figures below come from that
layout, either from its sign-off record or from ``make handoff``, ``make
activity``, ``make bist`` and the project's checks run on it. One own item,
idle lane slots in other seeds of the power-virus run, stays in the sign-off
configuration's pending list.

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff/`` from the flow's final
database, and ``make activity`` adds the power-virus activity. Each Liberty
view is written in a session of its own, with one corner's libraries loaded.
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
     - the kit's one set of extraction rules, so the three carry the same
       wires
   * - ``pacer_func.sdc``, ``pacer_shift.sdc``
     - the block's constraints of each mode as the timer read them, with
       propagated clocks and the port delays resolved to a register clock pin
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
outputs drive no load and have no parasitics (7,582 drivers).

The views of release 1.3 read as follows. Sign-off's figures are from the
sign-off run of the same layout.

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
     - 52.6
     - 60.0
     - 18.4
     - 17.7
   * - function
     - TT
     - 201.4
     - 202.4
     - 16.2
     - 15.9
   * - function
     - FF
     - 277.6
     - 280.4
     - 7.3
     - 6.0
   * - scan shift
     - SS
     - 847.2
     - 848.3
     - 18.4
     - 17.7
   * - scan shift
     - TT
     - 886.2
     - 886.9
     - 16.2
     - 15.9
   * - scan shift
     - FF
     - 903.7
     - 904.2
     - 7.3
     - 6.0

The SPEF of the views comes from the layout tool's extraction, which gives
about 5 to 12% more capacitance on a net than sign-off's extraction from
the same rules. Setup therefore reads up to 7.4 ps worse at SS. With
sign-off's SPEF in the same session, the timer gives sign-off's 60.0 ps and
17.7 ps exactly. At FF the hold figure is 1.3 ps better than sign-off's
because the views' constraints count the port delays from the register of
mean clock arrival at SS (``u_lane_1.cycle_mask[12]``), while sign-off
chooses that register at each corner (``u_csr.counter[0]`` at FF). The port
path from ``rate_valid`` then reads 7.6 ps against sign-off's 6.0 ps, and the
worst hold is a path inside the block at 7.3 ps, which sign-off reads as
7.4 ps. A chip that times the block flat should take its hold at the ports
from sign-off's figures.

The clock-to-output arcs differ by corner, as they must when each view is
written with one corner loaded. From ``clk`` to ``enq_ready``, at 0 ps input
transition and the smallest load, release 1.3's views give 694, 524 and
429 ps at SS, TT and FF for the late arc.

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
     - y 83.4 to 98.9 um
   * - west
     - M4
     - ``rate_valid``, ``rate_data``, ``rate_ready``
     - 42
     - y 62.1 to 71.4 um
   * - east
     - M4
     - ``rel_valid``, ``rel_data``, ``rel_ready``
     - 131
     - y 77.7 to 106.5 um
   * - south
     - M5
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 85
     - x 22.2 to 88.0 um, ``reg_clk`` at 76.0 um
   * - south
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - ``scan_en`` and ``scan_in[0]`` at 2.0 um, ``scan_in[7:1]`` at 277.2
       to 278.2 um, ``scan_out`` at 146.3 to 147.2 um
   * - north
     - M5
     - ``clk``, ``rst_n``
     - 2
     - x 276.3 and 274.3 um, at the northeast corner

The VDD and VSS pins are the block's M9 straps, which run north to south,
and its M8 straps, which run east to west. On both layers each rail's straps
are 1.6 um wide on a 6 um pitch, between those of the other rail. Each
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

``clk`` enters on M5 at the northeast corner, and ``reg_clk`` on M5 among
the register pins on the south edge, at x 76.0 um. Every register captures on
the rising edge. The Liberty views give the insertion from each clock pin to
the registers as the clock tree paths below, for a rising edge with 20 ps of
transition at the pin. They carry no on-chip variation.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, earliest to latest
     - TT
     - FF
   * - ``clk``
     - 286 to 349 ps
     - 226 to 279 ps
     - 192 to 241 ps
   * - ``reg_clk``
     - 129 to 149 ps
     - 101 to 118 ps
     - 86 to 102 ps

The table was read from the views of release 1.1, and release 1.2's views
were not read for it. On release 1.2's layout the project's clock tree check
measured 372.3 ps of insertion and 48.5 ps of skew on ``clk`` at SS,
294.4 ps and 43.6 ps at TT, and 253.2 ps and 42.5 ps at FF, with the
registers' arrivals from 323.8 to 372.3 ps at SS, 250.8 to 294.4 ps at TT
and 210.8 to 253.2 ps at FF, against limits of 380 ps and 60 ps. ``reg_clk``
reached its registers at 160.9 to 169.3 ps at SS. In function the two clocks
meet only in the register handshake, which crosses through synchronizers.
Release 1.3 keeps release 1.2's clock tree (the frozen check holds its cells,
places and sinks) and measured 372.6 ps and 48.4 ps at SS, 294.6 ps and
43.4 ps at TT, and 253.4 ps and 42.4 ps at FF.

Port budgets
------------

Every port is registered at the boundary. ``enq_ready``, ``rate_ready`` and
``rel_valid`` come from flops, and ``rel_ready`` drives the load enable of
the release output registers. The outside delay is counted from the mean
clock arrival at the block's registers, and the inside budget of a port is
its clock period less the outside delay and 30 ps of setup uncertainty. Hold
is checked with 8 ps of uncertainty and no outside delay. Release 1.2 keeps
6.2 ps of hold slack at FF, and release 1.3 6.0 ps, from ``rate_valid`` to
its port register; flat timing at a top has read hold inside a block 4 to
6 ps worse than the block alone, so the top must time it.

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
writes them and sets ``ENABLE`` again. A register access that meets a core reset is performed
once, before the reset or after it. A register-port reset alone changes no
register, and the requester must repeat an access that was not
acknowledged. Each instance counts time from its own reset. To align the
two, load ``TIME`` in both while they are disabled.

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
the layout of 79f1ae9 each holds 2,799 flops, and in release 1.2's layout
2,800. In release 1.2, chains 3 to 7 each pass one lockup latch from
``reg_clk`` flops to ``clk`` flops, which holds the bit for half a cycle and
adds no shift. Release 1.2's eight spare flops were clocked but stayed off
the chains. From release 1.4 the 16 spare flops, four a lane, are on the
chains like every other flop, so each chain holds 2,802 flops. The chains
are stitched by location after
placement, so their order and lengths come with each layout, in the flow's
stitching report.

To shift, hold ``scan_en`` at 1 and both resets inactive, and drive ``clk``
and ``reg_clk`` in phase at 10 ns. ``scan_en`` is also the test enable of
every clock gate, so gated flops shift. Change ``scan_in`` and sample
``scan_out`` at the falling edge. A bit leaves a chain as many falling edges
after it entered as the chain has flops. The ASAP7 scan flop has only an
inverted output, and timing repair left inverters on some chains, so a bit is
inverted once for each flop and each inverter that it passes. On the layout
of 79f1ae9 the project's scan shift check confirmed the length and the
parity of every chain with a walking one and a pseudo-random pattern.
``scan_en`` must be held at 0 in function.

March test
----------

Each lane has a march controller that runs March C- at the core clock on its
five SRAMs, with four data backgrounds. To test the 20 SRAMs through the
register port:

#. Write 0 to ``CTRL`` and wait until ``STATUS`` bits 11:8 show every lane
   empty.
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

A start while the block is enabled or the lane is not empty is refused and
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
M9 meshes, each of which gives at least a quarter of its area to each rail,
and the chip connects to the block only through the bumps.

The highest draw is the steady window of the power virus, where every lane
rewrites back to back and all 20 SRAMs are accessed. Sign-off read 164.5 mW
there at the typical corner on release 1.2's layout, but that figure counts
the SRAMs twice. The kit's SRAM Liberty views carry pin energies and
leakage, 71.0 mW over the 20 macros in that window, and the sign-off
configuration adds the specification's estimate of 2.5 mW for each active
macro, 50.0 mW, on top of them. A chip's power budget should count the SRAMs
once, which gives 93.5 mW with the specification's estimate (below) and
114.5 mW with the Liberty views.

.. list-table::
   :header-rows: 1

   * - Part, virus window at TT
     - Sign-off (mW)
     - Budget (mW)
   * - clock network
     - 13.13
     - 13.13
   * - sequential cells
     - 17.41
     - 17.41
   * - combinational cells
     - 12.96
     - 12.96
   * - SRAMs by their Liberty views (3.0 mW a RAM, 5.8 mW a register file)
     - 71.04
     -
   * - SRAMs by the specification's estimate, 20 x 2.5 mW
     - 50.00
     - 50.00
   * - total
     - 164.53
     - 93.49

The logic's 43.49 mW includes 0.17 mW of leakage and 0.011 mW of the spare
cells. Of the Liberty views' 71.04 mW, 68.05 mW is pin energy, 2.58 mW
leakage and 0.41 mW the switching of the SRAM outputs. Release 1.0 read
162.5 mW in all, with 41.6 mW of logic.

The block's static drop limit is 3% per rail at 1.25 times its power-virus
power, checked as 2.4% at the virus power, since static drop is linear in
current. Sign-off read a drop of 1.18% on VDD and 1.17% on VSS with the
164.5 mW of release 1.2, and the figures stand as signed off. Release 1.3
read the same drops at 164.8 mW, with 43.8 mW of logic; it is not signed
off, for the reasons that the README gives. They are
conservative, because 71.0 mW of that power (43.2%) is counted twice, and the worst nodes are the
bucket-table register files, each counted there at 8.3 mW (5.8 mW by its
Liberty view and 2.5 mW by the estimate). The drop with the SRAMs counted
once was not run. At 1.25 times the signed-off
power the block's own drop is 1.48% and 1.46%. In a hierarchy the drops of
the levels add, so the limit is shared between them. A chip that holds each
rail to 3% from its supply to the block's cells therefore has 1.52% of VDD
(10.7 mV at 0.70 V) and 1.54% of VSS for its package, bumps and any grid of
its own, at 1.25 times the virus power.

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
