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
Class                                  Buffers  End pins  um2     uW     CTS  Global  Shift  Routed  ECO  ECO     Worst hold  Func setup
                                                                              route                   repair
=====================================  =======  ========  ======  =====  ===  ======  =====  ======  ===  ======  ==========  ==========
SRAM input pins                        198      120       16.24   46.6   6    23      144    6       19   0       13.7        54.9
scan-in links inside one clock         2,663    2,329     213.41  184.3  471  195     1,814  118     22   43      10.1        65.7
scan-in links from a scan input port   4        1         0.32    0.0    0    0       4      0       0    0       -           419.7
scan-in links through logic            6        4         0.44    0.7    0    0       5      1       0    0       18.3        638.0
D pins timed only in scan shift        0        0         0       0
D pins timed in function               428      253       34.99   64.6   202  4       36     166     18   2       6.3         101.2
synchronizer inputs                    0        0         0       0
total                                  3,299             265.40  296.2  679  222     2,003  291     59   45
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
standard-cell area without spares (um2)               17,924       18,028       17,900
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
