Hand-off views of the frozen layout
===================================

``make handoff`` ran on a snapshot of the layout of commit 90b33b6 (RTL of
da60369), with ``HANDOFF_FROM`` naming the snapshot's folder, and took 32 s.
It ran the hand-off script six times, each in a session of its own: once for
the abstract and the netlist with supply pins, once for each mode's
constraints, and once for each corner's SPEF and Liberty view.

The first abstract was written after reading the final database, and its
VSS pin had no shapes, although the database holds its 47 M9 straps. Written
after reading the final DEF, it has them, so the script reads the DEF for
that step. The M8 straps of each rail were added to its pin, so that the
abstract shows both layers of the supply mesh. The LEF then holds 46 M9 and
31 M8 rectangles for VDD, and 47 M9 and 31 M8 for VSS.

.. list-table::
   :header-rows: 1

   * - File
     - Size
     - Read back
   * - ``pacer.lef``
     - 68 KB
     - 280.26 x 186.84 um, 408 signal pins and two supply pins
   * - ``pacer_slow.lib``, ``pacer_typical.lib``, ``pacer_fast.lib``
     - 1.0 MB each
     - 418 pins each, in the timer
   * - ``pacer_slow.spef`` and the two others
     - 175 MB each
     - 121,731 nets extracted in each session
   * - ``pacer_func.sdc``, ``pacer_shift.sdc``
     - 180 KB each
     -
   * - ``pacer.v``, ``pacer_supply.v``
     - 20 MB and 26 MB
     -
   * - ``pacer.gds``
     - 177 MB
     -

The three SPEFs come from the same extraction rules. They differ in 303 and
915 of 6.5 million lines, in the fifth significant digit of a coupling
capacitance, which the extraction's threads leave open.

Each corner's session warned that the timing model leaves out path
exceptions given with ``-through`` or ``-to``. The exceptions that end at the
scan outputs are the only ones with ``-to`` in the functional constraints,
so the views time those outputs as plain clock-to-output arcs. The
integration notes say so.

The clock tree paths of the Liberty views, for a rising edge with 20 ps of
transition at the pin, were the same with and without the constraints'
derates (checked at SS only).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``, earliest to latest register
     - 275 to 365 ps
     - 217 to 289 ps
     - 186 to 247 ps
   * - ``reg_clk``
     - 90 to 101 ps
     - 72 to 81 ps
     - 62 to 69 ps

Not checked: the views in a chip's own floorplan and timing, the GDS against
the LEF, and timing of the ``pacer`` cell against flat timing of the block.

Hand-off views of the ECO
-------------------------

``make handoff-eco`` runs the same six sessions on the ECO's final database
(``build/eco``) and writes the views to ``build/handoff_eco``. It ran on the
build of the ECO's sign-off (commit bf5537c). The abstract keeps the
release's outline and pins: 280.26 x 186.84 um and 410 pins (408 signal
pins and the two supplies), as the ECO's frozen check requires.

.. list-table::
   :header-rows: 1

   * - File
     - Size
   * - ``pacer.lef``
     - 70 KB
   * - ``pacer_slow.lib``, ``pacer_typical.lib``, ``pacer_fast.lib``
     - 1.0 MB each
   * - ``pacer_slow.spef`` and the two others
     - 190 MB each
   * - ``pacer.v``, ``pacer_supply.v``
     - 21 MB, 28 MB
   * - ``pacer_func.sdc``, ``pacer_shift.sdc``
     - 174 KB, 176 KB
   * - ``pacer.gds``, ``pacer.odb``
     - 187 MB, 291 MB

The ECO's views were not read back in a timer or compared with release 1.0's
beyond the outline and the pin count.

Hand-off views of release 1.2
-----------------------------

``make handoff`` ran the same six sessions on the final database of release
1.2's layout (the build of commit 78e0337, whose layout the release commit
rebuilds) and took 55 s. The abstract's outline and its 408 signal pins equal
those of release 1.1's abstract in every line, so only the timing and power
views change for integration.

.. list-table::
   :header-rows: 1

   * - File
     - Size
   * - ``pacer.lef``
     - 69 KB
   * - ``pacer_slow.lib``, ``pacer_typical.lib``, ``pacer_fast.lib``
     - 1.0 MB each
   * - ``pacer_slow.spef`` and the two others
     - 193 MB each
   * - ``pacer.v``, ``pacer_supply.v``
     - 21 MB, 27 MB
   * - ``pacer_func.sdc``, ``pacer_shift.sdc``
     - 168 KB, 3.2 MB
   * - ``pacer.gds``, ``pacer.odb``
     - 187 MB, 286 MB

The shift constraints grew to 3.2 MB because the written copy names each of
the 22,400 scan flops' D pins of the shift exception, which the source
constraints give by a pin query. The views were not read back in a timer.

Hand-off views of release 1.3
-----------------------------

``make handoff-eco`` ran the six sessions on the final database of release
1.3's layout (the build of commit e0f9546) and took 42 s. Its ``pacer.lef``
equals release 1.2's byte for byte, so pins, outline and supply shapes are
unchanged, and only the timing and power views change for integration. The
views were not read back in a timer when they were written.

.. list-table::
   :header-rows: 1

   * - File
     - Size
   * - ``pacer.lef``
     - 70 KB
   * - ``pacer_slow.lib``, ``pacer_typical.lib``, ``pacer_fast.lib``
     - 1.0 MB each
   * - ``pacer_slow.spef`` and the two others
     - 201 MB each
   * - ``pacer.v``, ``pacer_supply.v``
     - 21 MB, 28 MB
   * - ``pacer_func.sdc``, ``pacer_shift.sdc``
     - 172 KB, 3.3 MB
   * - ``pacer.gds``, ``pacer.odb``
     - 196 MB, 297 MB

Read back later with ``make handoff-timing``, against the sign-off run of
the same layout, release 1.3's views gave:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, ps
     - Sign-off setup, ps
     - Hold, ps
     - Sign-off hold, ps
   * - func
     - SS
     - 52.6
     - 60.0
     - 18.4
     - 17.7
   * - func
     - TT
     - 201.4
     - 202.4
     - 16.2
     - 15.9
   * - func
     - FF
     - 277.6
     - 280.4
     - 7.3
     - 6.0
   * - shift
     - SS
     - 847.2
     - 848.3
     - 18.4
     - 17.7
   * - shift
     - TT
     - 886.2
     - 886.9
     - 16.2
     - 15.9
   * - shift
     - FF
     - 903.7
     - 904.2
     - 7.3
     - 6.0

Hand-off views of release 1.4
-----------------------------

``make handoff`` ran the six sessions on the final database of release 1.4's
layout, a build of commit b9ce798 whose final DEF equals byte for byte that
of the build judged by the whole sign-off with ``--record``, and ``make
activity`` added the power-virus activity. ``pacer.lef`` equals release
1.2's byte for byte (410 pins). The pins of the final DEF equal release
1.2's in layer, shape, position and status, and only the internal nets on
``scan_out`` have other names. Pins, outline and supply shapes are therefore
unchanged, and only the timing and power views change for integration.

.. list-table::
   :header-rows: 1

   * - File
     - Size
   * - ``pacer.lef``
     - 70 KB
   * - ``pacer_slow.lib``, ``pacer_typical.lib``, ``pacer_fast.lib``
     - 1.1 MB each
   * - ``pacer_slow.spef`` and the two others
     - 179 MB each
   * - ``pacer.v``, ``pacer_supply.v``
     - 21 MB, 27 MB
   * - ``pacer_func.sdc``, ``pacer_shift.sdc``
     - 175 KB, 3.3 MB
   * - ``pacer.gds``, ``pacer.odb``
     - 178 MB, 277 MB
   * - ``pacer_workload.saif``
     - 30 MB

The SAIF reads back on 501,732 of the netlist's 503,879 pins, over
10,790 ns of the workload run. Which pins it leaves out was not looked into.

``make handoff-timing`` read the views in OpenSTA, one mode and corner a
session. Two lines of its table give the worst endpoints at SS and FF::

   mode   corner   setup_ps  hold_ps  setup_endpoint                                hold_endpoint
   func   slow     68.7      17.7     u_lane_0.u_flow_state_1.u_macro/addr_in[3]    u_lane_1.word_held[2][73]$_DFFE_PP_/SI
   func   fast     273.2     10.1     u_router.rate_port_data[25]$_DFFE_PP_/D       u_lane_3.tag[6][17]$_DFF_P_/SI

Against the whole sign-off with ``--record`` of the same layout:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, ps
     - Sign-off setup, ps
     - Hold, ps
     - Sign-off hold, ps
   * - func
     - SS
     - 68.7
     - 79.4
     - 17.7
     - 17.5
   * - func
     - TT
     - 218.7
     - 218.0
     - 15.1
     - 14.8
   * - func
     - FF
     - 273.2
     - 275.1
     - 10.1
     - 5.6
   * - shift
     - SS
     - 784.4
     - 791.4
     - 17.7
     - 17.5
   * - shift
     - TT
     - 844.2
     - 848.8
     - 15.1
     - 14.8
   * - shift
     - FF
     - 874.2
     - 877.2
     - 10.1
     - 5.6

Every session left 2,318 drivers without parasitics, none of them with a
load. Setup reads up to 10.7 ps worse than sign-off's at SS and hold 4.5 ps
better at FF. With sign-off's FF SPEF in place of the views' own, the
function session at FF gave 273.8 ps of setup and sign-off's 5.6 ps of hold
at the SI pin of ``u_lane_3.held_desc[53]``, so the hold gap is the layout
tool's extraction. The 1.3 ps of setup left is on the port path from
``rate_valid``, whose input delay the views count from
``u_lane_0.word_held[3][100]`` and sign-off at FF from
``u_router.enq_port_desc[1][22]``, clocked 1.2 ps earlier. The integration
notes tell a chip to take hold at FF from sign-off's figures.

From ``clk`` to ``enq_ready``, at 0 ps input transition and the smallest
load, the late arc is 623, 478 and 399 ps at SS, TT and FF, against 694, 524
and 429 ps in release 1.3's views.

Not checked: the views in a chip's own floorplan and timing, the GDS
against the LEF, and the SPEF of the views against sign-off's at SS and TT.
