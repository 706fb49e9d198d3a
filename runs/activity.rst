Power-virus activity for the hand-off
=====================================

``make activity`` ran on a snapshot of the layout of commit 90b33b6 (RTL of
da60369), with ``HANDOFF_FROM`` naming the snapshot's folder. It runs the
workload of the testbench on the routed netlist twice in the simulator,
without cell delays. The first run must pass and prints the steady window.
The second dumps every net of the netlist over that window, and the dump is
turned into each net's time at 0, at 1 and unknown and its transitions. A
script then gives these figures to every pin of the hand-off netlist
(``final.v``), writes them as SAIF, and reads the SAIF back into the timer
to count the pins that it annotates.

Until this run the project's IR check dumped only 3,000 ns from 2,000 ns
into the window. It now dumps the whole window, as sign-off's power analysis
takes it, so the IR check and the hand-off share one dump.

Lines from the run::

  FIGURE ops_per_cycle 1.9999
  FIGURE window_start_ns 2034
  FIGURE window_end_ns 15304
  BENCH PASS
  dumping the steady window of the workload, 2034 to 15304 ns
  121925 nets over 13270 ns, from 2034 ns, 75374 of them switching
  build/handoff/pacer_workload.saif: 118071 instances and 408 ports, 0 nets not in the dump
  activity read back on 487632 of 487644 pins (99.998 %), over 13270 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - window
     - 2,034 to 15,304 ns, 13,270 ns or 13,939 cycles of ``clk``
   * - nets in the dump
     - 121,925 names, of which 75,374 switch in the window
   * - pins annotated by the SAIF
     - 487,632 of 487,644 in ``final.v``, 408 of them ports
   * - pins left out
     - 12, the carry outputs (``CON``) that no net joins
   * - SAIF
     - 29 MB, from a dump of 825 MB that is deleted after use
   * - run time
     - 6 min 37 s: netlist and first run 15 s, the dump 2 min, its
       conversion 4 min, the SAIF 17 s

The window is the one that this run printed. Sign-off's own run of the
testbench on the RTL of the same commit recorded 1,839 to 14,549 ns, and
each run takes the window that it prints itself. The dump holds no
glitches, since the cells have no delays.

The project's IR check then ran on the same dump
(``make check-ir-drop-run``, the snapshot's DEF) and read the cells at
38.4 mW, with the 20 SRAMs at their estimated 2.5 mW each, 88.4 mW in all.

.. list-table::
   :header-rows: 1

   * - Dump
     - VDD drop
     - VSS drop
   * - 3,000 ns from 2,000 ns into the window (sign-off record of 90b33b6)
     - 1.82%
     - 1.44%
   * - the whole window, 13,270 ns
     - 1.82% (12.74 mV)
     - 1.43% (10.03 mV)

The worst drop on both rails is at a bucket-table macro, whose estimated
2.5 mW does not depend on the window. The check took 9 min 55 s. Sign-off read
160.1 mW and 2.00% and 1.66% on its own run. The gap between the two power
figures was not examined in this run. It was read later from the closing
sign-off's power report: sign-off adds the SRAM Liberty views' own power
(70.95 mW) to the 2.5 mW estimate per macro, so it counts the SRAMs twice.

``make check-bad-activity`` gave the SAIF script a case that names only
eight ports (``tests/cases/activity_bad.durations``), and it failed as it
should::

  activity read back on 21 of 487644 pins (0.004 %), over 1000 ns
  FAIL the activity covers less than 95 % of the pins

Not checked: reading the SAIF in a tool other than the timer of the flow.
