Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - e28961a
     - synthesis
     - -70 (estimate)
     -
     -
     -
     -
     - 15,297
     - first_synthesis.rst
   * - first layout
     - e28961a
     - GDS
     - -56.5
     - -1.5
     - +6.5
     - 0
     - 0
     - 36,076 at placement
     - first_layout.rst
   * - throughput
     - 9b66e97
     - testbench
     -
     -
     -
     -
     -
     -
     - virus_throughput.rst
   * - builder's clock tree, SRAM pins on leaves
     - a630bba + work tree
     - detailed route
     - -79.8
     - -7.4
     - +2.6
     - 0
     - 0
     - 37,132 after the tree
     - clock_tree.rst
   * - trunk and 16-tap H-tree
     - a630bba + work tree
     - clock tree
     - -102.8
     - -101.7
     - +1.5
     -
     -
     - 37,920 after the tree
     - clock_tree.rst
   * - builder's clock tree, SRAM buffers
     - a630bba + work tree
     - detailed route
     - -105.4
     - -9.8
     - +2.9
     - 0
     - 0
     - 37,065 after the tree
     - clock_tree.rst
   * - CI flow on the frozen RTL
     - b11624e
     - detailed route
     - +60.4
     - 0.0
     - +8.5
     - 0
     - 0
     - 34,719 at placement
     - ci_flow.rst
   * - RTL freeze, placement
     - b11624e
     - placement
     - 0.00
     - 0.00
     -
     -
     -
     - 34,719
     - rtl_freeze.rst
   * - frozen layout, sign-off
     - 90b33b6 (RTL da60369)
     - GDS and sign-off
     - met (slack 36 of 36)
     - 0.00
     - met
     - not read (detailed route clean)
     - 0
     - 34,732 at placement
     - signoff_final.rst
   * - scrub of a busy lane, unit bench
     - 735898f (RTL da60369)
     - unit bench
     -
     -
     -
     -
     -
     -
     - scrub_bound.rst
   * - march test on the final netlist
     - 90b33b6 (RTL da60369)
     - gate-level simulation
     -
     -
     -
     -
     -
     -
     - bist.rst
   * - power-virus activity
     - 90b33b6 (RTL da60369)
     - gate-level simulation, SAIF
     -
     -
     -
     -
     -
     -
     - activity.rst
   * - hand-off views
     - 90b33b6 (RTL da60369)
     - LEF, Liberty, SPEF, SDC
     -
     -
     -
     -
     -
     -
     - handoff.rst
   * - counter snapshot
     - 46a64ae
     - synthesis and testbench
     - +3 (estimate)
     -
     -
     -
     -
     - 14,507 at synthesis
     - throughput.rst
   * - bucket-table straps, wider M8 and M9
     - 8930e61 (RTL da60369)
     - GDS
     - +31.5
     - 0
     - +9.3
     - 20,729 (congestion report)
     - 0
     - 35,618 final
     - ir.rst
   * - clock buffers padded by four sites
     - 8930e61 and padding (RTL da60369)
     - detailed route, stopped
     - -118.4 at global routing
     -
     -
     - 29,039 (congestion report)
     - 293 in the ninth pass
     - 34,907 at placement
     - ir.rst
   * - clock tree on routed wires, repair after routing
     - 7853aba (RTL da60369)
     - GDS
     - +11.9 (sign-off)
     - 0
     - +9.3
     - not read
     - 0
     - 35,504 after repair
     - closure.rst
   * - sign-off of 79f1ae9
     - 79f1ae9 (RTL 46a64ae)
     - sign-off, SIGNOFF OPEN (mutants)
     - +30.3
     - 0
     - +12.0
     - not read
     - 0
     - 18,256 cells, 71.0% of the core
     - signoff_release.rst
   * - mutant cases, first of four
     - 077db79 (RTL 46a64ae)
     - sign-off, SIGNOFF PASS
     - +30.3
     - 0
     - +12.0
     - not read
     - 0
     - 18,256 cells, 71.0% of the core
     - mutants.rst
   * - closing sign-off
     - 0c705ce (RTL 46a64ae)
     - sign-off, SIGNOFF PASS
     - +30.3
     - 0
     - +12.0
     - not read
     - 0
     - 18,256 cells, 71.0% of the core
     - signoff_release.rst
