Release 1.4: new layout of release 1.3's function
=================================================

Release 1.4 lays the block out again from the RTL of release 1.3, with the
scrub's far-time compare of review row 27 folded into ``rtl/`` (commit
ab75b99). Outline, pins (``flow/pin_positions.tcl``), macros, power grid and
clock structure stay as in release 1.2. The spare cells are designed anew
for a metal-only change (record "Spare cells of release 1.4"), and the hold
repair of the scan-shift stage is changed after the census below.

Census of release 1.3's hold buffers
------------------------------------

``make hold-census`` read release 1.3's final layout (the ECO's build of
e0f9546, whose final DEF equals the record run's) with the flow's own
extraction, at sign-off's power per instance from the record run. The
stages are release 1.2's layout stages and the ECO's function and repair
stages::

   make hold-census CHECKS=$C CHECK_DEF=$B/eco/final.def CENSUS_SPEF=$B/eco/final.spef \
     CENSUS_POWER=$B/signoff_eco/power/instances.tsv \
     CENSUS_STAGES="cts=$B/pacer/10_cts.def global_route=$B/pacer/11_global_route.def \
       shift=$B/pacer/11_shift_hold.def routed=$B/pacer/12_eco.def \
       eco_function=$B/eco/12_function.def eco_repair=$B/eco/12_eco.def"

=====================================  =======  ========  ======  =====  ===  ======  =====  ======  ===  ======  ==========  ==========
Class                                  Buffers  End pins  um2     uW     CTS  GR      Shift  Routed  ECO  Repair  Worst hold  Func setup
=====================================  =======  ========  ======  =====  ===  ======  =====  ======  ===  ======  ==========  ==========
SRAM input pins                        198      120       16.24   46.6   6    23      144    6       19   0       13.7        54.9
scan-in links inside one clock         2,663    2,329     213.41  184.3  471  195     1,814  118     22   43      10.1        65.7
scan-in links from a scan input port   4        1         0.32    0.0    0    0       4      0       0    0       -           419.7
scan-in links through logic            6        4         0.44    0.7    0    0       5      1       0    0       18.3        638.0
D pins timed only in scan shift        0        0         0       0
D pins timed in function               428      253       34.99   64.6   202  4       36     166     18   2       6.3         101.2
synchronizer inputs                    0        0         0       0
total                                  3,299              265.40  296.2  679  222     2,003  291     59   45
=====================================  =======  ========  ======  =====  ===  ======  =====  ======  ===  ======  ==========  ==========

Release 1.3 carries release 1.2's 3,197 buffers less the two that its ECO
removed, and 104 that the ECO added around the changed cones. None serves a
D pin timed only in scan shift or a synchronizer input. The count is over
release 1.2's 3,197.

The scan-shift stage still adds most of the buffers: 2,003, of which 1,814
on scan links. Each buffer's worst hold slack on the routed wires shows how
far that stage's repair on global-route estimates overshoots. Of the 1,928
buffers at the scan-link ends that the stage repaired, 867 ends (one buffer
each at 781 of them) keep 20 ps or more of hold slack on the routed wires,
where the margin is 10 ps and one buffer gives about 10 ps at FF. Counting
the buffers that each end could lose and still keep the margin at 10 ps a
buffer gives 870 on those scan links and 135 at SRAM pins (8 and 12 ps a
buffer give 1,211 and 491 on the scan links).

Hold need of the first synthesis
--------------------------------

``make hold-need`` times the first synthesis of the folded sources at FF
with ideal clocks and no wires, and counts the ends below the margin of
10 ps and the buffers that their deficits take at 10 ps a buffer. It finds
360 ends, 222 register D pins (the register port's command and data
registers, fed from its input ports) and 138 SRAM pins, for about 808
buffers, in both modes. The scan links are not stitched at this point, and
the clock tree's skew is not known, so the figure bounds neither the scan
links nor the tree stage's repair. Release 1.2's layout carries 589 buffers
at those classes. Synthesis gave 103,175 cells and 32,559.0 um2 with the
macros, 55 cells and 1.2 um2 more than release 1.2's.

Plan
----

The plan was written from the census and the first synthesis, before the
first layout run of release 1.4.

* **Scan-shift hold.** The scan-shift stage repairs only the ends that miss
  hold on global-route estimates (``shift_hold_margin`` 0), as the clock tree
  stage does since release 1.2. The repair after routing keeps the margin of
  10 ps on the extracted wires and adds what is then missing.
* **Setup margin after routing.** The repair after routing aims at 60 ps in
  place of 50 ps (``routed_setup_margin``). Release 1.2's layout read 51.2 ps
  in the layout tool and 61.5 ps in sign-off, so a layout held at 60 ps
  should keep release 1.2's worst slack.
* **Compare.** The new compare of ``below_floor`` reads the same 34-bit
  difference as the old sign test, and ANDs two more of its top bits.
  Release 1.2's worst setup path ran through the slot allocator, not the
  scrub, so the compare is left as folded unless the path report of the new
  layout shows it limiting.
* **Spare cells** as designed in the record "Spare cells of release 1.4",
  with the spare flops on the scan chains.

=====================================================  ===========  ===========  =======
Figure                                                 Release 1.2  Release 1.3  Plan
=====================================================  ===========  ===========  =======
hold buffers                                           3,197        3,299        2,700
standard-cell area without spares (um2)                17,924       18,028       17,900
logic power at the virus window (mW)                   43.48        43.79        43.55
worst setup slack at SS in function (ps)               61.5         60.0         61.5
=====================================================  ===========  ===========  =======

Derivations:

* **Hold buffers.** The census gives 870 scan-link buffers and 135 at SRAM
  pins that the scan-shift stage added beyond what the routed wires need.
  Release 1.2's 3,197 less those 1,005 is about 2,200, and the spare flops
  bring a few new scan links. The plan allows half of that saving not to
  come, since the stage's buffers at the other ends may move to the repair
  after routing: 2,700.
* **Area.** Release 1.2's 17,924 um2, plus the compare (1.2 um2 in synthesis,
  1.5 um2 at release 1.2's growth from synthesis to routing), less about
  80 um2 of hold buffers, is about 17,845 um2. Release 1.2's runs differed by
  up to 8 um2 with one flow, and the higher setup margin may resize more
  cells: 17,900 um2.
* **Logic power.** Release 1.2's 43.48 mW, less 0.07 mW for the hold buffers
  (the census's 296 uW for 3,299 buffers), plus about 0.01 mW for the
  compare, is 43.42 mW. The two whole sign-offs of release 1.2 read 43.558
  and 43.483 mW on one function, so the plan allows 0.13 mW of spread:
  43.55 mW.
* **Setup.** At least release 1.2's 61.5 ps, from the higher margin above.

The goals in the sign-off configuration take the plan's figures where they
are lower than release 1.3's (18,028 um2 and 43.79 mW): at most 17,900 um2
of cells without spares, at most 43.55 mW of logic power, and at least
61.5 ps of setup slack at SS in function. The hold census (``make
hold-census``) allows at most 2,700 buffers, none at a D pin timed only in
scan shift or a synchronizer input, and none on the reset synchronizer's
output ahead of a pin other than its scan link.

Runs
----

Every run below rebuilt the layout from the first synthesis of the folded
sources, each in a build folder of its own at eight threads. Figures are
the layout tool's on the routed wires after its repair (setup and hold at
SS and FF together), the hold cells of the routed layout by the stage that
added them, and the design area of the routed layout including the
17,977.3 um2 of the macros.

=====  ===========================================  =========================  =====  =====  ======
Run    Change                                       Hold cells                 Setup  Hold   Area
                                                    (tree/GR/shift/routed)     ps     ps     um2
=====  ===========================================  =========================  =====  =====  ======
1      the plan's flow, release 1.2's spares        2,771 (722 / 14 / 406 /    -      10.0   -
       (1073793)                                    1,629)
HB     run 1 with the kit's delay cells free for    2,428 (498 / 50 / 354 /    60.8   10.0   36,579
       hold repair (c9d4966)                        1,526)
2      the new spares with an M2 obstruction over   -                          -      -      -
       their outputs (e890ce4)
3      the new spares without it (e60a7c2)          2,296                      71.4   10.1   36,265
4      SRAM clocks within 60 um, fill over the      2,305 (404 / 2 / 230 /     68.7   10.1   36,258
       spares' sites (b9ce798, the release layout)  1,669)
=====  ===========================================  =========================  =====  =====  ======

Run 1 kept the plan's hold change and release 1.2's spares. Its repair after
routing found 1,581 ends below the margin of 10 ps and added 1,629 buffers,
where the scan-shift stage had added 406, so the buffers moved from the
scan-shift stage to the routed repair more than they went away. The
scan-shift stage and the routed repair together added 2,035 buffers,
against 2,294 in release 1.2. The census's estimate of 870 surplus
scan-link buffers therefore did not come true: an end that kept 20 ps on the
routed wires after a repair on global-route estimates needs about as many
buffers when it is repaired on the routed wires. A whole sign-off of run 1
for slack alone (``--only slack,electrical``) read 66.1 ps of setup and
7.1 ps of hold. Its worst path ran from lane 1's bucket table to the release
engine's ``chain_far``, not through the new compare.

The kit's delay cells (``HB1xp67`` to ``HB4xp67``) are barred with its other
sub-unit cells. Freed for hold repair alone, at regular Vt, they took the
count from 2,771 to 2,428 on the same layout (1,732 ``HB1xp67``, 490
``HB2xp67``, 130 ``HB3xp67`` and 17 ``HB4xp67``), since each gives more
delay than a buffer, for less area (0.058 um2 for ``HB1xp67`` against
0.073 um2 for ``BUFx2``). Sign-off's structure check passed them, and its
slack check read 62.0 ps and 6.6 ps.

Run 2 was the first layout with the new spares. Its detailed route left 301
violations, 298 of them on M2 between the obstructions over the spares'
outputs and the spares' own tie nets, and the obstruction was dropped (record
"Spare cells of release 1.4"). Run 3 routed clean, but its whole sign-off
failed LVS on 38 n-wells that reached no tap: the spares' one-site blockages
had kept fill out of their sites. The project's clock tree check failed it
too, at SS in function, with the latest sink at 379.1 ps against the limit
of 380 ps and a skew of 63.6 ps against 60 ps. The latest sink was the clock
pin of lane 0's second descriptor store, whose own buffer took its clock
from a leaf net 37 ps later than the other SRAMs' (348.7 ps at the buffer's
input against 303 to 321 ps). Within the reach of 40 um the placement gave
it no earlier net. Run 4 lets each SRAM's buffer take a net within 60 um, and
removes the spares' blockages ahead of fill. Its tree stage left a spread of
36.9 ps in the layout tool, against 65.4 ps in run 3.

Census of release 1.4
---------------------

``make hold-census`` on the release layout (build of b9ce798, the flow's own
extraction for both corners, sign-off's power per instance of the record
run) passed with 2,305 hold cells: none at a D pin timed only in scan shift
or at a synchronizer input, and none driven from the reset synchronizer but
for its scan link.

=====================================  =====  ========  ======  =====  ===  ======  =====  ======  ==========  ==========
Class                                  Cells  End pins  um2     uW     CTS  GR      Shift  Routed  Worst hold  Func setup
=====================================  =====  ========  ======  =====  ===  ======  =====  ======  ==========  ==========
SRAM input pins                        44     41        2.73    10.2   12   0       2      30      15.7        68.7
scan-in links inside one clock         1,923  1,899     116.58  67.8   239  1       213    1,470   10.2        196.9
scan-in links from a scan input port   2      1         0.17    0.0    0    0       2      0       -           388.4
scan-in links through logic            5      5         0.32    0.1    0    0       1      4       19.4        689.8
D pins timed in function               331    226       22.79   21.1   153  1       12     165     10.6        137.6
total                                  2,305            142.59  99.2   404  2       230    1,669
=====================================  =====  ========  ======  =====  ===  ======  =====  ======  ==========  ==========

Against release 1.2, the cells fell by 892, their area by 115 um2 and their
power by 0.19 mW. Most of the saving is the delay cells: 1,973 of the 2,305
are ``HB1xp67`` to ``HB4xp67``, and the SRAM pins, which need 50 ps of hold,
take 44 cells where release 1.2 took 179 buffers. The repair after routing
now adds most cells (1,669), since the scan-shift stage repairs only misses.

Results
-------

Release 1.2's and 1.3's figures are from their whole sign-offs and the
project's own checks (their run records). Release 1.4's are from the whole
sign-off with ``--record`` of the build of b9ce798 (SIGNOFF PASS, 28 checks
passed, 33 minutes) and the project's own checks on that build: ``make
check-clock-tree check-vt-mix check-scan-shift bist check-floorplan xcheck
check-ir-drop hold-census equivalence``, each of which passed.

==========================================  =================  =================  =================
Figure                                      Release 1.2        Release 1.3        Release 1.4
==========================================  =================  =================  =================
setup, func, SS / TT / FF (ps)              61.5 / 195.5 /     60.0 / 202.4 /     79.4 / 218.0 /
                                            264.7              280.4              275.1
setup, shift, SS / TT / FF (ps)             848.3 / 886.9 /    848.3 / 886.9 /    791.4 / 848.8 /
                                            904.2              904.2              877.2
hold, both modes, SS / TT / FF (ps)         20.8 / 16.3 / 6.2  17.7 / 15.9 / 6.0  17.5 / 14.8 / 5.6
total power, sign-off's count (mW)          164.53             164.84             163.65
logic power at the virus window (mW)        43.48              43.79              42.60
static drop, VDD / VSS                      1.18 / 1.17 %      1.18 / 1.17 %      1.15 / 1.17 %
clock insertion, SS / TT / FF (ps)          372.3 / 294.4 /    372.6 / 294.6 /    366.5 / 284.8 /
                                            253.2              253.4              240.8
clock skew, SS / TT / FF (ps)               48.5 / 43.6 /      48.4 / 43.4 /      52.1 / 44.8 /
                                            42.5               42.4               41.4
standard-cell area without spares (um2)     17,924             18,028             17,819
hold cells                                  3,197              3,299              2,305
spare cells                                 7,368 and 192      release 1.2's      2,160 and 134
                                            ties, 545.1 um2                       ties, 231.2 um2
SLVT share                                  6.3 %              6.6 %              15.6 %
==========================================  =================  =================  =================

Every goal passed: 17,819 um2 against 17,900, 42.60 mW against 43.55, and
79.4 ps against 61.5 ps. The logic power fell by 0.88 mW against release
1.2, of which 0.87 mW is the clock network (12.26 mW against 13.13 mW), with
fewer and smaller hold cells and a smaller spare set. The repair after
routing, aiming at 60 ps, gave more cells a low Vt, and the SLVT share rose
from 6.3 to 15.6 %, within the limit of 32 %.

Worst paths
-----------

* **Setup, func, SS (79.4 ps):** ``u_lane_3.u_pace_time.product_low[7]`` to
  ``u_lane_3.u_pace_time.span[17]``, the carry chain of the pacing time's
  product, mostly SLVT full adders and majority gates. The next paths, within
  3 ps, run from lane 0's slot allocator into a flow-state table and through
  lane 2's reciprocal unit. The new compare is on none of them, so it was
  left as folded. Trying next: the product's carry chain is the one place
  that the repair filled with SLVT cells, and a carry-select split of its
  upper half would give back setup and the SLVT share.
* **Hold, FF (5.6 ps):** the scan-in link from
  ``u_router.g_queue[3].u_queue.entries[2][37]`` to
  ``u_lane_3.held_desc[53]``, timed at FF in both modes. The repair after
  routing aims at 10 ps in the layout tool, whose extraction gives that link
  more delay than sign-off's. Trying next: the repair on sign-off's own
  parasitics, or a hold margin of 15 ps on scan links alone.

Hand-off views
--------------

``make handoff`` on the release layout wrote the views one corner a
session. The LEF equals release 1.2's byte for byte (410 pins), and the pins
of the final DEF equal release 1.2's in layer, shape, position and status;
only the internal nets on ``scan_out`` have other names. ``make
handoff-timing`` read them in OpenSTA, one mode and corner a session:

======  ======  =========  ===================  ========  ==================
Mode    Corner  Setup, ps  Sign-off setup, ps   Hold, ps  Sign-off hold, ps
======  ======  =========  ===================  ========  ==================
func    SS      68.7       79.4                 17.7      17.5
func    TT      218.7      218.0                15.1      14.8
func    FF      273.2      275.1                10.1      5.6
shift   SS      784.4      791.4                17.7      17.5
shift   TT      844.2      848.8                15.1      14.8
shift   FF      874.2      877.2                10.1      5.6
======  ======  =========  ===================  ========  ==================

The views' SPEF comes from the layout tool's extraction. With sign-off's
FF parasitics in place of it, the same session gave sign-off's 5.6 ps at
``u_lane_3.held_desc[53]``, so the 4.5 ps of hold that the views gain at FF,
and the 10.7 ps of setup that they lose at SS, come from the extraction. A
chip that times the block flat should take hold at FF from sign-off's
figures (integration notes, section Reading the views in a timer).

Metal-only trial on the new spares
----------------------------------

To see whether the spares can carry a change of the stale decision, a
trial patch, kept out of the repository, turned ``below_floor`` back into
the sign test of release 1.2. ``make eco-spare-map`` and ``make eco-metal``
ran on a copy of run 3's layout (e60a7c2), whose placement and spares are
those of the release layout; the clock tree and routes differ. The
patch gave 8 cones and 279 gates. Every gate found a free spare of its kind
in its lane, and the mapped cones met their budgets with 85 to 117 ps to
spare. The metal-only route closed with no violation in a window of 0.5 um,
rerouting 11,781 release nets (release 1.3 needed 40,456 at 2 um). The
routed layout, timed on its own extracted wires, missed setup by up to
695 ps (lane 1's window cone), and by 90 ps on lane 0's five-gate stale
cone. Each spare stage drives 10 to 35 fF of wire and takes 100 to 310 ps,
since a cone's gates lie on spares in 5 to 24 clusters, with gates of one
path often in clusters tens of um apart. The set answers release 1.3's first
and third causes, but the second, distance, remains.

DRC on the draws
----------------

Besides the default draw of the record run, ``signoff run signoff/pacer.toml
--only drc --seed N`` ran on the release layout for N from 1 to 6,
each with its own output folder and two cores, beside other runs:

=======  ==========================  ==================  =========
Draw     Result                      Markers not judged  Time
=======  ==========================  ==================  =========
default  3 of 3 items, 0 violations  149,633             whole run
seed 1   3 of 3 items, 0 violations  149,483             1,807 s
seed 2   3 of 3 items, 0 violations  148,182             1,764 s
seed 3   3 of 3 items, 0 violations  148,580             1,925 s
seed 4   3 of 3 items, 0 violations  140,526             1,839 s
seed 5   3 of 3 items, 0 violations  145,530             1,790 s
seed 6   3 of 3 items, 0 violations  144,746             1,760 s
=======  ==========================  ==================  =========

``checks/drc_windows.py`` places the windows of these draws at 330 of the
551 grid positions (``runs/drc_windows_release_1_4.csv``, written by that
script from the window clips of the seven runs), 304 of them on the default
draw and seeds 1 to 4. The other 221 positions were not checked. Below, each
row of the grid of 29 by 19 windows is one line, from the top of the die,
with x where a draw reached the window and a dot where none did; the macro
columns (about 7 to 8, 12 and 15 to 18, and 22 to 24) are reached only at
their edges::

   18  ....x....xxx.xx...xxxx....x..
   17  .x.xx...xxxx.xx....xxx...xx..
   16  .xxxx...xxxx.xx...xxxx...xx.x
   15  xxxxx...xxxx.xx....xxx...xxx.
   14  .xxxx.x.xxxxxxx...xxx....xxx.
   13  .xxxx...xxxx.xx...xxx....xxxx
   12  xxxxx....xxx.xx...xxxx...xxxx
   11  xxxxx...xxxxxxx...xxx....xxxx
   10  x.xxxx...x..xx...xxxxx...x.xx
    9  .x.xx....x.x.xx...xxxx...xxx.
    8  xx.xx...xxx..xx...xxxx...x.xx
    7  xxxxx...xxxx.xx....xxx...x.xx
    6  .xxxx...xxxx.xx...xxxx...xxxx
    5  xxxxxx..xxxx.xx.....xx....xxx
    4  xxxxx...xxxx.xx....xx....xxxx
    3  .xxxx...xxxx.xx....x.x...xxxx
    2  ..xxx...xxxxxxx...x.x....xxxx
    1  .xxxxxxxxxxxxxxxxxxxxxxxxx.x.
    0  .xxxxxxxxxxxxxxxxxxxxxx.xxx.x
       01234567890123456789012345678

Release run and CI
------------------

A clean clone of b9ce798 beside the locked files, from an empty build
folder, ran ``make signoff SIGNOFF_ARGS="--release -j 8"`` in 40 minutes. It
rebuilt synthesis and every layout stage, and its final DEF equals run 4's
byte for byte. It ended SIGNOFF FAIL on the record check alone, since that
commit's ``runs/signoff.csv`` still held release 1.2's figures (cell area,
logic power, wire length and excepted ends out of their bands); every other
check passed. The renewed record was committed, and a clean clone of b0a3c64
then rebuilt the same final DEF byte for byte and ended **SIGNOFF PASS with
29 checks passed** in 37 minutes (the record check passed 21 of 21 items).
Release 1.4 is that commit, b0a3c64.

CI (``bash .ci/run`` with no HOME) passed on a fresh clone of a262f37, whose
sources and flow are the release's, in 22 minutes, beside other runs on the
machine, and on a fresh clone of 7ee7bfa, which adds only records, in 16
minutes.

What failed and what was not checked
------------------------------------

* The plan's hold change (the scan-shift stage repairing only misses)
  saved no cells by itself; the delay cells did.
* Run 2 failed detailed routing on the spares' M2 obstructions, run 3
  failed LVS (unfilled sites) and the project's clock tree check (skew
  63.6 ps at SS).
* The metal-only trial missed setup by up to 695 ps; no spare design that
  closes it was tried, and its layout was not put through DRC, LVS,
  equivalence or simulation.
* The first release run (clean clone of b9ce798) failed the record check,
  because the renewed ``runs/signoff.csv`` was committed after that commit.
* Hold at FF is 5.6 ps, below release 1.2's 6.2 ps.
* The hand-off views read hold at FF 4.5 ps better than sign-off, from the
  layout tool's extraction.
* The testbench runs took 47 s in sign-off's bench, over its 40 s; the
  calendar run's bound is above what the merge guarantees (both listed in
  ``signoff/pending``).
* Mutants on draws 0 to 3 hold the bars with the survivors of release 1.3
  (default 29 of 30 and 19 of 20; seed 1 28 of 30 and 19 of 20; seed 2 26
  of 30 and 18 of 20; seed 3 30 of 30 and 18 of 20); no new survivor. No
  mutant of the new compare at stage 4 was drawn.
