Lane
====

A lane owns the connections whose number c satisfies c mod 4 = lane, at index
c div 4 (512 entries). It holds their flow state, their queued segments and a
calendar of 128 buckets, and it completes one operation every two cycles. The
operations are an enqueue, a rewrite for a rate update, a pop of a calendar
entry (which releases the segment, drops a stale slot or places the slot
again), a chain move, and a scrub. A sweep step is a pop taken from a bucket
that is not due.

Each lane has five macros. The single-port macros are read once and written
once per operation, on alternate cycles. The bucket table is read twice and
written once per operation.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_flow_state_0``, ``u_flow_state_1``
     - 256x64, 1RW
     - flow state of index i in macro i[8] at address i[7:0]
   * - ``u_descriptor_0``, ``u_descriptor_1``
     - 256x128, 1RW
     - descriptor slot s in macro s[8] at address s[7:0]
   * - ``u_bucket_table``
     - 128x64, 1R1W
     - one word per bucket

Reservation table
-----------------

Operations issue in even cycles, which are counted from reset. Stage k of an
operation falls in cycle issue + k. Every operation type uses each macro port
at the stage given here and at no other, so accesses to one macro stay in
issue order.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Flow state
     - Descriptor store
     - Bucket table
     - Other
   * - 0
     - even
     - read
     -
     - detach read
     - issue, pending-gap pop, slot claim of an enqueue
   * - 1
     - odd
     -
     - read
     -
     - pending-gap lookup, head fetch, free-list read
   * - 2
     - even
     -
     - merge
     -
     - pop decision, release push, duplicate check, frees
   * - 3
     - odd
     -
     -
     -
     - multiply
   * - 4
     - even
     -
     - merge
     -
     - scale and limit the span, scrub of a queued time
   * - 5
     - odd
     -
     -
     -
     - add the base, not earlier than now
   * - 6
     - even
     -
     - merge
     -
     - copy decision and slot, insertion bucket
   * - 7
     - odd
     - write
     -
     - read
     -
   * - 8
     - even
     -
     - write
     - write
     - occupancy set

The bucket table's read at stage 7 and write at stage 8 serve an insertion,
and for a scrub the bucket that the scrub visits (below).

In an even cycle the flow-state macros serve the read of the operation at
stage 0 and the descriptor macros the write of the operation at stage 8. In
an odd cycle the flow-state macros serve the write at stage 7 and the
descriptor macros the read at stage 1. "Merge" marks the cycles in which a
descriptor write by an older operation is merged into the operation's copy.

The descriptor store read at stage 1 serves the operation's own slot (the
queued slot of a rewrite or scrub, the tail of a chain move, or the free-list
head of an enqueue). A macro that the operation does not read in that cycle
serves the release engine's head fetch first and a free-list read second.
The bucket table's detach read belongs to the release engine and uses the read
port in even cycles, when no insertion read can fall.

Nine stages hold five operations. The multiply of gap by length takes stages 3
and 4, and the time T is ready at stage 6. Because operations are two cycles
apart, the data of stages 2p + 1 and 2p + 2 share one register, loaded in
issue cycles, and only the valid bits, tags and flow-state copy are kept for
every stage.

Hazards and forwarding
----------------------

An operation on index i is not issued while another operation on i is at
stage 2, 4 or 6, because those will write the flow-state entry after the new
operation has read it. The slot is given to another operation or to a scrub.
With this rule no flow-state forwarding is needed, and a later operation on
the same connection always sees the flow-state write, the pending-gap pop and
the slot write of an earlier one.

A rewrite, a scrub and a chain move read a descriptor slot at stage 1 and write
it at stage 8. Writes to the same slot by older operations fall at their
stages 2, 4 and 6, and each is merged into the operation's copy in that cycle.
The operation then changes only its own fields (generation and T, T, or the
next pointer). The release engine's head cache takes in every write to the
cached slot in the same way, also in the cycle in which a pop issues from it.

An insertion reads its bucket at stage 7 and writes it at stage 8, and
operations are two cycles apart, so every earlier insertion is already in the
table. A detach read in the cycle of an insertion into the same bucket takes
the word being written, and the bucket's occupancy bit is cleared.

Storage formats
---------------

.. list-table:: Flow-state word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - gap (mantissa 10:0, exponent 15:11, as in the interface specification)
   * - 49:16
     - send base, in 1/32 cycle
   * - 53:50
     - generation
   * - 54
     - queued
   * - 63:55
     - slot of the queued segment

.. list-table:: Descriptor slot word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - descriptor
   * - 72:64
     - next slot
   * - 76:73
     - generation
   * - 110:77
     - scheduled time T
   * - 119:111
     - index of the next slot's connection
   * - 127:120
     - unused, written 0

.. list-table:: Bucket word
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - head slot
   * - 17:9
     - tail slot
   * - 27:18
     - count
   * - 52:28
     - earliest window among the entries, as time bits 33:9
   * - 61:53
     - index of the head slot's connection
   * - 63:62
     - unused

The occupancy map (128 flops) is the valid bit of the bucket words. A word
whose bit is clear is never read for its contents, so a detach leaves the
table unchanged.

Calendar
--------

Time is in units of 1/32 cycle and wraps at 2^34. A window lasts 2^W cycles
(W from the ``WINDOW`` register, held to 4 to 16), and bucket b holds the
windows whose number is b mod 128. A window is named by the time at which it
starts. C is the current window and is due. A time T is due when its window
is not later than C.

The release pointer P is a full window. Every window before P has been
drained. P never passes C. When a search finds nothing due, P is set to C in
the next issue cycle, so while nothing is due it follows C. This holds only for
a search that reached C. That is a search over all 128 buckets, or one that
ended in the bucket of C or the bucket before it while C is fewer than 128
windows past P. The search of an issue cycle was bounded two cycles earlier,
so after a forward load of the ``TIME`` register it still ends at the old C.
P then stays where it is, and the next search covers the windows that the
load passed. The end of each search and whether it covered every bucket are
held from its issue cycle to the next for this check.

A forward load by many turns of 128 windows leaves P that many turns behind
C. Every bucket is then due, and each window that a search finds lies within
one turn after P, so taking found windows one at a time would move P forward
by at most a turn per chain. While C - P is two turns or more, a window taken
into P is therefore moved to the turn two before the turn of C, with its
bucket and every bit below the turn kept. C - P stays above one turn, so every
bucket stays due and no window is passed over, and P comes within two turns of
C with the first chain that it takes. A window found from a base older than
such a move is moved in the same way as it is taken.

P must never lag C by half the wrap, or it would compare as later than C.
While a stalled release port holds P back, P is raised in every cycle between
issue cycles in which time bits 33:31 of C minus those of P, modulo 8, are 3
or 4. Bits 33:31 of P are then set to those of C minus 2, and bits 30:0
are kept. A cycle of 128 windows is at most 2^28 units, so P keeps its
bucket, and C - P stays between 2^31 and 3 x 2^31 units, far more than 128
windows. Every bucket is due before and after the raise, so no search result
changes, and entries of the windows that P skips are found in their buckets
as before. A window that P takes from a search is raised in the same way, since
the search may have started from P before a raise. Because C - P stays below
3 x 2^31 units, a load of the ``TIME`` register that moves time forward by no
more than 2^31 units (2^26 cycles) keeps P within half the wrap. The
difference of bits 33:31 then stays below 5, and a larger one means that P is
ahead of C.

A backward load of ``TIME`` can leave C behind P. P is then set to C in the
next issue cycle, and a search whose bounds were taken while C was behind P
finds nothing, so that no window beyond C is taken from the map. Each entry
keeps its bucket. A chain whose bucket comes due before its earliest window is
moved, and a slot that is popped before its T is placed again, so nothing
leaves early.

Between issue cycles the release engine searches the occupancy map from
bucket P over the due windows P to min(C, P + 127). A second search covers
a sweep's range (Sweep, below). A range that passes bucket 127
is searched in two parts, from its first bucket to bucket 127 and from bucket
0 to its last, and the first part wins, so the map is not rotated. An
insertion that has read its bucket but not yet written it is searched as if
its bucket were occupied, and a bucket detached in the issue cycle before is
searched as empty. The bounds of a search are registered in the cycle before
it, so a search may start from an earlier position of P. The buckets between
the two positions are empty, so it finds the same bucket. A sweep that moves
back to an earlier position waits a cycle instead (Sweep). The reach of an
insertion (below) is never formed from a later P than the one that a search
starts from, so no bucket in a search range holds a window beyond the range.

When the engine's chain runs out, the first due bucket found is detached in
the next issue cycle. Its word is read at stage 0 of the operation in that
cycle. Its occupancy bit is cleared, and P (for a sweep, the sweep position)
moves to its window, in the cycle after, which keeps the window arithmetic
out of the issue decision. No search result is taken in that cycle, and the
reach is formed from the new P already. The chain is then private to the
engine, and new insertions into the same bucket start a new chain in the
table. The head slot is fetched at the next odd cycle, and each pop fetches
the next head in its own stage 1, so pops can issue back to back.

Pop
~~~

A pop takes the engine's head slot h. The index of h's connection travels
with every pointer to h (the next index of the slot before it, or the head
index of the bucket word), so the index is held in a register before h's
descriptor is read, and the issue decision waits for no macro. At stage 2 the
slot is:

* stale, unless the connection is queued, points at h and has h's
  generation. It is freed and counted.
* released, if it is live and T is due. The descriptor and T are pushed to
  the merge, the flow-state entry is written with queued clear and the send
  base set to T, and the slot is freed.
* placed again, if it is live and not due. It is inserted as below with its
  own T and counted as a reinsertion.

Insertion
~~~~~~~~~

Every insertion (an enqueue, a rewrite copy, a placement or a chain move)
pushes at the head of its bucket, and the slot written at stage 8 takes the
bucket's old head slot and head index as its next pointer and next index.
The bucket is that of the time

.. math::

   \min(\max(T, now + D), P + 127\ \text{windows})

with D = 8 cycles (256 units). The time is taken at stage 6 and the occupancy
bit is set at stage 8, 3 cycles later, so an insertion never lands in a window
that the release pointer has passed. The limit of P + 127 windows keeps an
insertion inside the calendar after a long release stall, when P lags C and
every bucket is due. It can never name the bucket of P, which is the one
being drained. The earliest field takes the window of T itself, not the
limited one.

Chain move
~~~~~~~~~~

A detached due chain whose earliest window is later than C has no entry that
is due. It is moved whole instead of popped: the tail slot is read at stage 1
and written at stage 8 with its next pointer and next index set to the target
bucket's head, and the target word gains the chain's head, its index, the
count and the earliest window. The
target is computed as for an insertion with T set to the earliest window, so
the chain goes to the bucket of its earliest window when that is within P +
127 windows, and to the farthest bucket otherwise. When that bucket comes due,
entries that are still not due are placed one by one. A segment beyond the
calendar's reach therefore costs one operation per chain every 128 windows.

The engine decides between a move and pops once, in the cycle after the
detach, and keeps the decision for the chain. A due chain held by a stalled
release port therefore stays due while its earliest window ages.

Sweep
~~~~~

A sweep starts when a rewrite had to be done in place for lack of a slot at
hand for its copy, or when no slot is free and an enqueue is waiting for one
(once per waiting enqueue). While it runs, the engine takes a bucket that is not due
from the sweep search whenever no due bucket is found, in window order from
C + 1 to P + 127. Each of its entries is popped as above, so stale slots are
freed and segments that a late rewrite made due are released. A segment
whose T lies in an earlier window than the swept bucket's, which a late
rewrite leaves, is placed at its T. One whose T lies in a later window,
beyond the reach among them, is placed back into the swept bucket, which
lies behind the sweep, and is placed at its T when that bucket comes due.
A sweep therefore pops each entry that it finds once, and 512 pops reach
every entry that the lane held when it started. A bucket that now + D has
reached is the exception: its later entries go to their own T. A sweep ends
after 512 pops or when the search finds nothing. A late rewrite during a
sweep makes another sweep follow, because its segment may sit in a bucket
already swept. While a sweep runs the release engine is served ahead of
enqueues and takes turns with rewrites (Arbitration), so a segment
rewritten late is released within two sweeps.

When a sweep starts or starts again, its position moves back to C + 1. The
search of the next issue cycle was bounded from the old position, and the
buckets between the two positions are not empty, so the sweep takes no
search result in that cycle. The result of the issue cycle after it has
been bounded from C + 1.

Operations
----------

Enqueue
~~~~~~~

The router's queue for the lane offers one descriptor, which is taken into a
holding register. The enqueue issues only when a slot can be given at once.
At stage 1 the pending-gap file is searched for the index. At stage 2 a
queued connection makes the enqueue a duplicate: it is counted, and its slot
returns to the recycle queue. Otherwise

.. math::

   T = \max(now, base + \min(g \times L, S)), \quad S = 5 \times 2^{30}

where g is the youngest pending gap of the index, or the stored gap when there
is none, and g x L is (2048 + m) x L shifted by e - 19 and truncated. The
flow-state entry gets g, the queued flag and the slot at stage 7. The slot is
written whole at stage 8 with the generation of the entry, and inserted.

Rewrite
~~~~~~~

A rewrite serves the oldest entry of the pending-gap file and removes it at
issue. The interlock above keeps every later operation on the connection from
reading the flow-state entry before the rewrite writes it, so the entry is
never lost to an enqueue. The gap used is the youngest pending gap of the
index, or the one removed when there is no younger. The flow-state entry gets
the new gap and the generation plus one.

If the connection is queued, its slot is read at stage 1 and T' is computed
from the slot's length as above. At stage 6:

* If T' is not earlier than the old T, the slot is written in place with the
  new generation and T'. It is placed again when its bucket comes due.
* If T' is earlier and a slot is free, the segment is copied into the new slot
  in the bucket of T', and the flow-state entry points at the copy. The old
  slot becomes stale.
* If T' is earlier and no slot is free, the slot is written in place, the
  rewrite is counted as late, and a sweep starts.

Scrub
~~~~~

A scrub visits the index after the last one scrubbed. A send base earlier than
now - S is raised to now - S, which changes no schedule. If the connection is
queued, its slot is read and a T that lies at most 3 x 2^30 units behind
now - S is raised in the same way, so a segment held by a long release stall
never looks later than now. A T may lie up to S plus a backward load of
``TIME`` ahead of now, which is more than half the wrap from now - S, so T is
not compared with now - S by sign. It is taken as behind only when T -
(now - S), modulo 2^34, is 13 x 2^30 or more: bits 33 and 32 set, and bit 31
or bit 30. Scrubs fill slots in which no other operation is ready, and a scrub
is forced ahead of every other operation once 65,280 cycles have passed
without one. A forced scrub still waits while an operation on its own
connection is in flight, which is three slots at most, so scrubs are at most
65,288 cycles apart. Every index is therefore visited at least every 2^25
cycles.

A scrub of index i also reads bucket i mod 128 at stage 7 and, if its
occupancy bit is set, writes it back at stage 8 with an earliest window that
lies at most 3 x 2^30 units behind the window of now - S raised to that
window, by the same compare as for T. An earliest window ahead of now, such as
that of a chain beyond the reach, is kept, so the chain is still moved whole
when its bucket comes due. The occupancy bit is not changed. The raised window
is still due, so the bucket is drained as before. Every bucket is visited at
least every 2^25 cycles (2^30 units), so its earliest window is never older
than now - S - 3 x 2^30 units, with a forward load of ``TIME``, and never ages
by half the wrap.

Releases 1.2 and earlier compare T and the earliest window with now - S by
sign (review row 27 of "Design review").

Arbitration
-----------

In each issue cycle the first ready of these is issued:

#. a forced scrub;
#. a rewrite, unless the last operation issued was a rewrite and other work
   is ready;
#. other work: the release engine (a pop or a chain move) while a sweep runs,
   and otherwise the release engine and an enqueue in turn, starting after
   the one issued last;
#. a rewrite;
#. a scrub.

Rewrites and other work therefore take turns while both are ready. A lane
then completes a rewrite at least every four cycles, which is the share of
one rate update a cycle spread over four lanes, so the pending-gap files do
not fill and the shared ``rate_ready`` stays high. Giving the three kinds an
equal turn held rewrites to one in six cycles, and in the power-virus run
``rate_ready`` then fell for all lanes whenever one file filled. A sweep
takes the other turns, so it never stops rate updates.

A pop is ready while the engine holds a head and ``rel_ready`` is high. A
chain move is ready while the engine holds a chain with no due entry. A
rewrite is ready while the pending-gap file is not empty. An enqueue is
ready while a descriptor is held and a slot can be given. Each is held back
by the interlock on its index. No slot stays idle while any operation is
ready.

Free slots
----------

Slots come first from a count of never-used slots, then from a recycle queue
of 8 slots in flops, then from a free list threaded through the next
pointers. Never-used slot n is slot {n[0], n[8:1]}, so new slots alternate
between the two descriptor macros. A recycled slot keeps its number and its
macro.

An enqueue claims its slot at issue. A rewrite copy claims at stage 6, ahead
of an enqueue in the same cycle. An enqueue is issued only when a slot is
left for it after a possible copy at stage 6. A copy takes only a never-used
or recycled slot.

A freed slot enters the recycle queue, or the head of the free list when the
queue is full, with its next pointer written at stage 8. A free-list slot is
taken by a read of its next pointer at stage 1: for an enqueue when no other
slot is left, or to refill the queue when it holds 5 slots or fewer and no
never-used slot is left. The list is never read while a push to it waits for
its descriptor write. A refill read is made only in a slot whose operation
frees no slot (a rewrite, a scrub, a chain move or none), so at most one slot
enters the queue in a cycle. Pushes need a full queue and reads a queue of 5
or fewer, so the two never overlap. A refill lands two cycles after its read,
when the queue holds at most 5 plus one freed slot, so it always finds room.

In the power-virus run every rewrite and pop reads the descriptor macros, so
refill reads find few free cycles. With a refill level of 3, a run of copies
emptied the recycle queue while the free list held over 300 slots, and each
such copy was done in place, counted late and started a sweep, during which
the lane took no enqueue for several hundred cycles. The level of 5 removed
every such late rewrite at simulator seeds 1 to 30 (run record of release
1.5, section Idle lane slots).

Rate path
---------

Every update that the router presents is taken, because the router holds
none. The reciprocal unit takes 7 cycles, and its result enters the
pending-gap file of 16 entries, where the lookup sees it in the cycle of the
write.

``rate_ready`` is registered. It is high in a cycle only if the updates in the
reciprocal unit and the file, with the one taken in the cycle before, number
11 or fewer. At most 13 are then inside the lane when it falls, which leaves
room in the file for 3 more from the router's registers. With 8 entries the
same rule left room for only 3 updates beyond those in the reciprocal unit,
and ``rate_ready`` fell about once in three cycles at one update a cycle.

An update accepted at the pacer's port in cycle t reaches the lane at t + 2
and the file at t + 9. An enqueue accepted at t + 12 reaches the lane no
earlier than t + 14 and searches the file no earlier than t + 16, so it uses
the new gap, either from the file or from the flow-state entry that the
rewrite wrote. The margin is 7 cycles.

Release output
--------------

A release pushes ``rel_valid`` for one cycle with ``rel_desc`` and
``rel_time`` (T) at stage 3. Pops issue only while ``rel_ready`` is high,
so at most one push follows the cycle in which ``rel_ready`` falls, inside
the merge's margin of 2. ``rel_desc`` and ``rel_time`` are taken from the
stage-3 copy of the slot word, which holds them while ``rel_valid`` is high.

Reset and march test
--------------------

After reset, and after a march test, the lane writes zero to all 512
flow-state entries, 256 cycles with both macros written in parallel. During
that time ``init_done`` is low, no operation issues, and the free-slot counts,
the occupancy map, the release engine and the scrub position are held clear.
The descriptor store and bucket table are not cleared.

A base of 0 can lie ahead of ``now`` after a march, and any base can after a
load of ``TIME`` that moves time back, or forward by more than 2^26 cycles in
all. After such a load (``rebase``) the next 512 scrubs set each send base
that lies beyond the start of the next window to now - S, where the
connection holds no segment. A release sets a base no later than that, so a
base that a release writes in the meantime is kept. After the clear that
follows a march, which leaves no segment, they set every base. ``init_done``
stays low until the scrubs have issued, and
a descriptor already held waits for them, since its enqueue would take the
old base. The scrubs fill the slots that rewrites and the release engine
leave, so they take 1,024 cycles in an idle lane.

``bist_start`` is accepted only while the lane is empty and the block is
disabled. The lane then stops issuing, waits until no operation is in
flight, and starts the march, which owns all five macros while it runs.
``bist_busy`` covers both the wait and the march.

Ports, events and status
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``now``
     - in
     - time, advancing by 32 every cycle
   * - ``rebase``
     - in
     - a one-cycle pulse after a load of ``TIME`` that moved time back, or
       forward so that the forward moves since the last such pulse pass
       2^26 cycles
   * - ``cfg_window``, ``cfg_k``
     - in
     - W and K; W changes only while the lane is empty
   * - ``enq_valid``, ``enq_desc``, ``enq_ready``
     - in, in, out
     - one descriptor from the router's queue, taken while both are high;
       ``enq_ready`` is low while a descriptor is held, during the clear and
       while a march is pending or running
   * - ``rate_valid``, ``rate_conn``, ``rate_value``, ``rate_ready``
     - in, in, in, out
     - one rate update, taken while both are high
   * - ``rel_valid``, ``rel_desc``, ``rel_time``, ``rel_ready``
     - out, out, out, in
     - release push and the merge's room
   * - ``init_done``
     - out
     - flow-state clear and the scrubs that set the send bases finished, and
       no march pending or running
   * - ``empty``
     - out
     - all 512 slots free, no descriptor held, no rate update inside the
       lane and no operation in flight other than a scrub
   * - ``free_slots``
     - out
     - slots free now
   * - ``events``
     - out
     - one-cycle pulses, below
   * - ``bist_start``, ``bist_busy``, ``bist_done``, ``bist_fail``
     - in, out, out, out
     - march test

.. list-table::
   :header-rows: 1

   * - Event
     - Pulses when
   * - ``operation``
     - any operation issues, scrubs and sweep steps included
   * - ``enqueued``
     - an enqueue is taken as a new segment (stage 2)
   * - ``duplicate``
     - an enqueue is discarded because the connection is queued (stage 2)
   * - ``stale``
     - a pop drops a stale slot (stage 2)
   * - ``released``
     - a pop releases a segment (stage 2)
   * - ``late_rewrite``
     - a rewrite is done in place for lack of a slot (stage 6)
   * - ``rewrite``
     - a rewrite writes the flow-state table (stage 7)
   * - ``reinsertion``
     - a slot or a chain is placed again (stage 8)

Checks
------

The RTL asserts that no macro port has two requesters in one cycle, that the
pending-gap file never overflows, that a bucket whose occupancy bit is set
has a nonzero count, that the free list is never pushed while one of its reads
is in flight, and that no march starts while the lane is enabled or holds
work.
