=====================================================================
r07: bench checks, the port reset fix, the divider, own clock figures
=====================================================================

This record covers the verification gaps left by r05, the RTL change that
one of them found, the sensor divider's place in the clock tree, the
project's own clock figures and the scan shift simulator. It ends with the
full sign-off of the layout of commit 423eb75 (RTL of commit fbf11e6), run
with ``--record``, whose verdict was::

    SIGNOFF PASS guadiana_ixe: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The bench figures of sections 1 to 5 come from ``signoff run
signoff/guadiana_ixe.toml --only lock,design,bench,coverage,mutants`` on four
CPUs, about 6.5 minutes in all.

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
Figure                          r05                          with the checks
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

4. One-cycle reset pulses and the port reset
============================================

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
The specification gave no least width of ``rst_n``, and the interface requires
that a reset end with empty queues and closed ports while ``CONTROL.enable``
is 0, so the RTL was changed (commit fbf11e6). The port reset now lasts while
either the second or the third synchronizer register is low. Ports still close
one edge before the logic, and now open at the edge at which it leaves reset.
With the change all twelve runs pass in both simulators, the one-cycle pulses
included, and synthesis gives 72,274 cells (72,513 at the freeze). The
specification (section 2.3 and section 8.1) and the interface specification
(section 3) give the new rule, and the review table lists it as D16.

5. Mutant 100 after the port reset change
=========================================

The port reset now lasts while either the second or the third synchronizer
register is low, and ``reset_pulse`` has one-cycle pulses from 0 to 11 cycles
after the status PDU's last beat. All twelve runs then passed, but mutant 100
still survived.

The mutant leaves ``u_parser.pdu_end_valid`` out of the logic reset. With
edge 1 the first rising edge after ``rst_n`` falls, it differs only when
``rst_n`` is sampled low at edge 1 alone and the parser's ``end_now`` is 1
after edge 2, the first cycle of the port reset. ``end_pending`` is then 1 in
the single cycle of the logic reset, and at edge 4 the mutant sets
``pdu_end_valid`` where the design clears it. A header event of a PDU without
data in that cycle does the same. At edge 5 the completion unit is out of
reset and queues the stale end. After a longer reset the unit is still in
reset at edge 5 and drops it.

From then on each completion is paired with the end of the PDU ahead of it.
An end holds only the data digest result and the length error, and every PDU
after the reset had good digests and lengths, so the completions did not
change. In the run, the stale end appeared at the one-cycle pulses 8 and 9
cycles after the status PDU's last beat.

The first PDU after each reset is now a Data-In without status that fails
its data digest, followed by the Data-In with status. A copy of the RTL in
the build folder with only that reset removed fails the run in Verilator and
in the simulator, with the same lines::

    reset 8: rst_n low for 1 cycles, 8 cycles after the last beat of PDU 57
    MISS cycle 2525: cpl_: ERROR 2 of PDU 60
        expected kind 5 [123:96] 0200046 [95:64] 00000000 [63:32] 00000000 [31:0] 06204000
        seen     kind 1 [123:96] 0000160 [95:64] e860de22 [63:32] 00070100 [31:0] 06204000

The RTL of commit fbf11e6 passes the run in both simulators, with and without the bound
checks. The sign-off's figures before and after the change are given in the
following table.

==============================  ==============  ==============
Figure                          before          after
==============================  ==============  ==============
bench runs passed               12 of 12        12 of 12
rx_bits_per_cycle               256             256
pdu_interval_cycles             2.00            2.00
completion latency, cycles      9, 13, 14       9, 13, 14
lines, branches                 99.0%, 98.3%    99.0%, 98.3%
mutants, all                    28 of 30        28 of 30
mutants, control                18 of 20        19 of 20
``reset_pulse`` length, cycles  6,997           7,029
==============================  ==============  ==============

The mutation check reports mutant 100 caught by ``reset_pulse``. Mutants 6,
16 and 102 survive for the reasons given in section 3. The bench, coverage and
mutation checks took 78 s, 51 s and 345 s.

Only ``reset_pulse`` was repeated in the simulator after this change, because
no other run changed. The run kills mutant 100 only while the offsets of its
pulses put a PDU end in the one cycle of the logic reset, and nothing in the
run reports it if a change of the pipeline's latency moves that cycle.

One case is known from reading the RTL and is built by no run. A command's
``cmd_sn`` write can be held back a cycle by a table write to another
connection of the same record bank, and a retire on the command's connection
in the next cycle would then act on a ``cmd_sn`` one update old.


6. Sensor divider on the register tree
======================================

In r06 the divider register that makes the sensor clock was still clocked
about 160 ps ahead of every other register on ``clk_core``, because the tree
builder balances the generated clock at the sensor pin. The clock tree stage
now hangs that register on the nearest ungated leaf whose registers arrive
within 8 ps of the mean, as it does the SRAMs, and removes the branch left
without a sink. The sensor clock then reaches the sensor about 150 ps after
the registers at SS. Setup into the sensor keeps over 700 ps, and hold repair
covers the inputs' 30 ps hold with buffers outside the keep-out. On the r06
placement the change took setup after detailed routing from +40.1 ps to
+72.0 ps. The path that limited r06, from ``cpl_ready`` to
``u_cpl.end_count[4]``, no longer limits. Why it gained was not traced.

7. The target script's clock figures
====================================

The target script read clock arrivals of 56 to 182 ps at SS on r05, about
110 ps below the sign-off's mean of 273.1 ps. It ran the extraction but never
gave its result to the timer, so every net carried its pin loads only
(101,988 unannotated drivers before and after the extraction). Three smaller
differences were found on the way. The technology LEF gives the cut layers no
resistance (266.3 ps without it), the script took the late arrival where the
sign-off's figure lies midway between early and late (293.0 ps late), and one
parasitic read served three corners, which left TT and FF early.

The script now extracts with the cut resistances of the flow's settings,
writes the result and reads it back once for each corner, and fails on an
unrouted net, a net without parasitics, an unread annotation report, a clock
pin that no clock reaches or a sink without an arrival. It extracts on its own
rather than reading the sign-off's parasitics, so that it measures any layout
without a sign-off run. It now reports the register and SRAM clock-pin skew
per corner, with a table by clock gate in ``build/guadiana_ixe/checks``. On r05
its figures are given in the following table.

==========================================  ===============  ===============  ============
Figure on r05                               before           after            sign-off
==========================================  ===============  ===============  ============
mean register arrival, SS                   165.4 ps (late)  273.1 ps         273.13 ps
mean register arrival, TT, FF               not given        201.0, 160.7 ps  201.00,
                                                                              160.70 ps
register and SRAM clock-pin skew, SS        125.1 ps         166.6 ps         not given
==========================================  ===============  ===============  ============

It failed as it should on a copy of the DEF with one leaf buffer of the clock
cut off (60 clock pins reached by no clock) and on the placed, unrouted DEF
(82,777 connected nets unrouted). The pending row ``clock_arrival_script`` was
removed.

8. Scan shift simulation
========================

The scan shift simulation is now built and run by the team's simulator, whose
invocation stands in ``tools/``. It passes all 16 chains of r05 and fails on a
copy of the netlist with two scan inputs swapped, on exactly those two chains.

9. Sign-off of r07
==================

The full sign-off of the layout of commit 423eb75 passed and was recorded. Its
main figures against r06 are given in the following table.

====================================  ==============  ==============
Figure                                r06             r07
====================================  ==============  ==============
synthesized cells                     72,513          72,274
placed cells                          83,221          83,318
cell area after routing               13,439.6 um2    13,440.4 um2
setup slack, func, SS                 +43.0 ps        +73.1 ps
hold slack, func and shift, FF        +6.9 ps         +0.07 ps
sign-off clock skew, all clock pins   143.7 ps        22.5 ps
mean register arrival, SS, TT, FF     266.8, 196.4,   278.1, 208.0,
                                      156.4 ps        167.8 ps
port skew, SS                         11.2 ps         9.3 ps
clock slew, TT                        46.0 ps         43.4 ps
power, workload at TT                 122.4 mW        122.4 mW
====================================  ==============  ==============

Hold at FF passed by 0.07 ps, on paths into the task SRAMs, where the flow's
own extraction had read +2.1 ps, above the ECO's margin of 2 ps. The ECO's
hold margin is now 5 ps (run r08).
