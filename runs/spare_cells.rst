Spare cells of release 1.2
==========================

Release 1.2 is a new layout of the same function, and every lane carries
spare cells so that the next functional change can be made in metal alone.
``flow/spares.tcl`` creates them at the start of detailed placement (stage
``9_place``), after scan stitching, so that the tree builder and the router
see them. Each lane gets two sets: the allotment of the record "Spare cells
for the ECO of release 1.0" over the registers of its release engine, and
the cells of a wider scrub compare (review row 27 of "Design review") over
the registers of its scrub. Kinds, counts and the cluster pitch stand in
the ``spares`` section of the settings.

The figures below come from the flow run to the clock tree on this
checkout (``make place`` then ``make cts``) and from
``flow/spare_report.tcl`` on the placed and clock-tree layouts::

   CHECK_DEF=build/pacer/10_cts.def SDC_FILE=constraints/func.sdc KIT_DIR=build/kit \
     PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -no_init -no_splash -exit flow/spare_report.tcl

Allotment
---------

Every lane holds the same cells. All are regular Vt and of one size.

=====  ====================  ===============  =====  =====
Kind   Master                Release engine   Scrub  Lane
=====  ====================  ===============  =====  =====
SDFH   SDFHx1_ASAP7_75t_R    2                0      2
INV    INVx1_ASAP7_75t_R     496              70     566
BUF    BUFx3_ASAP7_75t_R     170              93     263
NAND2  NAND2xp5_ASAP7_75t_R  229              116    345
NOR2   NOR2xp67_ASAP7_75t_R  125              51     176
AOI22  AOI22xp5_ASAP7_75t_R  177              30     207
OAI22  OAI22xp5_ASAP7_75t_R  45               57     102
XOR2   XOR2xp5_ASAP7_75t_R   74               100    174
TIEHI  TIEHIx1_ASAP7_75t_R   6                0      6
TIELO  TIELOx1_ASAP7_75t_R   1                0      1
total                        1325             517    1842
=====  ====================  ===============  =====  =====

Each cluster also has one TIELOx1 of its own that holds the cluster's
inputs (35 to 55 a lane, 192 in all). These are not part of the allotment.

Cells for review row 27
-----------------------

The scrub compares a queued T with the floor now - S, and a T more than
2^33 - S ahead compares as older. The estimate takes a fix that keeps that
compare and adds one against the ceiling now + S, so that T is raised only
when it lies before the floor and not after the ceiling. T lies between
one scrub interval behind the floor and the ceiling, so both compares are
exact while a scrub interval stays under 6 x 2^30 units. Because 2S is
10 x 2^30, the ceiling is the floor with 1010 added to bits 33:30, so no
register is needed. The stage-4 compare is made on both copies of T ahead of
the merge, so the fix needs two compares of 34 bits. The scrub's visit of a
bucket at stage 8 compares the bucket's earliest window (bits 33:9) with the
window of now - S and has the same wrap, so a 25-bit compare against the
window ceiling is counted there too.

Each compare is mapped by hand in the structure of the package's ``earlier``
function: a NAND2 and an XOR2 on every bit, an inverter on each bit of the
ceiling (shared by the two stage-4 compares), and a borrow tree whose levels
alternate between OAI21 with NOR2 and AOI21 with NAND2, so that no inverter
is needed between levels. AOI21 and OAI21 are AOI22 and OAI22 with both B
inputs on one net, which needs no tie cell. The buffers give one to every
bit of both copies of T and of the bucket word's earliest window, because
the new compares add two loads to nets that already reach other stages.

=============================================  ===  ===  =====  ====  =====  =====  ====
Part                                           INV  BUF  NAND2  NOR2  AOI22  OAI22  XOR2
=============================================  ===  ===  =====  ====  =====  =====  ====
two compares of T with the ceiling, 34 bits    6         80     38    22     42     70
ceiling of T and its inverted bits             32        1                          2
AND with the present compare, both copies      2         2
compare of the earliest window, 25 bits        5         30     13    8      15     26
window ceiling and its inverted bits           24        1                          2
AND with the scrub select                      1         2
buffers on T and the earliest window                93
total                                          70   93   116    51    30     57     100
=============================================  ===  ===  =====  ====  =====  =====  ====

No margin is added. A mapping of the same logic, written as a stand-alone
module that was not kept, by the open synthesis tool onto these six
functions alone gave 437 cells (INV 117, NAND2 104, NOR2 105, AOI22 37,
OAI22 35, XOR2 39) against 424 here. The totals agree, but the split between
XOR2 and NOR2 depends on the mapping and is the least certain part of the
estimate.

Placement
---------

The registers of each set are found by name in the placed database
(``u_lane_N.u_release_engine.*`` and ``u_lane_N.scrub_*`` with
``u_lane_N.base_floor*``). A grid at a pitch of 14 um is centred on the box
of their positions, and points on a macro or inside its 2 um halo are
dropped. Every cluster holds the kinds in the proportion of the allotment,
laid out in short rows around its point, and the legalizer then places
them. Boxes are in um as left, bottom, right and top.

====  ========================  ========  ========================  ========
Lane  Release-engine registers  Clusters  Scrub registers           Clusters
====  ========================  ========  ========================  ========
0     82 117 188 184            25        96 145 258 185            18
1     14 65 248 143             42        82 64 141 105             15
2     21 1 183 79               37        90 27 138 65              10
3     177 1 278 72              33        177 1 249 30              12
====  ========================  ========  ========================  ========

The release-engine boxes cover 7,100 to 18,500 um2 in this layout, and the
macros take many of their grid points, so a lane has 25 to 42 engine
clusters of 32 to 53 cells rather than the 83 that the earlier record
derived from the boxes of release 1.0. Every free point of a box still lies
within about one pitch of a cluster.

The step legalizes the placement once before the insertion and once after
it, and counts the moves of the other cells between the two::

   spares: 7368 cells and 192 tie cells inserted, 5779 of 113721 other cells moved, at most 2.54 um (_176630_)

Placement utilization went from 69.4 % to 70.4 %. check_placement, which
stops the stage on a failure, passed after the insertion and at the end of
the stage. The spares and
their tie nets are marked dont_touch, so the timing repair of later stages
leaves them alone. The repair reports the 192 cluster ties as holding too
many pins (53 to 108 inputs each, 68 on the median) and leaves them so.

Ties and scan
-------------

Every input of a spare is tied low by its cluster's tie cell, and every
output is left open (13,844 of 13,844 inputs tied, 7,368 of 7,368 outputs
open). A spare is used by cutting its inputs from the tie net in metal. The
spare TIEHI and TIELO cells of the allotment have their outputs open like
the rest.

A spare scan flop has CLK on the root net of ``clk``, and D, SI and SE on
the tie net, with QN open. The tree builder took the eight spare flops as
sinks (22,308 sinks before, 22,316 after), and each is clocked by a leaf
buffer 1.7 to 14.7 um away. They stay off the scan chains. In shift they
load their tied D like any other clock cycle and are not tested, so a
metal-only change that uses one must either stitch it into a chain, which
leaves that chain one flop longer than the others, or accept an unscanned
flop. The floorplan check
counts them on their own line and fails on a spare flop on a chain or a
regular scan flop off the chains::

   ok    22400 of 22400 scan flops on a chain, 0 off the chains
   info  8 spare scan flops
   ok    0 spare scan flops on a chain
   all checks passed

Two edits of the placed layout are rejected: a spare flop stitched into
chain 0 (``FAIL  22401 of 22400 scan flops on a chain`` and ``FAIL  1 spare
scan flops on a chain``), and a regular flop taken out of chain 0 (``FAIL
22399 of 22400 scan flops on a chain, 1 off the chains``). The edits are
scripts in the cases (``spare_on_chain.tcl``, ``flop_off_chain.tcl``), which
the floorplan check sources after it reads the layout, and ``make
check-bad-spares`` runs both as part of ``make check-bad`` in CI. The chains
of the netlist check and the scan shift simulation start at the scan inputs,
so the spares do not enter them. The scan shift simulation lists only the
flops of the chains, so its check that every scan flop takes SI covers the
22,400 chained flops, not the spares.

Results
-------

Leakage and power are from the timer with the kit's Liberty, the cluster
ties held at 0, over the spare cells and cluster ties only. TT is 0.7 V and
25 C, and SS is 0.63 V and 100 C.

==========================================  ======================================
Figure                                      Value
==========================================  ======================================
spare cells, all lanes                      7,368 and 192 cluster ties
area, one lane                              91.0 um2 engine set, 43.1 um2 scrub set
area, all lanes with ties                   545.1 um2 (1.06 % of the core, 2.97 % of the standard cells)
leakage at TT                               0.573 uW (0.02 % of the design's 2,730 uW)
leakage at SS                               6.77 uW (0.18 % of the design's 3,689 uW)
clock power of the eight spare flops        10.6 uW at TT, 8.4 uW at SS
worst move of another cell                  2.54 um
==========================================  ======================================

The same flow on the checkout without spares gave the left column.

=============================================  ==============  ==============
Figure                                         Without spares  With spares
=============================================  ==============  ==============
design area after placement                    35,560 um2      36,142 um2
setup WNS after placement                      -3.72 ps        0.00 ps
``clk`` sinks                                  22,308          22,316
``clk`` tree buffers                           980             948
``clk`` latency of the tree builder            311.9-340.5 ps  284.0-313.3 ps
spread of late arrivals, flops and SRAMs       34.5 ps         40.5 ps
setup WNS after the clock tree                 0.00 ps         0.00 ps
worst hold slack after the clock tree          10.01 ps        10.01 ps
design area after the clock tree               35,959 um2      36,541 um2
=============================================  ==============  ==============

The tree differs by what any change of placement gives. A first run with
spares, in which only the start of each cluster's tie cell differed, had a
spread of 30.8 ps.

What a metal-only change would still miss
-----------------------------------------

* Spares come in one size and regular Vt. The ECO of release 1.0 used larger
  drives and SLVT on some paths, and the row 27 compare adds a NAND2 and an
  inverter to the stage-4 path of the stale decision, so the timing of a
  metal-only change is not known.
* Logic far from a register box, such as the repair buffers on long nets
  that the ECO of release 1.0 needed outside the lanes, has no spare near
  it.
* A new register must be stitched into a chain or left unscanned, and there
  are two spare flops a lane.
* Replaced cells stay in place, disconnected and tied, with their leakage.
* The spares must lose their dont_touch mark in the ECO before its repair
  may size or buffer them.

Checked on the layout of release 1.2
------------------------------------

The first figures above come from the flow run to the clock tree. The
whole sign-off of the routed layouts with spares (run record of release
1.2) then passed the checks that the spares could have broken: structure,
equiv (with the eight spare registers in the netlist; how the check treats
them was not read), routing, DRC, LVS and electrical, with the 192 cluster
ties routed.
``make check-floorplan`` judges the starting utilization at the cell area
of RTL freeze, since the folded ECO grew the netlist to 64.1 %, and passes
on both calls.
