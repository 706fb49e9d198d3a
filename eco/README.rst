ECO of release 1.0
==================

Release 1.0 is frozen, so its RTL and testbench stay as they are and the ECO
changes them by patches. Each patch is the difference against the release's
files. Make copies ``rtl/`` and ``tb/`` into the build folder and applies both
patches there with ``patch -p1`` from the top of the copy, and the ECO's
simulation and synthesis read the copy.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``rtl.patch``
     - ``pacer_release_engine.sv`` only. The release pointer follows the
       time base only after a search that reached it, drops to the time base
       when a backward load of ``TIME`` leaves it ahead, and takes nothing
       from a search bounded before such a drop. While it trails the time
       base by two turns of 128 windows or more, a window taken into it
       moves to the turn two before the time base's (review row 26).
   * - ``tb.patch``
     - Two new tasks after ``run_stall_wrap`` (``time_loads`` and
       ``time_load_case``), called once at the start of ``run_stall_wrap``,
       which load ``TIME`` backward and forward at W = 4, 13 and 16 with
       segments held. The reference model gains ``time_resumed``, the late
       bound after a load. Nothing else in the testbench changes, so the
       patch can be made again on a later testbench.
