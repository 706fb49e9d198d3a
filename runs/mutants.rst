Mutants after the closing sign-off
==================================

The closing sign-off of 79f1ae9 caught 25 of the 30 mutants drawn over all
modules, one short of the 26 needed. The RTL has not changed since, so the
draw stays the same, and each survivor was read in the flat mutated design
that the sign-off writes, to find the cell that it changes. Each was then
run against the testbench with that design built once with every mutant
switchable, which takes under a second a run. Four of the five survivors
over all modules are now caught, each by a directed case in an existing run.

Survivor 1: the bound of a move
-------------------------------

Survivor 1 sits in ``insert_bucket`` of lane 1, in the compare of the reach
limit ``P + 127 windows`` against the time of a chain that is moved or a slot
that is placed again (the stage-5 time, not the pacing time of an enqueue or
a rewrite). The mutated term is the equality of time bits 16 to 19 in the
log-depth compare, stuck at 0. It makes the group of bits 16 to 23 compare
as unequal, so whenever the two times agree in bits 16 to 33 the compare
ignores the bits below and calls the time within reach. At W = 4, bit 16 is
a whole turn of 128 windows. A far chain whose earliest window lies a few
windows beyond the reach, inside the same turn, then goes to the bucket of
its own window instead of the reach bucket. That bucket is only a few
windows ahead of the release pointer, so the chain is found again early,
judged far, and moved once more. It still leaves on time, which is why no
release check saw it, but the lane counts one reinsertion too many.

The lane chapter fixes the count. A segment enqueued with T between two and
three turns ahead goes to the reach bucket, is moved to the reach bucket
again when the pointer comes round, and moves to its own bucket on the next
turn: two reinsertions. The ``calendar`` run now ends with two such segments
in every lane, 64 windows apart, so that at least one of each lane's pair
meets the reach limit inside the same turn whatever the phase of the
pointer, and requires ``REINSERT`` to grow by exactly 4 in every lane.

.. list-table::
   :header-rows: 1

   * - Run of the ``calendar`` bench (mutated design, seed 1)
     - Lanes 0, 2, 3
     - Lane 1
   * - no mutant
     - ``REINSERT`` +4
     - ``REINSERT`` +4
   * - survivor 1
     - ``REINSERT`` +4
     - ``REINSERT`` +5, run fails

The new part adds about 6,400 cycles to the run. The eleven runs of the
sign-off's bench took 29.6 s together in the check below (calendar 2.0 s),
against the 40 s that the bench is allowed.

Survivor 2: the pending-gap file
--------------------------------

Survivor 2 compares entry 1 of lane 2's pending-gap file against a new
update's lane index with bit 5 of that index held at 0. Two cases follow.
An index with bit 5 set, updated twice while its first entry is entry 1,
keeps two current entries, and a lookup ORs their gaps. An update of such an
index marks entry 1 older when entry 1 belongs to the index with bit 5
clear, so that connection's enqueue misses its pending gap. The release time
does not show either, since the rewrite that follows puts the segment back
at the right T. What remains is the slot that the enqueue wrote at the wrong
T, which the rewrite leaves stale. The ``races`` run now builds both cases
in every lane, with the enqueue 12 cycles after the second update and gaps
of 1,000 and 1,900 cycles per 1,000 bytes, and requires ``STALE`` not to
grow over them, since an enqueue that takes the youngest pending gap is
rewritten in place. With the survivor on, lane 2's ``STALE`` grows by 2.
``make races-bad`` runs the same run on a copy of the RTL with the fault
written in, and must see it fail.

Survivor 28: the wrapped due search
-----------------------------------

The cell of survivor 28 decodes only bucket 26 (group 3, bucket 2 of the
group) in the part of lane 3's due search after the wrap past bucket 127,
and only while the search's last bucket is 27 to 31. The ``calendar`` run
now ends at W = 5 with time loaded to bucket 118. With ``rel_ready`` low,
each lane takes 12 unpaced segments in bucket 124 (more than its output and
the merge hold, so the engine keeps a chain and the pointer stays behind),
one in bucket 126 and one in bucket 26 of the next turn. ``rel_ready`` rises
in bucket 27. Once bucket 126 is drained, only the part of the search from
bucket 0 can find bucket 26. The segment there must leave within its late
bound counted from the rise; with the survivor on, lane 3's stays held and
the run fails. The wrapped-stall run written earlier on another branch
placed the rise one window from the end of group 3, with too little margin.

Survivor 4: the end of a wrapped sweep
--------------------------------------

The cell of survivor 4 decodes only bucket 55 in the part of lane 0's sweep
search after the wrap, when bucket 55 is the bound, that is the reach
bucket with the release pointer in bucket 56. The ``capacity`` run now ends
at W = 13 with time loaded so that C is in bucket 56, every lane full: 16
segments at 1 Mb/s beyond the reach, each rewritten while slots were free so
that bucket 55 also holds 16 stale slots, and 480 segments about 12 windows
on. Two unpaced updates a lane make two late rewrites and so two sweeps
inside the window. By the lane chapter the first sweep pops all 512
entries and the second the 494 left, so ``REINSERT`` must grow by exactly
988 and ``STALE`` by 16 in every lane. With the survivor on, lane 0 reads
958 and 0.

The run then moves time past the far segments in steps of 100 windows. A
single load of about 500 windows, tried first, left the far segments in the
reach bucket unreleased for as long as the run waited, with the pointer
settled on the new time. The interface chapter says only that held segments
keep their scheduled times across a load, so a segment made overdue by a
forward load may wait until the search comes round to its bucket, up to a
turn of 128 windows (about a million cycles at W = 13). This was seen with a
probe and not analysed further; it is listed here as an open question for
the interface chapter, not as a checked behaviour.

Checks
------

``signoff run signoff/pacer.toml --only design,bench,coverage,mutants`` was
run on each case's own branch before the pending row was removed. Each
showed both draws passing (26 of 30 and 16 of 20), with the one failing item
"nothing fails under the pending row pacer:mutants: remove the row". On
3420ae1, with the ``calendar`` case alone:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 147 s
   PASS  coverage     3 of 3 items passed, 158 s
   FAIL  mutants      2 of 3 items passed, 762 s
           fail pending/*: nothing fails under the pending row pacer:mutants: remove the row

The whole sign-off of a clean checkout of 0c705ce, with all four cases,
caught 29 of 30 over all modules (96.7%) and 16 of 20 in control logic
(80%), and ended SIGNOFF PASS (run record of the closing sign-off).

Survivors left
--------------

These are weaknesses of the testbench, not proved equivalent:

* 25 and 95 (control): in lane 0, two terms of the compare that stops the
  sweep at the reach limit (``earlier(reach_limit, sweep_next)``). With
  either on, a sweep goes past the reach only while it has popped fewer than
  512 entries. In the ``capacity`` case the first sweep reaches the limit
  at exactly 512 pops. The second reaches it after 494 and should then go
  on, yet ``REINSERT`` still reads 988 with survivor 25 on; why was not
  found.
* 101, 104 (control): the reset or clear of lane 2's sweep pending flag and
  sweep step count.
* 109 (control): the march's bucket-table read enable of lane 2 stuck at 1.
