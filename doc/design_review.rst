Design review
=============

The plan of the block was reviewed before design work by reviewers who had
no part in it and worked concrete cases through it. The plan was corrected,
and rows 18 to 23 come from a second review of the corrected plan. Rows 28
to 31 come from a review of release 1.5's change to the router queues and
the slot allocator's refill, made from the specification and the change
before its layout. Rows 32 to 37 come from a review of release 1.6's change
to the send bases after a load of ``TIME`` and to the calendar sweep, made
in the same way, which ran scratch benches of one lane. Each row
gives the failing case, its severity, the fix, and what covers it: a
testbench run (selected with ``+test=NAME``), an RTL assertion, or a check of
the flow. The table records coverage, not results.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A rewrite whose old slot and the target bucket's tail lie in one
       descriptor macro needs two reads and a write there in one operation,
       which stalls about half of the rewrites and holds the block near 1.78
       operations a cycle.
     - serious
     - Slots are pushed at the head of a bucket. The tail serves only to move
       a whole chain.
     - ``workload``, assertion that no macro is accessed twice in a cycle
   * - 2
     - A release and a rewrite of one connection two operations apart both
       read the flow-state entry before either writes it, so the segment is
       released twice and the send base is lost.
     - serious
     - Every operation touches each macro at the same stage, and the release
       engine reads the next head descriptor one operation ahead.
     - ``races``, macro access assertion
   * - 3
     - With every slot of a lane held by slow connections, a rate rise waits
       milliseconds for a free slot and stops ``rate_ready`` for all lanes,
       and the budget leaves out the second operation of each update to a
       queued connection.
     - serious
     - A rate fall rewrites the slot in place and only a rise copies it.
       Without a free slot the rewrite is done in place and counted as late.
       The budget counts two operations for such an update.
     - ``capacity``, ``workload``
   * - 4
     - A release stall longer than 128 windows makes a release pointer held
       as a bucket number ambiguous, so due segments wait another revolution
       or new ones leave early.
     - serious
     - The release pointer is a full window number, and every release
       compares the slot's T with the time base and places a slot that is
       not due again.
     - ``calendar``
   * - 5
     - An insertion whose T falls in the last cycles of a window reaches the
       occupancy map after the release pointer has passed its bucket and
       waits a whole revolution.
     - serious
     - The bucket is computed from max(T, now + D), where D is the insertion
       latency.
     - ``calendar``
   * - 6
     - The rule of the cell count nearest 80,000 can pick three lanes, which
       hold 1,536 connections at 1.5 operations a cycle.
     - serious
     - ``LANES`` is 4 or 5. If four lanes exceed the size that sign-off fits,
       the lane's logic is reduced instead.
     - ``capacity``, the first synthesis
   * - 7
     - A single pending-gap register cannot hold updates to three connections
       of one lane in consecutive cycles, so an enqueue of the third accepted
       12 cycles later uses the old gap.
     - serious
     - A pending-gap file per lane (sixteen entries, see row 24), searched youngest first,
       with ``rate_ready`` falling before it can overflow.
     - ``races``, gap file overflow assertion
   * - 8
     - No split of the flow-state word keeps both a precise gap and an
       unambiguous base, an idle connection's base reads as future after
       half the wrap, and whole-cycle times pace 64-byte segments at 400 Gb/s
       at two thirds of the rate.
     - serious
     - A 16-bit gap with a 5-bit exponent, a 34-bit base in 1/32 cycle, rates
       clamped to 1 Mb/s and 400 Gb/s, and a scrub of old bases.
     - ``pacing``
   * - 9
     - The far leaf, about 425 um and nine stages from the northeast pin,
       takes 460 to 610 ps in RVT at the slow corner.
     - serious
     - SLVT or LVT buffers and gates in the clock tree only, with 100, 150
       and 110 ps for trunk, H-tree and leaves.
     - clock insertion and skew script
   * - 10
     - With ``rel_ready`` only sampled into a flop, the output registers
       cannot know in time whether the last transfer happened, so the port
       carries one descriptor a cycle at most.
     - serious
     - ``rel_ready`` drives the load enable of the output registers directly,
       within the 447 ps inside budget.
     - ``line_rate``, sign-off timing of the ``rel_`` ports
   * - 11
     - A column of four 42 um or two 84 um macros leaves about 2 um of the
       170 um core, and five lanes would need 210 um columns.
     - serious
     - Stacking is checked against the real core height before ``LANES`` is
       fixed, and lanes may span columns.
     - floorplan script's stacking fit check
   * - 12
     - With a bucket due only when its window ends, a connection with one
       segment in the pacer gets one segment a window, 4.2 Gb/s for 64-byte
       segments at W = 7.
     - serious
     - A bucket is due when its window begins, and the send base keeps the
       long-run rate exact.
     - ``pacing``
   * - 13
     - ``enq_ready`` and ``rate_ready`` stay high for the synchronizer's
       cycles after ``rst_n`` falls.
     - minor
     - A reset takes effect at its synchronized copy, and transfers accepted
       before then are cleared with the state behind the port.
     - ``resets``
   * - 14
     - A march test started during traffic destroys queued descriptors and
       blocks enqueue for about 10,000 cycles.
     - minor
     - A start is accepted only while the block is disabled and the lane is
       empty, and is otherwise refused with a status bit.
     - ``registers``
   * - 15
     - The kit's fakeram models OR each write into memory and drive X while
       the chip enable is low, and the register file's model has the wrong
       ports, so the flow-state clear and March C- fail.
     - minor
     - Behavioural models written from the Liberty and LEF pins, behind the
       wrappers.
     - ``registers`` (march test) on RTL and on the final netlist
   * - 16
     - Each queued segment beyond the calendar's reach costs a placement per
       revolution, so 1,024 slow connections at W = 4 take half of the spare
       operations.
     - minor
     - A far chain with no due entry moves as a whole, and the default W of
       8 is derived from the cost.
     - ``pacing``
   * - 17
     - One feed point per bump needs about 64% of M8 and M9 for power.
     - minor
     - Each bump feeds the M9 straps of its rail under its 16 um pad, with at
       least a quarter of M8 and M9 for each rail.
     - IR check
   * - 18
     - Moving a whole far chain to the next far bucket leaves segments in it
       up to 126 windows late.
     - serious
     - The chain moves to the bucket of its earliest window, and to the far
       bucket only when that window is beyond the reach.
     - ``pacing``
   * - 19
     - After a release stall, a slot placed again can return to the bucket
       being drained and block the lane.
     - serious
     - The reach is measured from the release pointer, and no slot is placed
       into the bucket being drained.
     - ``calendar``
   * - 20
     - Slots held until their old time make rate increases late, and can
       block enqueue for tens of milliseconds.
     - serious
     - When no slot is free, the lane sweeps the buckets that are not due,
       drops stale slots and places rewritten segments again.
     - ``capacity``
   * - 21
     - An older pending rate update can override the newer rate that an
       enqueue has already used.
     - serious
     - Each rewrite uses the youngest pending gap of its connection.
     - ``races``
   * - 22
     - A busy lane never scrubs its send bases.
     - serious
     - A scrub operation runs at least every 2^16 cycles, whatever the load.
     - ``pacing`` (a forced scrub in a lane kept busy for 66,250 cycles),
       the scrub unit bench (every index of a lane busy in every slot
       visited within 2^25 cycles, no send base past half the wrap)
   * - 23
     - The times of queued segments can wrap during a long release stall.
     - serious
     - The scrub follows a queued connection's slot pointer and raises the
       slot's T.
     - ``stall_wrap`` (failed on the frozen RTL, passes since the fix of row 25)
   * - 24
     - With eight pending-gap entries and ten updates in flight between the
       port and the file, and rewrites given one turn in three, one rate
       update a cycle into all four lanes held the shared ``rate_ready`` low
       about a third of the time and the power-virus run measured 1.957
       operations a cycle.
     - serious
     - Sixteen entries per lane, and rewrites take every other turn while
       other work is ready.
     - ``workload``, ``capacity``
   * - 25
     - The scrub raised queued times but not the release pointer or the
       buckets' earliest windows, so after a release stall of half the time
       wrap every chain compared as far and the lane moved chains in every
       slot, with 40 of 64 segments still held 2,000 cycles after the stall
       (found by ``stall_wrap``).
     - serious
     - The release pointer is raised to stay within 3 x 2^31 units of now,
       each scrub also raises the earliest window of one bucket, and the
       move-or-pop choice is taken once per chain.
     - ``stall_wrap``
   * - 26
     - A forward load of ``TIME`` by two windows or more, with a lane idle,
       sets P to the new C on a search that ended at the old C. Segments in
       the windows passed over, the reach bucket among them, wait until C
       comes round to their bucket, up to 128 windows (about 1 ms at
       W = 13).
     - serious
     - P follows C only after a search that reached C. When a backward load
       leaves C behind P, P drops to C, and a search bounded before it finds
       nothing. While P trails C by two turns or more, a window taken into P
       moves to the turn two before C's, so that P does not take one chain
       per turn to catch up.
     - ``stall_wrap`` (loads of ``TIME`` at W = 4, 13 and 16, failed on
       release 1.0)
   * - 27
     - The scrub compares a queued T with now - S modulo 2^34, so a T more
       than 2^33 - S units (about 1.0e8 cycles) ahead of now compares as
       older, is raised to now - S and is released at once. T may lie up to
       S ahead, so a 1 Mb/s connection with segments over about 12,000 bytes
       leaves early (a 16,383-byte segment due at 137,482,808 cycles left at
       2,601).
     - serious
     - The scrub takes a time as older than now - S only when their
       difference is 13 x 2^30 units or more, at stage 4 on both copies of T
       and at its visit of a bucket at stage 8, and forward loads of
       ``TIME`` within one scrub interval add up to 2^26 cycles at most.
       Fixed in release 1.3, an ECO on release 1.2's routed database.
     - ``stall_wrap`` (far-time cases: T just inside and past 2^33 - S
       ahead, exactly S ahead, behind the floor by up to 3 x 2^30 units, and
       a far chain at the scrub's bucket visit; they fail on release 1.2;
       T 12.75 x 2^30 units past the floor from a base ahead of now, and a
       scrub two operations behind the move of its own slot), mutants of the
       compare (``make compare-mutants``)
   * - 28
     - A copy takes only a never-used slot or one of the recycle queue of 8,
       and refill reads wait for a stage-1 operation that leaves the list
       head's macro free. With never-used slots gone, about 290 slots on the
       free list with their head in macro 0 and back-to-back rate rises on
       segments in macro 0, the ninth copy is late while ``FREE_SLOTS`` reads
       292. The interface promised the copy whenever the lane had a free
       slot. A refill level of 5 only delays the first late copy (copy 13
       against 10 at level 3 with random macros).
     - moderate
     - The interface, the lane's Sweep section and the plan state the
       condition as a slot at hand when the rewrite is processed, and that
       ``LATE`` can grow while ``FREE_SLOTS`` is not 0. The RTL is not
       changed.
     - the late bound of every run (2,200 operations); no directed case of
       a long run of copies with slots on the list (open)
   * - 29
     - Synthesis of the change gives 110,208 cells against about 110,000 that
       one sign-off level takes, and 65.6% starting utilization in the frozen
       core against 63%.
     - minor
     - Both figures are recorded against their limits, and the whole
       sign-off of release 1.5 shows whether the machine takes the block.
     - whole sign-off, ``make check-floorplan``
   * - 30
     - The testbench's full-lane case and its description gave twelve
       duplicates of lane 0, which a router queue of 16 takes without
       lowering ``enq_ready``.
     - minor
     - Twenty duplicates: the queue of 16, the one held by the lane and
       three more.
     - ``line_rate``
   * - 31
     - The specification's figures of idle slots mixed runs with and without
       the refill change, and other documents kept release 1.4's figures.
     - minor
     - The figures name their configuration, and the documents take release
       1.5's runs of ``make idle-slots``.
     - ``make idle-slots`` at seeds 1 to 30
   * - 32
     - The change first made a sweep take the reach bucket before C + 1. With
       506 far segments in the reach bucket, a segment rewritten later in
       place in window 57 and a late rewrite of a segment in window 61, at
       W = 13 with C in window 56, the sweep popped the reach bucket 506
       times, popped the segment of window 57 twice, ended on 512 pops and
       left the late segment to its old time, 36,926 cycles after its
       rewrite, against the late bound of 2,200 operations.
     - moderate
     - The sweep keeps the window order from C + 1, and puts an entry whose
       T lies in a later window back into the swept bucket, so that no entry
       is popped twice in one sweep (lane, Sweep).
     - ``make units`` (``pacer_sweep_tb``, the same input: the segment
       leaves 20 cycles after its rewrite), ``capacity``
   * - 33
     - The change first set every idle base after a load in its walk. A
       segment that left during the walk, before the walk reached its
       connection, had its base, the segment's T, overwritten by now - S, so
       the next segment left 448 cycles before T + g x L.
     - moderate
     - The walk sets only a base beyond the start of the next window, which
       no release writes; after a march, which leaves no segment, it sets
       every base.
     - ``make units`` (``pacer_walk_tb``), ``make units-bad``
       (``walk_every_base``)
   * - 34
     - A march start in the 1,025 cycles after a backward load is refused,
       since the lane is not ready, while the interface named only an
       enabled block or a lane that is not empty.
     - minor
     - The interface, the integration notes and the table of requests that
       meet name the lane's ``STATUS`` bit 3:0 among the conditions.
     - documents
   * - 35
     - The lane's Sweep section said that a sweep pops each entry once, which
       the first form of the change did not do, and that it waits two issue
       cycles after a start, where it waited three.
     - minor
     - The sweep takes the search result of the second issue cycle after a
       start, and the section states the rule for entries that it puts back.
     - ``capacity``, ``make units``
   * - 36
     - The documents gave the walk as 1,030 and as 1,024 cycles, left out the
       sum of smaller forward loads and the walk from the ready conditions of
       the enqueue and rate ports, and described a repeated write of
       ``TIME`` as a reload alone. The scrub's unit bench left the new
       ``rebase`` input unconnected.
     - minor
     - Each figure is given once, the conditions name the walk, the repeated
       write is a backward load, and the bench ties the input low.
     - ``make units``
   * - 37
     - The Sweep section said that the release engine is served ahead of
       rewrites during a sweep, where Arbitration gives them turns.
     - minor
     - The section follows Arbitration.
     - documents
