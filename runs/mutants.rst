Mutants after the closing sign-off
==================================

The closing sign-off of 79f1ae9 caught 25 of the 30 mutants drawn over all
modules, one short of the 26 needed. The RTL has not changed since, so the
draw stays the same, and each survivor was read in the flat mutated design
that the sign-off writes, to find the cell that it changes.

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

Check
-----

``signoff run signoff/pacer.toml --only design,bench,coverage,mutants`` on
3420ae1, before the pending row was removed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 147 s
   PASS  coverage     3 of 3 items passed, 158 s
   FAIL  mutants      2 of 3 items passed, 762 s
           fail pending/*: nothing fails under the pending row pacer:mutants: remove the row

Both draws then pass: 26 of 30 over all modules and 16 of 20 in control
logic. The row was removed in the next commit. The new part catches none of
the other survivors (each was run against the extended ``calendar`` run
alone).

Survivors left
--------------

These are weaknesses of the testbench, not proved equivalent:

* 2: in lane 2's pending-gap file, bit 5 of the lane index stuck at 0 in the
  compare that marks entry 1 as older when a later update of the same index
  arrives.
* 4: in lane 0's sweep search, bucket 8g + 7 left out of the part after the
  wrap when it is the bound, so that a wrapped sweep can skip the reach
  bucket.
* 25 and 95 (control): in lane 0, two terms of the compare that stops the
  sweep at the reach limit.
* 28: in lane 3's due search, group 3 (buckets 24 to 31) left out of the part
  after the wrap when the bound lies in it.
* 101, 104 (control): the reset or clear of lane 2's sweep pending flag and
  sweep step count.
* 109 (control): the march's bucket-table read enable of lane 2 stuck at 1.
