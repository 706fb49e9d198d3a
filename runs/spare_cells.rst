Spare cells of release 1.4
==========================

Release 1.4 carries a new set of spare cells, made so that a change of the
scrub's compare and the logic around it can be made in metal alone. The set
of release 1.2 could not time release 1.3's change (run record of release
1.3, sections on the metal-only attempt), for three reasons. Its gates were
the smallest regular-Vt sizes, so the new cones were 13 to 16 slow gates
deep and missed their budgets before any wire was drawn. Its clusters lay on
a 14 um grid over whole register boxes, tens of um from the logic that
changed. And its pins had no access under the held M2, so the route closed
only when 40,456 release nets were routed again. The new set answers each:

* Kinds are the complex gates and drives that the late logic uses (AND2,
  OR2, AO21, OA21, AO22, AOI21, OAI21, NAND2, NOR2, XOR2, XNOR2, INV, BUF) at
  x2 drive where the kit has it, and half of every lane's cells are low Vt.
* Clusters sit on a 7 um grid on the squares where the late logic of each
  lane is placed, found by tracing that logic in the placed database.
* Every spare keeps one free site on each side through all later placement,
  so that the pins of its neighbours do not crowd its own.

``flow/spares.tcl`` now runs at the end of global placement (stage
``7_global_place``), before scan stitching, so the 16 spare flops are on the
eight chains like every other flop. Kinds, counts, groups and the pitch
stand in the ``spares`` section of the settings.

Kinds and counts
----------------

Every lane holds the same cells in four groups. Each entry gives regular Vt
and low Vt (``_R`` and ``_L`` masters) as R / L.

=========  =========  =========  =========  =========  =========
Kind       Stale      Merge      Bucket     Slots      Lane
=========  =========  =========  =========  =========  =========
SDFHx1     1 / 0      1 / 0      1 / 0      1 / 0      4 / 0
INVx2      4 / 2      1 / 1      6 / 1      1 / 0      12 / 4
BUFx4      1 / 2      1 / 1      2 / 1                 4 / 4
NAND2x1    2 / 9      1 / 3      4 / 3      1 / 1      8 / 16
NAND2x2    0 / 2      0 / 1      0 / 1                 0 / 4
NOR2x1     2 / 9      1 / 3      4 / 3      1 / 1      8 / 16
AND2x2     11 / 26    4 / 10     18 / 10    3 / 2      36 / 48
OR2x2      9 / 26     3 / 10     15 / 10    3 / 2      30 / 48
AOI21x1    1 / 10     1 / 4      2 / 3      0 / 1      4 / 18
OAI21x1    2 / 9      1 / 3      3 / 3      0 / 1      6 / 16
AO21x2     8 / 21     3 / 8      13 / 7     2 / 2      26 / 38
OA21x2     25 / 20    9 / 7      42 / 7     8 / 2      84 / 36
AO22x2     11 / 7     4 / 2      19 / 2     4 / 1      38 / 12
XOR2x1     1 / 2      1 / 1      2 / 1                 4 / 4
XNOR2x1    1 / 4      0 / 1      1 / 1                 2 / 6
TIEHIx1                          2 / 0      1 / 0      3 / 0
TIELOx1                          1 / 0                 1 / 0
total      79 / 149   31 / 55    135 / 53   25 / 13    270 / 270
=========  =========  =========  =========  =========  =========

The mix follows the mapping of release 1.3's cones onto these functions
(last section): per lane it used 317 to 401 gates, most of them OA21, AND2,
OR2, AO21 and AO22, and 41 % of them low Vt. The counts cover the busiest
lane's use of each function with 14 to 33 % to spare, and the low-Vt counts
its use of low Vt with a fifth or more. Where a lane has run
out of a kind at regular Vt, the map takes the same kind at low Vt, since it
is only faster (76 of 1,395 gates did so). The groups on the stale path
hold most of the low Vt.

========================================  ==================  ==================
Figure                                    Release 1.2         Release 1.4
========================================  ==================  ==================
spares a lane                             1,842               540
cluster ties a lane                       35 to 55            29 to 39
area a lane, spares and ties              136.3 um2 (mean)    57.6 to 58.0 um2
area, all lanes                           545.1 um2           231.2 um2
share of standard-cell area               2.97 %              1.30 %
low Vt among the spares                   0                   47.1 %
spare flops                               8, off the chains   16, on the chains
leakage at TT                             0.573 uW            1.546 uW
leakage at SS                             6.77 uW             16.2 uW
internal power of the spare flops, TT     10.6 uW             24.4 uW
leakage and flop power at TT              0.0112 mW           0.0259 mW
========================================  ==================  ==================

Leakage and power come from the timer with the kit's Liberty over the spares
and cluster ties, the ties held at 0, as for release 1.2 (TT is 0.7 V and
25 C, SS 0.63 V and 100 C). The last row is the figure that the sign-off
goals take out of the logic's power. The spare flops now shift with the
chains, so their internal power includes their D and SI pins at the timer's
default activity. It is not a power-virus figure, since no activity was
dumped on this layout. The design's SLVT share is 6.1 % of its cells,
against the limit of 32 %, and the spares add none.

Placement by query
------------------

Each group starts from ends found by name in the placed database and traces
their combinational fan-in for a number of gate levels:

======  ===================================================  ======  ========
Group   Ends                                                 Levels  Clusters
======  ===================================================  ======  ========
stale   D of ``u_lane_N.plan_held[1][12]`` (stale decision)  16      6 to 18
merge   D of ``u_lane_N.word_held[2]`` (stage-4 word)        2       8
bucket  ``wdata_in`` of ``u_lane_N.u_bucket_table.u_macro``  8       7 to 16
slots   ENA of the clock gates of ``u_lane_N.u_slot_alloc``  3       2 to 4
======  ===================================================  ======  ========

The stale cone reaches the merge select (``merge_hit_4``) and both
``below_floor`` compares, and a clock gate belongs to the lane of the
registers that it clocks. The cells of each cone are counted on a 7 um grid,
and the fullest squares take a cluster at the mean place of their cells, one
cluster for every 12 spares of the group. Squares within 6 um of a macro are
left out (setting ``spare_macro_clearance``, against the halo of 2 um), so
that no cluster takes room in the bucket tables' pin channels, where the
lanes' worst paths end (next sections). The step legalizes once before and
once after the insertion::

   spares: 2160 cells and 134 tie cells inserted, 3114 of 113389 other cells moved, at most 2.38 um (rebuffer8507)

Routing room
------------

The legalizer first places every spare with a padding of one site on each
side (setting ``spare_padding``). The padding lives only in that session, so
the step then puts a one-site placement blockage on each side of every spare,
which the database keeps and every later legalizing obeys. Spares are marked
FIRM, so they are never moved. A first run with the padding alone had 629 of
2,160 spares with a cell of the design closer than one site after global
routing, where the tree and repair stages had placed buffers. With the
blockages the count is 0 of 2,160 after detailed placement and after global
routing (``flow/spare_report.tcl``).

A first design also put a route obstruction on M2 over every open output
(2,144 in all), to keep that track free for a metal-only change. The first
layout of release 1.4 with it left 301 violations after detailed routing,
298 of them on M2 between the obstructions and the spares' own tie nets,
which cross the output pins to reach the inputs (Lef58EolKeepOut, spacing
and shorts). The obstruction was dropped, and the spares keep the free
sites beside them only. Inputs are reached where their tie wires land.

Scan chains
-----------

The spare flops take ``clk``, ``scan_en`` on SE and the cluster tie on D,
and the stitch puts them on the chains with the rest, so the chains hold
22,416 flops, 2,802 each. The floorplan check traces every chain from its
scan input and now requires every scan flop, spares included, on one of
``scan_chains`` chains with as many scan inputs, balanced within one flop::

   ok    8 scan inputs for 8 chains
   ok    chains of 2802 to 2802 flops, balanced within one
   ok    22416 of 22416 scan flops on a chain, 0 off the chains
   ok    16 of 16 spare scan flops on a chain
   all checks passed

Two edits of the placed layout are rejected: a spare flop taken off its
chain (``spare_off_chain.tcl``: ``FAIL  22415 of 22416 scan flops on a
chain, 1 off the chains`` and ``FAIL  15 of 16 spare scan flops on a
chain``), and a regular flop taken off chain 0 (``scan_flop_off_chain.tcl``,
the first line). The scan shift check first compares the chain lengths with
the scan flops of the netlist (``scan chains: ok, 8 chains against 8, 2802
to 2802 flops, 22416 of the 22416 scan flops of the netlist``), and ``make
check-bad-scan-count`` sees it fail on a small netlist in the cases with one
spare flop off its chains (``scan chains: FAIL, 8 chains against 8, 2 to 2
flops, 16 of the 17 scan flops of the netlist``). In the simulation on the
netlist of the global-routed layout, every chain shifted its walking one in
2,802 cycles with 0 of 3,314 pattern bits wrong. With the spares in the list
of flops that the bench taps (``checks/scan_flops.tcl`` no longer leaves
them out), every one of the 22,416 flops took SI with SE high at each of the
14,540 shift edges.

Layout with the new spares
--------------------------

The plain run is the committed flow, with release 1.2's set created at the
start of detailed placement, on the same netlist and floorplan. Both ran
with four threads.

=============================================  ==============  ==============
Figure                                         Plain           New spares
=============================================  ==============  ==============
design area after placement                    36,146 um2      35,787 um2
utilization after placement                    70.6 %          69.9 %
setup WNS after placement                      0.00 ps         0.00 ps
``clk`` sinks                                  22,316          22,324
``clk`` latency of the tree builder            314.5-344.5 ps  311.8-338.2 ps
spread of late arrivals after the tree         73.8 ps         65.5 ps
hold buffers of the tree stage                 722             447
setup WNS after the tree                       0.00 ps         0.00 ps
worst hold slack after the tree                0.41 ps         0.38 ps
setup WNS, global routes                       -77.35 ps       -0.42 ps
setup TNS, global routes                       -119.13 ps      -0.42 ps
worst hold slack, global routes                -20.62 ps       -19.76 ps
spread of late arrivals, global routes         85.0 ps         62.7 ps
gcell edges over the adjusted capacity         9,966           3,808
=============================================  ==============  ==============

Global routing reports every edge over its adjusted capacity as still
having free tracks in both runs. On a fresh global route of each final
layout the worst setup path is -12.0 ps at a lane 2 register with the new
spares and -26.2 ps at a write word of lane 1's bucket table in the plain
run. The hold misses are left to the scan-shift hold stage and the repairs
after routing.

The runs that led to the set, each through global routing, show how much
the figures move with placement alone:

===  ==============================================  ========  ========  ========
Run  Change                                          WNS       TNS       Hold
===  ==============================================  ========  ========  ========
1    480 a lane, fan-in of 6 levels, padding only    0.00      0.00      -20.47
2    540 a lane, first mix                           -15.26    -19.80    -10.27
3    2, present mix, fan-in of 16 and 8 levels       -30.19    -73.74    -51.07
4    3, blockages beside the spares                  -104.16   -563.76   -19.69
5    4, no cluster within 6 um of a macro            -0.42     -0.42     -19.76
===  ==============================================  ========  ========  ========

Figures in ps on global routes, from the stage's report. The worst path of
run 4 ended at a write word of lane 1's bucket table (-96.3 ps on a fresh
global route, against -26.2 ps at the same place in the plain run), behind
two INVx1 of the repair on a long wire, which led to the clearance of run 5.
Runs 1 to 4 all let clusters into the pin channels, and their spread shows
that one run of each cannot separate the clearance from placement noise.

Check on release 1.3's cones
----------------------------

The cones of release 1.3 were mapped again on its own sources (commit
e1bb65b with ``eco/rtl.patch``, built in its own folder from the build of
release 1.2), onto the new kinds in both thresholds. The module of the eight
cones and its budgets are those of that build (release 1.2's routed layout
at SS, less ``eco_wire_margin`` of 40 ps for wires); the module written
again equals it byte for byte. Both mappings ran in the same folder, the
first with release 1.2's seven kinds. Slack in ps, where 0 spends all the
slack that the release leaves at the end:

=====  ======  ===========  =================  =================
Lane   Cone    Output       Release 1.2 kinds  Release 1.4 kinds
=====  ======  ===========  =================  =================
0      stale   eco_net_103  -137.6             91.1
0      window  eco_net_182  -77.9              78.5
1      stale   eco_net_287  -24.3              132.4
1      window  eco_net_347  -117.5             77.5
2      stale   eco_net_452  -152.1             88.7
2      window  eco_net_512  -149.7             79.0
3      stale   eco_net_614  -103.1             80.6
3      window  eco_net_695  -114.5             79.4
=====  ======  ===========  =================  =================

Every cone now meets its budget by 77 ps or more before any wire beyond the
allowance. The worst is a path of 15 gates of 9 to 33 ps each, mostly OA21,
AOI21 and OAI21 in low Vt, where the worst path on release 1.2's kinds was
23 gates of 13 to 78 ps (an INVx1 with 16 loads took the 78 ps). The map used 1,395 gates against 1,941, and 317 to 401 in a lane,
which fit every lane's allotment.

Where the gates would go needs a layout that holds both the release's cells
and the new spares. The cones name release 1.2's routed cells, so the new
spares were placed by the same query on release 1.2's final layout at their
cluster points, without legalizing, and the map put each gate on the
nearest free spare of its kind:

==========================================  ===========  ===========
Distance from a gate's place to its spare   Release 1.2  Release 1.4
==========================================  ===========  ===========
median                                      12.8 um      23.1 um
90th percentile                             27.6 um      68.6 um
worst                                       66.8 um      140.6 um
==========================================  ===========  ===========

A gate's place is the mean of what it connects, so a gate between far
inputs has no spare near it. Release 1.2's set is three times as large and
covers the lanes' register boxes, so its spares lie nearer on this measure,
while the new clusters lie only at the four kinds of late logic. Without
the 6 um clearance the median was 15.2 um and the 90th percentile 55.7 um.
Whether the 77 ps of slack pays for wires of that length was not measured:
the timing of the placed map, its route and its extracted wires are not
known, so it is not shown that the change closes in metal.

Commands
--------

The layout ran in its own folder (``W`` below) to stage ``11_global_route``,
and the plain run ran the committed scripts on the same netlist and
``6_scan`` database::

   make $W/pacer/11_global_route.odb WORK=$W   # the layout tool at four threads
   CHECK_DEF=.../11_global_route.def SDC_FILE=constraints/func.sdc KIT_DIR=... PLATFORM_DIR=... \
     openroad -no_init -no_splash -exit flow/spare_report.tcl
   CHECK_DEF=.../9_place.def CHECK_CHAINS=.../scan_chains.txt openroad -no_init -exit checks/floorplan.tcl
   make check-scan-shift check-bad-scan-count WORK=... CHECK_DEF=.../11_global_route.def CHECK_CHAINS=...

The map of release 1.3's cones used the recipes of ``make eco-spare-map`` by
hand, so that nothing of release 1.2's build was made again: ``python3
flow/eco_spare_map.py module`` on the cone plan, the synthesis tool's cone
mapping with ``ECO_SPARE_MASTERS``, and ``python3 flow/eco_spare_map.py
assign`` on release 1.2's final layout with the queried spares in place of
its own.

Not run or not shown
--------------------

* Detailed routing, the scan-shift hold stage and the repairs after routing
  were not run for this record. The release layouts ran them later: with the
  M2 obstructions the route failed (see Routing room), and without them it
  routed clean and signed off (run record of release 1.4).
* The metal-only layout of release 1.3's change on the new spares was not
  built. The map's placement is an estimate on release 1.2's layout with
  unlegalized spares. A metal-only trial of another change on the release
  layout's own spares closed its route and missed setup by up to 695 ps
  (run record of release 1.4, section Metal-only trial on the new spares).
* The leakage and flop power are the timer's at default activity, not at
  the power-virus window.
