Spare cells for the ECO of release 1.0
======================================

Release 1.0 has no spare cells, so the ECO of ``eco/rtl.patch`` (record "ECO
after release 1.0: overdue segments after a load of TIME") changes base
layers. This record works out which spare cells, of which kinds and where,
would have let the same change be made in metal alone. It is an estimate
from cell counts. No metal-only ECO was run, and the remapping onto spare
kinds is a count, not a synthesis run.

Inputs and method
-----------------

``flow/eco_spares.py`` read the ECO build of the patch of the current
``eco/rtl.patch`` (its patched RTL equals the release RTL with that patch
applied). It read the cone step's list of added and removed cells with
their masters (``eco_cells.txt``), the changed registers and clock gates
(``cones.txt``), the added and removed cells of the ECO layout against the
release (``eco_figures.txt``), the ECO's routed layout before fill
(``12_eco.def`` of the ECO) and the release's routed layout before fill
(``12_eco.def`` of the release), with cell sizes and pin directions from the
kit's standard-cell and macro LEF::

   python3 flow/eco_spares.py build/eco/reports/eco_cells.txt build/eco/reports/eco_figures.txt \
     build/eco/cones.txt build/eco/12_eco.def build/pacer/12_eco.def \
     --lef $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef (and the L, SL and three macro LEFs)

Every table below was written by ``flow/eco_spares.py`` in that run. The
script takes the release engine of lane N to be its registers
(``u_lane_N.u_release_engine.*``), the clock gates that clock them (traced
back through the clock tree) and the fan-in logic of both back to the
nearest register, macro or port. An added cell belongs to the lane in whose
fan-in it lies (736 cells). The eight new registers go by name. A cell in no
fan-in takes the lane of the registers that it drives (51 cells), or is
outside the lanes when it drives none (19 cells), and a cell that serves
several lanes takes the nearest register box (8 cells). Cells named
``rebuffer``, ``load_slew`` and ``wire`` are repair buffers and inverters of
the layout repair. Cells named ``remap`` are logic that the repair rebuilt.

Of the 580 cells that the cone step copied in, the repair resized 214 and
replaced 57, so the layout holds 822 added cells against 342 removed.

Added cells
-----------

===============  ======  ======  ======  ======  =======  =====  =====
Class            Lane 0  Lane 1  Lane 2  Lane 3  Outside  Total  Sites
===============  ======  ======  ======  ======  =======  =====  =====
scan flop        2       2       2       2       0        8      204
inverter         34      36      42      45      2        159    494
buffer           19      58      20      76      17       190    1141
NAND/NOR/AND/OR  33      26      43      34      0        136    878
AOI/OAI/AO/OA    71      55      83      67      0        276    2387
XOR/XNOR         9       6       12      4       0        31     344
full/half adder  6       5       6       5       0        22     303
total            174     188     208     233     19       822    5751
===============  ======  ======  ======  ======  =======  =====  =====

=============  ======  ======  ======  ======  =======  =====  =====
Origin         Lane 0  Lane 1  Lane 2  Lane 3  Outside  Total  Sites
=============  ======  ======  ======  ======  =======  =====  =====
new register   2       2       2       2       0        8      204
cone logic     146     85      168     116     0        515    3794
repair logic   5       30      11      23      0        69     483
repair buffer  21      71      27      92      19       230    1270
=============  ======  ======  ======  ======  =======  =====  =====

No clock gate, multiplexer or tie cell was added. The 19 cells outside the
lanes are repair buffers on nets that reach only registers outside the
lanes, among them those of the ingress router, the register port and the
merge.

Placement
---------

Boxes are in um as left, bottom, right and top. Distances are Manhattan,
from the added cell to the nearest changed register (or clock gate) of its
lane and to the nearest register of its release engine.

====  =============  =================  ========================  ===========================  ===========================  ====================
Lane  Added cells    Changed registers  Release-engine registers  Farthest from a changed one  Same without repair buffers  Farthest from any
====  =============  =================  ========================  ===========================  ===========================  ====================
0     40 96 194 174  42 139 107 173     41 90 187 185             123.2 (load_slew33682)       12.7 (remap34058)            27.8 (rebuffer33841)
1     44 76 202 185  126 158 194 182    125 77 247 185            92.6 (rebuffer33836)         25.7 (eco_cell_359)          84.2 (rebuffer33798)
2     38 2 142 87    36 1 85 79         28 1 184 116              79.1 (rebuffer33878)         12.4 (eco_cell_210)          41.7 (rebuffer33878)
3     28 3 261 44    27 3 107 45        11 1 248 65               158.6 (load_slew33674)       20.0 (eco_cell_222)          45.6 (eco_cell_521)
====  =============  =================  ========================  ===========================  ===========================  ====================

The logic cells sat within 12 to 26 um of a changed register. Only repair
buffers on long nets went further. The release engine of each lane is
spread over much of the die (its register box covers 13,000 to 18,000 um2,
26 to 35 % of the core), while the changed registers fill 12 to 22 % of
that box.

Proposed allotment
------------------

Every added cell was remapped onto the spare kinds by a fixed rule per
function. An AND or OR term becomes NAND2 or NOR2 with an inverter, AO and
OA gates become AOI22 or OAI22 with an output inverter (AOI21 and OAI21 are
AOI22 and OAI22 with one input tied), XNOR2 is XOR2 with an inverter, and a
full adder is two XOR2, one AOI22, one NOR2 and two inverters. The rule
pushes no inversions through, so the inverter count is high. Each lane also
gets one tie-high and one tie-low cell for the spare inputs. The allotment
per lane is the largest need of any lane, so the same set is placed in all
four release engines.

=====  ====================  ======  ======  ======  ======  =======  ========
Kind   Master                Lane 0  Lane 1  Lane 2  Lane 3  Outside  Per lane
=====  ====================  ======  ======  ======  ======  =======  ========
SDFH   SDFHx1_ASAP7_75t_R    2       2       2       2       0        2
INV    INVx1_ASAP7_75t_R     175     134     201     172     2        201
BUF    BUFx3_ASAP7_75t_R     19      58      20      76      17       76
NAND2  NAND2xp5_ASAP7_75t_R  74      49      81      77      0        81
NOR2   NOR2xp67_ASAP7_75t_R  57      38      60      36      0        60
AOI22  AOI22xp5_ASAP7_75t_R  60      39      66      58      0        66
OAI22  OAI22xp5_ASAP7_75t_R  17      21      23      14      0        23
XOR2   XOR2xp5_ASAP7_75t_R   19      16      24      14      0        24
TIEHI  TIEHIx1_ASAP7_75t_R   1       1       1       1       0        1
TIELO  TIELOx1_ASAP7_75t_R   1       1       1       1       0        1
total                        425     359     479     451     19       535
=====  ====================  ======  ======  ======  ======  =======  ========

==========================================  =====================  =============
Figure                                      Value                  Ratio
==========================================  =====================  =============
added cells                                 83.8 um2               1438 NAND2xp5
added cells without repair buffers          65.3 um2               1120 NAND2xp5
removed cells                               37.4 um2               642 NAND2xp5
spare cells, one lane                       535 cells, 37.2 um2    637 NAND2xp5
spare cells, all lanes                      2140 cells, 148.7 um2  2549 NAND2xp5
release engine, one lane (fan-in cells)     944 to 969 um2         spares 3.9 %
standard cells of the release without taps  18256 um2              spares 0.81 %
macros of the release                       17977 um2
==========================================  =====================  =============

The spares would add 148.7 um2 to the 51,359 um2 core (0.3 % of the core),
against a placement utilization of 63.96 % (floorplan report of the
release).

====  ============  ========  =======
Lane  Register box  Clusters  Pitch
====  ============  ========  =======
0     13857 um2     34        20.2 um
1     13180 um2     34        19.7 um
2     18005 um2     34        23.0 um
3     15230 um2     34        21.2 um
====  ============  ========  =======

A cluster holds the kinds in the proportion of the allotment, with inputs
tied and outputs open, and its scan flops are clocked from the nearest leaf
of the engine's clock tree. At a pitch of 20 to 23 um every point of the
box is within one pitch of a cluster, which matches the 12 to 26 um that the
base-layer ECO needed. Only 4 to 8 of the 34 clusters of a lane would lie
in the changed registers' box, though, so a metal-only version of this change would
draw most of its cells from clusters one or two pitches away, with longer
wires than the base-layer ECO.

Of the added logic cells, 283 of 584 in the lanes have a removed cell of
the same function in the same lane (lane 0 87 of 151, lane 1 37 of 115,
lane 2 91 of 179, lane 3 68 of 139). The allotment does not count on them,
because a removed cell sits where the old logic was and has its old drive.

What the allotment would not cover
----------------------------------

* The eight new flops need spare scan flops on a clock leaf of their own
  engine and a re-stitch of the scan chains in metal. The ECO put each one
  into a different chain (2,800 flops a chain), and a metal-only change
  must keep the chains balanced the same way.
* The repair added 230 buffers and inverters and resized 214 of the copied
  cells. Spares come in one size and in regular Vt, while the ECO used SLVT
  and larger drives on some paths, so timing of a metal-only version is not
  known. The 19 repair buffers outside the lanes have no spare near them.
* In a metal-only change the 342 removed cells stay in place,
  disconnected, with inputs tied. Their 37.4 um2 keeps its leakage.
* The remapping is an estimate from counts. It does not size, time or
  route the remapped logic, and it gives no margin for a second ECO.
* The release engine's area is the fan-in estimate above. It includes
  logic of other units that feeds the engine without a register between,
  and it leaves out the engine's logic behind its registers, so the
  percentage against the engine is approximate.

Checks
------

A cells list with a line that has no master (``tests/cases/eco_spares_bad_cells.txt``)
stops the script before it reads a layout::

   $ python3 flow/eco_spares.py tests/cases/eco_spares_bad_cells.txt build/eco/reports/eco_figures.txt ...
   FAIL tests/cases/eco_spares_bad_cells.txt:4: cannot parse 'added eco_cell_3'
   (exit status 1)

A missing layout also ends it with ``FAIL cannot read ...`` and exit status 1.
No make target runs the script, and the case is not in CI.
