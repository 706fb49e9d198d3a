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
     - Overflow at the last global route
     - DRC
     - Standard-cell area after placement (um2)
     - Record
   * - first synthesis
     - e28961a
     - synthesis
     - -70 (estimate)
     -
     -
     -
     -
     -
     - first_synthesis.rst
   * - first layout
     - e28961a
     - GDS
     - -56.5
     - -1.5
     - +6.5
     - log not kept (run record: 0, 15,693 edges)
     - 0
     - 18,099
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
     - log not kept
     - 0
     - not recorded
     - clock_tree.rst
   * - trunk and 16-tap H-tree
     - a630bba + work tree
     - clock tree
     - -102.8
     - -101.7
     - +1.5
     - not routed
     -
     - not recorded
     - clock_tree.rst
   * - builder's clock tree, SRAM buffers
     - a630bba + work tree
     - detailed route
     - -105.4
     - -9.8
     - +2.9
     - log not kept
     - 0
     - not recorded
     - clock_tree.rst
   * - CI flow on the frozen RTL
     - 08ea130 (RTL b11624e)
     - detailed route
     - +60.4
     - 0.0
     - +8.5
     - 0 (17,677 edges, 18,982 tracks)
     - 0
     - 16,742
     - ci_flow.rst
   * - RTL freeze, placement
     - b11624e
     - placement
     - 0.00
     - 0.00
     -
     - not routed
     -
     - 16,742
     - rtl_freeze.rst
   * - frozen layout, sign-off
     - 90b33b6 (RTL da60369)
     - GDS and sign-off
     - met (slack 36 of 36)
     - 0.00
     - met
     - 0 (21,391 edges, 25,528 tracks)
     - 0
     - 16,755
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
     -
     - throughput.rst
   * - bucket-table straps, wider M8 and M9
     - 8930e61 (RTL da60369)
     - GDS
     - +31.5
     - 0
     - +9.3
     - 0 (22,166 edges, 28,556 tracks)
     - 0
     - 16,849
     - ir.rst
   * - clock buffers padded by four sites
     - 8930e61 and padding (RTL da60369)
     - detailed route, stopped
     - -118.4 at global routing
     -
     -
     - 0 (23,849 edges, 41,045 tracks)
     - 293 in the ninth pass
     - 16,930
     - ir.rst
   * - clock tree on routed wires, repair after routing
     - 7853aba (RTL da60369)
     - GDS
     - +11.9 (sign-off)
     - 0
     - +9.3
     - 0 (23,817 edges, 30,110 tracks)
     - 0
     - 16,848
     - closure.rst
   * - sign-off of 79f1ae9
     - 79f1ae9 (RTL 46a64ae)
     - sign-off, SIGNOFF OPEN (mutants)
     - +30.3
     - 0
     - +12.0
     - 0 (13,104 edges, 13,707 tracks)
     - 0
     - 17,461
     - signoff_release.rst
   * - mutant cases, first of four
     - 077db79 (RTL 46a64ae)
     - sign-off, SIGNOFF PASS
     - +30.3
     - 0
     - +12.0
     - 0 (13,104 edges, 13,707 tracks)
     - 0
     - 17,461
     - mutants.rst
   * - closing sign-off
     - 0c705ce (RTL 46a64ae)
     - sign-off, SIGNOFF PASS
     - +30.3
     - 0
     - +12.0
     - 0 (13,104 edges, 13,707 tracks)
     - 0
     - 17,461
     - signoff_release.rst
   * - DRC on four more window draws
     - 0c705ce (RTL 46a64ae)
     - DRC, seeds 1 to 4
     -
     -
     -
     -
     - 0 in each draw
     -
     - drc_seeds.rst
   * - release 1.0
     - 9b6a4a7 (RTL 46a64ae)
     - sign-off with the release bars, SIGNOFF PASS
     - +30.3
     - 0
     - +12.0
     - 0 (13,104 edges, 13,707 tracks)
     - 0
     - 17,461
     - signoff_release.rst
   * - ECO of release 1.0, first patch
     - 9b6a4a7 and the first ECO patch
     - ECO stage to GDS, partial sign-off (frozen, placement, routing, timing)
     - +48.9
     - 0
     - +12.0
     - not read
     - not run
     - not read
     - eco_time_load.rst
   * - ECO of release 1.0
     - 9b6a4a7 and the ECO patch of ac40f22
     - whole ECO sign-off, 28 checks passed, record rows missing
     - +38.6
     - 0
     - +12.0
     - 624 tracks over the adjusted capacity after the ECO's incremental route
     - 0
     - 18,637
     - eco_time_load.rst
   * - release 1.1
     - ae74879 (release 1.0 and the ECO patch)
     - ECO sign-off with the release bars, SIGNOFF PASS
     - +38.6
     - 0
     - +12.0
     - as the ECO run (final DEF equal)
     - 0
     - 18,637
     - signoff_release.rst
   * - release 1.2, base: release 1.0's flow on the folded RTL
     - 37d2144
     - GDS
     - not printed (no end missed)
     - 0
     - +10.1
     - not kept
     - 0
     - not kept
     - release_1_2.rst
   * - release 1.2, fix 1: no hold padding, no D hold check in shift
     - 238bd65
     - routed repair
     - +38.2
     - 0
     - +10.1
     - not kept
     - 0
     - not kept
     - release_1_2.rst
   * - release 1.2, trial B: no hold repair on global routes
     - 238bd65 and the trial's scripts
     - routed repair
     - +55.7
     - 0
     - +10.1
     - 29,075 edges, 35,844 tracks
     - 0
     - not read
     - release_1_2.rst
   * - release 1.2, trial C: B and setup repair of failing paths only
     - 238bd65 and the trial's scripts
     - routed repair
     - +21.5
     - 0
     - +10.0
     - 27,996 edges, 35,693 tracks
     - 0
     - not read
     - release_1_2.rst
   * - release 1.2, trial D: C's routes, repair aimed at 50 ps
     - 238bd65 and the trial's scripts
     - routed repair, own clock tree check failed (insertion 382.2 ps)
     - +50.6
     - 0
     - +10.0
     - 27,996 edges, 35,694 tracks
     - 0
     - not read
     - release_1_2.rst
   * - release 1.2, trial E: B and setup repair without its last step
     - 238bd65 and the trial's scripts
     - routed repair
     - +50.5
     - 0
     - +10.0
     - 32,351 edges, 35,565 tracks
     - 0
     - not read
     - release_1_2.rst
   * - release 1.2, trial F: B's routes, repair aimed at 50 ps
     - 238bd65 and the trial's scripts
     - routed repair
     - +55.7
     - 0
     - +10.1
     - 29,075 edges, 35,844 tracks
     - 0
     - not read
     - release_1_2.rst
   * - release 1.2, fix 2: B with spare cells
     - 7b1b38b without the routed margin
     - routed repair
     - +41.1
     - 0
     - +10.0
     - 29,584 edges, 36,224 tracks
     - 0
     - 18,165 (545 of it spares)
     - release_1_2.rst
   * - release 1.2, trial H and fix 3: fix 2 with the repair aimed at 50 ps
     - 7b1b38b
     - GDS; a whole sign-off of it was stopped after 10 checks had passed, when the pins were found moved
     - +51.4
     - 0
     - +10.0
     - 29,584 edges, 36,224 tracks
     - 0
     - 18,165 (545 of it spares)
     - release_1_2.rst
   * - release 1.2, fix 4: pins of release 1.0
     - dd867d0
     - GDS
     - +50.8
     - 0
     - +10.0
     - 27,604 edges, 32,776 tracks
     - 0
     - 18,171 (545 of it spares)
     - release_1_2.rst
   * - release 1.2, fix 4: whole sign-off
     - dd867d0
     - SIGNOFF FAIL, 26 checks passed, constrained (port hold cut in shift) and goals (logic power 43.558 mW against 43.1) failed
     - +61.4
     - 0
     - +5.2
     - as fix 4
     - 0
     - 18,171 (545 of it spares)
     - release_1_2.rst
   * - release 1.2, fix 5: port paths keep their hold in shift
     - a5c480f
     - GDS
     - +52.0
     - 0
     - +10.1
     - not read
     - 0
     - 18,171 (545 of it spares)
     - release_1_2.rst
   * - release 1.2, fix 6: tree stage repairs hold misses only
     - 78e0337
     - GDS
     - +51.2
     - 0
     - +10.0
     - 27,210 edges, 32,377 tracks
     - 0
     - 18,171 (545 of it spares)
     - release_1_2.rst
   * - release 1.2, whole sign-off of fix 6 with --record
     - 78e0337
     - SIGNOFF FAIL, 27 checks passed, goals failed on logic power (43.483 mW against the plan's 43.10); record written
     - +61.5
     - 0
     - +6.2
     - as fix 6
     - 0
     - 18,171 (545 of it spares)
     - release_1_2.rst
   * - release 1.2
     - 0b341da
     - release run on a clean clone, SIGNOFF PASS, 29 checks
     - +61.5
     - 0
     - +6.2
     - as fix 6 (final DEF equal)
     - 0
     - 18,171 (545 of it spares)
     - signoff_release.rst
   * - CI of release 1.2's sources
     - ae4b513
     - CI flow to the repaired routed layout with its checks, passed in 22 minutes
     - +51.7 (flow check)
     - 0
     - +6.2 (flow check)
     - not read
     - 0
     - 18,171 (545 of it spares)
     - signoff_release.rst
   * - release 1.3, metal-only map of the plan
     - 0b341da with the patch
     - spare map: 1,357 gates, 7 of 8 cones miss their budgets by 18 to 66 ps in the synthesis estimate
     - -66 (estimate)
     - -
     - -
     - -
     - -
     - -
     - release_1_3.rst
   * - release 1.3, metal-only layout of that map
     - as above
     - routed on M2 to M7 with 40,456 nets within 2 um freed, 0 violations, no cell added
     - -4,066 (read back from extraction)
     - not read
     - not read
     - not read
     - 0
     - -
     - release_1_3.rst
   * - release 1.3, placed run 1
     - 93b36c6
     - ECO final, cones as synthesized, 1,569 cells added
     - +20.0 (layout tool)
     - 0
     - +10.0
     - 1,301 after the incremental route
     - 0
     - -
     - release_1_3.rst
   * - release 1.3, placed run 2
     - b0e1ff8 and the working tree
     - ECO final, cones mapped by budgets, 1,238 cells added
     - -28.2 (layout tool)
     - not read
     - +10.0
     - not read
     - 0
     - -
     - release_1_3.rst
   * - release 1.3, placed run 3
     - working tree
     - stopped at extraction: 691 route violations left
     - -
     - -
     - -
     - 1,378 after the incremental route
     - 691
     - -
     - release_1_3.rst
   * - release 1.3, trial U (layout tool's ECO command)
     - working tree
     - routed
     - +11.9 (layout tool)
     - 0
     - +1.9
     - 32,377 before its own route
     - not read
     - -
     - release_1_3.rst
   * - release 1.3, placed run 4
     - working tree
     - ECO final, repair at 50 ps, 1,869 cells added
     - +19.6 (layout tool)
     - 0
     - +10.1
     - not read
     - 0
     - -
     - release_1_3.rst
   * - release 1.3, placed run 6
     - 1ec5be6 and the working tree
     - ECO final, release held by dont_touch, 864 cells added
     - +12.2 (layout tool)
     - 0
     - -3.1
     - 1,406 after the incremental route
     - 0
     - -
     - release_1_3.rst
   * - release 1.3, placed run 7
     - working tree
     - ECO final, release drivers in the budgets, 797 cells added
     - -9.3 (layout tool)
     - -0.010
     - -4.7
     - not read
     - 0
     - -
     - release_1_3.rst
   * - release 1.3, placed run 8
     - working tree
     - stopped at extraction: 880 route violations left
     - -
     - -
     - -
     - 2,265 after the incremental route
     - 880
     - -
     - release_1_3.rst
   * - release 1.3, placed run 9
     - working tree
     - ECO final, second route call, 1,129 cells added
     - -2.3 (layout tool)
     - -0.004
     - -4.1
     - not read
     - 0
     - -
     - release_1_3.rst
   * - release 1.3, placed run 10
     - 9aa95a4
     - ECO final, release not held, 2,072 cells added
     - +53.3 (layout tool)
     - 0
     - +10.1
     - not read
     - 0
     - -
     - release_1_3.rst
   * - release 1.3, placed run 12
     - e0f9546
     - ECO final, repair at 20 ps on global routes, 1,662 cells added
     - +51.7 (layout tool)
     - 0
     - +7.3
     - not read
     - 0
     - -
     - release_1_3.rst
   * - release 1.3, placed run 13
     - e0f9546 with the routed repair at 60 ps, own build
     - ECO final
     - +21.5 (layout tool)
     - 0
     - +10.0
     - not read
     - 0
     - not read
     - release_1_3.rst
   * - release 1.3, whole sign-off of run 12 with --record
     - e0f9546
     - SIGNOFF FAIL, 28 checks passed, goals failed on setup (60.0 ps), cells added and nets rerouted; record written
     - +60.0
     - 0
     - +6.0
     - as run 12
     - 0
     - 18,573 (545 of it spares)
     - release_1_3.rst
   * - release 1.3, DRC draws 1 to 4 of run 12
     - e0f9546
     - DRC only, 3 of 3 items on each draw
     - -
     - -
     - -
     - -
     - 0
     - -
     - release_1_3.rst
   * - CI of release 1.3's sources
     - 88f931d
     - CI flow of the release and the ECO stage with their checks, passed in 36 minutes
     - +51.7 (ECO, layout tool)
     - 0
     - -
     - not read
     - 0
     - -
     - release_1_3.rst
   * - release 1.3, rebuild on a clean clone
     - e1bb65b
     - whole sign-off of the ECO, SIGNOFF OPEN, 29 checks passed, goals open; both final DEFs equal the record run's
     - +60.0
     - 0
     - +6.0
     - as run 12
     - 0
     - 18,573 (545 of it spares)
     - release_1_3.rst
   * - census of release 1.3's hold buffers
     - e1bb65b (build of e0f9546)
     - hold census of the routed ECO layout, 3,299 buffers
     - -
     - -
     - -
     - -
     - -
     - -
     - release_1_4.rst
   * - hold need of the first synthesis
     - ab75b99
     - synthesis, 103,175 cells; 360 ends below 10 ps at FF
     - -
     - -
     - -
     - -
     - -
     - -
     - release_1_4.rst
   * - release 1.4, run 1
     - 1073793
     - detailed route; sign-off for slack only
     - +66.1 (sign-off)
     - 0
     - +7.1 (sign-off)
     - not read
     - 0
     - not read
     - release_1_4.rst
   * - release 1.4, delay cells for hold
     - c9d4966
     - detailed route; sign-off for structure, size and slack
     - +62.0 (sign-off)
     - 0
     - +6.6 (sign-off)
     - not read
     - 0
     - not read
     - release_1_4.rst
   * - release 1.4, run 2
     - e890ce4
     - detailed route, 301 violations left
     - -
     - -
     - -
     - not read
     - 301
     - not read
     - release_1_4.rst
   * - release 1.4, run 3
     - e60a7c2
     - whole sign-off, LVS failed (38 n-wells without a tap)
     - +71.4 (layout tool)
     - 0
     - +10.1 (layout tool)
     - not read
     - 0
     - not read
     - release_1_4.rst
   * - release 1.4, run 4
     - b9ce798
     - whole sign-off with --record, SIGNOFF PASS, 28 checks
     - +79.4
     - 0
     - +5.6
     - 4,860 tracks over the adjusted capacity in the repair's last incremental route, none over the tracks
     - 0
     - 17,776
     - release_1_4.rst
   * - release 1.4, mutants on draws 1 to 3
     - b9ce798 sources
     - mutants only, each draw passed
     - -
     - -
     - -
     - -
     - -
     - -
     - release_1_4.rst
   * - release 1.4, metal-only trial
     - e60a7c2 and a trial patch
     - metal-only route of the reverse of review row 27's fix, 0 violations
     - -694.7 (layout tool)
     - -50.1
     - +3.9 (layout tool)
     - -
     - 0
     - -
     - release_1_4.rst
   * - release 1.4, DRC on seeds 1 to 6
     - b9ce798
     - DRC only, 3 of 3 items on each draw
     - -
     - -
     - -
     - -
     - 0
     - -
     - release_1_4.rst
   * - CI of release 1.4's sources
     - a262f37
     - CI flow of the release with its checks, passed in 22 minutes
     - -
     - -
     - -
     - not read
     - 0
     - -
     - release_1_4.rst
   * - release 1.4, release run on a clean clone of b9ce798
     - b9ce798
     - whole sign-off with --release, SIGNOFF FAIL on record only (the clone's runs/signoff.csv was release 1.2's); final DEF equal to run 4's
     - +79.4
     - 0
     - +5.6
     - as run 4
     - 0
     - 17,776
     - release_1_4.rst
   * - CI of release 1.4's records
     - 7ee7bfa
     - CI flow of the release with its checks, passed in 16 minutes
     - -
     - -
     - -
     - not read
     - 0
     - -
     - release_1_4.rst
   * - release 1.4, release run on a clean clone of b0a3c64
     - b0a3c64
     - whole sign-off with --release, SIGNOFF PASS, 29 checks; final DEF equal to run 4's
     - +79.4
     - 0
     - +5.6
     - as run 4
     - 0
     - 17,776
     - release_1_4.rst
   * - release 1.5, first layout
     - 4bef015
     - GDS; sign-off for slack and electrical
     - +83.7 (sign-off)
     - 0
     - -2.1 (sign-off, shift at FF)
     - not read
     - 0
     - 19,074
     - release_1_5.rst
   * - release 1.5, shift hold round
     - 7b4fe57
     - GDS; whole sign-off with ``--record``
     - +83.7 (sign-off)
     - 0
     - +6.4 (sign-off)
     - not read
     - 0
     - 19,074
     - release_1_5.rst
   * - release 1.5, release run on a clean clone of 52de0e2
     - 52de0e2
     - whole sign-off with --release, stopped by the memory limit after the layout; no verdict
     - -
     - -
     - -
     - -
     - -
     - -
     - release_1_5.rst
   * - release 1.5, release run on a clean clone of 8c11770
     - 8c11770
     - whole sign-off with --release, SIGNOFF PASS, 29 checks; final DEF equal to the record run's
     - +83.7
     - 0
     - +6.4
     - not read
     - 0
     - 19,074
     - release_1_5.rst
   * - release 1.6, first form of the change, routed repair at 60 ps
     - working tree after 785c595
     - GDS; sign-off for timing and power
     - +59.1 (sign-off)
     - 0
     - +6.1 (sign-off)
     - not read
     - 0
     - not read
     - release_1_6.rst
   * - release 1.6, final RTL, leaf span 30 um
     - 0b65494 with c3cb7fb's flow
     - GDS; sign-off without ``--record`` stopped after its timing
     - +93.5 (repair, sign-off's extraction)
     - 0
     - not read
     - not read
     - 0
     - 19,515
     - release_1_6.rst
   * - release 1.6, leaf span 40 um
     - 771dd21
     - GDS; own clock check (skew 73.8 ps at SS)
     - +89.3 (repair)
     - 0
     - not read
     - not read
     - 0
     - 19,515
     - release_1_6.rst
   * - release 1.6, leaf span 35 um
     - cefe553
     - GDS; whole sign-off with ``--record``
     - +77.4 (sign-off)
     - 0
     - +4.5 (sign-off)
     - not read
     - 0
     - 19,515
     - release_1_6.rst
   * - release 1.6, hold round at FF and threshold swaps after routing
     - 0e583c9
     - GDS; whole sign-off with ``--record``
     - +87.7 (sign-off)
     - 0
     - +7.2 (sign-off)
     - not read
     - 0
     - 19,515
     - release_1_6.rst
   * - release 1.7, mended lane, flow of release 1.6
     - aae5e9b
     - GDS; whole sign-off with ``--record``
     - +96.2 (sign-off)
     - 0
     - +7.3 (sign-off)
     - not read
     - 0
     - 19,380
     - release_1_7.rst
   * - release 1.7, threshold swaps of clock cells after routing
     - 651a908
     - GDS; whole sign-off with ``--record``
     - +96.2 (sign-off)
     - 0
     - +7.3 (sign-off)
     - not read
     - 0
     - 19,380
     - release_1_7.rst

The overflow is the router's own figure at the end of the last global route
of the run: the total overflow against the tracks, then the gcell edges whose
use exceeds their adjusted capacity and the tracks by which they exceed it.
The last global route is in the repair stage after detailed routing from
7853aba on, in the scan-shift hold stage for 90b33b6 and the padded run, and
in the global routing stage of the CI flow. Every routed run ended with no
edge over its tracks. The congestion report that this column once summed
lists only about 10,000 of the crowded edges, so its sum (20,729 and 29,039
in earlier rows) is not the router's figure.

The figures come from each run's own flow logs where they were kept: the
sign-off builds of 79f1ae9, 077db79 and 0c705ce, which share one final DEF,
the rebuild of 8930e61 for sign-off's IR check, whose final DEF equals that
of the run, the logs kept with the padded run, and the build of 7853aba that
the grid record used as its layout before. Two runs were rebuilt for this
table through routing, each in a build folder of its own at four threads.
The rebuild of 90b33b6 wrote a final DEF equal byte for byte to the one that
its sign-off judged. The CI flow target first exists at 08ea130, and its
rebuild gave the CI run's 99,067 cells, 34,719 um2 at placement, 118,989
routed nets and the flow check's setup slack of 60.4 ps and hold slack of
8.5 ps, so that row names 08ea130. No log of the first layout or of the three
clock tree runs is left, and neither can be rebuilt: the first layout ran
before the flow was committed, and the clock tree runs on a working tree.
The first layout's record gives 15,693 edges over the adjusted capacity and
none over the tracks.

The area is the design area after detailed placement less the 17,977.3 um2
of the 20 macros. Runs that stopped at synthesis have none, and their records
give the synthesized cell area. The three clock tree runs recorded their area
only after the tree.
