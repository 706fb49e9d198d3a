Testbench
=========

The testbench ``pacer_tb`` drives every port of one instance of ``pacer``
(``dut``) and checks what it sees against a reference model written from the
interface specification. It never looks inside the design. The macros run on
the project's behavioural models, and a march test fault is injected through
the variables of ``pacer_macro_fault_pkg``, which every model of one macro kind
reads.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/pacer_tb.sv``
     - clocks, resets, port drivers, register-port requester, monitors,
       assertions and the runs
   * - ``tb/pacer_model.sv``
     - package ``pacer_model_pkg``: the scoreboard and timing model
       (class ``pacer_model``)
   * - ``signoff/pending``
     - what the bench does not yet show or catch, with the cause, beside the
       other open items of the block

Each run is selected by ``+test=NAME`` and takes ``+period_ns`` for the core
clock (0.952 ns when absent), ``+seed=N`` for its random choices and
``+trace=CONNECTION`` to print every event of one connection. The register
clock runs at 5 ns with its edges offset from the core clock, so that they
walk across it. A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` after
its checks have failed or after 20 errors. Every run has a cycle watchdog.

The design's own immediate assertions are switched off with ``$assertoff`` at
time 0 and on again with ``$asserton`` after four core cycles of the first
reset, in every run. From a random start state they would otherwise judge
flops that the reset synchronizer has not yet cleared. Verilator applies the
control to the whole model, so the bench's assertions are off for those four
cycles too, which is before any of them starts checking.

Scoreboard
----------

Every descriptor carries a handle that is unique within the run, also across
resets. Handles are spread over all 39 bits, so that every bit of a
descriptor takes both values on its way through the block. A descriptor that leaves must have been accepted, must not have left
before, and must be unchanged. At the end of each run the bench stops its
traffic, waits until every accepted segment has left and ``STATUS`` shows every
lane empty, and then reads all 36 lane counters. Their sums must agree with
the port.

.. list-table::
   :header-rows: 1

   * - Counter
     - Must equal
   * - ``ENQUEUED``
     - descriptors taken as segments
   * - ``DUPLICATE``
     - descriptors taken as duplicates
   * - ``RELEASED``
     - descriptors released at the port
   * - ``REWRITE``
     - rate updates taken at the port
   * - ``OPERATIONS``
     - at least the sum of the six counters above, in each lane
   * - ``LATE``
     - at most ``REWRITE``, in each lane
   * - ``FREE_SLOTS``
     - 512 in each lane

An enqueue of a connection whose segment may already have left the lane is
taken as either a segment or a duplicate, and the drain decides which: it is a
segment if it leaves and a duplicate if it does not. The traffic of the runs
avoids this case except where a run tests it. An enqueue is a certain
duplicate when the segment held cannot come due before the lane has processed
the enqueue. This holds for slot 1 of a cycle whose slot 0 carries a segment
of the same connection too, because the lane decides in the order in which it
processes its operations, and an unpaced segment in slot 0 can leave before
slot 1 is processed.

Timing model
------------

The model keeps time in units of 1/32 cycle without wrapping, and maps the
design's time base onto bench cycles with an offset known to lie within a
range. A core reset sets the range from the cycle at which ``rst_n`` rises
(the time base starts between 1 and 6 cycles later). Every read of ``TIME``
narrows it, and every load of ``TIME`` sets it from the cycles of the request
and the acknowledge.

For each connection the model keeps bounds of its send base, and for each
held segment a list of possible schedules, one for each gap that may apply.
A schedule has a lower and an upper bound of ``T``.

* The gap is the one that the reciprocal unit forms, bit for bit, as the
  plan's reciprocal chapter gives it (seed table, one Newton-Raphson step,
  rounding to the 16-bit format), with R clamped to 1,000 to 400,000,000
  kb/s. ``g x L`` is truncated to whole units and capped at S, so a schedule
  that the maximum with ``now`` does not decide is exact.
* An enqueue uses the gap of the youngest update taken 12 or more cycles
  before it, and may use any update taken since.
* A lane processes an enqueue or a rewrite between its acceptance and 64
  cycles later, while it is not backlogged. In a backlogged run the upper
  bound is open.
* A rate update taken while a segment is held adds a schedule at the new gap.
  An older schedule is dropped once its window cannot begin before the
  rewrite is done (64 cycles after the update), so that after the last
  rewrite the segment must follow the last rate.

A segment must not leave before the start of the window that contains the
lowest lower bound of its schedules. Where the run is not backlogged, it must
also leave no more than 96 cycles after the upper bound of one of them. After
a stall of ``rel_ready`` the late bound is counted from the end of the stall,
plus half the segments held and 64 cycles. After a load of ``TIME`` it is
counted in the same way from the cycle in which ``CTRL.ENABLE`` is written 1
again. When a segment leaves, the send
base of its connection takes the bounds of the schedules it may have followed,
capped at the end of the window in which it left.

A load of ``TIME`` that moves time back sets each base of a connection that
holds no segment and lies beyond the start of the next window, or half the
wrap or more behind the new time, to now - S. So does a forward load whose
move, added to those of the forward loads since the last such load or core
reset, comes to more than 2^26 cycles. The clear after a march test sets
every base in the lanes that ran it (lane c mod 4), which are those started
while the block was disabled and the lane was ready and held no segment. The
model takes now - S at a time no later than the next enqueue, which gives the
same T, because T is now for any base at or behind now - S. Where the range
of the time base, or the time at which the lane's scrub reaches the
connection (up to 1,100 cycles after the load), leaves open whether a base
is set, the bounds are widened to cover both. A base that a release sets
is kept.

Port checks
-----------

.. list-table::
   :header-rows: 1

   * - Rule
     - Checked
   * - ``enq_ready``, ``rate_ready`` and ``rel_valid`` are known
     - every cycle from the fourth after the first reset pin falls
   * - ``reg_ack`` is known
     - every register-clock cycle from the fourth after its first reset
   * - ``enq_ready`` and ``rate_ready`` low in reset
     - from 4 cycles after ``rst_n`` falls until 256 cycles after it rises,
       and ``STATUS`` bits 3:0 set once they are high
   * - ``rel_valid`` low in reset
     - from 4 cycles after ``rst_n`` falls until it rises
   * - ready low while disabled
     - from 4 cycles after the acknowledge of ``CTRL.ENABLE`` = 0 until the
       next write of 1
   * - ready low while the send bases are set after a load of ``TIME`` that
       moves them
     - from the acknowledge of the load until 1,024 cycles after its request
       (512 scrubs of two cycles)
   * - ``rel_valid`` bit 1 only with bit 0
     - every cycle
   * - release output held while ``rel_ready`` is low
     - every valid slot, outside a core reset
   * - slot 0 not scheduled later than slot 1
     - every cycle with two valid slots
   * - ``reg_ack`` rises only while ``reg_req`` is high, falls only after it
       falls, and ``reg_rdata`` holds while it is high
     - outside a register-port reset
   * - ``reg_ack`` low in a register-port reset
     - from 4 register-clock cycles after ``reg_rst_n`` falls

Runs
----

The eight runs of the design description took about 14 s together in
Verilator, 5.5 s of them in ``pacing``, and 21 s in the sign-off command.
A ninth, ``stall_wrap``, is described below. Each run starts with
both reset pins low (``rst_n`` for 16 cycles, ``reg_rst_n`` for 6
register-clock cycles), except the resets run, which uses the minimum
lengths. Outside the workload, connections are chosen so that their lane is
the same whether the design assigns lanes by the low or the high bits of the
connection number (bits 1:0 equal to bits 10:9), so that "spread over lanes"
holds for either. The workload follows the plan's mapping, because only then
can it use both flow-state macros of every lane.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
   * - ``workload``
     - W = 4, connections by the plan's mapping (lane c mod 4, index c div 4).
       In each lane 64 paced connections at indices 0 to 63 carry 1,000-byte
       segments at gaps drawn for 400 to 2,000 cycles a segment, and are
       enqueued again as soon as they leave. 192 unpaced fillers at indices
       256 to 447 carry 64 to 1,500 bytes and are enqueued whenever they hold
       no segment, a lane's paced connections first, so that every lane queue
       stays stocked. The two groups use different flow-state macros. One
       rate update a cycle, lanes in turn, goes to a queued paced segment
       none of whose slots comes due near the update (below). One in eight
       draws a new rate, a rise or a fall, so that copies, in-place
       rewrites, placements and stale drops occur. The others repeat the
       connection's rate and cost only the rewrite.
     - ``FIGURE ops_per_cycle``: the sum over the lanes of the growths of
       ``REWRITE``, ``ENQUEUED``, ``RELEASED``, ``STALE``, ``REINSERT`` and
       ``DUPLICATE`` between two counter snapshots, divided by the growth of
       ``SNAPSHOT_CYCLES``, printed to four decimals, cut and not rounded.
       The window starts 1,000 cycles after the traffic, once every lane
       holds 64 segments, and is 10,924 cycles long. Its ends are printed as
       ``FIGURE window_start_ns`` and ``window_end_ns``. The slots, scrubs
       and empty slots of each lane are printed. A figure more than 0.002
       short of 2.0 fails the run. The whole run stays under 20,000 cycles.
   * - ``line_rate``
     - W = 8. 64-byte segments at 0.567 a cycle on average over 512
       connections, a quarter of them at 400 or 100 Gb/s and the rest
       unpaced, with 0.2 rate updates a cycle (unpaced, 50, 100, 200 and
       400 Gb/s) on top, for 8,000 cycles. After the drain, every
       connection takes a segment due at one time about 7,000 cycles on,
       with a rate set from its send base, which fills lane 0 to its last
       slot and the other lanes to one short of it. Twenty more enqueues of
       lane 0, duplicates by necessity, and then one of lane 1 follow. Once
       all have left, so that every slot has been used, W = 4 and 0.6
       unpaced enqueues a cycle for 1,500 cycles with ``rel_ready`` high in
       one cycle of four, which takes slots from the free lists while the
       lanes release.
     - ``enq_ready`` never low after 400 cycles of warm-up, fewer than 128
       segments held at any time, late bounds. ``FREE_SLOTS`` falls by
       exactly one for each segment (256, then 1 in every lane, then 0 in
       lane 0). The first duplicate waits in the lane for a slot, the
       router queue of 16 fills behind it, and ``enq_ready`` stays low for
       300 cycles with the lane 1 enqueue still waiting. Every segment leaves, and the duplicates are counted.
   * - ``pacing``
     - At W = 4, 4 segments at rates above 400,000,000 kb/s, then 320 first
       segments after reset at random rates and lengths, half of them
       rescheduled by a second update, all due between 400,000 and 403,000
       cycles, so that each T is exactly g x L. ``TIME`` is moved to 3,000
       cycles (more than a turn of the calendar and the placements that
       follow) before the first. Then 400 Gb/s connections with 64-byte segments at W = 8, each enqueued
       again as it leaves, for 2,048 cycles. Then at W = 4: 400 Gb/s
       connections with 4,096-byte segments for 4,200 cycles beside sixteen
       1 Mb/s segments, whose T lies near 537,600 cycles, beyond the
       calendar. ``TIME`` is then moved to 2,500 cycles before them. Then
       time is moved forward five times by 2^26 cycles with the block
       disabled, waiting after each of the first four jumps until every
       lane's ``OPERATIONS`` has grown by 520. Right after the fifth, 136
       connections idle since are enqueued, so that their enqueues meet the
       scrubs that raise their bases. Last, at W = 16, eight connections of
       lane 0 hold segments due about 201,600 cycles on, and duplicates of
       them arrive at two a cycle, so that the lane does a duplicate in every
       slot for 66,250 cycles (53 common periods of the two clocks).
     - Each of the 320 exact schedules leaves in the window of its T and
       within the late bound. More than two segments a window for the fast connections. A segment
       interval not shorter than the gap less 2^-10 and two windows. At most
       4 and at least one placement of far segments for each revolution of
       the calendar (``REINSERT``). The 1 Mb/s segments leave within the
       window of T (printed against the nominal T). The idle connections
       leave within the late bound of their enqueue. The growths of
       ``DUPLICATE`` and ``OPERATIONS`` of lane 0 over the busy time, each
       read at the same phase of both clocks at the two ends, differ by
       exactly one forced scrub (review row 22).
   * - ``races``
     - Ten rate updates to each lane in consecutive cycles (40 in a row),
       each followed by an enqueue of its connection 12 cycles after its
       acceptance, or as soon after as the port allows.
       Twelve enqueues at 3 and 1 cycles before, in the same cycle as, and
       1, 3 and 6 cycles after an update of their connection. Sixteen
       updates placed from 40 cycles before to 35 cycles after the
       connection's segment comes due. Duplicates while held, two of one
       connection in one cycle, and both at once. Two updates of one
       connection in consecutive cycles in every lane, slower then faster and
       faster then slower. In every lane, two updates of one connection,
       slower then faster, wait in the pending-gap file behind another
       connection's entry, and an enqueue follows 12 cycles after the
       faster one. Then a faster update of a second connection waits in the
       same place when an update of an index one bit away arrives, again
       with an enqueue 12 cycles later. Last, ``K`` from 2^0 to 2^31 with
       random lower bits, and for each a connection of every lane with a
       rate and length that give a product of about 300 cycles. Then in 19
       rounds an update of an unpaced connection of every lane with a
       recent send base, followed by its enqueue 8 to 26 cycles later, so
       that the enqueue meets the rewrite at every stage of the lane. Last,
       the pending-gap file of each lane in turn is filled to its depth:
       eight updates of one connection that holds a segment, whose rewrites
       wait for each other and for 30 duplicates of it, and behind them
       updates of 20 other connections that hold segments, each to a
       faster rate.
     - The twelve-cycle rule as an assertion: a segment enqueued 12 or more
       cycles after an update leaves within the bounds of the new gap. Every
       race outcome leaves within the bounds of a permitted order, and the
       next segment follows the new gap from either base. The rewrite of the
       slower-then-faster pairs follows the faster rate. The enqueues behind
       a pending-gap file take the faster gap, so the rewrites that follow
       find T unchanged and write the slot in place, and ``STALE`` of every
       lane does not grow. The segments paced at each ``K`` leave within
       their bounds. ``DUPLICATE`` matches. The swept enqueues and the next
       segment of each of their connections follow the new gap. Every
       segment behind the full pending-gap file leaves within the bounds of
       its new rate.
   * - ``capacity``
     - Every connection paced for a first segment due 8,000 to 10,016
       cycles after reset, and all 2,048 queued. Then 64 rises to 400 Gb/s
       with no free slot, 64 falls to later times, and after the late
       segments leave, 32 rises with free slots. After the drain, every slot
       has been used once, and 32 unpaced segments a lane are enqueued in a
       burst, which takes slots from the free list. Last, at W = 13 with C in
       bucket 56, every lane is filled with 16 segments of 1 Mb/s beyond the
       reach, each copied once so that the reach bucket 55 also holds 16
       stale slots, and 480 segments about 12 windows on. Two unpaced updates
       a lane then make two sweeps, all inside that window. Time is then
       moved past the far segments in steps of 100 windows. Five sweep
       cases follow, each after a core reset. At W = 11 every lane holds
       unpaced segments due in window 1,994 with ``rel_ready`` low, and the
       reach bucket of window 1,995 holds 1 Mb/s segments, their copies and
       stale slots, with one single due copy in window 1,995. An unpaced
       update a lane is late, and time is loaded to window 2,121, so the
       sweep's first search runs with the release pointer 126 windows behind
       C and covers C + 1 alone. The window puts the reach and the sweep
       position across a multiple of 2^27 units and ends the sweep at an
       even reach. Next,
       at W = 8, every lane holds one segment alone in window 41, one in
       window 130, eight 1 Mb/s segments in the reach bucket of window 138
       and 502 in windows 48 to 140. In window 17 an unpaced update of the
       one in window 130 starts a sweep, and 200 cycles later, once the
       sweep has passed window 41, an unpaced update of the segment there is
       late too, so a second sweep follows. Then a march test of lane 2,
       started at a fixed
       phase of the two clocks after a reset, after which every connection
       of lane 2 sends one unpaced segment to bring its send base to now,
       lane 2 is filled with 512 paced segments and makes its first sweep
       before window 128, and a core reset in the middle of that sweep.
       Then, at W = 8 with C near window 257, every lane sweeps segments in
       windows 268 to 376, three of them in bucket 12 with buckets 13 to 15
       empty, behind a blocked unpaced chain. Last, four trials at W = 6:
       every lane holds one 16,000-byte segment a connection, 40 chosen at
       random in bucket 62 and moved in place to window 85, and 472 beyond
       the reach. In the last 70 to 10 cycles before window 62 an earlier
       time for one far segment a lane starts a sweep from bucket 62, and
       the 40 are moved in place again, to window 86, one every 1 to 6
       cycles in random order, so that their updates draw out the sweep's
       pops of bucket 62 until now + D has passed it.
     - ``FREE_SLOTS`` is 0 in every lane with all queued. Each rise is taken
       within 200 cycles. A late rewrite leaves within 64 + 4,400 + 96 cycles
       of its update (2,200 lane operations after its new time). In the two
       sweeps ``REINSERT`` grows by exactly 988 and ``STALE`` by 16 in each
       lane (the first sweep pops all 512 entries, the second the 494 left),
       and the unpaced segments leave
       in the first. ``LATE`` above 0, every segment leaves, counters. In the
       sweep from the lagging pointer ``REINSERT`` grows by exactly the live
       entries of the reach bucket, each put back into it once,
       ``STALE`` by 49 and ``LATE`` by 1. In the next case ``LATE`` is 2 in
       every lane, and the segment of window 41 leaves within the late bound
       only if the sweep that follows starts again from C + 1. In the fourth
       case ``REINSERT`` grows by 8 and ``STALE`` by 12. The late segments
       of all four leave within the late bound, counted from the rise of
       ``rel_ready`` where it was low, and every segment of the fourth case
       leaves after an unpaced update. In the trials each of the 40 segments
       leaves from the start of window 86 to 96 cycles after its time, and
       none is still held 2,500 cycles after the moves.
   * - ``calendar``
     - W = 4. 96 segments due over 2,900 cycles, then ``rel_ready`` low for
       2,600 cycles (more than 128 windows of 16 cycles), with 64 unpaced
       segments enqueued as it falls and 32 more during the stall. 48
       unpaced enqueues in 48 consecutive cycles, then 24 unpaced enqueues
       into each lane in turn at two a cycle, then 48 segments due 40 to 87
       cycles after a fresh send base. 480 unpaced segments with
       ``rel_ready`` low, then ``rel_ready`` high. Then two segments per
       lane, 64 windows apart, each enqueued as its connection's previous
       segment leaves with T about 310 windows later. Then, at W = 5, time
       is loaded to bucket 118, and with ``rel_ready`` low each lane takes
       12 unpaced segments offered in bucket 124, one in bucket 126 and one
       in bucket 26 of the next revolution. ``rel_ready`` rises in bucket
       27, so the search from bucket 126 wraps and only its part from
       bucket 0 can find bucket 26. Two more rounds at W = 4 hold P near
       bucket 120 with ``rel_ready`` low while each lane takes one unpaced
       segment in a bucket of the next revolution (13, 42, 71 and 96 by
       lane, then 66, 40, 23 and 104), so that only the part of the search
       from bucket 0 holds a due segment. The second round stalls until C
       is about 132 windows past P, and each lane takes 24 more unpaced
       segments over the last six windows, which are placed in the reach
       bucket or just before it. Last, at W = 13 with C early in bucket
       120, every lane is filled with 511 segments about ten windows ahead
       and one in bucket 121, 123, 122 and 124 by lane, and that one gets
       an unpaced update.
     - No segment lost or early after the stall, late bounds counted from
       the stall's end. None of the consecutive or burst enqueues waits a
       revolution (late bound). At least 256 descriptors in the first 150
       cycles after ``rel_ready`` rises, the fewest that the specification
       derives for the worst order of T. Each of the segments 310 windows
       ahead is placed in the reach bucket, moved there again one turn
       later and to its own bucket on the next, so ``REINSERT`` grows by
       exactly 4 in every lane, and each leaves within its late bound.
       Every lane's segment in bucket 26 has left by the late bound counted
       from the last rise, and so has the lane's segment of each later
       round. No segment of the second round's last windows leaves before
       the round's segment of its lane. ``FREE_SLOTS`` is 0 in every lane
       when full, and the updated segment leaves within 64 + 4,400 + 96
       cycles of its update, although its bucket comes due only some 7,000
       cycles later.
   * - ``boundaries``
     - W = 4. Eight segments a lane placed 254 to 257 windows ahead, each
       in a chain of its own. Then a phase at the first rise of each time
       bit from 14 to 19 after the run's time, and of every higher bit up
       to the wrap, with ``TIME`` loaded shortly before the rise x. In
       each phase every lane holds eight segments from 56 cycles before x
       to 56 after, each enqueued as its connection's previous one leaves.
       Rate updates keep two of them, move one two windows later but still
       before x, and one earlier. Six unpaced segments a lane are enqueued
       in the cycles around x. Then for each time bit from 11 to 33 one
       segment a lane is scheduled about 40 cycles before the bit's rise
       and moved in place by a rate update to 24 cycles after it, so that
       the lane compares its new T with the next window across the rise.
     - Every phase's segments leave within their late bounds and none
       early. ``STALE`` and ``REINSERT`` each grow by exactly one a phase
       in every lane. Each segment moved across a rise leaves no earlier
       than the window of its new time.
   * - ``resets``
     - The first reset at the minimum lengths from the power-up state.
       ``rst_n`` alone for 8 cycles in mid-traffic, with an enqueue, a rate
       update and a register read offered in the first cycle after.
       ``reg_rst_n`` alone for 4 register-clock cycles in mid-traffic, with a
       read in its first cycle after. A register-port reset asserted in each
       of the first 14 register-clock cycles of a write or a read, and a core
       reset in each of the first 14 register-clock cycles of a read or a
       write. Both resets together, core first, and port first, with a write
       in flight.
     - Ready low until the flow-state clear, no release in reset,
       ``reg_ack`` low in its reset. Registers and counters at their reset
       values after a core reset, unchanged after a register-port reset. An
       interrupted write is performed at most once (``K`` holds the old or
       the new value), and the next access returns correct data. An access
       during a core reset is acknowledged, and if its acknowledge comes
       more than 32 cycles after the reset a read returns the reset value
       and a write takes effect.
   * - ``registers``
     - Every register and counter after reset, unmapped addresses, writes
       to read-only and unmapped addresses, field widths, ``WINDOW`` and
       ``TIME`` writes while enabled and while disabled, ``WINDOW`` values
       out of range, ``TIME`` loaded 40 cycles before its wrap, which moves
       it back, and a march start of lane 0 right after that load. March test
       starts while enabled and with a segment held. Then loads of ``TIME``
       that would leave a send base ahead of now, each after a core reset,
       and each followed by a 100-byte unpaced segment that is enqueued as
       soon as ``enq_ready`` allows. In case a, ``TIME`` is loaded with
       0x1FFF0000 right after the reset, 2^16 cycles behind the base of 0 of
       connection 5. In case b, an unpaced segment of connection 9 leaves at
       about 2^26 cycles, and time is then moved 2^28 + 2,000 cycles forward
       with every lane empty. Case c does the same for connection 13 at
       0x0C000000 cycles with a load back to 0x00100000. In case e, a
       connection of lane 2 paced at g x L = 4,000 cycles for 1,000 bytes
       takes a segment from its base of 0, and once it has left, time is
       moved forward by 1,000 cycles with every lane empty and the
       connection takes a second one. Before the march tests below, time is
       loaded back to 0x1F000000 cycles, so that a base of 0 lies ahead of
       now while they run, and after them every lane takes an unpaced
       segment (case d). In case f, time is then moved forward by
       2^26 + 2,000 cycles and by 2^26 - 1,000 cycles with every lane empty,
       a connection of lane 2 paced at g x L = 8,000 cycles for 1,000 bytes
       takes a segment that is scheduled at now, and once it has left, a
       forward load of 2,000 cycles takes the sum of forward moves past 2^26
       cycles and the connection takes a second one. Three march tests on
       all four lanes, the first after reset, each with one faulty cell in
       every macro kind at once: a short to another bit of its word that
       only background 1, 2 or 3 sets apart; a coupling from a lower word
       (flow state) or a higher word (bucket table), and a transition fault
       (descriptor store); a slow write at word 0 (flow state and descriptor
       store), and a read that inverts its cell (bucket table). Then a stuck
       cell at a random word and bit in every macro of one kind, for each of
       the three kinds, with the march test on all four lanes.
     - Reset values, read-only and unmapped behaviour, ``WINDOW`` held at 4
       and 16, ``REFUSED`` set and nothing else changed, ``BUSY`` after a
       start. ``STATUS`` bits 3:0 read 0 after the load before the wrap,
       where the march start is refused, after the load of case a and after
       the last load of case f. The
       unpaced segments of cases a to d each leave within 160 cycles of
       their acceptance (64 cycles to be processed and the release allowance
       of 96). The second segment of case e is scheduled at B + g x L, about
       8,000 cycles, and leaves in its window. The second segment of case f
       is also scheduled at B + g x L, about 4,500 cycles after its
       acceptance, and leaves in its window. ``FAIL`` bits exactly those of
       the macros whose fault March C- finds: ``0xFA``, ``0xFA`` and ``0xDA`` in every lane byte for the
       three faulty cells, since no read of March C- follows another read of
       the same word without a write between, and ``0x1A``, ``0xC2`` or
       ``0x22`` for the stuck cells, within 13,000 cycles. ``DONE`` of the
       first three is not seen less than 10,242 cycles after the request
       that starts them. The macros that are not faulty pass in each stuck
       cell test, so every macro of every lane is also shown to pass clean.
       Traffic after the march tests.
       Snapshots: zeros after reset, the first capture's cycle count against
       the cycles since the core reset, writes to the shadow registers
       ignored, two captures under traffic whose counts lie between reads of
       the live counters around them, and two with the block quiet whose
       counts equal the live ones (``OPERATIONS`` aside). The growth of
       ``SNAPSHOT_CYCLES`` between two captures lies between the shortest and
       longest distance of their writes.
   * - ``full_load``
     - W = 8 and ``rel_ready`` high, connections by the plan's mapping.
       Indices 0 to 99 of every lane each hold a 16,000-byte segment, with
       a rate chosen so that base + g x L lies 2,000 to 6,000 cycles ahead.
       A connection whose segment leaves gets a new rate of that kind and
       is enqueued again 12 cycles after it. Unpaced 64-byte segments of
       indices 100 to 511 take both slots whenever ``enq_ready`` is high,
       for lanes 0 and 1 and then 2 and 3. On top, 0.43 rate updates a
       cycle, the lanes in turn, each move a held segment that is more than
       100 cycles from due and had no update in the last 64 cycles to a new
       time 2,000 to 6,000 cycles ahead. After 8,000 cycles of this traffic,
       three windows of about 20,000 cycles follow, each between two counter
       snapshots. The sign-off bench leaves the run out.
     - No segment leaves early, every segment leaves and the counters
       match. The figures have no bound. For each window
       ``FIGURE full_load_ops`` is the growth of ``OPERATIONS``, scrubs
       included, and ``FIGURE full_load_work`` that of the six counters of
       ``ops_per_cycle``, each summed over the lanes, divided by the growth
       of ``SNAPSHOT_CYCLES`` and cut to five decimals. The updates and
       enqueues a cycle, ``LATE``, the cycles with ``enq_ready`` or
       ``rate_ready`` low and each lane's operations, scrubs and empty
       slots are printed with them. ``make full-load`` runs the seeds in
       ``FULL_LOAD_SEEDS`` (1 to 10) in the simulator with the probe, which
       lists each slot without counted work and what held it in the log.

Workload figure
---------------

The figure is taken from two counter snapshots, so every count covers the
cycles between the same two edges and counts the operations issued in them,
whatever the stage at which the lane counts each kind. The lanes issue in
the same cycles, so the end snapshot is taken again until the window has an
even number of cycles. Each lane then has exactly half as many slots, and a
window in which every slot did counted work gives exactly 2.0. Each lane's
operations, scrubs and empty slots follow from ``OPERATIONS`` and the
window's length.

A slot goes idle only when every operation the lane holds is kept back by
the interlock on its connection and its router queue is empty. Rate updates
therefore go only to segments whose connection had no update in the last 64
cycles, and none of whose slots, the live one or a stale copy left by an
earlier rewrite, comes due in the 256 cycles before or the 100 after the
update, so that neither the rewrite nor a pop of the same connection is
held back. The enqueue stream offers descriptors to the lanes in turn, and
one lane's full router queue holds ``enq_ready`` low for all of them, so a
lane can still find its queue empty while its pop and rewrite wait on the
interlock. With the first seed no slot of the window is idle. Other seeds
leave up to nine of the window's 21,848 slots idle (``make idle-slots``
below).

Release stall over half the wrap
--------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
   * - ``stall_wrap``
     - First, loads of ``TIME`` at W = 4, 13 and 16, backward by 1 and 128
       windows and then forward by 1, 127, 128, 129 and 500 windows and by
       2^26 cycles. Before each load every lane but one (two at W = 16)
       takes a segment in the reach bucket, one beyond the reach, and one
       that a rate rise copies into the windows that the load passes, which
       leaves a stale slot in the reach bucket. ``rel_ready`` is low from the
       disable to the enable, which waits until ``STATUS`` shows every lane
       ready, and an unpaced segment enters every lane after the enable. Time
       then goes back to where it was.
       Then W = 4. 32 paced segments due 1,000 to 1,500 cycles on and 32 unpaced
       ones, then ``rel_ready`` low, the block disabled and ``TIME`` moved
       forward five times by 2^26 cycles (10 x 2^30 units in all), with a
       scrub pass after each move. Then the block is enabled and
       ``rel_ready`` rises. After the drain, 16 unpaced segments a lane, at
       connections spread over the lane, are held with ``rel_ready`` low
       while ``TIME`` is moved, with a scrub pass after each move, until
       their T lies 2^24 units behind now - S. ``TIME`` is then moved by
       2^31 units and by 2^30 - 2^23 units, the second standing for the
       longest time between two scrubs of a connection, and ``rel_ready``
       rises at once. These two moves come to more than 2^26 cycles, so the
       lanes scrub every connection once more after them, as they do after
       the same two loads at the end of each round of ``far_scrub``.
     - Every segment whose T a load has passed, and every unpaced one, leaves
       within the late bound counted from the enable, as after a stall, and
       none leaves early (review row 26, with the ECO's testbench). Every
       segment leaves within the late bound counted from the end of the
       stall (review row 23). In the second stall this held only if the
       scrub after the last small move raised every T to now - S, which the
       scrubs after the two moves now do as well.

``stall_wrap`` failed on the RTL of the freeze. Once ``rel_ready`` rose, 40
of the 64 segments had not left after 2,000 cycles. Probed inside the
design, lane 0 issued a chain move in every slot from the fourth move on
(2^33 units, half the wrap) and scrubbed no more. The scrubs did raise the T
of each queued slot after the third move, but the bucket table's earliest
window and the release pointer were not raised and wrapped. The run passes
since the fix of review row 25.

The loads of ``TIME`` fail on release 1.0; release 1.1's CI ran them there
with the simulator and expected the failure (``make eco-release-cases`` at
commit ae74879). The far-time cases of ``stall_wrap`` (task ``far_scrub``)
fail on release 1.2 in the same way, and release 1.3's CI ran them there
(``make eco-release-cases`` at commit e1bb65b). In a run with the
error limit raised (seed 1), the backward loads and the forward loads of one
window passed. At W = 4 the load of 127 windows left one segment of lane 2
held 240 cycles after the enable, 32 windows past its T. The loads of 128
and 129 windows left 8 and 7 segments of lanes 1 to 3, 15 to 198 windows
past their T, the load of 500 windows left 3, up to 569 windows late, and
the load of 2^26 cycles left one segment of lane 3. At W = 13 and W = 16 the
load of 127 windows left 4 segments each, up to 63 windows late. With the
ECO patch of the release engine every case passes.

Three more cases end ``stall_wrap``. In ``far_base`` an unpaced segment sets
a send base to about now, a segment capped at S is taken from that base, and
``TIME`` is then loaded back by 2.75 x 2^30 units, so that the held segment
lies 12.75 x 2^30 units past now - S, under the scrub's 13 x 2^30. The
segment is taken before the load, because the load sets the base of every
connection that holds no segment to now - S. Its T must not be raised, and
the segment must leave in the window of its T after loads of 2^26 cycles
with a scrub pass after each. In ``far_chains`` a core reset is followed by
two 1 Mb/s segments of lane 3 in each of eight windows at W = 4, with T about
4.1 x 2^30 units ahead, so that eight or nine buckets hold them. The idle
lane's scrubs visit each of these buckets several times before it comes due,
and in the turn that follows ``REINSERT`` must grow by 8 or 9, one for each
chain moved whole. The far chain of ``far_scrub`` is meant to show the same,
but in Verilator its count did not change when every visit raised the
earliest window, because its bucket held one segment there. In
``scrub_after_move`` a core reset is followed by
one segment a lane beyond the reach in each of 128 windows at W = 4, so that
every bucket holds a chain of one and an idle lane issues one chain move and
seven scrubs a window. The segment placed in window b belongs to index 12b
mod 128 (plus 128 for each 32 windows). The scrub pointer gains 7 a window
and 12b - 7b takes every value mod 128, so within four turns a scrub follows
the move of its own connection's slot by two operations and must judge the
T of the word that the move writes (the merge at stage 4 of the lane). Each
connection then takes a segment due 3,072 cycles after its base. Had that
scrub raised T, the base would be the raised T and the segment would leave
at once.

In ``sweep_wrapped`` every lane is filled at W = 13 with C early in the
window of bucket 120: 511 segments in bucket 92 and one in bucket 8, 25, 42
or 59 of the next turn by lane. An unpaced update of that one finds no free
slot. The sweep finds its reach bucket 119 empty, and its search range then
runs from bucket 121 past 127 to 118, so it must find that segment first in
the wrapped part and release it within the late bound.

The exact schedules of the pacing run also show the fault that the ECO
fixes. Time is loaded forward by about 395,000 cycles there, about 190 turns
at W = 4. On release 1.0 the run passes at seed 1 in sign-off's bench, but
with the simulator 17 of 20 seeds (all but 1, 6 and 10) left segments up
to 1,367 cycles after their latest T. A first version of the ECO, which let
P take found windows one turn at a time, failed the run at seed 1 in
sign-off's bench. With the ECO patch all 20 seeds pass.

Merge order
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
   * - ``merge``
     - W = 4. Rounds of segments that share one rate and a send base of 0,
       so that their lengths rank T exactly. In each round ``rel_ready`` is
       low while eight unpaced fillers fill the output and the pair buffer
       and the round comes due into the lane queues, and then rises. The
       first rounds put T tens of cycles apart: for every ordered pair of
       lanes, the head of one between the head and the second of the other,
       then ties of a second and a head, four equal heads, and a second
       ahead of its own head. Then,
       with a gap of 1.5 units a byte, so that lengths one apart give T one
       or two units apart, 30 rounds: heads alone in four lane orders that
       put every ordered pair of lanes next to each other, and in two a
       window apart, and for every ordered pair of lanes one lane's head
       and second a window apart with the other lane's head just after the
       second, or just before it, and the other two lanes after them. Each
       group of such rounds takes connections that have held no segment, and
       first gives each of them one segment at one rate and length from its
       base of 0, so that they share its T as their base. Then each lane in
       turn releases 24 segments a few units apart with ``rel_ready`` high in one
       cycle of seven. Last, a round in which the second of lane 3 lies
       just below an odd multiple of 2^13 units and the head of lane 0 just
       above, so that their T first differ in bit 13.
     - Each round is replayed on the lane queues that the port showed, with
       every segment of the round visible, and every pair must match: the
       earliest head first, ties to the lower lane, slot 1 the earliest of
       the other heads and the winner's second. In the stream part, slot 0 of
       every pair is not scheduled later than slot 1. Every segment leaves
       and the counters match.

A lane finds the segments of one window in an order that the
specification leaves free, so where a replay depends on it, the two
segments of one lane lie in different windows.

Unit benches of one lane
------------------------

Review row 22 asks that a connection in a lane kept busy keeps its send base
over more than half the wrap. The top-level bench shows only the forced scrub
itself, in ``pacing``, because a run over the 2^25 cycles of the visit bound
would take hours at about 10,000 cycles a second. The bound is shown instead
by a unit bench, ``tests/units/pacer_scrub_tb.sv``, on one lane of the RTL
with the real counter widths and the macro models. Unlike ``pacer_tb`` it
reads the lane's scrub pointer, grant and flow-state words, and it drives the
time base directly.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
   * - ``scrub``
     - Time starts 2^25 cycles short of half the wrap, so every send base of
       0 wraps 2^25 cycles after the lane starts. Eight connections keep the
       gap of 0 from reset and take segments enqueued back to back, with
       ``rel_ready`` high, and the other 504 take one rate update whenever
       ``rate_ready`` is high.
       Every other update of the last 120 cycles before a forced scrub goes
       to the connection that the scrub will visit. The run lasts 2^25 +
       2^17 cycles.
     - From the first forced scrub on, no slot is idle and every scrub is
       forced. Each index is visited within 2^25 cycles of the lane start
       and of its last visit, and scrubs are at most 2^25 / 512 cycles
       apart. At each scrub's flow-state write, the old base is less than
       half the wrap behind, the new one is within 16 cycles of now - S, and
       nothing else of the entry changes. At the end, every base that only
       the scrub changes has been raised and is less than half the wrap
       behind.
   * - ``sweep`` (``tests/units/pacer_sweep_tb.sv``)
     - W = 13 with C in window 56 and the lane full: 506 segments at
       1 Mb/s in the reach bucket 55, one in window 57 then rewritten later
       in place to window 59, four in window 58, and one in window 61 made
       unpaced while no slot is free.
     - Exactly one late rewrite, and its segment leaves within 4,400 cycles
       of it, the late bound of 2,200 lane operations.
   * - ``walk`` (``tests/units/pacer_walk_tb.sv``)
     - At W = 8 a connection holds a paced segment with a gap of 1,000
       cycles when ``rebase`` pulses, as the scrub passes it, so that the
       segment leaves, and sets the base, before the walk reaches it.
     - 512 walk scrubs over 512 indices, the lane ready within 1,030 cycles
       of the pulse, and the connection's next segment no earlier than the
       first one's T plus the gap. ``make units-bad`` runs it on a lane that
       sets every idle base, which it must reject.

The run of ``make units`` at commit 735898f gave these figures. The run
takes 29 to 38 s of the simulator on one thread. The only scrub before the
first forced one is in the lane's first slot, before any traffic arrives.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - first forced scrub
     - cycle 65,282
     -
   * - unforced scrubs and idle slots after it
     - 0 and 0
     - 0
   * - scrub spacing
     - at most 65,288 cycles
     - 65,536
   * - wait of a forced scrub for its connection
     - at most 6 cycles, in 1,518 slots
     -
   * - first visit of index 511
     - cycle 33,362,114
     - 33,554,432
   * - second visit of index 0, after 512 forced scrubs
     - cycle 33,427,402
     - 33,554,432
   * - longest time between visits of one index
     - 33,427,408 cycles
     - 33,554,432
   * - oldest base at its scrub
     - 268,243,145 cycles behind
     - 268,435,456
   * - operations
     - 4,210,958 enqueues, 8,420,324 rewrites, 4,210,954 pops, 516 scrubs
     -

A spacing is the force level of 65,280 cycles plus the wait for the slot and
for the connection, so any 512 scrubs in a row fit in 2^25 cycles while the
wait stays under 256 cycles. The run measured at most 8.

``make units-bad`` runs the bench on two copies of the lane patched from
``tests/cases/`` and passes only when the bench fails on both. In its run at
commit 735898f, with the force level at 65,535 cycles
(``scrub_force_late.patch``), index 0 was visited again after 33,554,454
cycles and scrubs were 65,540 cycles apart. With an 8-bit scrub pointer
(``scrub_pointer_short.patch``), index 256 was not visited in 33,558,528
cycles.

Mutants of the scrub's compare
------------------------------

Sign-off's mutant check draws its mutants at random, and none of those drawn
has fallen in the scrub's compare with now - S (``below_floor`` in
``pacer_lane_pkg`` and its uses at stages 4 and 8 of the lane).
``make compare-mutants`` applies every mutant of that compare listed in
``tests/cases/compare_mutants.toml`` and runs the eleven runs of the
sign-off bench on each. For the function the list holds the subtraction as
an addition and with its operands swapped, each ``&&`` as ``||``, the inner
``||`` as ``&&``, the inner parentheses dropped, each of the four bit
selects one bit up and one down, each term negated and tied to 0 and to 1,
the inner term negated, the result negated and tied to 0 and to 1, and the
compare by sign of release 1.2. At stage 4 it holds the arguments swapped
and the result negated on each copy of T, the two copies swapped, either
copy alone and the result tied to 0 and to 1. At stage 8 it holds the
arguments swapped, the ``!`` removed, the compare by sign and the result
tied to 0 and to 1.

A mutant is killed when one of its runs ends in ``BENCH FAIL`` or stops on a
failed assertion. One that does not build alone, or whose runs stop without
a verdict (a crash of the simulator), is not applicable and is listed with
the reason. A run that is stopped at the time-out (300 s) kills nothing. The
check passes only when the design passes every run and every applicable
mutant is killed. It prints the mutant, the change and the result, with the
run and the first error that killed it.

A build of the bench takes about 13 minutes, so every mutant is built into
one copy of the sources. Each mutated expression becomes a selection on
``pacer_mutant_pkg::mutant``, which a run takes from ``+mutant=N`` (0 is
the design). Before that, each mutant is linted alone by Verilator, which
finds the ones that do not build. The runs go five at a time
(``MUTANT_JOBS``), and the other runs of a mutant are stopped at its first
failure. The copy, its build and the logs are in
``build/bench/compare_mutants/``, and a build is reused while the copy is
unchanged. ``make compare-mutants-bad`` judges the two mutants of
``tests/cases/compare_mutants_bad.toml`` (the subtraction as an addition of
the complement plus one, and the bit terms as a compare with 13 x 2^30),
which no input can tell from the design. It shares the build and passes only
when the check reports both as survivors and fails.

A mutant whose case gives a reason under ``equivalent`` may survive. If it is
killed, the reason is wrong and the check fails. Two mutants carry one:

* T of the written word at stage 4 alone (``slot_read_only``). A scrub finds
  its own slot written by an operation two ahead of it only when that
  operation is a chain move, because every other write to a queued slot
  comes from an operation on the same connection, which the issue rule holds
  back. The move reads the tail at its stage 1 and takes in the writes at its
  stages 2, 4 and 6, and the scrub reads the slot after the first two of them
  and takes in the third. Both copies therefore hold the same T, and the
  move changes only the next pointer.
* The arguments swapped on the written word at stage 4
  (``slot_merged_swap``). The word is a chain move's, and a chain is moved
  only while its earliest window is later than now, so the tail's T lies
  ahead of now by less than half the wrap and 5 x 2^30 to 13 x 2^30 units
  past now - S. Both orders of the compare give 0 there.

The run of the check before ``far_base``, ``far_chains`` and
``scrub_after_move`` were added found 36 of the 45 mutants killed. The
survivors and the cases that kill them now:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Killed by
   * - ``bit_2_down``
     - bit TIME_W-2 read as TIME_W-3
     - ``far_base``, T raised after the first load
   * - ``bit_3_up``, ``bit_3_one``, ``bit_4_one``
     - the bound falls to 12 x 2^30
     - ``far_base``, T raised at the first scrub pass
   * - ``bit_3_not``
     - bit TIME_W-3 negated
     - ``far_base``, T raised at the first scrub pass
   * - ``slot_merged_not``
     - stage 4, result on the written word negated
     - ``scrub_after_move``, the next segment of lane 0's index 228 left
       about 400 cycles early
   * - ``window_by_sign``
     - stage 8, compare by sign
     - ``far_chains``, ``REINSERT`` grew by 16
   * - ``slot_merged_swap``, ``slot_read_only``
     - see above
     - equivalent

With the new cases every other mutant is killed, and the check passes with
43 killed and 2 equivalent. The whole check took 20 minutes with five jobs,
17 of them for the lint and the build, and 2 minutes 49 s with the build
reused. ``make compare-mutants-bad`` took 23 s and reported both of its
mutants as survivors. The three cases lengthen ``stall_wrap`` from 62,384 to
100,383 cycles.

Proofs of two mutants
---------------------

Mutants 103 and 106 of sign-off's default draw on release 1.6's RTL change
only the reset of lane 2's sweep. In 103 a reset or clear sets
``sweep_pending``, and in 106 ``sweep_steps`` loses its reset. The bench
runs catch neither, so each is proved equal to the design where the lane
reads the release engine. ``tests/formal/release_engine_miter.sv`` runs
``pacer_release_engine`` as it stands in ``rtl/`` beside the mutant copy on
the same free inputs, and compares the outputs of the two in every cycle,
with the lane's own gating on three of them:

.. list-table::
   :header-rows: 1

   * - Output
     - Compared
   * - ``bt_read_bucket``
     - while ``bt_read`` is asserted, since the lane addresses the bucket
       table with it only then
   * - ``sweep_after_window``, ``sweep_after_bucket_held``
     - while ``sweep_chain`` is set and in the cycle after, since the lane
       reads them only for the pop of a sweep chain
   * - every other output
     - in every cycle

The only assumption is the lane's issue cycle, which alternates, with an
issue cycle after every cycle of reset. Reset, clear and every other input
are free. Both copies start from zeros, as in sign-off's own proof of a
mutant, and the engine's assertions on the lane's requests are removed from
both. To close the induction, the miter also asserts that the registers of
the two copies are equal wherever the engine reads them. For 103 the sweep
position is asserted equal only during a sweep, and the search bounds and
results formed from it only once the wait of two issue cycles after the
sweep's start (``sweep_settle``) has passed.

``tests/formal/release_engine.sby`` runs the proof as k-induction of depth 6
with smtbmc and Yices, and stops it after 1,200 s. ``make mutant-proofs``
patches each mutant into ``build/mutant_proofs/`` from
``tests/cases/release_engine_mutant_103.patch`` and
``tests/cases/release_engine_mutant_106.patch``, and passes only when both
proofs end in a successful proof by k-induction. A patch that no longer
applies fails it, as do a counterexample, an undecided induction, the
time-out and a missing tool. ``make mutant-proofs-bad`` runs the same proof
on mutant 103 with the settle wait removed from ``take_sweep`` in both
copies (``tests/cases/release_engine_settle_removed.patch``), and on mutant
103 with the three gated outputs compared in every cycle. It passes only when
both end in a counterexample at one of the compared outputs. Both targets
need SymbiYosys, Yosys with its SystemVerilog reader and Yices, and run
outside CI. Their results are in the run record of the mutants, section
Proofs on release 1.6's default draw.

Readings of the specification
-----------------------------

The bench takes these readings where the specification leaves a choice.

* ``FREE_SLOTS`` is 512 in each lane after reset, two 256-word descriptor
  macros.
* ``REWRITE`` counts every accepted rate update, also for a connection that
  holds no segment, because every update writes its gap.
* ``OPERATIONS`` counts scrubs while the block is idle, so it is not 0 after
  a reset.
* Updates are pending from their acceptance, so of two updates accepted in
  consecutive cycles the first rewrite may already use the second gap. The
  run checks strictly only the order in which the outcome does not depend on
  this (slower, then faster).
* A late rewrite is done when its update arrives, so the rate port is not
  held off for more than 200 cycles while every slot is in use, although
  the calendar sweep that follows may take up to 2,200 operations.
* A reset takes effect at a port by the fourth cycle after its pin falls.
* The release output registers hold a valid slot while ``rel_ready`` is low.
* A ``WINDOW`` write out of range stores the nearer bound, which is read
  back.
* An idle lane scrubs one connection in each spare operation, so 520
  operations after a time jump cover its 512 connections. The run goes on
  after 12,000 cycles without them and prints that it did.
* A segment held across a ``TIME`` load that leaves it more than S behind
  gets a T raised by a scrub to a value the bench does not know, so the slot
  order check skips it.
* ``rel_ready`` is held low while ``TIME`` is loaded with segments held,
  because the bench knows the new time only once the write is acknowledged.

Running
-------

The sign-off command builds the bench with Verilator and runs each entry of
``plusargs``. ``make bench`` builds it from the Makefile's list of sources
and runs every entry, and ``make xcheck`` runs the resets and registers runs
four-state.

``make idle-slots`` builds the bench with ``tb/pacer_probe.sv``, which reads
the lanes' issue logic, router queues and pipeline tags from inside the
design, and runs the workload for the seeds in ``PROBE_SEEDS``. For every
slot of the window that issued no counted operation it prints the lane, the
cycle and what each kind of waiting work was doing, and for each lane the
operations issued in the window, which must equal the snapshot's counts.
``make idle-slots-bad`` shows that comparison failing on a copy of the RTL
in which every counter is taken at the capture edge. The sign-off bench
never reaches inside the design, so the probe stays out of its file list.

``make races-bad`` runs the races run on a copy of the RTL patched with
``tests/cases/gap_file_older_bit5.patch``, in which a write to the
pending-gap file also marks an entry older whose index differs from it in
bit 5 only. In its run at commit 37effac, ``STALE`` grew by 1 in each of
the four lanes, and the run ended in ``BENCH FAIL`` with four errors.

``make calendar-seed`` runs the ``calendar`` run in the four-state
simulator at its seed 1, which must end in ``BENCH PASS``. ``make
calendar-bad`` runs it on a copy of the merge patched with
``tests/cases/merge_refuse_early.patch``, which refuses a lane while two of
its entries are counted rather than three. The port then carried 225
descriptors in the first 150 cycles after ``rel_ready`` rose, and the run
ended in ``BENCH FAIL`` with the bound's error alone.

The same file list runs in the four-state simulator (see ``tools/``), which
also gives the design a random start state, in which the bench checks that
no control output is unknown after reset. The ``resets`` run passes there
from random starts (seeds 3, 7 and 11), and in Verilator with
``+verilator+rand+reset+2`` and ``+verilator+seed+N`` (N = 1, 2, 3). Without
the assertion control, seeds 2 and 3 stop Verilator at time 0 on the lane's
check of the flow-state macro requesters.
