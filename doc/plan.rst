================================
Ersekujvar-PACER specification
================================

Ersekujvar-PACER is the pacing engine of one 400 Gb/s port of the SmartNIC.
It keeps a congestion-control rate for each of 2,048 connections, takes one
segment descriptor at a time for each connection, schedules it at a time set
by that rate, and releases it in time order. The block is one flat level in
ASAP7, clocked at 1.05 GHz (952 ps), with about 80,000 cells and 20 SRAM
macros. What is seen at the ports and registers is defined in the interface
specification. This document gives the structure behind it, the floorplan,
the clocking and the power plan.


Block and data flow
===================

The block is a set of four identical lanes between an ingress router and an
earliest-time merge. Connection c is served by lane c mod 4 at index c div 4,
so each lane owns 512 connections. The lane count is the package parameter
``LANES``. The sizes in this document are for four lanes, which is the
smallest count whose flow-state macros hold every connection and whose lanes
reach two operations a cycle.

Enqueued descriptors and rate updates pass the port registers and reach the
ingress router, which steers each to the queue of its lane and keeps the
order of every connection. A rate update first passes the lane's reciprocal
unit and waits in its pending-gap file for the lane to rewrite the
connection. Each lane releases due segments into its own output queue, and
the merge takes up to two a cycle from the heads of these queues, earliest
scheduled time first, ties to the lower lane. The register port, the CSR
block, the time base and the reset synchronizers sit around the lanes.

Each lane completes one operation every two cycles. The two-cycle slot gives
each single-port macro one read and one write per operation, on alternate
cycles, and every kind of operation touches each macro at the same pipeline
stage, so the accesses to one macro stay in issue order.

.. list-table::
   :header-rows: 1

   * - Operation
     - Started by
     - Effect
   * - Enqueue
     - the lane's queue in the router
     - schedules the segment, takes a free slot and pushes it at the head of
       its bucket
   * - Pop
     - the release engine
     - takes the head of a detached chain and releases it if it is live and
       due, setting the send base to its T, drops it if it is stale, or
       places it again if it is not yet due
   * - Chain move
     - the release engine
     - moves a whole chain with no due entry to the bucket of its earliest
       window, or to the farthest bucket while that window is beyond reach
   * - Rewrite
     - the pending-gap file
     - writes the new gap, increments the generation and reschedules a queued
       segment in place or by a copy
   * - Scrub
     - a counter, at least every 2^16 cycles
     - raises a send base, and the T of a queued segment, that lies too far
       behind the time base

.. list-table:: Units and storage of one lane
   :header-rows: 1

   * - Unit
     - Storage
     - Contents
   * - Reciprocal unit
     - seed table in logic, pending-gap file of 16 entries in flops
     - rate to per-byte gap by a seed lookup and one Newton-Raphson step
   * - Flow-state table
     - 2 x fakeram_256x64 (1RW)
     - 512 flow-state entries
   * - Calendar queue
     - 1 x fakeregfile_128x64 (1R1W), occupancy map of 128 flops
     - 128 bucket words, one bit per occupied bucket
   * - Descriptor store
     - 2 x fakeram_256x128 (1RW)
     - 512 descriptor slots, with the free list threaded through their next
       pointers
   * - Release engine and free slots
     - flops
     - release pointer as a full window number, the next head descriptor, a
       count of never-used slots and a short recycle queue
   * - March controller
     - flops
     - March C- over the lane's five macros

Every macro sits behind a wrapper of its own. Simulation uses behavioural
models written from the macros' Liberty and LEF pins, because the kit's
models OR each write into the memory and the register file's model has the
wrong ports.

Stored words
------------

.. list-table::
   :header-rows: 1

   * - Word
     - Fields and widths in bits
     - Bits used
   * - flow-state entry
     - gap 16 (11-bit mantissa, 5-bit exponent), send base 34, generation 4,
       queued 1, slot 9
     - 64 of 64
   * - descriptor slot
     - descriptor 64, next 9, generation 4, scheduled time T 34
     - 111 of 128
   * - bucket word
     - head 9, tail 9, count 10, earliest window 25
     - 53 of 64

The send base is the scheduled time of the connection's last released
segment. The earliest window is the window number of the earliest T in the
chain, 25 bits for the smallest W of 4. The tail serves only to move a whole
chain, and the count runs from 0 to 512. The lane chapter gives the bit
positions.

Slots are pushed at the head of a chain, because the descriptor macros have
no write mask and appending at the tail would read and rewrite the old tail
slot in the same operation. The order of slots inside a due bucket carries no
meaning.

A slot is live only while its connection is queued, points at that slot and
has the slot's generation. The slot match keeps a wrapped generation from
reviving an old copy.

A rewrite whose new time is not earlier than the old one rewrites the slot in
place with the new generation and time, and the slot moves to its new bucket
when its old bucket comes due. A rewrite that moves a segment to an earlier
time writes a copy into a free slot in the bucket of the new time and leaves
the old slot stale, to be dropped when its bucket comes due. With no free
slot at hand (section Free slots), the rewrite is done in place and counted
as late, and the lane sweeps
the buckets that are not due, dropping stale slots and placing rewritten
segments again. Without the sweep, a late segment would wait until its old
time, and a lane full of slow connections could hold off enqueues for tens
of milliseconds.


Rates and time
==============

The descriptor and rate formats, the time base, the gap and the scheduling
rule are those of the interface specification (sections *Descriptor and rate
formats*, *Time and the gap* and *Pacing*). The sizes below follow from them.

Time is a 34-bit count of 1/32 cycles, so half the wrap is 2^33 units
(2.68e8 cycles). The clamps keep every schedule inside that half. The slowest
rate of 1 Mb/s with the default gap constant gives 8,400 cycles a byte, and
a segment of 16,383 bytes then spans 1.38e8 cycles. The cap S of 1.68e8
cycles on the product bounds it for any larger gap constant. A scrub
operation runs in every lane at least every 2^16 cycles and visits the lane's
512 connections in turn, so each is visited every 2^25 cycles (3.4e7). A send
base, or the T of a queued segment, is therefore never more than S + 2^25 =
2.0e8 cycles behind the time base, which is inside the half wrap. The scrub
follows a queued connection's slot pointer to raise the slot's T, so a
segment that waits through a long release stall does not read as future.

The fraction of 1/32 cycle matters at the top rate. At 400 Gb/s a 64-byte
segment spans 1.34 cycles, and whole-cycle times would pace such a
connection at two thirds of its rate.

Calendar window
---------------

The calendar has 128 buckets, and bucket b holds the window of 2^W cycles
whose number is b mod 128. A bucket becomes due when its window begins, so a
segment may leave up to one window early. The calendar reaches 128 x 2^W
cycles ahead. A segment beyond that reach waits in the farthest bucket that is
not due and is placed again each time that bucket comes due. When no entry of
the far chain is due, the whole chain moves in one operation to the bucket of
its earliest window, or to the new far bucket when that window is still
beyond the reach. The reach is measured from the release pointer, and no slot
is ever placed into the bucket that is being drained.

The release pointer is a full window number, so a lag of any length behind
the time base stays exact. Each release searches the occupancy map with a
rotating find-first from the release pointer to the current bucket, across
all 128 bits, and reads that bucket's head from the bucket table within one
operation. A slot whose T lies beyond the current window is placed again
rather than released. An insertion takes its bucket from max(T, now + D),
where D (8 cycles) covers the latency from computing T to the occupancy
write, so it never lands in a bucket that the release pointer has passed.

The default W of 8 is set by the cost of these placements. Each queued
segment beyond the reach, or each chain of them, costs one operation per
revolution of 128 x 2^W cycles. With all 512 connections of a lane beyond the
reach and W = 8, a revolution is 32,768 cycles and the cost is 512 / 32,768 =
0.016 operations a cycle, about 3% of the lane's 0.5. At W = 4 a revolution
is 2,048 cycles, and 1,024 such connections across the block would take
0.5 operations a cycle, more than half of the 0.87 left over at line rate
(see below). Against that, a segment may leave at most one window early, 256
cycles (0.24 us) at W = 8.

Throughput
----------

Four lanes at one operation per two cycles complete 2.0 operations a cycle.
Minimum-size frames at 400 Gb/s arrive at 595 Mpps, which is 0.567 a cycle at
1.05 GHz, and each costs an enqueue and a release, 1.13 operations a cycle in
all. A rate update for a connection with no segment queued costs one
operation. One for a queued connection costs two, the rewrite and the later
stale drop or placement, so 0.43 such updates a cycle fit on top of line
rate. Placements of far segments and scrubs come out of the same margin, at
most 0.06 operations a cycle over the block at W = 8.

The figure of 0.43 holds while every copy finds a slot at hand and the
stale slots that copies leave come due before a lane's free slots run out. A
copy leaves its old slot stale until the old bucket comes due, and for a
segment beyond the calendar's reach, whose chain moves whole, that can be as
late as its old time. Once a lane's stale slots outgrow its free slots, or a
copy finds no slot at hand, the lane sweeps. A sweep takes up to 512 pops,
which are served ahead of enqueues, so the lane's router queue fills and
``enq_ready`` falls for all four lanes. The slot at hand is the condition
that binds first: with 0.43 updates a cycle to segments 2,000 to 6,000
cycles ahead on top of line rate, 13 to 37 rewrites in each 20,000 cycles
were late while 175 to 419 slots were free, and the lanes took 0.35 to 0.52
enqueues a cycle (testbench run ``full_load``, seeds 1 to 10, release 1.7).

The workload run of the testbench measures the sustained figure, which must
reach 2.0 operations a cycle.

Rate update latency
-------------------

An enqueue accepted 12 or more cycles after a rate update of the same
connection must use the new gap. The rule fixes the depth of the reciprocal
path.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - port register
     - 1
   * - router
     - 1
   * - normalization
     - 1
   * - seed lookup
     - 1
   * - first multiply
     - 2
   * - second multiply
     - 2
   * - rounding
     - 1
   * - total, to the pending-gap file
     - 9

The gap is then written into the lane's pending-gap file, where it stays
until the rewrite has written it into the flow-state table. The flow-state
stage of every enqueue searches the file and takes the youngest entry of its
connection. The gap is in the file from cycle 9 after the update's
acceptance. An enqueue accepted at cycle 12 reaches its lane no earlier than
cycle 14 and searches the file no earlier than cycle 16, so it finds the new
gap with 7 cycles to spare. A rewrite also
takes the youngest pending gap of its connection, so an older update never
overrides a newer rate that an enqueue has already used. ``rate_ready`` falls
before the file can overflow, and an assertion in the RTL checks that it
never does.

.. include:: lane.rst

.. include:: recip.rst

.. include:: march.rst


Around the lanes
================

.. include:: around.rst


Reset domains
=============

``rst_n`` and ``reg_rst_n`` are asynchronous inputs. Each is synchronized into
its own domain by two flops and acts synchronously from there, because no
ASAP7 scan flop has an asynchronous reset. Every flop in the block has a
synchronous reset or none. No port accepts a transfer while the logic behind
it is in reset.

A core reset alone clears the lanes, the router, the merge, the registers and
the ``clk`` half of the register handshake. After it ends, each lane writes
all 256 words of both flow-state macros in parallel, and ``enq_ready`` and
``rate_ready`` stay low until every lane has finished. The descriptor store
and the bucket table are not cleared, because the cleared free counts and
occupancy map make their contents unreachable. A register access that meets
a core reset is acknowledged once. It is performed before the reset takes
effect, after the core leaves it, or both when the reset clears ``done``
before the ``reg_clk`` side has seen it, and a write performed before the
reset is cleared by it.

A register-port reset alone clears the ``reg_clk`` side. The core completes or
drops the access that it had taken, without a lost or doubled write, and
discards its acknowledge. When both resets are asserted, each domain behaves
as it does alone, in any order of assertion and release.

The interface specification (section *Resets*) sets the minimum lengths at
8 ``clk`` cycles for ``rst_n`` and 4 ``reg_clk`` cycles (20 ns) for
``reg_rst_n``. The synchronized reset lasts as long as the pin to within a
cycle, and every flop is cleared by one cycle of it, so the lengths are set by
the register handshake. A core reset may clear the core's ``done`` after the
``reg_clk`` side has seen it, and that side then needs up to three
``reg_clk`` cycles and two ``clk`` cycles, about 17 ns, to acknowledge and
lower its request. The core ignores the request for 15 cycles after its
reset ends, and with a reset of at least 8 cycles that is at least 22 cycles
(21 ns) after ``done`` was cleared, so the access is not performed twice.
The 4 ``reg_clk`` cycles of ``reg_rst_n`` fill the samples of ``reg_req``
that decide whether a request was held through the reset.


Modes and scan
==============

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - ``scan_en``
   * - ``func``
     - 952 ps
     - 5.0 ns, asynchronous to ``clk``
     - 0
   * - ``shift``
     - 10 ns from the tester
     - 10 ns from the tester, in phase with ``clk``
     - 1

In ``func`` the two clocks are in separate asynchronous groups. In ``shift``
the tester drives both clock ports in phase under the same two clock names,
and they are timed together.

Full scan uses eight chains, balanced to within one flop and stitched by
location after global placement. At about 15,000 flops a chain holds about
1,900. Every clock gate is an ICG cell with its test enable on ``scan_en``,
so gated flops shift. A chain that passes from ``reg_clk`` flops to ``clk``
flops does so through a lockup latch. No chain ends on the first stage of a
synchronizer, which would put the crossing's metastable flop on the scan path.
The scan ports are declared in the RTL with their outputs tied low until the
chains are stitched. The ASAP7 scan flop has only an inverted output, so a
chain may invert its data.


Floorplan
=========

The outline is 3:2, width to height, sized for 63% starting utilization of
cells and macros over the core, and it is fixed at RTL freeze. The core area
follows from the first synthesis.

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.63}, \qquad
   W_{core} = \sqrt{1.5\,A_{core}}, \qquad
   H_{core} = \sqrt{A_{core} / 1.5}

The macros take 8 x 16.72 x 84.0 + 8 x 16.72 x 42.0 + 4 x 8.36 x 33.6 =
17,980 um2. With the plan's estimate of about 9,400 um2 of synthesized cells,
the core is 43,500 um2, about 255 x 170 um. The die adds a margin of 1.08 um
(four rows) on every side, the core height is rounded to whole rows, and the
die keeps the 3:2 ratio. The fixed figures are recorded in the run record of
the first synthesis under ``runs/``.

Lanes lie in four horizontal bands of about 42 um, lane 0 at the north, and
data flows from west to east. The macros form a spine of columns in pipeline
order across the middle of the die, 125.4 um wide in all, and the rooms
between them hold the logic.

.. list-table:: Spine from west to east
   :header-rows: 1

   * - Place
     - Contents
   * - west room
     - enqueue and rate pins, ingress router, lane queues, reciprocal units
   * - flow-state columns
     - two columns of four 42 um macros, back to back, with the pair of
       each lane side by side in its band
   * - calendar west room
     - flow-state and bucket-table logic of each lane
   * - bucket-table column
     - four register files, one centred in each band
   * - calendar east room
     - occupancy maps, release engines, free lists
   * - first descriptor pair
     - two columns of two 84 um macros, lane 0 north and lane 2 south
   * - descriptor room
     - descriptor logic of all lanes
   * - second descriptor pair
     - two columns of two 84 um macros, lane 1 north and lane 3 south
   * - east room
     - lane output queues, merge, release pins

The register port, the CSR block and the march control lie in the rooms along
the south edge. The bucket-table macros sit in the middle, with a room on
each side, because every stage of a lane touches them and the routing around
them is the most crowded.

Every macro keeps the fakeram orientation family, R0 or MY, so its pins on M4
face a room. Columns abut only on their pinless sides. A room that pins face
gives each row of pins a channel of at least 12 um, which holds the logic
that drives them and about five hold buffers for each input. The calendar
west room and the descriptor room face two rows of pins and need 24 um.

Stacking is checked against the real core height. A column of four 42 um or
two 84 um macros is 168 um tall, which leaves about 2 um at the estimate. The
floorplan script reports the fit of each column, and a column that does not
fit is split into side-by-side columns, with lanes then spanning columns.

Pins are on the west edge for enqueue and rate updates, on the east edge for
release, and on the south edge for the register port and scan. The
rate-update pins lie across the middle of the west edge, inside the span of
the enqueue pins. ``clk`` enters at the northeast corner, where the NIC's
clock spine ends, with ``rst_n`` beside it.


Clocking
========

The clock arrives at the northeast corner, far from most lanes, and the
path to the far leaf is about 425 um. RVT cells cannot cover it within the
380 ps insertion limit, so the tree uses SLVT buffers (BUFx8 to BUFx24) and
the clock gates that synthesis infers. The plan divided that limit into
100 ps for a trunk from the pin on M7 and M6 to the die centre, 150 ps for
an H-tree there and 110 ps for the leaves, 360 ps in all.

The tree is built by the layout's tree builder from the clock pin, with a
skew bound of 40 ps. A trunk with a sixteen-tap H-tree built by script met
its own budget (taps at 226 to 255 ps), but the builder then balances each
tap net and each of the 900 gated nets alone, and the leaves spread over
200 ps: 459 ps of insertion and 170 ps of skew against 353 ps and 37 ps for
the builder's own tree on the same placement. The run record of the clock
tree gives the comparison, so the trunk and H-tree are not used.

As built on the layout of commit 79f1ae9, the trunk is a BUFx24 at the pin
(266, 180) um, a BUFx8 at (205, 142) um and a BUFx8 at (136, 81) um near the
die centre, whose net splits into three branches of BUFx16f. Below them
come further levels of BUFx16f, BUFx12 and BUFx24, then the 1,162 clock
gates (ICGx1 to ICGx5) and the leaf buffers (BUFx8). The tree holds 1,222
buffers (46 BUFx24, 134 BUFx16f, 70 BUFx12 and 972 BUFx8, the SRAMs' own
buffers among them) and about 63 mm of wire: 26 mm on M6 and M7, 15 mm on
M4 and M5, and 21 mm on M2 and M3, where the leaves reach their pins. The
root net has double spacing. The smallest buffer, BUFx4, is left out,
because leaf nets behind it came out 20 ps slower once routed than the
builder had estimated. Leaf clusters are at most 30 um across, because a
leaf that reached two registers 45 um from the rest gave them 67 ps of
clock slew at TT.

The builder balances the tree on estimates that follow the extraction
rules. After the repairs of global routing, every net is routed afresh,
because the incremental routes had taken clock nets round the new hold
buffers in the crowded centre and spread the arrivals by about 20 ps. The
repair after detailed routing evens the routed tree out once more.

The SRAM clock pins are the latest sinks of any tree, because each loads
its leaf like fifty flops. Each SRAM therefore gets an SLVT buffer of its
own beside its pins, fed from the ungated tree net whose arrival, with the
buffer's delay, comes nearest the median flop arrival. Insertion and skew
at every corner are measured by the project's clock tree script on every
layout, against 380 ps and 60 ps. On the layout of commit 79f1ae9 the
late arrivals of ``clk`` span 321.9 to 371.9 ps at SS (skew 50.0 ps), 245.3
to 290.7 ps at TT (45.4 ps) and 204.2 to 247.1 ps at FF (42.9 ps).

``reg_clk`` enters on the south edge and clocks only the register port's
capture and return registers and its synchronizers, about a hundred flops
next to the pin.


Port budgets
============

Every port is registered at the boundary. The inside budget of a port is its
clock period less the outside delay and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside
   * - ``enq_``
     - ``clk``
     - 380 ps
     - 952 - 380 - 30 = 542 ps
   * - ``rate_``
     - ``clk``
     - 520 ps
     - 952 - 520 - 30 = 402 ps
   * - ``rel_``
     - ``clk``
     - 475 ps
     - 952 - 475 - 30 = 447 ps
   * - ``reg_``
     - ``reg_clk``
     - 2,250 ps
     - 5000 - 2250 - 30 = 2,720 ps

``rel_ready`` is the one input that does more than load a flop. It drives the
load enable of the 130 release output registers through a fanout tree, which
takes about 272 ps of its 447 ps.


Power
=====

The grid runs from M1 to M9, and signals use M1 to M7 only.

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1, M2
     - rails along the rows
   * - M5, M6
     - straps, M5 also across the macros' M4 supply pins
   * - M7
     - sparse straps, leaving most of the layer to signals
   * - M8, M9
     - meshes, at least a quarter of each layer to each rail

Bumps stand on a 50 um pitch over the whole outline, alternating VDD and VSS
in a checkerboard. Each bump has a 16 um pad and feeds the M9 straps of its
rail under that pad, rather than a single point, because a single feed point
would need about 64% of M8 and M9 for power. Extra straps and vias go over
the macro columns and where the clock tree's upper buffers meet them, and
those buffers are spread, since those are the expected hot spots. None of
this may cost timing.

The static drop limit is 3% per rail at 1.25 times the power-virus power.
Static drop is linear in current, so the limit is checked as 2.4% at the
virus power, 16.8 mV of the 0.70 V supply at the typical corner at which
power is analyzed. The virus is the workload run of the testbench, with every
lane rewriting back to back and all 20 macros accessed, and its activity
gives the power for the check.

The power figures below are estimates. The specification counts each SRAM
at 2.5 mW when active at 1.05 GHz, 50 mW for the 20. The kit's SRAM Liberty
views carry pin energies as well, and sign-off adds the two, so its power
figure counts the SRAMs twice (integration notes, section on power). With the logic and the clock tree the block is expected to draw 110 to
140 mW, 2.5 to 3.2 W/mm2 over the core, and the grid is designed for that
density from the first floorplan. The measured power and drop are recorded in
the run records.


Threshold voltage mix
=====================

Cells use RVT by default, with LVT and SLVT only where timing needs them. No
more than 32% of the cells may be SLVT. The clock tree's 1,500 cells are
about 2% of the block, so most of the share is left to the logic.


.. include:: testbench.rst
