Release 1.5
===========

Release 1.5 closes the listed misses of release 1.4 at their causes: the
idle lane slots of the power-virus run at seeds other than sign-off's, the
calendar run's bound, the testbench's run time, the untested compare of far
times, and the hand-off parasitics. The idle slots and the run time are
fixed in the RTL, so the block is laid out anew with release 1.4's outline,
pins, macros, power grid, clock structure and spare design.

Idle lane slots
---------------

``make idle-slots`` and a probe of each lane's grants, router queues, slot
allocator and sweeps over the window of ``+test=workload`` showed two causes
at simulator seeds 1 to 30.

* **Late rewrites with free slots.** At seed 27 the window read 1.9884. Each
  of its six late rewrites found the recycle queue of 8 empty while the free
  list held 321 to 462 slots. In the virus run every rewrite and pop reads the
  descriptor macros, so refill reads, which wait for a free macro cycle, came
  too seldom at a refill level of 3. A late rewrite starts a sweep, and during
  a sweep the release engine is served ahead of enqueues, so the lane's router
  queue stayed full and ``enq_ready`` low for all four lanes for several
  hundred cycles (lane 3 at cycles 11,017 to 11,900: 0 enqueues and 53 pops in
  200 cycles, the other lanes issuing scrubs).
* **A full router queue with work held by the interlock.** At the other
  seeds, 1 to 13 slots idle a window came where one lane's queue reached the
  bound of ``enq_ready`` while another lane, its queue empty, held only
  operations on connections with an operation at stage 2, 4 or 6, or
  updates still in the reciprocal unit (``probe: ... router queues 0 6 0 0,
  enq_ready 0``).

Attempts, each at seeds 1 to 30 of the virus run (scratch copies of the RTL
with the probe):

.. list-table::
   :header-rows: 1

   * - RTL
     - Windows below 2.0000
     - Lowest figure
     - Late rewrites
   * - release 1.4
     - 15 (seed 1 reads 2.0000)
     - 1.9884 (seed 27)
     - 6 at seed 27
   * - router queues of 16
     - 6
     - 1.9793 (seed 24)
     - sweeps at seeds 14 and 24
   * - recycle queue of 16, refill level 3
     - 15 (seed 1 reads 1.9999)
     - 1.9996
     - none at 1 to 30, 4 at seed 26 with router queues of 12
   * - refill level 5, queues as release 1.4
     - 14 (seed 1 reads 1.9999)
     - 1.9994
     - none
   * - refill level 5, router queues of 16
     - 4 (seeds 2, 11, 18 and 24)
     - 1.9998
     - none
   * - refill level 5, router queues of 24
     - 4
     - 1.9999
     - none
   * - recycle queue of 16, and a lane whose queue holds ``enq_ready`` low
       takes enqueues ahead of pops
     - 29
     - 1.9991
     - none

The release takes a refill level of 5 and router queues of 16. The remaining
idle slots have work only behind the interlock, with descriptors in the
lane's own queue whose head is also held, so no queue depth removes them.

Plan
----

The plan was written from the first synthesis of the release's RTL and
release 1.4's sign-off, before the first layout run.

* **Layout.** Release 1.4's outline, pins, macros, power grid, clock
  structure and spare cells. The repair after routing ends with a round of
  hold repair on sign-off's own extraction (record "Hand-off parasitics"),
  which aims at 6 ps, since its parasitics are sign-off's.
* **Cost of the change.** Synthesis gives 110,208 cells and 24,460 registers
  against release 1.4's 103,175 and 22,400, and 1,147.3 um2 more area. The
  2,048 new registers are the router queues' entries 8 to 15.

=====================================================  ===========  =============  =======
Figure                                                 Release 1.4  Change's cost  Plan
=====================================================  ===========  =============  =======
standard-cell area without spares (um2)                17,819       1,402          19,222
logic power at the virus window (mW)                   42.60        0.35           42.95
hold buffers                                           2,305        200            2,505
worst setup slack at SS in function (ps)               79.4                        79.4
worst hold slack at FF (ps)                            5.6                         5.6
clock insertion at SS, own check (ps)                  366.5                       366.5
clock skew at SS, own check (ps)                       52.1                        52.1
=====================================================  ===========  =============  =======

Derivations:

* **Area.** Release 1.4 grew from 14,581.7 um2 of standard cells in
  synthesis to 17,819.5 um2 without spares after routing (1.222 times, with
  scan flops, the clock tree, hold buffers and repair). The change's
  1,147.3 um2 at that growth is 1,402 um2.
* **Logic power.** In sign-off's power of release 1.4, the 2,048 entries of
  the router queues drew 0.197 mW and their 40 clock gates and pointers
  0.057 mW. Entries 8 to 15 take the same writes in turn, so the data
  toggles stay, and their clock gates and leakage add about as much again,
  0.25 mW. The read multiplexers gain one level of 2,048 two-input cells,
  which switch only when a lane reads its queue, about 0.1 mW. The refill
  reads fall on the macros, which the logic figure leaves out.
* **Hold buffers.** Release 1.4's census put 198 buffers on scan links
  between the queues' entries. The new entries double them: 200 more.
* **Timing and clock.** Release 1.4's figures, as the goals require.

The goals in the sign-off configuration are at most 19,222 um2 of cells
without spares, at most 42.95 mW of logic power, at least 79.4 ps of setup
slack at SS in function and at least 5.6 ps of hold slack in every mode and
corner. The hold census (``make hold-census``) allows at most 2,505 buffers,
with the barred places of release 1.4, and the clock-tree check fails an
insertion over 366.5 ps or a skew over 52.1 ps at SS.
