Release 1.6
===========

Release 1.6 mends two faults of release 1.5's RTL at their causes, a send
base left ahead of ``now`` by a load of ``TIME`` and a calendar sweep that
started again from the wrong position, and makes CI judge the routed layout
in scan shift. It lists the throughput at full load with the rate-update
stream on top, and brings the integration notes and several sentences of the
interface up to the delivered design. The block is laid out anew with
release 1.5's outline, pins, macros, power grid and clock structure; the
clock tree's leaf clusters span up to 35 um instead of 30. The first record
run of that layout gave back 6.3 ps of setup and 1.9 ps of hold against
release 1.5, which its goals forbid. Two rounds on the routed layout, a hold
round at FF with the fast corner alone and a round of threshold swaps, close
both goals. The record run of the result ended in SIGNOFF PASS, and so did
the release run on a clean clone of 695103c, with the release bars (sections
Closing the timing goals, Sign-off and Release run). Release 1.6 is commit
695103c and is signed off.

.. image:: release_1_6_routed.png
   :alt: Routed layout of release 1.6

The picture is the final database of the record run on 0e583c9 (``make
picture PICTURE_STAGE=13_final``, scaled to 900 x 619 pixels).

Send bases after a load of ``TIME``
-----------------------------------

A load changed only the time count. Every send base kept its value (0 after
a reset), and the pacing time max(now, B + span) and the scrub's raise both
compare by sign, so a base that the load left ahead of ``now``, or half the
wrap behind it, read as future and held the connection's next segment for
up to 2^28 cycles. A march's clear, which writes 0, did the same once time
had run past half the wrap.

The CSR block now takes each load's move against the count that it
replaces. A backward move, or a forward one that takes the sum of forward
moves since the last such pulse past 2^26 cycles, pulses ``rebase``. Each
lane then spends its next 512 scrubs setting every send base that lies
beyond the start of the next window to now - S, where the connection holds
no segment, and after a march's clear every base. The lane reads as not
ready until then, 1,026 cycles after the pulse in an idle lane
(``pacer_walk_tb``). A base that a release writes during the walk lies
before the next window and is kept.

New cases of ``registers`` (each after a core reset; the old RTL is
release 1.5's, built with the new testbench):

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.5's RTL
     - Release 1.6's RTL
   * - a: ``TIME`` = 0x1FFF0000 after reset, connection 5, 100 bytes
     - left 65,393 cycles after its acceptance (bound 160)
     - 21 cycles
   * - b: forward by 2^28 + 2,000 cycles from a base near 2^26
     - not released within 3,000 cycles
     - 21 cycles
   * - c: back from 0x0C000000 to 0x00100000
     - not released within 3,000 cycles
     - 21 cycles
   * - d: marches after a load back to 0x1F000000
     - not released within 3,000 cycles in lanes 0 to 2
     - 20 cycles in every lane
   * - e: a forward load of 1,000 cycles keeps a paced base
     - passes
     - T exactly 8,000 cycles from a base of 4,000

The bench also checks that ``enq_ready`` and ``rate_ready`` stay low from
the acknowledge of such a load until 1,024 cycles after its request. With
the walk setting every idle base, case e fails; with the march trigger
dropped, case d fails (both on scratch copies of the RTL in the simulator).

Sweep restart and double pops
-----------------------------

``take_sweep`` did not wait for ``sweep_settle``. When ``sweep_ends``
started a sweep again for ``sweep_again`` and moved its position back to
C + 1, the search of the next issue cycle was still bounded from the old
position, so the new sweep took the bucket after the one where the old sweep
had stopped, and the buckets from C + 1 that the old sweep had passed were
never swept again. A late segment there waited for its old time. The sweep
now takes no result in that cycle. A sweep also popped entries twice: far
entries that it placed in the reach bucket, which it reached later, and
entries rewritten later in place that it placed ahead of itself, so it could
end on its 512-pop limit before its range. It now puts an entry whose T lies
beyond the swept window back into the swept bucket, behind the sweep,
unless now + D has reached that bucket.

The new case ``sweep_restart`` of ``capacity`` makes a late rewrite in a
bucket that a running sweep has passed. On release 1.5's RTL the segment
left 1,375 cycles after its bound (lane 0; 1,539, 513 and 1,026 in lanes 1
to 3). On release 1.6's it leaves 864 cycles after its update. The
lagging-pointer case now expects each live entry once, where it was placed
twice.

A first form of the change took the reach bucket first, so that far entries
placed again would not be popped again, and set every idle base in the
walk. A review of that form, made from the specification and the change with
scratch benches of one lane, showed a late segment missed behind 506 far
entries in the reach bucket (36,926 cycles after its rewrite; release 1.5's
order took 24) and a base that a release had set overwritten by the walk (the
next segment 448 cycles early). Both are review rows 32 and 33, and both
benches are now unit benches: ``pacer_sweep_tb`` (the segment leaves 20
cycles after its rewrite) and ``pacer_walk_tb``, which ``make units-bad``
shows rejecting a lane that sets every idle base.

``make compare-mutants`` on the new testbench: 45 mutants, 2 equivalent and
43 killed, in 1,580 s.

Scan shift in CI
----------------

``check-flow`` timed the routed layout with ``constraints/func.sdc`` alone.
It now runs ``checks/flow_results.tcl`` once per mode with the constraints
that sign-off reads (``func_case.sdc`` and ``func.sdc``; ``shift.sdc``), and
the shift run judges constraint names and slack. The first shift run counted
25,124 unconstrained endpoints, the D pins and macro inputs that ``scan_en``
at 1 leaves untimed, so that count is judged in function only.
``check-flow-bad`` also runs the hand-made layout with
``tests/cases/flow_bad_shift.sdc``, whose input is driven 200 ps before the
edge::

  FAIL  shift: worst hold slack -202.5 ps (flow_hold_slack_shift)

Throughput at full load
-----------------------

The open row gave only the power-virus run's seeds. The run ``full_load``
(outside sign-off's bench, ``make full-load``) drives unpaced enqueues at two
a cycle whenever ``enq_ready`` is high, 100 held 16,000-byte segments a lane
2,000 to 6,000 cycles ahead, and 0.43 updates a cycle that move them, with
three windows of about 20,000 cycles. In the simulator, seeds 1 to 10 on
release 1.6's RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Range over 30 windows
   * - counted operations a cycle (``FIGURE full_load_work``)
     - 1.526 to 1.828
   * - operations a cycle with scrubs (``FIGURE full_load_ops``)
     - 1.99822 to 1.99970
   * - rate updates a cycle
     - 0.440 to 0.454
   * - enqueues a cycle (line rate 0.567)
     - 0.334 to 0.560
   * - late rewrites a window
     - 12 to 42
   * - cycles of a window with ``enq_ready`` low
     - 14,571 to 16,777

A probe of an earlier form of the RTL put 97.5% of the slots without counted
work in cycles where one lane swept and held ``enq_ready`` low for all four,
with 48 to 418 slots free in the sweeping lanes. Each late rewrite starts a
sweep: a copy takes only a never-used slot or one of the recycle queue of 8
(review row 28), so copies run out of slots at hand while freed slots wait on
the free list. The plan and the interface now give the slot at hand as the
condition that binds first for the 0.43 figure, and the open row gives these
figures. Nothing here was changed in the RTL. The power-virus run reads
2.0000 at the seed that sign-off runs; in the simulator seeds 2 and 17 of 1
to 30 read 1.9997 and 1.9998 (``make idle-slots``, which now runs in the
simulator, so its seeds differ from release 1.5's).

Documents
---------

The integration notes take the pins, straps, chain lengths and figures of
release 1.5's layout, which release 1.6 keeps (the pin script, the power
grid script and the release record), and name release 1.4's figures where
release 1.5 has none. The plan's Floorplan says that the rate pins lie
across the middle of the west edge. Seven sentences at the ports and
registers were made true (the commit of the documents lists them).

Plan
----

The goals in the sign-off configuration keep release 1.5's timing, at least
83.7 ps of setup slack at SS in function and 6.4 ps of hold, so that no
timing is given back. The cost of the change in area and power was measured
on the first layout of the final RTL (19,898 um2 of cells, 165.9 mW in
sign-off's power check) and not derived beforehand, so the goals bound area
without spares at 19,700 um2 and logic power at 45.0 mW.

Layout
------

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS, func (ps)
     - Clock at SS, own check (ps)
     - Other
   * - RTL of the first form, routed repair at 60 ps
     - 59.1 (sign-off's timing): enqueue inputs into the router's port
       registers
     -
     - logic power 44.2 mW
   * - final RTL, repair at 90 ps, hold round at 7 ps, leaf span 30 um
     - 93.5 (repair's reading on sign-off's extraction)
     - insertion 383.7, skew 52.3
     - ``scan_out[0]``'s port buffer net 337.7 ps of slew at SS (limit
       320)
   * - leaf span 40 um
     - 89.3 (repair)
     - insertion 373.3, skew 73.8
     -
   * - leaf span 35 um, slew round on sign-off's extraction
     - 77.4 (repair)
     - insertion 342.5, skew 46.9
     - one buffer on the slew net

The repair after routing aims at 90 ps, since at 60 ps it left the enqueue
input paths just at its margin. At a leaf span of 30 um the tree of this RTL
took one more level than release 1.5's: the tree stage put the clock at the
registers 342.9 to 389.5 ps, against 323.9 to 361.2 ps for release 1.5's RTL
in the same flow. At 40 um the tree stage read 304.0 to 344.2 ps, but the
routed tree reached 91.1 ps of skew in the repair's timer, and the repair of
the routed tree kept no round for ``clk``. At 35 um the clock meets its
limits with room, and the routed repair, aiming at 90 ps, ended at 77.4 ps
after four rounds, each unable to repair every end. That is under release
1.5's 83.7 ps, so the setup goal is open. The slew of the port buffer's net
came from a chain's last flop far from its ``scan_out`` pin: port buffers
are held against setup repair, and the last round on sign-off's extraction
now runs design repair with them released.

Closing the timing goals
------------------------

On the layout of cefe553 only nine ends missed the setup goal at SS, all of
them in lane 1 but one, and three missed the hold goal at FF, all on the
register port's inputs (sign-off's timing reports of the record run below):

.. list-table::
   :header-rows: 1

   * - End
     - Slack (ps)
     - Path
   * - ``clockgate$_1/ENA``
     - 77.4 setup, SS
     - ``bist_waiting`` through an RVT AND3 into an RVT clock gate (68.7 ps
       of setup time)
   * - ``clockgate$_1039/ENA``, ``clockgate$_1038/ENA``
     - 78.5, 82.0 setup, SS
     - ``release_window[3]``, launched 112 ps late behind the LVT clock gate
       ``clockgate$_1037``, into LVT clock gates
   * - ``due_upper[1]`` to ``[5]``
     - 79.8 to 83.0 setup, SS
     - the same launch, all SLVT
   * - ``u_flow_state_1.u_macro/addr_in[7]``, lane 3
     - 83.6 setup, SS
     - an RVT OA331 ahead of the address's hold buffer
   * - ``command_addr[13]``, ``command_wdata[3]``, ``command_wdata[1]``
     - 4.5, 5.8, 6.0 hold, FF
     - ``reg_addr`` and ``reg_wdata`` through their port buffer and one
       delay cell

The hold misses come from the port budget's reference pin. The constraints
time each register-port input against the clock pin of the ``reg_clk``
register nearest the mean arrival. At FF sign-off took ``scan_lockup_2``'s
pin at 96.8 ps, while the layout tool, reading the same constraints, took
``command_wdata[5]``'s at 100.3 ps, so it read 7.9 ps on ``reg_addr[13]``
where sign-off read 4.5 ps. With the fast corner alone and sign-off's
parasitics it still took a different pin, since both tools pick among pins
a few picoseconds apart.

Two rounds now follow the scan-shift round on the routed layout:

* ``12_fast_hold`` loads the fast corner alone, reads sign-off's extraction,
  times the register port's inputs from the earliest clock pin of
  ``reg_clk``'s registers (``scan_lockup_6`` at 87.7 ps), and repairs hold to
  7 ps. It added 47 delay cells and routed them.
* ``12_vt_swap`` loads both corners on sign-off's extraction and, for each
  end below 90 ps at SS, swaps the regular- and low-Vt cells of its worst
  path, its launching clock gate included, for their SLVT forms of the same
  footprint, so the wires stay as they are. A swap is kept only if the
  shortfall below 90 ps falls, the worst setup does not, and no end timed
  from a register comes closer to or further below 7 ps of hold at FF.

``build/pacer/reports/vt_swap.txt``::

  before: 12 ends below 90.0 ps at SS, worst 77.4 ps
  clockgate$_1/ENA          77.4 ps: kept {clockgate$_1} _159462_, shortfall 12.6 ps less
  ...addr_in[7]             77.5 ps: kept _193830_ _186215_, shortfall 12.5 ps less
  clockgate$_1039/ENA       77.9 ps: kept {clockgate$_1039} {clockgate$_1037}, shortfall 52.2 ps less
  ...due_upper[2]$_DFF_P_/D 86.2 ps: no cell to swap
  after: 9 cells swapped, 7 ends below 90.0 ps at SS, worst 86.2 ps

The remaining ends, ``due_upper`` from ``release_window[3]``, hold only SLVT
cells. Nine cells more in SLVT add about 0.3 uW of leakage at TT. Sign-off's
slack and electrical checks on the result (``--only slack,electrical``, 344
s) passed with 87.7 ps of setup and 7.19 ps of hold.

Sign-off
--------

The first whole sign-off, of the layout at a leaf span of 35 um with
``--record`` on cefe553, ended in SIGNOFF FAIL with 27 checks passed and
both timing goals failed (77.4 ps and 4.5 ps), which the previous sections
explain.

The whole sign-off with ``--record`` of the layout with the two new rounds
(``make signoff SIGNOFF_ARGS="--record -j 8"`` on 0e583c9, 37.6 minutes,
beside the project's own checks) ended::

  PASS  goals        6 of 6 items passed, 0 s
  figures: ... setup_slack_ns=0.087699 hold_slack_ns=0.007187 ...
    cell_area_without_spares_um2=19603 logic_power_mw=44.98
  SIGNOFF PASS pacer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench's eleven runs took 21.8 s of simulation (``rtl_simulation_s``),
coverage reads 99.858% of lines and 99.824% of branches, the default mutant
draw 29 of 30 and 18 of 20, static drop 1.2094% on VDD and 1.1761% on VSS,
DRC 0 violations on 111 of the 551 windows, clock slew 30.84 ps at TT and
the clock tree's skew 43.5 ps in sign-off's own figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - cefe553
     - Release 1.6 (0e583c9)
   * - setup, func, SS (ps, sign-off)
     - 83.7
     - 77.4
     - 87.7, ``release_window[3]`` to ``due_upper[2]`` in lane 1
   * - hold, worst (ps, sign-off)
     - 6.4
     - 4.5, ``reg_addr[13]``
     - 7.2, a scan link in lane 1 at FF; ``reg_addr[13]`` 26.0
   * - logic power at the virus window (mW)
     - 42.32
     - 44.98
     - 44.98
   * - total power, sign-off's count (mW)
     - 163.4
     - 166.1
     - 166.1
   * - standard-cell area without spares (um2)
     - 18,986
     - 19,601
     - 19,603
   * - synthesized cells
     - 110,188
     - 113,492
     - 113,492
   * - clock insertion / skew at SS, func, own check (ps)
     - 356.4 / 45.3
     - 342.5 / 46.9
     - 337.5 / 41.9
   * - SLVT share
     - 9.7 %
     - 8.6 %
     - 8.6 %
   * - hold cells (``make hold-census``)
     - 2,187
     - 2,447
     - 2,494 (limit 2,505)
   * - scan chains
     - 8 x 3,059
     - 8 x 3,083
     - 8 x 3,083
   * - default mutant draw
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The clock figures are those of ``make check-clock-tree``, which reads the
same in both modes (270.0 ps and 38.9 ps at TT, 233.8 ps and 37.9 ps at
FF). The control survivors 103 and 106 are proved to leave the
release engine's outputs unchanged where the lane reads them (``make
mutant-proofs``, run record of the mutants, section Proofs on release 1.6's
default draw); sign-off still counts them as survivors.

Release run
-----------

A clean clone of 695103c beside the locked files, with an empty build
folder, ran ``make signoff SIGNOFF_ARGS="--release -j 8"``, which rebuilt
synthesis and every layout stage and ended after 59.8 minutes::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS pacer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its final DEF is equal byte for byte to the record run's, and so is its
``12_vt_swap.def`` to that of CI's build. The run shared the machine with CI,
the hand-off views and DRC draws.

Hand-off views
--------------

``make handoff`` rebuilt the views from the record layout in 12.5 minutes,
and ``make handoff-timing`` read them back in the open timer, one corner and
mode a session, in 3.0 minutes. Each figure equals sign-off's to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, views and sign-off (ps)
     - Hold, views and sign-off (ps)
   * - func
     - SS
     - 87.7
     - 18.6
   * - func
     - TT
     - 227.9
     - 14.3
   * - func
     - FF
     - 273.3
     - 7.2
   * - shift
     - SS
     - 858.2
     - 18.6
   * - shift
     - TT
     - 889.9
     - 14.3
   * - shift
     - FF
     - 907.5
     - 7.2

Own checks
----------

On the record layout, all passed: ``make check-clock-tree`` (figures above,
the same in both modes), ``make check-vt-mix`` (SLVT 8.6%, limit 32%),
``make check-scan-shift`` (8 x 3,083 flops, 0 pattern bits wrong, all 24,664
scan flops taking SI at each of 15,945 shift edges), ``make bist`` (20 of 20
macros, a stuck cell of each kind found), ``make check-ir-drop`` (1.09% on
VDD and 1.03% on VSS at the bumps, limit 2.4%) and ``make hold-census``
(2,494 cells, limit 2,505, none in the barred places, 47 of them from the
hold round at FF). ``make mutant-proofs`` passed in 30 s and ``make
mutant-proofs-bad`` rejected both of its inputs in 15 s.

Sign-off's DRC ran on three more window draws of the record layout
(``signoff run signoff/pacer.toml --only drc --seed N -j 4``, beside other
runs), 111 windows each:

=======  ==========================  ==================  =========
Draw     Result                      Markers not judged  Time
=======  ==========================  ==================  =========
default  3 of 3 items, 0 violations  149,896             whole run
seed 1   3 of 3 items, 0 violations  152,407             923 s
seed 2   3 of 3 items, 0 violations  150,049             927 s
seed 3   3 of 3 items, 0 violations  149,921             942 s
=======  ==========================  ==================  =========

``checks/drc_windows.py`` places the 444 windows of these draws at 281 of
the 551 grid positions (``runs/drc_windows_release_1_6.csv``, written by
that script from the window clips of the four runs). The other 270
positions were not checked. Each row of the grid of 29 by 19 windows is one
line below, from the top of the die, with x where a draw reached the window
and a dot where none did::

   18  xxx......xxx.xx...xxxx.x..xxx
   17  xx.xx...x.xx..x...xxxx...xxxx
   16  .xxx....xx...xx...x..x...xxxx
   15  xx.xx...xxxx.xx...xx.x...xxx.
   14  ..x.x...xxxxxxx....xx....xx..
   13  .x.xx...xxxx.xx...xxx.....xxx
   12  xxxx......xx.xx....xxx...xxxx
   11  xxxxx....xx.xxx...xxx....x.xx
   10  x.xxxx...x.xxx......x....x.xx
    9  .xxxx......x.xx...xx.x...xxx.
    8  x.x.x...xx...xx...xx.x.......
    7  xxxxx....xxx.xx...xxxx.....x.
    6  .xxx....xxxx..x...xxx....xxx.
    5  xxx.xx..xx...x....x.xx....xx.
    4  ..xxx...xx.x.x....xxx.....xxx
    3  .xxxx.....xx.xx....x.x...x.x.
    2  .xx.x....xxxxxx.....x....x...
    1  xxxxxxxxxx.xxxxxxxxx..xx.x.xx
    0  .x.xxxxxxxx.xxxxxxxxxxx.x.x.x
       01234567890123456789012345678

CI
--

``bash .ci/run`` with an empty HOME on a fresh clone of 695103c passed in
40.0 minutes (``ci-flow`` 1,885 s), beside the release run and the hand-off
views. ``check-flow`` read 87.7 ps of setup and 7.2 ps of hold in function,
858.2 ps and 7.4 ps in scan shift, and the equivalence check ended
EQUIVALENT in 34 s. On a fresh clone of 3ce4415, the head with case f of
``registers`` and the records, it passed in 36.8 minutes (``ci-flow`` 1,710
s), with no other run on the machine.

What failed or went unchecked
-----------------------------

* The earlier trial round on the layout of cefe553, outside the flow (setup
  repair at 95 ps without cell moves and hold repair at 9 ps on sign-off's
  extraction, then routing), read 77.0 ps and 3.9 ps after it in the layout
  tool, and is not part of the flow.
* The layout tool and sign-off still take different reference pins for the
  port budgets. The hold round at FF covers the register port's inputs from
  the earliest ``reg_clk`` pin, and the other inputs keep the 7 ps margin of
  the earlier rounds, on which sign-off reads 8.2 ps at ``enq_data[18]``.
* Sign-off's mutant check still counts 103 and 106 as survivors; the proofs
  that they are equivalent at the lane run outside CI and sign-off.
* ``sweep_after_march`` of ``capacity`` expects a march's flow-state clear
  to end between issue cycles, but on this RTL all six of lane 2's clear
  ends in that run fall on an issue cycle, so the case no longer reaches
  the state that its comment names.
* The power-virus run's idle slots and the full-load throughput stay open.
* The mutant draws at seeds 1, 2 and 3 (``--only mutants --seed N -j 4``,
  593 s, 679 s and 642 s) pass the bars at 27 of 30 and 17 of 20, 26 of 30
  and 18 of 20, and 30 of 30 and 17 of 20. Their survivors are in the run
  record of the mutants: 97 is killed on the head by case f of
  ``registers``, and 23, 91, 0 of seed 2 and 110 of seed 3 are gaps of the
  testbench with no case. The reference model does not raise a send base
  in a scrub, so a case for 23 fails on the design too.
* Review row 28 (copies late with slots on the free list) has no directed
  case; the full-load run shows its effect.
