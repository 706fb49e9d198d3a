Ersekujvar-PACER interface
==========================

The pacer accepts segment descriptors for up to 2,048 connections, holds each
until the connection's rate allows it to leave, and releases it unchanged. A
connection's rate is set by rate updates. This document defines what is seen
at the ports and registers. The internal structure is given in the plan.

Ports
-----

Every port is registered at the boundary. ``enq_ready``, ``rate_ready`` and
``rel_valid`` come straight from flops, and ``rel_ready`` drives the load
enable of the release output registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.05 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``enq_valid``
     - in
     - 2
     - clk
     - bit 0 qualifies slot 0, bit 1 slot 1
   * - ``enq_data``
     - in
     - 128
     - clk
     - slot 0 in bits 63:0, slot 1 in bits 127:64
   * - ``enq_ready``
     - out
     - 1
     - clk
     - both slots are accepted in a cycle in which it is high
   * - ``rate_valid``
     - in
     - 1
     - clk
     - a rate update is offered
   * - ``rate_data``
     - in
     - 40
     - clk
     - connection in bits 39:29, rate in bits 28:0
   * - ``rate_ready``
     - out
     - 1
     - clk
     - the update is accepted in a cycle in which it is high
   * - ``rel_valid``
     - out
     - 2
     - clk
     - bit 0 qualifies slot 0, bit 1 slot 1
   * - ``rel_data``
     - out
     - 128
     - clk
     - slot 0 in bits 63:0, slot 1 in bits 127:64
   * - ``rel_ready``
     - in
     - 1
     - clk
     - both valid slots are taken in a cycle in which it is high
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - four-phase request
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - write when high, read when low
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - byte address, a multiple of 4
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and test enable of every clock gate, 0 in function
   * - ``scan_in``
     - in
     - 8
     - clk, reg_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk, reg_clk
     - scan chain outputs

Descriptor and rate formats
---------------------------

A descriptor is 64 bits wide.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:53
     - connection
     - 0 to 2,047
   * - 52:39
     - length
     - segment length in bytes, 0 to 16,383
   * - 38:0
     - handle
     - returned unchanged

A rate update carries a connection number (bits 39:29) and a rate in kb/s
(bits 28:0). A rate of 0 makes the connection unpaced. Any other rate is
clamped to the range 1,000 to 400,000,000 kb/s (1 Mb/s to 400 Gb/s) before
use. After a core reset every connection is unpaced.

Time and the gap
----------------

Time is counted in units of 1/32 of a ``clk`` cycle in a 34-bit register that
advances by 32 every cycle and wraps. Two times are compared by the sign of
their 34-bit difference, so a time is taken as later than another when it is
less than half the wrap (2^33 units, 2.68e8 cycles) ahead of it. The scrub's
compare with ``now - S`` is the one exception (Pacing).

The ``TIME`` register reads the time base and can load it while the block is
disabled, to align the time bases of several pacers or to advance time in a
test. Held segments keep their scheduled times across such a load.

Forward loads that fall within any 2^25 cycles move time by at most 2^26
cycles in all while a segment is held, because a queued T may lie no more
than one such move behind the scrub's floor (Pacing). A load that moves time
forward by at most 2^26 cycles makes every held
segment whose T it passes due at once. From the cycle of the load, these
segments leave as the due segments do after a release stall that ends in
that cycle, in the merge's order, and
none waits for its lane's calendar to come round to it. After a load that
moves time back by at most 2^26 cycles, every held segment keeps its T and
none leaves before the start of the window that contains it. A larger load
is made only while every lane is empty. Release 1.0 does not meet this rule,
because in it a forward load of two windows or more can hold a segment for up
to 128 windows. Release 1.1 meets it.

A load moves time by the loaded count less the count that it replaces,
modulo 2^29 cycles. After a backward load, and after a forward load that
takes the sum of forward moves since the last such setting past 2^26 cycles,
every send base that lies beyond the start of the next window is set to
``now - S`` (Pacing), where the connection holds no segment. The next
segment of such a connection is then scheduled at ``now`` when it is
processed, with its gap kept, so that after any load no base holds a
segment for more than a window. A connection that holds a segment keeps its
base until that segment leaves, and a base that a release sets is kept.
Each lane sets the bases with its next 512 scrubs, within 1,030 cycles of
the load when it is idle. Until then its bit in ``STATUS`` bits 3:0 reads 0,
``enq_ready`` and ``rate_ready`` are low and a march start is refused. A march test ends with the same scrubs,
which then set every base (March test).

The gap of a connection is the time that one byte occupies at its rate, in
time units per byte.

.. math::

   g = K / R

K is the ``K`` register (default 268,800,000, which is 8.4e6 cycles per
byte at 1 kb/s, times 32) and R the clamped rate in kb/s. The gap is held
as an 11-bit mantissa m and a 5-bit exponent e, with the value
(2048 + m) x 2^(e - 19) when e is not 0, and 0 when e is 0. The computed
gap differs from K / R by at most 2^-10 of K / R. A gap below 2^-7 units
per byte is taken as 0. With K below 2^32 and R at least 1,000, every gap
is below 2^22.

Pacing
------

Each connection has a send base B, the scheduled time of its last released
segment (0 after reset, ``now - S`` after a march test, and raised to
``now - S`` after a load of ``TIME`` where it would lie ahead, Time and the
gap). A segment of length L that is accepted for an idle
connection is scheduled at

.. math::

   T = \max(now, B + \min(g \times L, S))

where ``now`` is the time at which the lane processes the enqueue (no earlier
than its acceptance at the port and at most 64 cycles after it while the lane
is not backlogged) and S is 5 x 2^30 units (1.68e8 cycles). The product g x L
is truncated to whole time units. A send base that is more than S behind
``now`` is raised to ``now - S`` by a scrub, which changes no schedule because
the maximum above then takes ``now``. Every lane visits each of its
connections in a scrub at least every 2^25 cycles, also when it is fully
busy, so a base is never more than half the wrap behind ``now``. The scrub
raises the scheduled time of a queued segment in the same way, so a segment
that waits for a stalled release port keeps its place.

A queued T lies up to S ahead of ``now``, and 2^31 units more after a
backward load of ``TIME``. Behind ``now - S`` it lies at most one scrub
interval (2^30 units) and one forward load (2^31 units). The 15 x 2^30 units
between these ends span more than half the wrap, so the scrub does not
compare T with ``now - S`` by sign. It raises T only when
(T - (now - S)) mod 2^34 is 13 x 2^30 or more, that is when T lies at most
3 x 2^30 units behind ``now - S``, and leaves every other T as it is. A
16,383-byte segment at 1 Mb/s is therefore held until the window of its T,
about 1.4e8 cycles on. Releases 1.2 and earlier compare by sign, and release
such a segment at once.

When a segment is released, its connection's send base becomes the segment's
T. The long-run rate of a backlogged connection is therefore exactly its
gap, whatever the release latency.

Time is divided into windows of 2^W cycles, where W is the ``WINDOW``
register (default 8, 256 cycles). A segment becomes due when the window that
contains its T begins, and it is released once it is due and the release
port and the lane's earlier due work allow. A segment is never released
before the start of the window that contains its T, so it leaves at most one
window early. The send base, not the release time, sets the next segment's
time, so leaving early does not raise the long-run rate.

A segment whose T lies more than 127 windows ahead waits in the farthest
bucket that is not due, and is placed again each time that bucket comes due.
This costs one lane operation for each such segment or chain of segments
every 128 windows.

Enqueue
-------

A transfer happens in each cycle in which ``enq_ready`` is high, and takes
every slot whose ``enq_valid`` bit is set. Slot 0 is taken before slot 1. A
slot whose valid bit is clear carries nothing. ``enq_ready`` does not depend
on ``enq_valid`` in the same cycle.

Each connection holds at most one segment in the pacer. An enqueue for a
connection that already holds one is accepted, counted in the lane's
duplicate counter, and discarded. The segment already held is not changed.
Whether a segment is held is decided when the lane processes the enqueue, in
the order in which the lane processes its operations, so an enqueue that
follows the release of the same connection's segment is a new segment even
when both were accepted within a few cycles.

``enq_ready`` is low while the core is in reset, while a lane clears its
flow-state table after a reset or sets its send bases (Time and the gap),
while ``CTRL.ENABLE`` is 0, and while the
queue of any lane has no room for two more descriptors. A lane with no free
slot stops taking enqueues from its queue, so its queue fills and
``enq_ready`` falls for every lane.

Rate updates
------------

A transfer happens in each cycle in which both ``rate_valid`` and
``rate_ready`` are high. ``rate_ready`` is low while the core is in reset,
while a lane clears its flow-state table or sets its send bases, while
``CTRL.ENABLE`` is 0, and
while any lane's pending-gap file could fill.

A rate update sets the connection's gap. Every enqueue accepted 12 or more
cycles after the update's acceptance uses the new gap. An enqueue accepted
fewer than 12 cycles after it may use the old or the new gap, but if it uses
the old one, the update's rewrite then reschedules the segment as below.

If the connection holds a segment when the update's rewrite is processed, the
segment is rescheduled at T' = max(now, B + min(g' x L, S)), with the new gap
g' and the segment's own length L. Where several updates of one connection
are pending, the rewrite of each uses the gap of the youngest, so the
schedule after the last rewrite follows the last accepted rate. A segment
whose new time is earlier than its old time is released no later than it
would be had it been enqueued at the new rate, as long as a slot is at hand
for the copy when the rewrite is processed: a never-used slot or one of the
8 in the lane's recycle queue, which is refilled from its free list between
operations. A run of more than about eight copies, one every two cycles, can
find none at hand while freed slots wait on the list, so ``LATE`` can grow
while ``FREE_SLOTS`` is not 0. Without a slot at hand the update is counted
as a late rewrite, and the lane sweeps its calendar to free stale slots and
to move rescheduled segments, so that such a segment leaves within 2,200
operations of the lane after its new time. A segment whose new time is not earlier
than the old one leaves at the new time.

Release
-------

A transfer happens in each cycle in which ``rel_ready`` is high, and takes
every slot whose ``rel_valid`` bit is set. The port carries up to two
descriptors a cycle, and after a long stall no fewer than the specification
derives (Ersekujvar-PACER specification, section "Throughput after a
stall"). ``rel_valid`` bit 1 is set only
with bit 0. Slot 0 is never scheduled later than slot 1 of the same cycle.
Each accepted descriptor that was not discarded as a duplicate is released
exactly once, unchanged. Across cycles, segments of one lane leave in the
order in which they were found due, and the merge takes the earliest T first
among the heads of the lanes' output queues, ties going to the lower lane.

While ``rel_ready`` is low the lanes go on finding due segments until their
output queues are full, then wait. A stall of any length loses no segment and
releases none early. After a long stall the due segments leave at up to two
a cycle, each lane's in the order its release pointer reaches them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two enqueues of one connection in one cycle
     - slot 0 is the segment, slot 1 a duplicate, unless slot 0 itself is a
       duplicate
   * - Enqueue of a connection that holds a segment
     - discarded and counted as a duplicate
   * - Rate update and enqueue of one connection within 12 cycles
     - the segment is scheduled with either gap, and ends at the new gap
       once the rewrite is processed
   * - Rate update and release of one connection's segment
     - order free: either the segment leaves at its old time and the new
       gap applies to the next segment, or it is rescheduled first
   * - Enqueue or rewrite copy with no free slot
     - the enqueue waits in its lane queue, the rewrite is done in place and
       counted as late
   * - Register access during a core reset
     - acknowledged once, and performed before the reset takes effect,
       after the core leaves it, or both (Resets)
   * - Register write of ``WINDOW`` while the block is enabled or a lane is
       not empty
     - ignored, and the register keeps its value
   * - BIST start while the block is enabled, the lane is not empty or its
       ``STATUS`` bit 3:0 reads 0 (a lane that runs its march or clears its
       table is not empty)
     - refused, ``BIST_STATUS.REFUSED`` of the lane is set, nothing else
       changes
   * - Counter read while it counts
     - the value of one cycle between the request and the acknowledge
   * - ``SNAPSHOT`` write while the counters count
     - every count of the snapshot ends with the operations issued in the
       same cycle, between the request and the acknowledge

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of 4. A read
of an address that is not listed returns 0, and a write to it is ignored.
Fields that are not listed read 0. Every register takes its reset value at a
core reset. A register-port reset alone changes no register.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x50414345
     - identification
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``ENABLE``: accept enqueues and rate updates, releases go on
       while it is 0
   * - 0x0008
     - ``WINDOW``
     - RW
     - 8
     - bits 4:0, W, window length 2^W cycles, 4 to 16 (other values of
       bits 4:0 are held at the nearer bound, higher bits are ignored);
       written only while ``ENABLE`` is 0 and every lane is empty
   * - 0x000C
     - ``K``
     - RW
     - 268,800,000
     - gap constant, used by rate updates accepted more than 2 cycles after
       the write takes effect in the core (earlier ones may use either value)
   * - 0x0010
     - ``STATUS``
     - RO
     - 0
     - bits 3:0 lane i has finished clearing its flow-state table and
       setting its send bases (Time and the gap), bits
       11:8 lane i is empty (holds no segment and no pending work, not
       counting descriptors for the lane in the router's queue or in the
       merge)
   * - 0x0014
     - ``BIST_CTRL``
     - WO
     - 0
     - write 1 to bit i to start the march test of lane i; reads 0
   * - 0x0018
     - ``BIST_STATUS``
     - RO
     - 0
     - byte i for lane i: bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``REFUSED``,
       bits 7:3 ``FAIL`` per macro
   * - 0x001C
     - ``TIME``
     - RW
     - 0
     - bits 28:0, the time base in whole cycles; written only while
       ``ENABLE`` is 0, and the fraction is then cleared
   * - 0x0020
     - ``SNAPSHOT``
     - WO
     - 0
     - a write of any value takes a snapshot of the counters; reads 0
   * - 0x0024
     - ``SNAPSHOT_CYCLES``
     - RO
     - 0
     - the core cycle count at the last snapshot
   * - 0x0100 + 0x40 x i + 4 x n
     - ``LANE_COUNT``
     - RO
     - 0
     - counter n of lane i, as below
   * - 0x0200 + 0x40 x i + 4 x n
     - ``SNAPSHOT_COUNT``
     - RO
     - 0
     - counter n of lane i at the last snapshot, n from 0 to 7

The ``FAIL`` bits of a lane name its macros in this order: bit 3 flow-state
macro 0, bit 4 flow-state macro 1, bit 5 bucket table, bit 6 descriptor
macro 0, bit 7 descriptor macro 1.

Each lane has these 32-bit counters, which wrap.

.. list-table::
   :header-rows: 1

   * - n
     - Counter
     - Counts
   * - 0
     - ``ENQUEUED``
     - segments taken into the lane, duplicates not included
   * - 1
     - ``RELEASED``
     - segments released to the merge
   * - 2
     - ``STALE``
     - stale slots dropped
   * - 3
     - ``DUPLICATE``
     - enqueues discarded as duplicates
   * - 4
     - ``REWRITE``
     - rate-update rewrites
   * - 5
     - ``REINSERT``
     - slots or chains placed again because they were not due
   * - 6
     - ``LATE``
     - rewrites done in place for lack of a free slot
   * - 7
     - ``OPERATIONS``
     - lane operations of every kind, scrubs included
   * - 8
     - ``FREE_SLOTS``
     - free descriptor slots now (not a counter)

Counter snapshot
~~~~~~~~~~~~~~~~

Counters read one at a time through the port are taken some 50 cycles
apart, so their differences do not cover the same cycles. A write to
``SNAPSHOT`` instead copies every lane's counters 0 to 7 and a free-running
core cycle count into shadow registers, which the port then reads at
``SNAPSHOT_COUNT`` and ``SNAPSHOT_CYCLES``. The cycle count is 32 bits wide,
wraps, and starts from 0 when the core reset's synchronized copy ends, at the
second or third ``clk`` edge after ``rst_n`` rises.

A lane counts each operation at the pipeline stage that decides its kind,
between the issue and the eighth cycle after it. The snapshot takes each
counter that many cycles after the edge at which it takes the cycle count,
so every count of one snapshot ends with the operations issued in the same
cycle. The difference of two snapshots therefore counts exactly the
operations issued in as many cycles as their ``SNAPSHOT_CYCLES`` differ, and
``OPERATIONS`` exceeds the sum of counters 0 to 5 by the scrubs among them.
The copy is complete eight cycles after the write is performed, before its
acknowledge. A snapshot is kept until the next write to ``SNAPSHOT`` or a
core reset, which clears it to 0.

Register port protocol
----------------------

The port uses a four-phase handshake on ``reg_clk``. The requester drives
``reg_we``, ``reg_addr`` and ``reg_wdata`` and then raises ``reg_req``, and
holds all four until ``reg_ack`` rises. The pacer performs the access in the
``clk`` domain, raises ``reg_ack`` with ``reg_rdata`` valid, and holds both
until ``reg_req`` falls. It lowers ``reg_ack`` at the ``reg_clk`` edge after
the one that samples ``reg_req`` low, after which the next request may
start. One access takes about 10 ``reg_clk`` cycles. ``reg_clk`` may stop
while ``reg_req`` and ``reg_ack`` are both low, and must run while either is
high and while ``reg_rst_n`` is low.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous inputs. Each is synchronized
into its own domain by two flops and then acts synchronously. A reset takes
effect at a port when its synchronized copy asserts, and the outputs that it
clears fall at the third or fourth edge of its clock after the pin falls. A transfer accepted in those cycles is cleared
with the rest of the state behind the port.

``rst_n`` must be held low for at least 8 ``clk`` cycles, and ``reg_rst_n``
for at least 4 ``reg_clk`` cycles. Both may be asserted and released in any
order and at any time.

A core reset clears the lanes, the router, the merge, every register and
counter, and the ``clk`` half of the register handshake. After it ends, each
lane clears its flow-state table in 256 cycles, and ``enq_ready`` and
``rate_ready`` stay low until every lane has finished (``STATUS``). The
release port carries nothing during the reset. The contents of the
descriptor store and bucket table are not cleared, because the lane's free
counts make them unreachable. A register request that is outstanding during
a core reset is acknowledged once. It is performed before the reset takes
effect, after the core has left it, or both when the reset clears the core's
completion (``done``) before the ``reg_clk`` side has seen it, and a write
performed before the reset is cleared by it. ``reg_ack`` never rises for a
request that the core did not perform.

A register-port reset clears only the ``reg_clk`` side: ``reg_ack`` falls
and the port forgets any request in progress. The core completes a request
that it had already taken and discards its acknowledge, so every write is
performed at most once and the requester must repeat an access that was not
acknowledged. The port takes the next request once ``reg_rst_n`` is high and
``reg_req`` has been seen low, in a sample taken during the last four cycles
of the reset or after it.

March test
----------

Each lane has a march controller that runs March C- on its five macros at the
core clock with four data backgrounds (all zeros, alternating bits, alternating
pairs and alternating bytes) and their inverses. A test is started by
writing 1 to the lane's bit of ``BIST_CTRL``. It is accepted only while
``CTRL.ENABLE`` is 0, the lane is empty and its ``STATUS`` bit 3:0 reads 1,
because the march destroys queued descriptors. Otherwise it is refused and ``REFUSED`` is set until the next
start. While it runs, ``BUSY`` is set. When it ends, ``DONE`` is set and each
``FAIL`` bit tells whether a read of that macro returned a wrong word. The
lane then clears its flow-state table and frees every slot, as after a reset,
and keeps its counters. It then sets every send base to ``now - S`` with
the scrubs that follow a load of ``TIME`` (Time and the gap), and is ready
when ``STATUS`` shows it. A test takes
at most 12,000 cycles.

Throughput
----------

Each lane completes one operation every two cycles: an enqueue, a release, a
stale drop, a placement of a segment or chain that was not yet due, a
rewrite or a scrub. Four lanes complete up to two operations a cycle.
Minimum-size frames at 400 Gb/s need 0.567 enqueues and as many releases a
cycle, and each rate update to a held segment costs two operations, its
rewrite and the later stale drop or placement.

The cost of two holds while each copy finds a slot at hand (Rate updates)
and the stale slots that copies leave come due before a lane's free slots
run out. A stale slot waits for its old bucket to come due, which for a
segment more than 127 windows ahead can be as late as its old time. A lane
whose free slots run out, or whose copy finds no slot at hand, sweeps its
calendar, and the sweep's pops go ahead of its enqueues, so its queue fills
and ``enq_ready`` falls for every lane. At line rate with 0.43 such updates
a cycle the lanes therefore take fewer enqueues than line rate.
