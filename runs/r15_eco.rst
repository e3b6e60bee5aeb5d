=================================================================
r15: release 2.1, framing errors after the header, ECO on 2.0
=================================================================

This run makes the change of release 2.1 on the routed release 2.0 layout
(run r14) with new cells beside the logic that they join, and signs the ECO
layout off at both grades from one database. The ECO layout is built by the
flow of commit 1643624 from ``eco/rtl.patch``, ``eco/tb.patch``,
``eco/patch.sv`` and ``eco/patch_pins.txt``, and signed off with
``signoff/guadiana_ixe_eco.toml`` (850 MHz) and
``signoff/guadiana_ixe_eco_950.toml`` (950 MHz), each with ``--record``,
by ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout with an empty
build folder::

    SIGNOFF PASS guadiana_ixe_eco_950: 29 passed; not applicable: lock,
    antenna, levels, faults, record
    SIGNOFF PASS guadiana_ixe_eco: 29 passed; not applicable: lock,
    antenna, levels, faults, record

The first such run failed clock slew at TT at both grades (65.5 ps at
``u_task.end_error/CLK``, limit 60 ps): all five new registers hung on one
leaf clock net. Commit 1643624 gives each its own nearest leaf net, and the
figures below are of that layout. The 850 MHz run was once killed for
memory beside a check outside the clone and was run again alone. A clean
clone of commit b93f46c, whose flow is that of 1643624, then rebuilt the
base, the ECO and both sign-offs from an empty build folder with the same
figures (section 5), and the release runs followed on that build (the
README, section 3.1).

1. The cases
============

The framing bench (``tb/ixe_framing_tb.sv``, eleven runs) builds framed
bursts whose length differs from their PDU's after a whole header with a
good digest: Data-In without and with S, SCSI Response with sense data,
control PDUs with data, and R2Ts, cut one byte short, at a beat edge, inside
the data digest, mid-data and right after the header, and one byte and one
beat too long, with digests on and off, each followed at once by a Data-In
and a status NOP-In on another connection. Every run checks every byte,
``dma_tkeep`` and ``dma_tlast`` against the bytes received, the descriptor,
every completion field and its place after the transfer, the counters, and
the task by the next Data-In in order, by a retransmission and by a table
read.

Every run fails on release 2.0. The first misses of each kind are given in
the following table.

=================================  ==============================================================================
Case                               Release 2.0
=================================  ==============================================================================
ID (``id``)                        ``reg_: ID (000) reads 1c5e0002, expected 1c5e0003``
T6 (``data_in``, ``long``,         ``task 1 reads ...8c00000002, expected ...6400000001``; the next Data-In in
``closest``)                       order passes and the retransmission fails with DATASN
bytes past the burst's end         ``transfer of PDU 4 has 96 bytes, expected 76``; a cut right after the header
(``neighbours``, ``control``)      sends 32 bytes in place of one empty beat
flag (``flags``, ``reuse``)        ``flag [105] of the ERROR entry of PDU 0 (Data-In with S, one byte short) is
                                   0, expected 1``
=================================  ==============================================================================

A directed bench of the parser change (not committed) swept 54,936 cut and
long bursts, every shift (AHS 0 to 7), digests on and off, and markers at
every byte of the PDU, against release 2.0: 19,336 of the 24,164 cut
transfers of its first run were wrong, and 12,760 of them carried bytes of
the next burst (another connection) in kept lanes. On release 2.1 every
case passes, the framing bench passes all eleven runs, and the four locked
benches pass with the ID expectation changed (``eco/tb.patch``). No other
expectation of the reference model changes under the rule: the ``errors``
run's cut bursts are unsolicited NOP-In pings, one too long and two cut
inside the header.

2. The change
=============

``eco/rtl.patch`` changes four units (specification, section 12). The task
unit keeps release 2.0's write-back at cycle 7 and puts an advancing PDU's
next DataSN and offset back after a length-error end, through
``result_writeback``, in place of the plan's withheld write-back, which
would move the write slot's busy cycle for every data PDU and change
``cmd_ready`` and table reads for traffic without framing errors (review
item U7). The parser clips the last output beat of a cut burst to the bytes
received; the completion unit sets bit 105 (``ended``); the ID reads
0x1C5E0003. The unit adds five registers.

The restore is bounded by ``tb/ixe_restore_checks.sv``, bound into the task
unit in the checks bench and the framing bench: (a) a restore never meets a
check, a write-back or a stale verdict and takes a buffer entry; (b) it
comes one cycle after a length-error end, is disarmed by the next header
event, and while it is armed no write-buffer entry is held longer than 16
cycles; (c) it writes the record that its PDU was checked against, never
over a later table write or new task, and the next check of the task reads
that record. Each was seen to fail on a copy of the RTL: the restore
delayed by one and by two cycles, never reaching the slot, not disarmed at
the end, the offset not restored, the kill removed, and the plan's withheld
form with its drain held. The closest spacing was built 42 times in the
``closest`` run: the retransmission's check, two cycles after the end event,
reads the restored record.

3. Traffic without framing errors
=================================

The equivalence tool gave no answer. With the parser's length error tied to
0 in copies of both RTLs (a define), and also the new ``payload_cut`` term,
the check of the 2.1 synthesis against the 2.0 RTL ended with exit 2 after
1,197 s and after 896 s ("budget-exhausted ... no relation between the
registers was found", 273 registers unpaired), so no proof stands.

The lockstep simulation (``tb/lockstep``, ``make eco-lockstep``) runs the
release 2.0 and the patched RTL side by side, drives the ports from 2.0,
compares all 16 outputs on both clock edges and the sensor clock's edges,
masks only the ID read's answer, and stops comparing at a run's first end
event with a length error. On every run of the four benches (44 runs, the
main bench also with its bound checks) it found 0 mismatches; the
``errors`` run was compared up to cycle 617 of 801 and ``hold_full`` up to
cycle 50 of 991, where their first length errors come. The same harness ran
2.0 against 2.0 clean and failed on a copy with one ``dma_tkeep`` bit
inverted (``dma_tkeep differs in cycle 207``). It covers the traffic of
those benches alone, in two states, from zeros.

4. Count and decision
=====================

The patch mapped onto the spare cells' types needs 431 gates and 5
registers, and onto the base synthesis's cells 343 gates. The die holds 812
logic spares in 29 clusters of 28 and 116 spare registers in no chain. The
clusters within 40 um of the task table's result stage and of the parser
hold about 170 logic spares, and the restore's 64-bit multiplexer alone
needs 64 two-input multiplexers, against 58 AO22 spares on the whole die.
The first trial with new cells and no sizing missed setup at SS at 950 MHz
by 124.4 ps on the parser's hold-queue counts (a 27-bit sum on x1 cells)
and slowed released parser paths by up to 54 ps through the load of the
patch's wires. The change fits neither condition of a metal-only ECO, so
its gates are new cells in free row space beside their logic.

5. Layout
=========

The patch stage places each gate at the mean of the pins it joins, reads
every released net through a buffer at the net's driver (349 taps), and
legalizes the new cells with every released cell locked, taking fill out
and putting back every fill cell that no new cell overlaps. The resizer then
sizes and buffers the new cells and their nets alone, every released cell
and net held (placement estimate -39.3 to +28.1 ps; 13 buffers, 377 new
cells resized, 12 cones rebuilt); it had shifted 6,292 held cells aside,
and they go back to their places. The five registers are new scan cells in
chain 6, in front of ``u_task.result_writeback``, each on the free-running
leaf clock net of the nearest released register, one register a leaf net
(leaves 91, 46, 84, 85 and 118). New
cells stand where fill was, under released M1 and M2 wiring, which shut
pins in on the first route (DRT-0073), so the 1,271 non-clock nets with M1
or M2 wiring over a new cell are routed again with the patch's 1,075 nets.
The routing holds every other net's wiring. Hold repair added 14 buffers
(9 ps margin in the flow).

The map below shows the 728 cells that the ECO added (patch gates, taps,
the resizer's buffers, registers and hold buffers) over the parser (top),
the completion unit and the task unit's result stage (middle).

.. image:: r15_eco_cells.png
   :width: 300
   :alt: cells added by the ECO, over the die

The flow's figures are given in the following table.

=============================================  ==============
Figure                                         Flow
=============================================  ==============
new cells (patch, taps, resizer, registers)    714
hold buffers                                   14
fill cells taken out, put back as new fill     2,895, 938
nets routed by the ECO                         2,190
router and antenna violations                  0, 0
setup, func, SS, 950 MHz                       +30.5 ps
hold, func and shift, FF                       +9.0 ps
=============================================  ==============

The sign-off figures against run r14 are given in the following table. The
r15 columns come from ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
of commit b93f46c with an empty build folder; every figure equals that of
the first build of commit 1643624 but the simulator's run time, and the ECO's
final DEF and timing models are equal byte for byte. The r14 columns come
from the release 2.0 sign-offs of run r14. The sign-off gives the same hold
slack in both modes at each corner.

====================================  ============  ============  ============  ============
Figure                                     r14 850       r15 850       r14 950       r15 950
====================================  ============  ============  ============  ============
setup, func, SS (ps)                        +175.6        +173.2         +51.6         +49.2
setup, func, TT (ps)                        +269.3        +268.5        +145.3        +144.5
setup, func, FF (ps)                        +308.5        +308.1        +184.5        +184.1
setup, shift, SS (ps)                       +558.8        +559.0        +496.8        +497.0
setup, shift, TT (ps)                       +566.9        +567.0        +504.9        +505.0
setup, shift, FF (ps)                       +572.9        +572.9        +510.9        +510.9
hold, func, SS (ps)                          +20.7         +21.8         +20.7         +21.8
hold, func, TT (ps)                          +13.9         +15.1         +13.9         +15.1
hold, func, FF (ps)                           +6.5          +7.0          +6.5          +7.0
hold, shift, SS (ps)                         +20.7         +21.8         +20.7         +21.8
hold, shift, TT (ps)                         +13.9         +15.1         +13.9         +15.1
hold, shift, FF (ps)                          +6.5          +7.0          +6.5          +7.0
clock-pin skew, SS (ps)                       34.4          36.5          34.4          36.5
port register skew (ps)                       17.5          18.2          17.5          18.2
clock-pin slew, TT (ps)                       39.9          44.5          39.9          44.5
placed cells                                76,919        77,647        76,919        77,647
cell area (um2)                           12,986.5      13,048.7      12,986.5      13,048.7
wire length (um)                           857,902       869,094       857,902       869,094
vias                                       894,177       903,284       894,177       903,284
power, workload, TT (mW)                    116.30        116.38        129.78        129.87
IR drop, rails (%)                            0.88          0.88          0.98          0.98
DRC violations                                   0             0             0             0
router violations                                0             0             0             0
LVS items                             pass, 7 of 7  pass, 7 of 7  pass, 7 of 7  pass, 7 of 7
cells added, removed, resized, moved             -  728, 0, 0, 0             -  728, 0, 0, 0
spare cells used                                 -             0             -             0
nets rerouted                                    -         1,995             -         1,995
====================================  ============  ============  ============  ============

6. Findings of release 2.0
==========================

No run can make a table write's CmdSN decide a retire's ExpCmdSN compare
from inputs that the interface allows. The ``cmd_sn`` part of a table write
is made five cycles after the write of TABLE_COMMAND at the earliest; for
it to meet a PDU's retire in cycle 6, TABLE_COMMAND was written in cycle 1
of that PDU or earlier and reads busy until cycle 8, so the PDU is between
``rx_`` and its retire while the write is busy, which interface section 6.1
excludes. A scratch run that breaks the rule, moving the write of
TABLE_COMMAND one cycle at a time against a NOP-In with status, differs
between the RTL and a copy with that source held off at one offset only
(ExpCmdSN 0x1080 against 0x1000), and both results are mixes that section
6.1 allows, so no run fails the copy on the interface's terms. Specification
section 3.7 says so, interface section 6.1 now bounds the idle rule by the
retire of cycle 6 (a Data-In without status sends no completion), and
``make from-equiv`` (exit 0, 82 s, run again for this record) is the
source's cover.

Mutant 102 of the control draw holds ``stage_valid`` at 1 at the top of the
aligner's ``emit_second``, above the flush test, not in the flush branch as
run record r14 said, so the bound check that r14 named does not bear on it.
The mutant changes ``emit_second`` exactly when an empty compaction stage
holds a framed last beat with ``residue_count`` plus its kept bytes above 32.
Every branch that empties the stage after a framed last beat clears
``residue_count``, an empty stage holds its register, and every beat from
the port stage has at most 32 kept bytes, so that term is 0 once the stage
has taken a beat, for any input sequence, with resets at any time; from the
sign-off's starts (zeros and ones) it is 0 as well. ``make mutant102``
checks this on the aligner alone (SymbiYosys, Yices): the term is proved 0
by k-induction at depth 6 (3.9 s), a cover reaches the guarded state (step
8), and the run from any power-up state and a copy whose flush keeps the
residue fail, as they must. The power-up exception is real for the mutant
alone: the stage register has no reset, and from a power-up state with
``last`` 1 and more than 32 bytes the mutant sends stub beats that the
parser drops and can make the first burst one cycle late. No bench run
reaches it. On the patched design the draw's survivors are the same four
(16, 19, 21 and 102), none in the changed logic; coverage of the patched
design is 98.9% of lines and 98.0% of branches by the design's own bench.

The 950 MHz release run of release 2.0 was killed for memory beside another
sign-off and the project's checks. ``make signoff`` of commit af1dce8 ran
the two grades' sign-offs side by side at seven jobs each, with nothing
else, and on a clean clone with an empty build folder the kernel still
stopped the 950 MHz one after eight minutes, in its bench checks (the
sign-off's own process held 9.3 GB); the 850 MHz one alone then held about
20 GB. That was the third such stop. ``make signoff`` now runs the grades one
after the other, and the release runs of this record ran one at a time.

A run of the main bench with ``+seed=32`` fails on release 2.0 and 2.1
alike (22 misses): the locked reference model starts connection 103's first
stream one byte into a marker (``tb/ixe_tb_pkg.sv``, ``build_stream``
moves only a stream that starts on a marker's first byte, and by four
bytes), so the RTL strips seven BHS bytes as marker bytes, as interface
section 4.2 requires. A corrected copy of the model passed seeds 1 to
1,000; 9 of 1,000 seeds fail on the original. The sign-off runs seeds 1 and
2, which start clear of markers. The locked bench is left as it is.

7. What went unchecked
======================

- The ports of release 2.0 and 2.1 are compared on the benches' traffic
  only, by the lockstep; the equivalence tool gave no answer.
- A cut burst whose last beat holds only a marker at a shift of 0 ends with
  an extra empty beat (review item U10); no committed run builds it.
- A header-only PDU whose header ends on a 32-byte boundary in a burst one
  beat too long is taken as whole, in release 2.0 and 2.1 (review item U12);
  no committed run builds it.
- Lanes with ``dma_tkeep`` at 0 carry bytes of the stream (review item U13).
- The table-write source of the retire compare and mutant 102 rest on the
  arguments of section 6.
- The new cells' paths were timed by the flow and the sign-off only; the
  timing models are rebuilt and checked against the flat block at both
  grades.
