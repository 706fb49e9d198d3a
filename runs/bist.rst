March test on the final netlist
===============================

The march test of all 20 SRAMs ran through the register port on the routed
netlist of commit 90b33b6 (RTL of da60369), the ``final.v`` of a snapshot of
that layout, with ``make bist BIST_NETLIST=...``. The bench
(``tests/bist/bist_tb.sv``) drives only the block's ports. It ran in the
simulator of the tool settings with zero delay: the kit's cell models
without their timing, the project's macro models, and empty models for the
fill, tap and decap cells that the netlist keeps. ``clk`` ran at 0.952 ns
and ``reg_clk`` at 5 ns, from an unknown start state.

Each march started on all four lanes at once and was polled through
``BIST_STATUS`` until every lane showed ``DONE``. The first had no fault.
The other three each had one cell stuck in every macro of one kind, at a
word and bit drawn from seed 1.

Log of the run::

  march test through the register port, clk period 0.952 ns, seed 1
  march with no fault: BIST_STATUS 02020202 after 10530 cycles
  march with a cell of macro kind 1 stuck at 0, word 223 bit 53: BIST_STATUS 1a1a1a1a after 10531 cycles
  march with a cell of macro kind 2 stuck at 1, word 179 bit 72: BIST_STATUS c2c2c2c2 after 10530 cycles
  march with a cell of macro kind 3 stuck at 0, word 117 bit 33: BIST_STATUS 22222222 after 10531 cycles
  march test: pass, 4 marches of the 20 macros
  march test of /var/cache/pacer-snap/final.v took 7 s

.. list-table::
   :header-rows: 1

   * - Stuck cell
     - Each byte of ``BIST_STATUS``
     - Macros reported
   * - none
     - 0x02
     - none of the 20
   * - flow-state macros, word 223 bit 53 at 0
     - 0x1A
     - both flow-state macros of every lane
   * - descriptor macros, word 179 bit 72 at 1
     - 0xC2
     - both descriptor macros of every lane
   * - bucket tables, word 117 bit 33 at 0
     - 0x22
     - the bucket table of every lane

The cycle counts run from the write of ``BIST_CTRL`` to the poll that found
the lanes done, so they include the register handshake and the 500-cycle
polling step. The controller's own 10,242 cycles lie inside them. The same
bench on the RTL gave the same four lines.

``make check-bad-bist`` ran the bench with a flow-state cell stuck and the
report expected at the descriptor macros (``tests/cases/bist_bad.args``).
It failed as it should. The bench's own lines and the target's verdict::

  march with a cell of macro kind 1 stuck at 0, word 89 bit 14: BIST_STATUS 1a1a1a1a after 10530 cycles
  BIST_STATUS 1a1a1a1a, expected c2c2c2c2
  march test: FAIL, 1 errors
  bist-run rejected the bad input as it should

As a check that the run exercises the netlist and not a model, one read data
bit of lane 1's bucket table was disconnected in a scratch copy of the
netlist. The march without a fault then read ``BIST_STATUS`` 0x0202X202 and
the bench failed. That copy was not kept.

Not checked: a run with annotated delays, faults other than stuck cells,
which the macro models cannot inject, and seeds other than 1.
