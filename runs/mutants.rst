Mutants on other draws
======================

The ECO after release 1.0 was held to the same bars on the same four draws
with its patched sources and testbench. Its figures and its one new
survivor are in the ECO record, section Mutant bars.

The draw of sign-off's mutants check depends on its seed. The closing
sign-off's default draw was caught at 29 of 30 and 16 of 20, but the draws of
``--seed 1``, ``2`` and ``3``, run with ``signoff run signoff/pacer.toml
--only mutants --seed N`` on commit 7099454, showed the testbench weaker in
general. The release bars are 85% over all modules and 70% in control logic.

The testbench was strengthened by checks that catch a class of faults,
written from the specification:

* The reference model forms each gap bit for bit as the plan's reciprocal
  chapter gives it, in place of K / R within 2^-10, and the ``pacing`` run
  holds 320 first segments after reset, due 400,000 cycles on, to their
  exact windows. An error of one bit in the gap, the pending-gap data or the
  send-time product then moves a release by more than a window.
* Handles are spread over all 39 bits, so every descriptor bit takes both
  values through the router and the store.
* ``merge`` orders heads and seconds of every pair of lanes on ties and on T
  one or two units apart. ``resets`` and ``registers`` access the register
  port right after each reset. ``line_rate`` fills a lane to its last free
  slot, and ``races`` updates connections that use every entry of a lane's
  pending-gap file.
* ``calendar``, ``stall_wrap`` and ``boundaries`` place due segments in every
  part of the wrapped due search, cross time bits 11 to 33 with a rewrite,
  and move time so that a queued T is raised by the scrub at the limit.
* ``capacity`` runs sweeps with the release pointer 126 windows behind, with
  a bucket-table write in the cycle that the sweep takes the bucket, after a
  march test and across a core reset.
* ``registers`` runs three march tests on faulty cells that a stuck-at cell
  does not stand for (shorts inside a word, coupling between words,
  transition faults, a slow write, a read that inverts the cell), through
  new fault kinds of the macro models, and holds the march to its length.

.. list-table::
   :header-rows: 1

   * - Draw
     - Over all modules, 7099454 (sign-off)
     - Over all modules, 016a77d
     - Control logic, 7099454 (sign-off)
     - Control logic, 016a77d
   * - default
     - 29 of 30
     - 30 of 30
     - 16 of 20
     - 19 of 20
   * - seed 1
     - 18 of 30 (60%)
     - 27 of 30 (90%)
     - 18 of 20
     - 19 of 20
   * - seed 2
     - 21 of 30 (70%)
     - 26 of 30 (87%)
     - 16 of 20
     - 18 of 20
   * - seed 3
     - 24 of 30 (80%)
     - 30 of 30
     - 13 of 20 (65%)
     - 18 of 20

The figures of 016a77d come from the project's own fast loop: the flat
mutated design that sign-off writes for each draw, compiled once with the
testbench and every mutant switchable, each survivor of the earlier run
then run through all eleven runs (the same plusargs and seed as sign-off).
Mutants that the earlier run had caught were not run again, and the
testbench of 016a77d is the one of the release. The default draw's figures
are confirmed by the mutants check of CI on 9b6a4a7 (30 of 30, 19 of 20,
survivor 104 alone). Sign-off's own run of seed 1 on the release testbench
(``--only mutants --seed 1``, 834 s at three cores) gave the same verdicts
as the fast loop::

   PASS  mutants      2 of 2 items passed, 834 s
   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   survivors 13, 24, 28 (all) and 96 (control)

Sign-off's runs of seeds 2 and 3 on the release testbench (``--seed 2``,
585 s, and ``--seed 3``, 460 s, six cores each) gave the fast loop's
verdicts too::

   seed 2  all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
           control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
           survivors 1, 3, 22, 30 (all) and 98, 100 (control)
   seed 3  all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
           control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
           survivors 95 and 101 (control)


Survivors
---------

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Change
     - Reason
   * - default
     - 104 (control)
     - lane 2, ``sweep_steps`` not reset
     - equivalent: it is read only while ``sweep_active`` is set, and every
       rise of ``sweep_active`` writes it to 0 in the same edge
   * - seed 1
     - 24
     - lane 1, ``sweep_ahead``, equality of bit 7 stuck at 1
     - equivalent: every window value has bits 8:0 at 0 (W is at least 4),
       so that equality is always 1
   * - seed 1
     - 28
     - lane 1, ``stale_4``, a term of bit 8 stuck at 1
     - not reached: the scrub misses a raise only when T has passed now - S
       by less than 512 units, and the next scrub raises it. It shows only
       when time moves by more than 2^33 - S - 511 units between two scrubs
       of one connection, next to the design's own limit of 2^33 - S
   * - seed 1
     - 13
     - ``u_regport.done``, reset condition stuck at 0
     - equivalent at the ports: ``done`` still falls in the reset, one cycle
       later, with ``request_seen``. An access performed in the reset's
       first cycle is then acknowledged at once with the value from before
       the reset, which is the outcome "performed before the reset takes
       effect" that the interface chapter allows
   * - seed 1
     - 96 (control)
     - lane 2, ``pipeline_busy``, a stage valid stuck at 0
     - equivalent at the ports: it can only start a march one cycle early,
       when a scrub sits alone at stage 5, and that scrub is dropped at the
       same edge either way; only BUSY and DONE move by one core cycle
   * - seed 2
     - 1
     - lane 3, ``fresh_none``, bit 2 of the fresh-slot count stuck at 0
     - equivalent: the fresh-slot count never exceeds 512, and the
       mutated compare differs only at 516
   * - seed 2
     - 3
     - lane 2, ``insert_floor`` bit 5 stuck at 0
     - equivalent: the fraction bits of a time are 0, so the floor moves by
       32 units inside one 64-unit block, in one window, and every compare
       that uses it names the same bucket
   * - seed 2
     - 22
     - lane 0, ``reach_limit`` bit 5 inverted in an equality
     - equivalent: bits 5 and below of both operands are 0, and that
       equality only passes on borrows of bits 0 to 4, which are 0
   * - seed 2
     - 30
     - lane 1, ``bucket_6``, reach against floor, bit 9
     - not reached: it acts only at W = 4 with C exactly P + 127 windows, on
       a placement whose time lies in the last 8 cycles of a window, and
       then changes only the order against other due segments
   * - seed 2
     - 98 (control)
     - lane 0, ``list_ready``, ``!enqueue_read_due`` stuck at 1
     - equivalent: that signal is high only in the non-issue cycle after an
       enqueue takes a list slot, when no refill can start, and in the next
       issue cycle ``read_in_flight`` holds ``list_ready`` low anyway
   * - seed 2
     - 100 (control)
     - lane 1, ``due_2``, equality of ``next_window`` bit 9 stuck at 0
     - equivalent: at W of 5 and more bit 9 of a window value is 0, and at
       W = 4 bits 8:0 are 0, so no borrow reaches it
   * - seed 3
     - 95 (control)
     - lane 3, ``enq_ready``, ``lane_run`` stuck at 1
     - equivalent at the ports: ``lane_run`` is low only in reset, in the
       flow-state clear and in a march, and the lane's router queue is empty
       in all three
   * - seed 3
     - 101 (control)
     - ``u_regport.reg_rdata``, load condition inverted
     - equivalent at the ports: ``result`` never changes while ``reg_ack``
       is high, so ``reg_rdata`` differs only while ``reg_ack`` is low,
       where the interface chapter gives it no meaning

The equivalences above were reasoned from the RTL and the mutated design,
and those of the register port, the slot list and the lane control were
backed by probes inside the RTL over all eleven runs (not committed); none
was proved by a tool.

Faults found on the way
-----------------------

Two design faults showed in cases written for this work. They are not fixed
in release 1.0 and the cases that show them are kept out of the runs:

* A scrub releases a segment scheduled far ahead. The scrub compares T with
  now - S modulo 2^34, so a T more than 2^33 - S units (about 1.0e8 cycles)
  ahead of now compares as older and is raised to now - S, after which the
  pop releases it. T can lie up to S (1.68e8 cycles) ahead, so a 1 Mb/s
  connection with segments of more than about 12,000 bytes is affected. At
  W = 4, a 16,383-byte segment enqueued at time 572 cycles with T =
  137,482,808 left at time 2,601.
* A forward load of ``TIME`` can leave held segments waiting up to a turn
  of the calendar. This is the subject of the ECO after release 1.0.

The testbench's runs took 56 s together in sign-off's bench check on a
loaded machine (the check notes that over 40 s slows gate simulation and
mutants), against 38 s before these cases. Sign-off judged the bench all
the same, but the runs are above the time that the bench should take.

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

Proofs on release 1.6's default draw
====================================

Sign-off's default draw on the head after release 1.5, whose RTL is release
1.6's, leaves two control mutants alive in lane 2's release engine, both in
the reset branch of its main register block. Mutant 106 is survivor 104 of
the default draw in the table above (release 1.5's 106) under a new number.
Mutant 103 is new to the default draw. Survivor 101 of the closing
sign-off's draw (section Survivors left) sat on the same reset.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the lane cannot see it
   * - 103 (control)
     - ``sweep_pending`` set, not cleared, by reset or clear
     - The flag is cleared in the first issue cycle after the reset or
       clear. Only a clear that ends before a cycle between issue cycles
       lets it copy a stale position into ``sweep_next``, and no sweep runs
       then. A sweep's start writes the position again, and the sweep takes
       no search result until two issue cycles later, when the bounds come
       from the new position. The lane reads the position only for the pop
       of a sweep chain.
   * - 106 (control)
     - ``sweep_steps`` loses its reset, and in reset follows its update of
       an issue cycle
     - The count is read only while ``sweep_active`` is set, and every rise
       of ``sweep_active`` writes it to 0 in the same edge.

Both are now proved, not only argued. ``make mutant-proofs`` runs a
k-induction of depth 6 on the release engine of ``rtl/`` beside each mutant,
with the outputs compared as the lane reads them and the lane's alternating
issue cycle as the only assumption (Testbench, section Proofs of two
mutants). Its run on 8d76fd0 with the proof's files took 30.5 s and ended::

   mutant_103: Elapsed clock time [H:MM:SS (secs)]: 0:00:15 (15)
   mutant_103: successful proof by k-induction.
   mutant_103: DONE (PASS, rc=0)
   mutant_103: pass
   mutant_106: Elapsed clock time [H:MM:SS (secs)]: 0:00:14 (14)
   mutant_106: successful proof by k-induction.
   mutant_106: DONE (PASS, rc=0)
   mutant_106: pass

For 103 both the gating and the settle wait matter. ``make
mutant-proofs-bad`` (16.5 s) found counterexamples for it at the outputs, once with the settle wait removed
from both copies and once with every output compared in every cycle::

   settle_103: failed assertion release_engine_miter.output_bt_read at release_engine_miter.sv:136.5-136.65 step 4
   ungated_103: failed assertion release_engine_miter.output_sweep_after_bucket at release_engine_miter.sv:161.5-161.98 step 2

The engine's sums are 34 bits wide. The same two proofs run by hand with z3
in place of Yices also ended in a successful proof by k-induction, in 437 s
for 103 and 41 s for 106. Sign-off still counts both mutants as survivors,
since its own proof did not show them equal. The proofs are outside CI.

Draws at seeds 1 and 2 on release 1.6
=====================================

Sign-off's mutants check was run on release 1.6's RTL at two further seeds,
with ``signoff run signoff/pacer.toml --only mutants --seed 1`` and
``--seed 2``. Seed 1 caught 27 of 30 over all modules and 17 of 20 in
control logic, and seed 2 caught 26 of 30 and 18 of 20, so both are above
the bars of 85% and 70%. Seed 2 also set aside control mutant 103 by rule.
Each survivor was found as a cell in the flat mutated design that the
check writes, and read against the RTL and the interface chapter. Nine of
the twelve match a survivor listed earlier in this record on the same line
with the same change, and the reasons given there still hold on this RTL.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Change
     - Finding
   * - seed 1
     - 13
     - ``u_regport.done``, reset condition stuck at 0
     - equivalent (reasoned). Seed 1's survivor 13 above: the outcome is one
       that the interface chapter allows, not the same trace
   * - seed 1
     - 23
     - lane 0, ``plan_2``, the scrub's ``earlier(flow_2.base,
       base_floor)``, the borrow of bit 23 stuck at 0
     - gap: the scrub does not raise a base while ``now - S`` lies in the
       upper half of the base's 2^24-unit block. After a core reset (bases
       0) load ``TIME`` to 168,054,304 cycles, let the idle lanes scrub,
       load ``TIME`` to 0, and send a lane 0 segment of 1,000 bytes whose
       g x L is 2^20 units. It must leave at once (T = ``now``). With the
       mutant its T is 2^20 units (32,768 cycles)
   * - seed 1
     - 25
     - lane 1, ``sweep_ahead``, equality of bit 7 stuck at 1 in one term
     - equivalent (reasoned). Seed 1's survivor 24 above: both operands
       are window values with bits 8:0 at 0
   * - seed 1
     - 91 (control)
     - lane 2, ``ds_addr``, the fetch's macro compare stuck at 1
     - gap: a list refill in the same cycle as a head fetch from the other
       descriptor macro reads the refill at the fetch's address, and the
       free list then hands out a wrong slot. Use every fresh slot of lane 2,
       free enough slots to fill the recycle queue and put some on the list,
       then let a chain be detached while no enqueue is issued and the queue
       is at its refill level. Check that every later segment leaves exactly
       once and that the lane's free count returns to 512
   * - seed 1
     - 96 (control)
     - lane 2, ``pipeline_busy``, ``stage_valid[5]`` stuck at 0
     - equivalent (reasoned). Seed 1's survivor 96 above: the march can
       start one cycle early, a test still takes at most 12,000 cycles, and
       the scrub at stage 5 is dropped at the same edge either way
   * - seed 1
     - 97 (control)
     - lane 2, ``rebase_all``, ``rebase_left == '0`` stuck at 0
     - killed on the head after release 1.6 by case f of ``registers``: on a
       copy of the RTL with the change in lane 2 alone, the second segment
       of case f leaves 4,500 cycles before its T (BENCH FAIL), and the
       design passes
   * - seed 2
     - 0
     - lane 0, ``sweep_room``, equality of bit 17 stuck at 0 in
       ``earlier(reach_limit, sweep_next)``
     - gap: at W of 11 or less, after a sweep takes the reach bucket its
       position lies one window past the reach, and where both lie in one
       2^17-unit block the mutant still finds room, so the sweep goes round
       again until 512 pops. Run the ``capacity`` case's two sweeps at
       W = 8 with the reach window not the last of its 2^17-unit block, and
       require ``REINSERT`` and ``STALE`` to grow by exactly the counts of
       the lane chapter. At W = 13, as the case runs now, bits 16:0 are 0 and
       the term cannot act. This is the compare of survivors 25 and 95 of
       the closing sign-off's draw (Survivors left)
   * - seed 2
     - 1
     - lane 3, ``fresh_none``, bit 2 of the fresh-slot count stuck at 0
     - equivalent (reasoned). Seed 2's survivor 1 above
   * - seed 2
     - 3
     - lane 2, ``insert_floor`` bit 5 stuck at 0
     - equivalent (reasoned). Seed 2's survivor 3 above. A T can carry
       fraction bits, but a T between the floor less 32 units and the floor
       lies in the floor's window, so it goes to ``floor_bucket`` either
       way, and the reach compares give the same bucket too
   * - seed 2
     - 22
     - lane 0, ``reach_limit`` bit 5 inverted in an equality
     - equivalent (reasoned). Seed 2's survivor 22 above
   * - seed 2
     - 99 (control)
     - lane 0, ``list_ready``, ``!enqueue_read_due`` stuck at 1
     - equivalent (reasoned). Seed 2's survivor 98 above. In that cycle the
       enqueue at stage 1 reads the list head's macro, which also blocks the
       refill
   * - seed 2
     - 101 (control)
     - lane 1, ``due_2``, equality of ``next_window`` bit 9 stuck at 0
     - equivalent (reasoned). Seed 2's survivor 100 above

The equivalences rest on reasoning alone. None was simulated or proved by
a tool on this draw.

The gap of mutant 23 was simulated with a scratch test of the steps above
(not committed). The testbench was run on a copy of the RTL and on a copy
with the change written into lane 0 alone. The unchanged RTL released the
segment at cycle 4,137, as the Pacing section of the interface chapter
gives. With the mutant, the segment was still held after 2,000 cycles of
draining. Both runs failed, however, because the reference model does not
raise a send base in a scrub. It kept the base at 0 and expected T at
32,765 cycles, so it flagged the correct release as early::

   unchanged  ERROR: ... connection 20 handle 5074df2a62 left at time 4137..4169,
              before the window (32512) of its earliest T 32765
   mutant     ERROR: ... 1 segments still held after 2000 cycles of draining

Before this case can go into a run, the model must raise each base that is
more than S behind ``now`` when the lane scrubs it. The gaps of mutants 91
and 0 rest on reasoning alone. Neither has been run.

The draw at seed 3 (``--only mutants --seed 3 -j 4``, 642 s) caught 30 of
30 over all modules and 17 of 20 in control logic. Its survivors are 95
(lane 3's ``enq_ready`` with ``lane_run`` stuck at 1) and 100 (the load
condition of ``u_regport.reg_rdata`` inverted), the changes of seed 3's
survivors 95 and 101 above, whose reasoned equivalences still hold on this
RTL as read here, and 110 (``u_merge.moved`` stuck at 1 as the condition
of ``pair_second``), the merge's pair buffer that release 1.5's draw at
seed 3 also left alive and that no case kills.

On the head after release 1.6, sign-off's source checks (``--only
lock,design,bench,coverage,mutants``) with case f passed: the eleven runs
in 21.4 s of simulation, coverage 99.858% of lines and 99.824% of branches,
and the default draw 29 of 30 and 18 of 20 with survivors 6, 103 and 106.


Draws at seeds 1 to 3 on release 1.7
=====================================

Sign-off's mutants check was run on release 1.7's RTL and testbench at
seeds 1, 2 and 3 (``signoff run signoff/pacer.toml --only mutants --seed N
-j 4``, 728 s, 809 s and 748 s, beside the release run and CI):

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - seed 1
     - 27 of 30
     - 18 of 20
     - 13, 23, 25; control 91, 96
   * - seed 2
     - 26 of 30
     - 18 of 20 (103 set aside by rule and redrawn)
     - 0, 1, 3, 22; control 99, 101
   * - seed 3
     - 30 of 30
     - 17 of 20
     - control 95, 100, 110

Each survivor has the line and change of the survivor with the same number
in the draws on release 1.6 above, and seed 1's 97 is killed, by case f of
``registers``. Of these survivors only survivor 3 of seed 2 changes a
signal that the mended keep reads: it holds bit 5 of ``insert_floor`` at
0, which the sweep's keep now compares
with the start of the swept bucket's window. That start has bits 8:0 at 0
at every W, and clearing bit 5 moves the floor by at most 32 units inside
its own window, so the compare gives the same answer and the reasoned
equivalence stands. The gaps 23, 91, 0 and 110 still have no case. The
default draw of the record run scored 29 of 30 and 18 of 20 with the
survivors 6, 103 and 106, and ``make mutant-proofs`` passed on the
release's RTL, whose release engine did not change.
