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
views were not read back in a timer.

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
