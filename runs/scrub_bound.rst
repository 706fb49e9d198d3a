Scrub visit bound of a busy lane
================================

Review row 22 stood open in the pending list because no run showed a send
base surviving in a lane kept busy past half the time wrap. The
specification promises a scrub of every connection at least every 2^25
cycles, and the top-level bench, at about 10,000 cycles a second, showed
only a single forced scrub in ``pacing``.

The scrub pointer and its timer sit inside ``pacer_lane``, so the new bench
drives one whole lane on the macro models (``tests/units/pacer_scrub_tb.sv``,
run by ``make units``). The simulator runs it at about a million cycles a
second on one thread, which covers 2^25 + 2^17 cycles in 29 to 38 s. Time
starts 2^25 cycles short of half the wrap, so each base of 0 wraps unless its
first scrub comes within the bound. Enqueues, releases and rate updates fill
every slot, and rate updates aimed at the next scrub's connection make the
interlock hold forced scrubs back. The bench checks the visits and the
flow-state writes of the lane.

Lines of the log of ``make units`` at commit 735898f::

   first forced scrub at cycle 65282, unforced scrubs after it 0, idle slots after it 0
   scrub spacing at most 65288 cycles (limit 65536), wait after the force at most 6 cycles, forced slots held back 1518
   index 0 visited at cycles 0 and 33427402, index 511 first at cycle 33362114
   longest time between visits of one index 33427408 cycles, 127024 under the bound
   oldest base at its scrub 268243145 cycles behind, half the wrap 268435456
   BENCH PASS

``make units-bad`` at the same commit ran the bench on two patched copies of
the lane, and the bench failed on both::

   scrub_force_late: rejected as it should be
   cycle 33554454: index 0 visited 33554454 cycles after the last visit
   scrub_pointer_short: rejected as it should be
   cycle 33558528: index 256 not visited for 33558528 cycles

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - busy lane shown
     - 66,250 cycles, one forced scrub (``pacing``)
     - 2^25 + 2^17 cycles, 515 forced scrubs
   * - longest time between visits of one index
     - not measured
     - 33,427,408 cycles against 33,554,432
   * - oldest send base at its scrub
     - not measured
     - 268,243,145 cycles behind against 268,435,456
   * - ``review-22`` in ``signoff/pending``
     - listed
     - removed

The bench holds ``rel_ready`` high, so queued segments leave within their
window, and the raise of a queued segment's T by a forced scrub is not
exercised here. ``stall_wrap`` covers that raise in an idle lane. The
traffic is one pattern of enqueues, releases and rewrites, and the figures
hold for it. The bound for other traffic rests on the arbitration, in which
only an operation already in flight on the scrub's own connection can delay
a forced scrub.
