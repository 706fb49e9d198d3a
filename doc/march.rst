March test controller
=====================

Each lane has a march controller (``pacer_march``) that tests the lane's five
macros at the core clock: the two flow-state macros, the bucket table and the
two descriptor macros. It runs March C- on all five in parallel, once for each
of four data backgrounds, and reports for each macro whether any read
returned a wrong word. The lane hands the macros' ports to the controller
while ``busy`` is high.

Algorithm
---------

March C- consists of six elements, applied in this order to every address.

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

The whole test is run with each background in turn. Each background is a
word whose inverse is the other value. The value written by w0 and expected
by r0 is the background itself, and w1 and r1 use its inverse.

.. list-table::
   :header-rows: 1

   * - Background
     - Word (64-bit macros use the low half)
   * - 0
     - all zeros
   * - 1
     - alternating bits, 0x5555...
   * - 2
     - alternating pairs, 0x3333...
   * - 3
     - alternating bytes, 0x00FF...

One operation is issued in every cycle, to all five macros at once. The
flow-state and descriptor macros are single-port with 256 words. The bucket
table has 128 words with separate read and write ports, and it follows the
same sequence on the low 7 address bits. It is accessed only while address
bit 7 is 0 and is idle for the other half of each element, so every element
visits each of its 128 words exactly once. The read and write ports of the
bucket table are never used in the same cycle.

Within an element the address steps by one in the element's direction. It
wraps from 255 to 0, or from 0 to 255, into the next element, except that
element 3 starts at 255, where element 2 ended, and element 5 starts at 0,
where element 4 ended.

Read data arrives in the cycle after the read, so the comparison is
pipelined. The background and value of each read are registered with it and
the word arriving in the next cycle is compared with the expected word.

Cycle count
-----------

Each background takes 10 operations per address, 2,560 cycles, and the four
backgrounds take 10,240. The controller takes a one-cycle ``start`` in cycle
0, sets ``busy`` from cycle 1, issues operations in cycles 1 to 10,240 and
compares the last read in cycle 10,241. ``done`` is set and ``busy`` cleared
in cycle 10,242. A test therefore takes 10,242 cycles, within the limit of
12,000 in the interface specification (Ersekujvar-PACER interface, section
"March test").

Ports and results
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``start``
     - in
     - one-cycle pulse; ignored while ``busy`` is high
   * - ``busy``
     - out
     - the controller owns the macros
   * - ``done``
     - out
     - the last test has finished; held until the next start or a reset
   * - ``fail``
     - out
     - one bit per macro, valid while ``done`` is high
   * - ``fs_*``, ``ds_*``
     - out, in
     - two flow-state and two descriptor macros, in the order of their
       wrappers' ports
   * - ``bt_*``
     - out, in
     - bucket table, read and write ports

.. list-table::
   :header-rows: 1

   * - ``fail`` bit
     - Macro
   * - 0
     - flow-state macro 0
   * - 1
     - flow-state macro 1
   * - 2
     - bucket table
   * - 3
     - descriptor macro 0
   * - 4
     - descriptor macro 1

A start clears ``done`` and ``fail``. A ``fail`` bit is set by the first read
of its macro that returns a word other than the expected one, and stays set
until the next start. A core reset stops a test at once and clears every
output. A test leaves the macros' contents undefined, so the lane clears its
flow-state table and frees its slots afterwards.

How a fault shows
-----------------

A cell stuck at either value is read back wrong in every background, because
each element after the first reads the value written by the element before,
and both values are written to every cell. The bit of that macro in ``fail``
is then set. Transition faults, and coupling from a write of one word to a
cell of another, are found by the address order of March C-. A short between
two bits of one word is found only by a background in which the two bits
differ, and bits whose numbers differ in bit 0, 1 or 3 differ only in
background 1, 2 or 3.

A read right after a write of the same word occurs only where element 5
starts at word 0 and, in the 256-word macros, where element 3 starts at word
255. A cell that returns its old value in the cycle after a write is found
only there. A read that returns the right value and then inverts its cell is
not found, because every read of a word is followed by a write of it before
its next read.

The macro models inject one stuck-at cell in every macro of one kind, or one
cell with any of the faults above in every kind at once. The top-level
testbench runs each of them in its registers run.

Verification
------------

A unit testbench connects the controller to the five macro wrappers with the
behavioural macro models and compares every operation with the March C-
sequence written out from the table above. It checks the cycle count, the
number of reads and writes of each macro, that a clean run passes, that a
start while ``busy`` is ignored, and that a reset in mid-test leaves the
controller idle. Stuck-at faults were injected at the first, last and middle
addresses and bits, at both values, and at random places, for each macro
kind. Every fault set exactly the ``fail`` bits of the macros of that kind,
both flow-state macros or both descriptor macros together, because the
models apply one fault to every instance of a kind.
