=============================================================
r06: checks bound into the units, reset pulses, write buffer
=============================================================

This run adds to the testbench the checks that the surviving mutants of r05
asked for, on the frozen RTL (commit a788e15). The figures come from
``signoff run signoff/guadiana_ixe.toml --only lock,design,bench,coverage,mutants``
on four CPUs, about 6.5 minutes in all.

1. What was added
=================

The design's own bench may not reach inside the engine, and the sign-off's
design check fails on a ``bind`` in it. The checks of ``tb/ixe_tb_checks.sv``
are therefore bound into the units in a second bench of the same twelve runs
(``[[extra_bench]]``), which the coverage and mutation checks run. A failed
check is printed as ``CHECK FAIL`` and fails the run. The checks are given in
the following table.

=====================  ===============================================================
Unit                   Check
=====================  ===============================================================
u_parser               the hold queue's head entry is never older than 2 (mutant 6)
u_aligner              ``flush`` is only set with ``stage_valid`` (mutant 102)
u_task                 counts loads of the write buffer's third entry; the registers
                       run fails if none was loaded
u_seq                  every command decision and every retire acts on the reference
                       record of its cycle (interface, section 10.4)
=====================  ===============================================================

The reference record follows the interface's rule for a command and a retire
on one connection. A retire acts in its stage cycle and a command in the
cycle of its decision, each on the record as it was before, and each sees the
other's update from the next cycle on. The update itself is the reference
model's retire and issue rule, taken from the PDU fields that reach the unit.
Records count as known from the cycle after a table write completes until the
next reset. Over the twelve runs the check compared 2,554 command decisions
and 2,399 retires, and found no difference.

The registers run now fills the task write buffer to its third entry.
Back-to-back R2Ts on one task read its bank every other cycle and write back
in the same cycles, so an entry of that bank cannot drain. New tasks written
between them stay behind it, and the next new task takes the third entry,
which is loaded 8 times in the run. The tasks are then read back through the
table port.

The new run ``reset_pulse`` drops ``rst_n`` for 2, 3 and 6 cycles, from 0 to 11
cycles after the last beat of a status PDU, with a long Data-In ahead of it
and commands in flight. Each reset ends with a register write in the first
open cycle, after which the records are written again and the counters,
outputs and a record read back must match a clean start.

2. Checks seen to fail
======================

Each check was run once on a copy of the RTL in the build folder with one
change, as the following table gives.

====================================  ===================================================  ================================================
Check                                 Change in the copy                                   Result
====================================  ===================================================  ================================================
hold queue age                        entries leave at age 3 (``head_age > 2``)            ``parser: hold head entry at age 3`` in 3 runs,
                                                                                           the others hang first
aligner flush                         ``flush`` leaves reset at 1                          ``aligner: flush without stage_valid`` in every run
sequence records                      command decides on its stored record without the     ``sequence: command on connection 51 acts on``
                                      writes of its own cycle                              ... in run ``commands``
write buffer third entry              drain no longer waits for the bank's read            ``the write buffer's third entry was never
                                                                                           loaded`` in run ``registers``
====================================  ===================================================  ================================================

The same sequence unit copy passes all twelve runs of the design's own bench,
which shows the gap that the record check closes.

3. Results
==========

The sign-off's figures before and after are given in the following table.

==============================  ===========================  ===========================
Figure                          r05                          r06
==============================  ===========================  ===========================
bench runs                      11                           12
rx_bits_per_cycle               256                          256
pdu_interval_cycles             2.00                         2.00
completion latency, cycles      9, 13, 14                    9, 13, 14
lines, branches                 99.0%, 98.3%                 99.0%, 98.3%
mutants, all                    28 of 30                     28 of 30
mutants, control                17 of 20                     18 of 20
bench, coverage, mutants time   42 s, 25 s, 284 s            82 s, 93 s, 382 s
==============================  ===========================  ===========================

Mutant 97 is now caught by the registers run. The survivors are given in the
following table.

=======  =====================================================  ===================================================
Mutant   Change                                                 Why no run catches it
=======  =====================================================  ===================================================
6        ``u_parser.head_age[2]`` stuck at 0                    the head is never older than 2, which the parser
                                                                check confirms in every run
16       record macro ``read_enable`` stuck at 1                only power changes
100      parser ``pdu_end_valid`` reset from the wrong stage    needs a reset of one cycle (see section 4)
102      ``stage_valid`` stuck at 1 beside ``flush``            ``flush`` always comes with ``stage_valid``, which
                                                                the aligner check confirms in every run
=======  =====================================================  ===================================================

The mutants are drawn on the flattened design, where the bound checks find
no unit to bind to, so the checks cannot catch mutants 6 and 102.

4. One-cycle reset pulses fail on the frozen RTL
================================================

A version of ``reset_pulse`` with one-cycle pulses fails in 12 of its 15
one-cycle steps and in none of its 9 longer ones, in Verilator and in the
simulator alike::

    reset 0: rst_n low for 1 cycles, 0 cycles after the last beat of PDU 1
    MISS cycle 217: dma_: transfer of PDU 4 has 332 bytes, expected 300
    reset 5: rst_n low for 1 cycles, 5 cycles after the last beat of PDU 31
    MISS cycle 1551: cpl_: unexpected completion kind 3 [123:96] 0000047 ...
    MISS cycle 1551: dma_desc_: unexpected descriptor 1238010c0150000000000000000000c8

When ``rst_n`` is low across one edge, the port reset lasts one cycle and the
logic reset the next one. In that second cycle the port registers are out of
reset and load from the logic, which still holds its traffic until the edge
that resets it. A trace of reset 0 shows ``dma_tvalid`` loaded from the
landing beat at edge 146, the edge at which the logic resets, and offered
after it. ``rx_tready`` and ``cmd_ready`` are 1 for one cycle after that edge
while ``CONTROL.enable`` is already 0. Pulses of two cycles or more pass,
because the logic has then been in reset for a cycle when the ports open.
The specification gives no least width of ``rst_n``. This is left open, and
mutant 100 stays until it is decided.

5. Not run
==========

The gate-level runs of the sign-off were not repeated. They run the design's
own bench alone, which now has the ``reset_pulse`` run and the longer
registers run.
