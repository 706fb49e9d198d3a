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

``flow/eco_spares.py`` read the ECO build of the current ``eco/rtl.patch``
(the build of the ECO's sign-off run). It read the cone step's list of added
and removed cells with their masters (``eco_cells.txt``), the changed
registers and clock gates (``cones.txt``), the added and removed cells of
the ECO layout against the release (``eco_figures.txt``), the ECO's routed
layout before fill (``12_eco.def`` of the ECO) and the release's routed
layout before fill (``12_eco.def`` of the release), with cell sizes and pin
directions from the kit's standard-cell and macro LEF::

   python3 flow/eco_spares.py build/eco/reports/eco_cells.txt build/eco/reports/eco_figures.txt \
     build/eco/cones.txt build/eco/12_eco.def build/pacer/12_eco.def \
     --lef $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef (and the L, SL and three macro LEFs)

Every table below was written by ``flow/eco_spares.py`` in that run. The
script takes the release engine of lane N to be its registers
(``u_lane_N.u_release_engine.*``), the clock gates that clock them (traced
back through the clock tree) and the fan-in logic of both back to the
nearest register, macro or port. An added cell belongs to the lane in whose
fan-in it lies (1,881 cells). The eight new registers go by name. A cell in
no fan-in takes the lane of the registers that it drives (70 cells), or is
outside the lanes when it drives none (18 cells), and a cell that serves
several lanes takes the nearest register box (8 cells). Cells named
``rebuffer``, ``load_slew`` and ``wire`` are repair buffers and inverters of
the layout repair. Cells named ``remap`` are logic that the repair rebuilt.

Of the 1,432 cells that the cone step copied in, the repair resized 532 and
replaced 154, so the layout holds 1,985 added cells against 583 removed.

Added cells
-----------

===============  ======  ======  ======  ======  =======  =====  =====
Class            Lane 0  Lane 1  Lane 2  Lane 3  Outside  Total  Sites
===============  ======  ======  ======  ======  =======  =====  =====
scan flop        2       2       2       2       0        8      202
inverter         89      105     100     104     2        400    1320
buffer           33      94      82      170     16       395    2405
NAND/NOR/AND/OR  49      63      43      70      0        225    1527
AOI/OAI/AO/OA    183     182     177     172     0        714    6402
XOR/XNOR         30      33      28      32      0        123    1406
full/half adder  28      24      27      26      0        105    1335
tie              0       6       5       4       0        15     45
total            414     509     464     580     18       1985   14642
===============  ======  ======  ======  ======  =======  =====  =====

=============  ======  ======  ======  ======  =======  =====  =====
Origin         Lane 0  Lane 1  Lane 2  Lane 3  Outside  Total  Sites
=============  ======  ======  ======  ======  =======  =====  =====
new register   2       2       2       2       0        8      202
cone logic     348     300     314     323     0        1285   10167
repair logic   26      87      38      59      0        210    1590
repair buffer  38      120     110     196     18       482    2683
=============  ======  ======  ======  ======  =======  =====  =====

The 15 tie cells were added by the repair, which splits tie cells that hold
too many pins. The 18 cells outside the lanes are repair buffers on nets that
reach only registers outside the lanes.

Placement
---------

Boxes are in um as left, bottom, right and top. Distances are Manhattan,
from the added cell to the nearest changed register (or clock gate) of its
lane and to the nearest register of its release engine.

====  =============  =================  ========================  ===========================  ============================================  ====================
Lane  Added cells    Changed registers  Release-engine registers  Farthest from a changed one  Same without repair buffers                   Farthest from any
====  =============  =================  ========================  ===========================  ============================================  ====================
0     40 96 194 170  42 139 107 173     41 90 187 185             123.2 (load_slew33683)       12.4 (eco_cell_77)                            27.8 (rebuffer34132)
1     44 76 202 184  126 158 194 182    125 77 247 185            92.6 (rebuffer34120)         47.2 (u_lane_1.u_bucket_table.u_macro_34668)  84.2 (rebuffer34017)
2     39 1 176 93    36 1 85 79         28 1 184 116              94.7 (rebuffer34155)         53.8 (u_lane_2.u_bucket_table.u_macro_34670)  41.7 (rebuffer34221)
3     20 2 258 46    27 3 107 45        11 1 248 65               157.8 (load_slew33686)       42.6 (remap34539)                             45.6 (eco_cell_1108)
====  =============  =================  ========================  ===========================  ============================================  ====================

Without the repair buffers the cells lay within 12 to 54 um of a changed
register. Only repair buffers on long nets went further, up to 158 um. The
release engine of each lane is spread over much of the die (its register
box covers 13,000 to 18,000 um2, 26 to 35 % of the core).

Proposed allotment
------------------

Every added cell was remapped onto the spare kinds by a fixed rule per
function. An AND or OR term becomes NAND2 or NOR2 with an inverter, AO and
OA gates become AOI22 or OAI22 with NAND2 or NOR2 for further terms and an
output inverter (AOI21 and OAI21 are AOI22 and OAI22 with one input tied),
XNOR2 is XOR2 with an inverter, and a full adder is two XOR2, one AOI22, one
NOR2 and two inverters. The rule pushes no inversions through, so the
inverter count is high. Each lane also gets at least one tie-high and one
tie-low cell for the spare inputs. The allotment per lane is the largest
need of any lane, so the same set is placed in all four release engines.

=====  ====================  ======  ======  ======  ======  =======  ========
Kind   Master                Lane 0  Lane 1  Lane 2  Lane 3  Outside  Per lane
=====  ====================  ======  ======  ======  ======  =======  ========
SDFH   SDFHx1_ASAP7_75t_R    2       2       2       2       0        2
INV    INVx1_ASAP7_75t_R     475     483     474     496     2        496
BUF    BUFx3_ASAP7_75t_R     33      94      82      170     16       170
NAND2  NAND2xp5_ASAP7_75t_R  227     193     229     208     0        229
NOR2   NOR2xp67_ASAP7_75t_R  125     123     79      125     0        125
AOI22  AOI22xp5_ASAP7_75t_R  166     168     177     157     0        177
OAI22  OAI22xp5_ASAP7_75t_R  45      38      27      41      0        45
XOR2   XOR2xp5_ASAP7_75t_R   74      67      70      68      0        74
TIEHI  TIEHIx1_ASAP7_75t_R   1       6       5       4       0        6
TIELO  TIELOx1_ASAP7_75t_R   1       1       1       1       0        1
total                        1149    1175    1146    1272    18       1325
=====  ====================  ======  ======  ======  ======  =======  ========

==========================================  =====================  =============
Figure                                      Value                  Ratio
==========================================  =====================  =============
added cells                                 213.5 um2              3661 NAND2xp5
added cells without repair buffers          174.4 um2              2990 NAND2xp5
removed cells                               63.7 um2               1092 NAND2xp5
spare cells, one lane                       1325 cells, 91.0 um2   1561 NAND2xp5
spare cells, all lanes                      5300 cells, 364.1 um2  6243 NAND2xp5
release engine, one lane (fan-in cells)     944 to 969 um2         spares 9.5 %
standard cells of the release without taps  18256 um2              spares 1.99 %
macros of the release                       17977 um2
==========================================  =====================  =============

The spares would add 364.1 um2 to the 51,359 um2 core (0.7 % of the core),
against a placement utilization of 63.96 % (floorplan report of the
release).

====  ============  ========  =======
Lane  Register box  Clusters  Pitch
====  ============  ========  =======
0     13857 um2     83        12.9 um
1     13180 um2     83        12.6 um
2     18005 um2     83        14.7 um
3     15230 um2     83        13.5 um
====  ============  ========  =======

A cluster holds the kinds in the proportion of the allotment, with inputs
tied and outputs open, and its scan flops are clocked from the nearest leaf
of the engine's clock tree. At a pitch of 13 to 15 um every point of the
box is within one pitch of a cluster. Most clusters of a lane would lie
outside the changed registers' box, so a metal-only version of this change
would draw many of its cells from clusters one or two pitches away, with
longer wires than the base-layer ECO.

Of the added logic cells, 540 of 1,495 in the lanes have a removed cell of
the same function in the same lane (lane 0 154 of 374, lane 1 150 of 387,
lane 2 143 of 352, lane 3 93 of 382). The allotment does not count on them,
because a removed cell sits where the old logic was and has its old drive.

What the allotment would not cover
----------------------------------

* The eight new flops need spare scan flops on a clock leaf of their own
  engine and a re-stitch of the scan chains in metal. The ECO put each one
  into a different chain (2,800 flops a chain), and a metal-only change
  must keep the chains balanced the same way.
* The repair added 482 buffers and inverters and resized 532 of the copied
  cells. Spares come in one size and in regular Vt, while the ECO used SLVT
  and larger drives on some paths, so timing of a metal-only version is not
  known. The 18 repair buffers outside the lanes have no spare near them.
* The change to the clock gates of the release pointer (their enables take
  the new update condition) needs no spare gate, only the rewired enable
  logic counted above.
* In a metal-only change the 583 removed cells stay in place,
  disconnected, with inputs tied. Their 63.7 um2 keeps its leakage.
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

A missing layout also ends it with ``FAIL cannot read ...`` and exit status 1,
and so does a cell whose function has no rule (the first run on this ECO
stopped at ``FAIL no spare mapping for AO222``, and the rules for the complex
gates that this ECO uses were added). No make target runs the script, and
the case is not in CI.
