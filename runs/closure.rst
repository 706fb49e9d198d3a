Closure of the frozen layout
============================

The whole sign-off of the frozen layout (commit 90b33b6) ended SIGNOFF FAIL
with 24 checks passed. This record takes its misses by class: electrical,
crossings, clock skew, then the throughput goal and the mutants, whose own
records are named below. Unless a row says otherwise, the figures come from
the sign-off command run with ``--only`` on the layout of the commit named,
or from the project's clock tree script (``make check-clock-tree``).

Electrical
----------

Sign-off of 90b33b6 failed two items::

    fail slew/func/SS: _168112_/Y 0.328 ns (limit 0.32)
    fail port_buffers: rate_valid, rel_ready, scan_in[0] meet logic with no buffer

``_168112_`` was an AO21x2 that drove the write data of both descriptor
SRAMs of lane 2, stacked one above the other, so its net ran along the
column of pins. Repair at global routing met the limit on the estimate, and
the routed net came out 2.5% slower, with nothing after routing to mend it.
Two changes take the cause: repair at global routing keeps 10% of each slew
and capacitance limit in hand, and a new stage after detailed routing
(``flow/eco.tcl``) repairs on the extracted wires, routes and extracts
again, and takes back a round that loses.

The three ports had never kept their buffers. Placement inserts a buffer on
every port net that reaches logic, and the setup repair right after it
removed 3,868 buffers, these three among them, because each cost time on a
port's path. The port buffers are now held (``set_dont_touch``) from the
moment they are placed.

Crossings
---------

The entry for the shift mode that matched nothing was removed after the
frozen layout's sign-off. The crossings group, run alone on the
configuration of commit f209007 (``--only crossings``), passes::

    PASS  crossings    5 of 5 items passed, 104 s
            note: mode shift only shifts scan chains, and was not searched

Clock skew
----------

The project's clock tree script read 74.5 ps of skew at SS over the 21,228
sinks of ``clk`` on 90b33b6, against 60 ps. Arrivals were dumped for every
sink with its leaf driver and the cells above it, at the tree step
(placement estimate), at global routing and on the extracted layout. The
tree was the same at each step, so the change came from the wires alone.
The tree builder had balanced the tree to 39 ps on placement estimates
whose error ran from -56 to 0 ps a sink: about 33 ps at the centre of the
die and 48 ps at its edges, and the leaf nets behind BUFx4 came out up to
20 ps slower than estimated against the rest. The early tail was clock gates
that drive their registers directly, the late tail registers behind a
BUFx4 under a clock gate.

Three causes were found and fixed in turn:

1. Estimates. The layout's estimates now follow the kit's extraction rules
   (see the tool notes), and the smallest clock buffer, BUFx4, is left out
   of the tree. Alone, this left the extracted skew at 72.1 ps.
2. Incremental routes. The global routes after the repairs of global
   routing spread the arrivals by 68.1 ps, against 47.2 ps for the same
   cells routed afresh: the incremental routes had taken clock nets round
   the 3,500 new hold buffers in the crowded centre. Every net is now routed
   afresh after those repairs. A fresh route in the scan-shift hold step as
   well read 80.1 ps there, so that step keeps its incremental routes.
3. Routed wires. The stage after detailed routing evens out the routed
   tree before it repairs timing, which took the tool's own measure of
   skew from 74.0 to 61.3 ps on the layout below.

.. list-table::
   :header-rows: 1

   * - Layout
     - Tree step (estimate)
     - Global routing (estimate)
     - Extracted, SS
     - Extracted, FF
     - Insertion, SS
   * - 90b33b6
     - 39.1
     - 81.2
     - 74.5
     - 48.3
     - 373.9
   * - estimates from the rules, no BUFx4
     - 41.3
     - 68.1
     - 72.1
     -
     -
   * - and every net routed afresh after the repairs
     - 41.3
     - 47.2
     - 48.3
     - 33.3
     - 374.0

All figures are in ps and spread over every register and SRAM clock pin of
``clk``. The last row is the layout of commit 7853aba. Sign-off's own
figure on it is 45.4 ps of skew and 336.9 ps of mean latency at SS, and its
clocks check passes 16 of 16 items.

Timing held
-----------

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Electrical
   * - 90b33b6
     - 21.5
     - 6.7
     - 2 items fail
   * - 7853aba
     - 11.9
     - 9.3
     - pass

The layout of 7853aba gave back 9.6 ps of setup at SS, because the repair
after routing aimed at no margin. Repair at global routing and after
routing now aims 20 ps past the clock (``setup_margin``). The closing
layout (79f1ae9) meets setup at SS by 30.3 ps and hold at FF by 12.0 ps.

A rehearsal of the whole sign-off on the layout of the RTL with the counter
snapshot (commit cf8b8e8, build folder outside the checkout) then failed the
clocks check on clock slew at TT::

    fail slew/func/TT: 67.124 ps (at most 60), u_lane_1.word_held[0][81]$_DFFE_PP_/CLK; 3 of 22396 pins over

The leaf net of that register was driven by a BUFx24 at (183, 96) um and
reached 16 registers, two of them at x = 139 um, 45 um from the rest. The
tree builder's leaf clusters are now bounded at 30 um across
(``clock_cluster_span``, committed with 22a32b2). The same rehearsal passed
electrical, slack, equivalence, the RTL comparison, gate-level simulation,
coverage, crossings, power, IR, grid, routing and LVS.

Throughput, mutants and the scrub bound
---------------------------------------

The counter snapshot and the workload's rate targets are in the run record
of the throughput work: the sign-off seed measures 2.0000 exactly, and the
idle slots that other seeds leave are listed in the open items with their
cause. The scrub bench of a busy lane closes review row 22 (run record of
the scrub visit bound). The testbench gained two runs, ``merge`` and
``boundaries``, and directed traffic in ``races`` and ``pacing`` aimed at the
mutant classes that survived; the mutant figures are those of the closing
closing sign-off below.

Closing sign-off
----------------

The whole sign-off of a clean checkout of 79f1ae9 (run record of the closing
sign-off, section Earlier runs) ended SIGNOFF OPEN with 26 checks passed. Every class above passes
there: electrical 13 of 13, crossings 5 of 5, clocks 16 of 16, slack 36 of
36 (setup 30.3 ps, hold 12.0 ps), goals 2 of 2 (2.0000 operations a cycle,
52,363.8 um2), IR 1.14% on VDD and 1.18% on VSS. The project's clock tree
check reads 50.0 ps of skew and 371.9 ps of insertion at SS, and 42.9 ps and
247.1 ps at FF.

.. list-table::
   :header-rows: 1

   * - Class
     - 90b33b6
     - 79f1ae9
   * - electrical
     - 2 items fail
     - 13 of 13 pass
   * - crossings
     - 1 entry matched nothing
     - 5 of 5 pass
   * - clock skew at SS, own check
     - 74.5 ps
     - 50.0 ps
   * - clock insertion at SS, own check
     - 373.9 ps
     - 371.9 ps
   * - setup at SS and hold at FF
     - 21.5 ps, 6.7 ps
     - 30.3 ps, 12.0 ps
   * - throughput
     - 1.9997
     - 2.0000
   * - mutants, all and control
     - 22 of 30, 12 of 20
     - 25 of 30, 16 of 20
   * - IR, VDD and VSS
     - 2.00%, 1.66%
     - 1.14%, 1.18%

The mutants check misses by one mutant in the draw over all modules. Its
five survivors stand in the pending list with what each needs. A further
directed run of the wrapped due search during a release stall was written
and passes on the design, but caught none of the five (checked with
``--only design,bench,coverage,mutants`` on its own branch), and it is not
part of this commit.

Mutants and the last sign-off
-----------------------------

Directed cases in the ``calendar``, ``races`` and ``capacity`` runs then
caught four of the five survivors (run record of the mutants). The whole
sign-off of a clean checkout of 0c705ce ended SIGNOFF PASS with 27 checks
passed, with 29 of 30 and 16 of 20 mutants caught, and the project's own
checks passed on the same build (run record of the closing sign-off). Its
routed layout is the one of 79f1ae9, so every other figure above stands.
