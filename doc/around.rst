The units around the lanes are the ingress router (``pacer_router`` with one
``pacer_fifo`` per lane), the earliest-time merge (``pacer_merge``), the time
base (``pacer_timebase``), the CSR block (``pacer_csr``), the register port
(``pacer_regport``) and the two reset synchronizers. All of them run on
``clk`` except the ``reg_clk`` half of the register port. The top module
``pacer`` instantiates the four lanes as ``u_lane_0`` to ``u_lane_3``.

Ingress router
--------------

Enqueue path
~~~~~~~~~~~~

Both enqueue slots are captured in the port register in every cycle in which
``enq_ready`` is high. In the next cycle each valid slot is steered by its
connection number to the queue of lane ``c mod 4`` and written there, slot 0
before slot 1. A lane queue holds 16 descriptors and takes up to two writes
and one read a cycle, so the descriptors of one connection reach their lane
in the order in which they were accepted. The lane reads its queue through
``enq_valid``, ``enq_desc`` and ``enq_ready`` and may take one descriptor a
cycle. A descriptor accepted in cycle t is in the port register in cycle
t + 1 and can be taken by its lane from cycle t + 2.

``enq_ready`` is a flop. It is set for the next cycle when ``CTRL.ENABLE`` is
1, every lane has finished clearing its flow-state table, and every lane i
satisfies

.. math::

   q_i + p_i + 2 r \le 14

where q_i is the number of descriptors in the lane's queue, p_i the number
in the port register that belong to lane i, and r the current value of
``enq_ready``. The term 2r covers a transfer that may be accepted in the
current cycle, and the bound of 14 leaves room for the two descriptors that
the next high cycle may bring, so a queue never holds more than 16. Reads by
the lane are not counted, which makes the rule conservative by at most three
descriptors. A lane that completes one operation every two cycles takes at
most 0.5 descriptors a cycle, and the rule keeps at least two descriptors
queued for a lane with a backlog.

Because ``enq_ready`` is shared, a lane whose queue reaches the bound stops
enqueues for all four, and a lane whose own work is then held by the
interlock on its connections has nothing to issue. The depth of 16 lets the
other lanes keep a backlog through such a stall. In the power-virus run at
simulator seeds 1 to 30, with the refill level of 5 of the slot allocator, a
depth of 8 left idle lane slots in 14 of the 30 windows and a depth of 16 in
4 of them (run record of release 1.5, section Idle lane slots).

Rate path
~~~~~~~~~

The rate path has a fixed length of two cycles before the lane, which the
12-cycle rule of the plan depends on.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Content
   * - t
     - none
     - ``rate_valid`` and ``rate_ready`` high, the update is accepted
   * - t + 1
     - port register
     - the update, for any lane
   * - t + 2
     - router register
     - ``rate_valid`` of lane ``c mod 4`` high, with connection and rate

The router never holds an update. A lane must take the update in the cycle
in which its ``rate_valid`` is high, whatever its own ``rate_ready``. The
lane's ``rate_ready`` tells the router to stop, and the top ``rate_ready`` is
a flop set for the next cycle when ``CTRL.ENABLE`` is 1, every lane has
finished clearing its flow-state table and every lane's ``rate_ready`` is
high. If a lane's ``rate_ready`` is first low in cycle s, the top
``rate_ready`` is low from s + 1, and the updates accepted in cycles s - 2,
s - 1 and s still reach that lane in cycles s, s + 1 and s + 2. A lane
therefore lowers ``rate_ready`` while it has room for fewer than three more
updates beyond any it takes in the same cycle, and no update is lost.

Earliest-time merge
-------------------

Lane queues
~~~~~~~~~~~

A lane pushes a release by holding ``rel_valid`` high for one cycle with the
descriptor and its scheduled time T. The merge takes every push into the
lane's queue of 4 entries (``REL_QUEUE``), 98 bits each. The queue's even
and odd positions are kept in separate banks, so that a head and its
successor come from one read of each bank. The lane's ``rel_ready`` is low
while its queue has fewer than 2 free entries (``REL_SKID``), so a lane may
push up to two releases that it decided on before it saw ``rel_ready`` low.
A lane decides a release at stage 2 of a pop and pushes it at stage 3, and
its pops are two cycles apart, so no more than two pushes can follow a cycle
in which ``rel_ready`` was high.
An entry counts as used until its descriptor has been read for the port,
one cycle after it was selected. An assertion checks that no lane pushes
into a full queue.

Selection
~~~~~~~~~

In each cycle the merge selects up to two entries. The scheduled times of
each lane's head and successor are kept in flops, and every pair of times
is compared by the sign of their 34-bit difference, so the order is correct
across the wrap of the time base. Where two times are equal, the entry of
the lower lane goes first.

1. Slot 0 takes the earliest head among the four lanes.
2. Slot 1 takes the earliest among the other lanes' heads and the successor
   of the lane that won slot 0.
3. If the entry chosen for slot 1 is strictly earlier than the one chosen
   for slot 0, the two slots are exchanged. This can only happen when both
   come from one lane, whose releases are in the order in which they were
   found due and not in time order.

So slot 0 is never later than slot 1, each lane's releases leave in the
order in which it pushed them, across cycles as well as within a pair, and
the earliest head of all always leaves first. A single entry is selected
only when no second one is visible and the pair buffer behind the selection
is empty, so that while the port is busy a lone entry waits one or more
cycles for a partner rather than using a whole cycle of the port. A pushed
entry becomes visible to the selection one cycle after its push.

Output and ``rel_ready`` timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The selected pair's descriptors are read from the lane queues in the next
cycle and written into a buffer of three prepared pairs. The release output
registers (``rel_valid`` and ``rel_data``) load the front pair of that
buffer whenever ``rel_ready`` is high or they hold nothing. ``rel_ready``
drives only this load enable and one flop that keeps its registered copy,
which leaves the inside budget of 447 ps for the port pin, its buffer and
the fanout to 130 enables.

Because no other logic sees ``rel_ready`` in time, the buffer learns of a
transfer one cycle late. In each cycle the registered copy tells whether the
output registers loaded a pair at the last edge. If they did, the front
entry of the buffer is already in the output registers, so the output
registers are offered the second entry and the front entry is dropped at the
next edge. A new pair is selected only when the buffer cannot overflow if
the port stalls from now on.

.. list-table::
   :header-rows: 1

   * - Property
     - Value
   * - queue per lane
     - 4 entries, ``rel_ready`` low below 2 free
   * - pipeline
     - selection, descriptor read, pair buffer, output registers
   * - least latency from a push to the port
     - 4 cycles
   * - throughput while ``rel_ready`` is high
     - two descriptors in every cycle in which at least two entries are
       visible or the pair buffer holds a pair
   * - pair buffer
     - 3 pairs

The selection loop (head times, compare, choice, next head times) is the
longest path of the merge. Synthesis at the slow corner with RVT cells alone
estimates it about 1% over the period, so it needs LVT cells on part of the
compare.

Throughput after a stall
~~~~~~~~~~~~~~~~~~~~~~~~

The lanes together push at most two releases a cycle, each lane one in every
other cycle, which is the rate of the port. A lane issue slot that passes
without a pop is therefore a descriptor lost to the port, unless entries left
buffered by a stall stand in for it. This section holds while ``rel_ready``
stays high and every lane holds due segments, with no enqueue or rewrite
waiting and no pop held by the interlock. Cycle 0 is the first cycle in which
``rel_ready`` is high.

A lane pops in an issue cycle t only while at most two entries of its queue
are used. Its pop of cycle t - 2 reaches the queue in cycle t + 1 and is not
yet counted, and an entry stays counted up to the cycle after its selection.
A lane that popped in cycle t - 4 is therefore refused in cycle t when two of
its entries pushed by cycle t - 3 are still unselected at the end of cycle
t - 2. All lanes push in the same cycles, so up to four new entries become
visible together, and the merge takes two of them in that cycle and two in
the next. Which lanes are left waiting, and so refused later, is decided by
the order of T alone.

A long stall leaves three entries in each queue (four in a lane that popped
in every issue cycle of the stall), three pairs in the pair buffer and one in
the output registers, 20 descriptors when the queues hold three each. Every
lane is refused until one of its entries has been selected and counted out.
The merge selects nothing in cycle 0, because the pair buffer learns of the
transfer of cycle 0 only in cycle 1, and two entries in every cycle from
cycle 1. When the issue cycles are odd, at most two lanes can pop in cycle 3
and the next pops come in cycle 5. When they are even, no lane can pop before
cycle 4. A pop reaches the port 7 cycles after its issue, and the buffered
descriptors cover cycles 0 to 9, so cycle 11 or cycle 10 is empty in any
order of T.

In the worst order the merge drains the queues one lane at a time, so the
first pops are spread over three issue cycles and three of the first 15
cycles are empty. From then on it keeps one lane with an older entry beside
its new one and takes the new entries of other lanes first. That lane is
refused, and the odd entry that the refusal leaves waits for a partner while
the port has pairs. This pattern refuses four lane slots and empties two port
cycles in every 14 cycles, so it carries 24 descriptors in 14 cycles (1.71 a
cycle).

The figures below follow every selection that an order of T can give, cycle
by cycle, from the state that the stall leaves, at both phases of the issue
cycles. Over both phases the fewest is the same with four entries in some or
all queues.

.. list-table::
   :header-rows: 1

   * - Order of T, three entries a lane after the stall
     - Descriptors in cycles 0 to 149
   * - best
     - 298
   * - worst
     - 256 (1.71 a cycle)

After a long stall the port therefore carries at least 256 descriptors in the
first 150 cycles in which ``rel_ready`` is high. The figures are computed by
``make merge-bound``, which also runs the merge alone on the worst order and
checks that it delivers exactly 256.

Time base
---------

The time base counts whole cycles in 29 bits and presents them as the
34-bit time ``now`` with the five fraction bits at 0, because the time only
ever advances by 32 units. A write of ``TIME`` while ``CTRL.ENABLE`` is 0
loads bits 28:0 of the data into the count at the end of the access cycle,
and the count advances from there. A core reset clears it.

The CSR block takes the move of each load against the count that it
replaces. A backward move, or a forward one that takes the sum of forward
moves since the last such pulse past 2^26 cycles, sends every lane a
``rebase`` pulse in the next cycle and clears the sum.

CSR block
---------

The CSR block performs one access in the cycle in which the register port
presents it. A write takes effect at the end of that cycle, and a read
returns the values of the registers before the write. The register map is
that of the interface specification (Ersekujvar-PACER interface, section
"Registers"). The following rules complete it.

.. list-table::
   :header-rows: 1

   * - Register
     - Rule
   * - ``WINDOW``
     - bits 4:0 of the data are taken, values below 4 are written as 4 and
       values above 16 as 16, other bits are ignored
   * - ``BIST_CTRL``
     - a start of lane i is accepted when ``CTRL.ENABLE`` is 0, the lane is
       empty, has finished clearing its flow-state table and is not running
       its march test; the lane then receives ``bist_start`` for one cycle
       and ``REFUSED`` is cleared, otherwise ``REFUSED`` is set
   * - ``TIME``
     - reads the whole cycles of the time base, a write is ignored while
       ``CTRL.ENABLE`` is 1
   * - ``LANE_COUNT``
     - each counter counts its lane's event pulses one cycle after the
       pulse, so a read reflects the events up to two cycles before the
       access; n = 8 reads the lane's free-slot count

Register port
-------------

Handshake
~~~~~~~~~

The ``reg_clk`` side samples ``reg_req`` in every cycle. When it sees a new
request, it captures ``reg_we``, ``reg_addr`` and ``reg_wdata`` into its
command registers and raises ``request``. The ``clk`` side synchronizes
``request``, copies the command registers when it first sees it high, and
presents the access to the CSR block for one cycle. It then holds the read
data in a result register and raises ``done``. The ``reg_clk`` side
synchronizes ``done``, copies the result into ``reg_rdata``, raises
``reg_ack`` and lowers ``request`` in the same cycle. ``reg_ack`` falls at the
``reg_clk`` edge after the one that samples ``reg_req`` low. The ``clk`` side
lowers ``done`` once it sees ``request`` low, and the ``reg_clk`` side takes
no new request until it sees ``done`` low.

.. list-table::
   :header-rows: 1

   * - Step
     - Domain
     - Event
   * - 1
     - ``reg_clk``
     - ``reg_req`` sampled high
   * - 2
     - ``reg_clk``
     - command registers loaded, ``request`` rises
   * - 3
     - ``clk``
     - ``request`` seen after two flops, command copied
   * - 4
     - ``clk``
     - access performed, result register loaded, ``done`` rises
   * - 5
     - ``reg_clk``
     - ``done`` seen after two flops, ``reg_rdata`` loaded, ``reg_ack``
       rises, ``request`` falls
   * - 6
     - ``reg_clk``
     - ``reg_req`` sampled low, ``reg_ack`` falls at the next edge
   * - 7
     - ``clk``
     - ``request`` seen low, ``done`` falls

In simulation ``reg_ack`` rose 6 ``reg_clk`` cycles after the request on
average, and 11 at most after a core reset.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - ``request``
     - ``reg_clk`` flop
     - ``clk``
     - two-flop synchronizer (``u_request_sync``)
   * - ``command_write``, ``command_addr``, ``command_wdata``
     - ``reg_clk`` flops
     - ``clk`` flops ``access_*``
     - qualified, loaded when the synchronized ``request`` is first seen,
       held by the ``reg_clk`` side until ``done`` has been seen
   * - ``done``
     - ``clk`` flop
     - ``reg_clk``
     - two-flop synchronizer (``u_done_sync``)
   * - ``result``
     - ``clk`` flops
     - ``reg_rdata``
     - qualified, loaded when the synchronized ``done`` is seen, held by the
       ``clk`` side until the next access
   * - ``rst_n``
     - pin
     - ``clk``
     - reset synchronizer (``u_reset_sync``)
   * - ``reg_rst_n``
     - pin
     - ``reg_clk``
     - reset synchronizer (``u_reg_reset_sync``)

Every signal that crosses comes straight from a flop. The command registers
change only at the edge that raises ``request``, at least two ``clk`` cycles
before they are copied, and the result register changes only with ``done``
rising, at least two ``reg_clk`` cycles before it is copied.

Resets
------

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each reset pin is sampled by two flops of its own clock, and the second
flop's output is the synchronous reset of that domain. It asserts at the
second or third edge after the pin falls and releases at the second or
third edge after the pin rises. Flops with a reset take their reset value
at the next edge, so ``enq_ready``, ``rate_ready`` and ``rel_valid`` fall at
the third or fourth ``clk`` edge after ``rst_n`` falls, and ``reg_ack`` at
the third or fourth ``reg_clk`` edge after ``reg_rst_n`` falls.

Core reset alone
~~~~~~~~~~~~~~~~

The core reset clears the router, the merge, the time base, every register
and counter, and the ``clk`` half of the handshake (``done``, the access
strobe and the ``request`` synchronizer). The command copy and the result
register keep their values. A request that the ``reg_clk`` side holds
during the reset stays raised.

After the reset, the ``clk`` side ignores ``request`` for 15 cycles. A
``done`` that the reset cleared may already have been seen by the
``reg_clk`` side, which then acknowledges the request and lowers ``request``
within three ``reg_clk`` cycles and two ``clk`` cycles. The wait of 15
cycles after a reset of at least 8 cycles covers that time, so such a
request is not performed a second time. The outcomes are these.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - the core performed the access before its reset took effect and the
       ``reg_clk`` side saw ``done``
     - acknowledged with the result from before the reset, not performed
       again, and a write is then cleared by the reset
   * - the core performed the access but the reset cleared ``done`` before
       the ``reg_clk`` side saw it
     - performed again after the reset, acknowledged with that result, so
       a read returns a value after the reset and a write stays in effect
   * - the core had not taken the request
     - performed after the reset and acknowledged
   * - a request raised during the core reset
     - performed after the reset and acknowledged

``reg_ack`` never rises for a request that the core did not perform, and a
write is never in effect twice.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

The register-port reset clears ``request``, ``reg_ack`` and the ``done``
synchronizer. The command registers and ``reg_rdata`` keep their values. A
request that the core has already seen is completed by the core, which
raises ``done`` and lowers it again once it sees ``request`` low. The
``reg_clk`` side ignores that ``done``, because it takes no new request
while ``done`` is seen high, so the acknowledge is discarded.

After the reset, the port takes a request only once ``reg_req`` has been
low. ``reg_req`` is sampled during the reset too, and the samples of the
last four cycles of the synchronized reset count, so a request raised in the
first cycle after ``reg_rst_n`` rises is taken. A request held high through
those four cycles is ignored until ``reg_req`` falls.

A write that was interrupted by a register-port reset was performed at most
once and was not acknowledged. When the requester repeats it, it is
performed again, with these results.

.. list-table::
   :header-rows: 1

   * - Register
     - Result of the repeated write
   * - ``CTRL``, ``WINDOW``, ``K``
     - the same value as after one write
   * - ``TIME``
     - the time base is loaded again with the written value, so it restarts
       from that value at the repeated write, a backward load that makes the
       lanes set their send bases (interface, Time and the gap)
   * - ``BIST_CTRL``
     - if the first start was accepted and the march test is still
       running, the repeated start is refused and ``REFUSED`` is set beside
       ``BUSY``, otherwise the march test starts again

Both resets
~~~~~~~~~~~

Each domain behaves as it does alone. The ``reg_clk`` side waits for
``done`` to be seen low, which the core reset guarantees, and the ``clk``
side waits its 15 cycles, so neither order of release loses or repeats an
access.

Minimum lengths
~~~~~~~~~~~~~~~

Every flop around the lanes is cleared by one cycle of its synchronized
reset, and the handshake needs no more because of the wait after the core
reset. The minimum lengths of the interface specification (8 ``clk`` cycles
for ``rst_n`` and 4 ``reg_clk`` cycles for ``reg_rst_n``) are therefore
enough for these units. The four ``reg_clk`` cycles also fill the samples of
``reg_req`` that decide whether a request was held through the reset.
