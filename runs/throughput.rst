Throughput figure and idle slots
================================

The power-virus run measured 1.9997 operations a cycle against the goal of
2.0 (da60369, seeds 1.9995 to 2.0002). Its counters were read one at a time
through the register port, about 100 cycles apart, and each was divided by
the cycles between its own two reads, so the figure resolved only about
3 x 10^-4 and could not tell an idle slot from the spacing of the reads.

Counter snapshot
----------------

The frozen RTL was changed in the CSR block alone (08d1f13, 46a64ae). A
write to ``SNAPSHOT`` copies every lane counter and a free-running 32-bit
core cycle count into shadow registers, which the port reads afterwards.
The ports and the other registers are unchanged.

Taken at one edge, the counts still did not match the operations issued,
because a lane raises each event at the stage that decides it: an enqueue,
release or stale drop at stage 2, a late rewrite at 6, a rewrite at 7 and a
placement at 8, against the issue for ``OPERATIONS``. A snapshot at one edge
missed the operations in flight, and on seeds 1 to 3 the window's counts
fell 1 to 3 short of the operations that the lanes issued. The shadow
register of each counter is therefore loaded as many cycles after the
capture edge as its event's stage, from an eight-flop line of the write.
Every count of a snapshot then ends with the operations issued in the same
cycle. On seeds 1 to 8, in windows with and without idle slots, each lane's
counted operations equal those that the probe below saw issued.
``make idle-slots-bad`` builds the bench on a copy of the RTL with every
counter taken at the capture edge (``tests/cases/snapshot_one_edge.patch``),
and the probe finds lanes 1 to 3 one operation short (5,461 counted of 5,462
issued), which reads 1.9997 in a window without an idle slot.

The lanes issue in the same cycles, so the bench takes the end snapshot
again until the window has an even number of cycles. The window then holds
exactly half as many slots of each lane, and a window with no idle slot
reads exactly 2.0.

Synthesis of 46a64ae against the last netlist before the change (the
synthesized netlist of the frozen layout, RTL da60369):

.. list-table::
   :header-rows: 1

   * - Figure
     - da60369
     - 46a64ae
   * - cells
     - 99,536
     - 102,722 (+3,186)
   * - registers
     - 21,296
     - 22,392 (+1,096)
   * - cell area
     - not read
     - 14,507 um2
   * - clock by synthesis's estimate
     -
     - met with 3 ps to spare, latest path in a lane's release engine

The 1,096 registers are 32 x 32 shadow counters, the shadow cycle count,
the cycle counter and the eight-flop line. The lane counters could not be
shared, since they keep counting while the port reads the snapshot. The die
was fixed at RTL freeze for 99,067 cells, so the added 3.2% of cells must be
placed in the same outline.

Idle slots
----------

A probe of the lanes' issue logic, router queues and pipeline tags
(``make idle-slots``, outside the sign-off bench) listed every slot of the
window that issued no counted operation. With the workload of da60369 these
were the idle slots of seeds 2 to 4:

.. list-table::
   :header-rows: 1

   * - Seed
     - Lane
     - Cycle
     - Work the lane held
     - Router queues, lanes 0 to 3
   * - 2
     - 1
     - 5438
     - rewrite of index 10 behind an enqueue of 10, pop of 54 behind a
       rewrite of 54
     - 0 0 6 1, ``enq_ready`` low
   * - 2
     - 1
     - 8096
     - updates still in the reciprocal unit, pop of 39 behind a rewrite of 39
     - 6 0 0 0, ``enq_ready`` low
   * - 3
     - 3
     - 3156
     - updates in the reciprocal unit, pop of 4 behind a rewrite of 4
     - 6 0 0 0, ``enq_ready`` low
   * - 3
     - 1
     - 3440
     - rewrite of 10 behind a rewrite of 10, pop of 22 behind an enqueue of 22
     - 6 0 0 0, ``enq_ready`` low
   * - 3
     - 3
     - 4882
     - updates in the reciprocal unit, pop of 30 behind an enqueue of 30
     - 6 0 0 0, ``enq_ready`` low
   * - 4
     - 0
     - 3800
     - rewrite and pop of 21, both behind a rewrite of 21
     - 0 6 6 1, ``enq_ready`` low

In every idle slot the lane held work, but each operation was kept back by
the interlock on a connection with an operation at stage 2, 4 or 6, and the
lane's router queue was empty. The arbitration issued every operation that
was ready, as the specification states, so no slot was left idle with an
operation ready. The queue was empty because another lane's queue held six
descriptors, and ``enq_ready`` is the AND of every lane's room
(``pacer_router``), so that lane's backlog stopped enqueues for all four.
This is the ingress behaviour of the plan. It is reported here as the
design's share of the idle slots, and the RTL was not changed for it.

The workload's share was in its rate updates. A target had to have no slot
due within 100 cycles, but the bench kept every time that a connection's
segment had held since its enqueue, stale copies included, so after a copy
most connections never qualified, and 9,919 updates of the first seed's run
fell back to a connection drawn at random. Those updates met pops and
enqueues of their own connections. A target now only needs no slot due in
the 256 cycles before or the 100 after the update, since a copy whose time
has passed has left.

Three changes to the workload were tried, at the ports only:

.. list-table::
   :header-rows: 1

   * - Workload
     - Idle slots in the window, seeds 1 to 16
     - Seeds with none
   * - da60369
     - 0 2 3 1 0 2 1 0 1 0 2 0 0 0 3 0 (15)
     - 8
   * - fillers limited to 4 to 20 in flight a lane, new enqueue on release
     - 1 to 13 a seed on seeds 1 to 8
     - 0
   * - enqueues of each lane paced at 0.2 to 0.33 a cycle, with the kept
       rate targets
     - 10 to 15, and one seed at 466 (0.25 a cycle)
     - 7 to 9
   * - rate targets by the times near the update (kept)
     - 0 5 2 0 0 0 1 0 0 0 1 2 0 0 0 0 (11)
     - 10

Seeds 1 to 30 of the kept workload left 0 to 9 idle slots (figures 1.9991 to
2.0000), 14 of them none. The first seed, which the sign-off bench runs,
has none and measures 2.0000 (21,848 operations in 10,924 cycles).
Feeding the lane with the shortest router queue first, read inside the
design, left no idle slot on seeds 1 to 8, but the sign-off bench may not
reach inside the design and the ports do not show a lane's backlog.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - da60369
     - 759ec71
   * - ``ops_per_cycle``, first seed
     - 1.9997
     - 2.0000
   * - resolution
     - about 3 x 10^-4
     - exact (one operation in 21,848)
   * - window
     - 1,839 to 14,549 ns
     - 1,879 to 12,319 ns (10,924 cycles)
   * - whole run
     - 18,833 cycles
     - 17,977 cycles

``signoff run signoff/pacer.toml --only lock,design,bench`` on 759ec71
passed design and bench (bench_ops_per_cycle = 2), and a run with
``--only bench,goals`` passed the throughput goal, with the die-area goal
unread because no layout was built. Every run of ``make bench`` passed, and
``make xcheck`` passed for resets and registers.

Not run: coverage, mutants, gate-level simulation of the new registers, the
layout and equivalence. The other seeds' idle slots remain, listed in the
open items.
