==============================
Guadiana-IXE specification
==============================

1. Design
=========

Guadiana-IXE is the iSCSI initiator exchange engine of a 200 GbE converged
network adapter. It is one flat block in ASAP7, top module ``guadiana_ixe``,
clocked at 850 MHz (1.176 ns). It takes the offload engine's reassembled
receive stream on the west edge, checks and retires iSCSI PDUs, sends payload
with placement descriptors to the DMA engine on the east edge, and exchanges
commands, transmit framer entries, completions and register accesses with the
host side on the north edge. It holds 18 SRAM macros and the analog team's
voltage and temperature sensor as a black box. The sign-off level is
``guadiana_ixe``; there are no hardened partitions.

What is seen at the ports and registers is specified in the Guadiana-IXE
interface specification. This document gives the structure that implements
it: clocks and reset, units and pipeline, memories, floorplan, power grid,
test, and the sizes and margins from which they are derived.

The block carries 256 payload bits a cycle (217.6 Gb/s) and one PDU every two
cycles. The planned size is about 50,000 standard cells. The sizing parameter
is ``COMPLETION_DEPTH``, the number of completion staging entries: 8 planned,
4 to 12 allowed, set once after the first synthesis to the value whose cell
count lies nearest 50,000 (section 8). It is set to 7.

2. Clocks, modes and reset
==========================

2.1 Clocks
----------

The clocks are listed in the following table. There are no asynchronous
clocks.

============  ==========================================  ===========  ============  ======================
Clock         Source                                      Period func  Period shift  Use
============  ==========================================  ===========  ============  ======================
clk_core      port ``clk_core``                           1.176 ns     10.0 ns       every register, macros
clk_sensor    ``clk_core``/4, on the output of the clock  4.704 ns     40.0 ns       sensor clock pin only
              buffer after the divider register
============  ==========================================  ===========  ============  ======================

The divider is a two-bit counter in ``u_sensor_if``. Its two registers are
not scan registers, so ``clk_sensor`` is ``clk_core``/4 in both modes. The
divided clock leaves bit 1 of the counter through ``ixe_clock_buffer``, and
``clk_sensor`` is created on that buffer's output because a generated clock on
the register's own output stops the clock tree builder.

The sensor inputs ``en`` and ``cfg`` are launched by ``clk_core`` registers and
captured at the sensor's clock pin. The sensor outputs ``code`` and ``valid``
arrive 280 ps after the sensor clock pin and are captured by ``clk_core``
registers in the cycle after the sensor edge. Both are synchronous paths with
the default one-period relation, so they need no exception. The sensor clock
arrives about 100 ps after ``clk_core`` at the same edge because of the divider
and its buffer, so hold on ``en`` and ``cfg`` (30 ps at the pin) is met by delay
cells placed outside the keep-out.

Besides the 49 clock gates that the RTL places, synthesis gates the clock of
every register enable of 32 bits or more (230 gates over 6,801 register bits
in release 1.3), and their test enables take ``scan_en`` as those of the RTL
do. The first buffer of the ``clk_core`` tree stands at the pin, so that the
block's timing model sees the same pin load as the flat block.

2.2 Modes
---------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 by case
analysis and ``clk_core`` runs at 100 MHz. Setup uncertainty is 35 ps and hold
uncertainty 8 ps in both modes, with 5% OCV on cells and nets and 10% on the
macros and the sensor, whose views are typical only. Setup is signed off at
SS 0.63 V 100 C, and hold at SS and FF.

2.3 Reset
---------

``rst_n`` is asynchronous and active low. It is sampled by ``ixe_reset_sync``,
three plain registers in series on ``clk_core``, none of them a scan register.
The port reset is active while the second or the third register is low, and
the logic reset while the third is low. Every register behind them uses a
synchronous reset, because no ASAP7 scan register has an asynchronous reset.

The port handshake registers (``rx_tready``, ``cmd_ready``, ``reg_ack`` and
every valid output) take the port reset, and all other control registers the
logic reset. A port therefore closes one edge before its logic enters reset and
opens at the edge at which its logic leaves it. Otherwise a transfer could be
accepted on the very edge at which the logic behind the port resets, and be
lost. A port reset taken from the second register alone would open the ports
one edge before the logic after a one-cycle pulse on ``rst_n``, and the port
registers would reload traffic that the logic still held. The port reset never
reads the first register, because it can go metastable when ``rst_n`` changes
near an edge, and a port that saw a late value would stay open for the one
edge at which its logic resets. A pulse of any length that is sampled low at
one edge is a full reset.

The core domain is the only reset domain. A reset clears every queue, staging
entry, counter, configuration register and record copy in flight, and leaves
the task table and the sequence records unchanged. While it lasts, no port
accepts a transfer and no output offers one. Wide data registers are not
reset, because every data register is qualified by a valid that is.

3. Units and pipeline
=====================

3.1 Units
---------

Each unit is one module in its own file, with the instance name in the
following table.

=======================  ==============  ==================================================================
Unit                     Instance        Function
=======================  ==============  ==================================================================
ixe_marker_aligner       u_aligner       rx port registers, record read per burst, marker positions and
                                         removal, word compaction by a 256-bit shifter, resync hunt
ixe_header_parser        u_parser        BHS capture over two beats, AHS skip, header digest, decode, data
                                         realignment to lane 0, data digest
ixe_task_unit            u_task          task table (2,048 x 128), free map, Data-In, R2T and response
                                         checks, write buffer and forward register, payload decision
ixe_sequence_unit        u_seq           sequence records (512 x 128), read arbiter, retire loop, command
                                         issue, txf port
ixe_completion_unit      u_cpl           entry assembly, COMPLETION_DEPTH staging entries, cpl port
ixe_payload_path         u_payload       staging FIFO of 128 beats in two macros, descriptor FIFO, dma port
ixe_register_port        u_regs          control, status, counters, indirect table access
ixe_sensor_if            u_sensor_if     divider, sensor enable and configuration, code capture,
                                         threshold with hysteresis, pm_overtemp
ixe_reset_sync           u_reset_sync    three-register reset synchronizer
=======================  ==============  ==================================================================

Wrappers hold every kit or macro cell: ``ixe_sram_sp_256x128``,
``ixe_sram_1r1w_128x64``, ``ixe_sram_sp_64x256``, ``ixe_clock_gate`` (ICGx1 with
its test enable on ``scan_en``), ``ixe_clock_buffer`` and ``ixe_reset_sync``.

3.2 Receive pipeline
--------------------

The receive stream is accepted at one beat a cycle. The pipeline inside has no
backpressure. The aligner closes the port instead, one edge ahead, when the
payload staging or the completion staging has less free room than the beats
and PDUs that can still be in flight behind the port. In framed bursts a PDU of
64 bytes or more never stalls the port, and a stream of minimum PDUs (48-byte
BHS, no data) is accepted at one PDU every two cycles, so the header path needs
at most two cycles a PDU. This holds for control PDUs too, whose entries wait
in completion staging until their transfers have passed on ``dma_``. The
room kept in completion staging counts a PDU that may start at the edge
after next only when the beat at the next edge can be followed by a first
beat, which it cannot when it is a first beat that does not end its burst.
A resync burst, whose PDUs do not start in lane 0, may stall the port.

The aligner takes no beat after a resync burst until the burst's RESYNC
report has entered completion staging, and the bursts that wait behind it
stay in the count as PDU starts. The report is counted from the cycle in
which it reaches the completion unit, so it enters as soon as the count,
itself included, fits the depth, without the room for a further PDU start
that closes the port. A waiting REFUSED entry is left out of that count,
because it may follow the report. Otherwise three one-beat bursts held
behind the report would keep it out for ever at depth 4, and at depth 5
with a refusal waiting.

The sequence record is read once a burst, by the aligner, on the burst's first
beat. The record then travels with the burst and with each PDU taken from it.
Every copy in flight compares its connection with each retire update and each
command issue update, and takes the updated fields in the same cycle, so a copy
is current when its PDU retires, however long the burst, its AHS or its data.
Every PDU retires at a fixed stage after its header digest, not after its data.
Retire writes back only the fields that it changed, by the write mask. The
receive path therefore has one fixed-time reader of the record, and the command
path reads in any other cycle.

Retire is a one-cycle loop: travelling or forwarded record, serial-number
compares, update, write data and forward register. A status PDU on the same
connection in the next cycle sees the update.

3.3 Latency budget
------------------

The completion latency is counted from the cycle in which the beat holding the
last header byte is accepted (``rx_tvalid`` and ``rx_tready`` high) to the first
cycle with ``cpl_valid`` high for that entry. It is at most 11 cycles without
contention. The budget is given in the following table.

=====  =========================================================================
Cycle  Stage
=====  =========================================================================
0      beat accepted at the port
1      port register holds the beat; record read issued on a burst's first beat
2, 3   marker detection and compaction
4      aligned beat register, header digest accumulated
5      BHS fields registered, digest compare, decode, task read issued
6      task record and sequence record checked, retire update
7      payload decision registered, transport from the task row to the north band
8      completion entry assembled
9      staging, bypassed when empty
10     ``cpl_`` output register loaded, ``cpl_valid`` high
11     spare
=====  =========================================================================

A status PDU with a data segment must also wait for its data digest and for
the DMA handshake of its payload's last beat (section 3.4). Its latency is
counted from the cycle in which the beat holding the PDU's last byte is
accepted, because that beat decides the data digest, and it is at most 11
cycles without contention (``dma_tready``, ``dma_desc_ready`` and ``cpl_ready``
high). The budget is given in the following table for a response with 20
bytes of sense data, whose single payload beat leaves the parser six cycles
after that beat, together with its PDU's decision.

=====  =========================================================================
Cycle  Stage
=====  =========================================================================
0      beat with the PDU's last byte accepted at the port
1      port register holds the beat
2, 3   marker detection and compaction
4      aligned beat register, data digest accumulated, PDU end found, header
       event (the header ends one beat earlier)
5      data digest final, last payload bytes held for realignment to lane 0
6      payload output register loaded, decision registered, PDU end registered
       with the digest result, staging bypass decided, descriptor queued
7      ``dma_`` beat register loaded past the staging macros, ``dma_tvalid`` and
       ``dma_tlast`` high, handshake
8      ``dma_desc_valid`` high, descriptor handshake
9      transfer event registered, the matching entry leaves completion staging
10     ``cpl_`` output register loaded, ``cpl_valid`` high
11     spare
=====  =========================================================================

The parser releases payload in the cycle after its PDU's header event, so the
first payload beat is loaded into the payload output register two cycles after
the header event at the earliest, in the cycle in which the decision arrives,
and later beats follow one a cycle. The descriptor register is loaded from the
descriptor queue a cycle after the decision, so for a payload of one beat the
descriptor handshake, not the beat's, sets the transfer event. For a longer
payload the last beat's handshake comes later and sets it. A PDU whose data
ends in the beat with its last header byte (a Data-In with status and up to
16 bytes of data, for example) has its header event at cycle 5 of that beat,
not 4, so it completes at cycle 11, the limit. When realignment to
lane 0 gives the payload one beat more than the receive beats that follow the
header's last beat, the last payload beat leaves the parser at cycle 7, its
handshake is at cycle 8, and the completion still follows at cycle 10. A
Data-In of 72 bytes behind a 56-byte header (two AHS words, no digests) is
such a case.

A control response (task management, text, logout, reject, NOP-In with data
and the others of kind CONTROL) passes its whole PDU, header included, on
``dma_``, so its completion waits for that transfer as well. A header of up to
64 bytes waits in the parser's hold queue until the cycle after the header
event. For a header-only response of two beats, counted as in the
header-only table, the header event is at cycle 5, the first beat leaves the
parser at cycle 7 with the decision and the second at cycle 8, both
handshakes on ``dma_`` fall in cycle 9, and the completion follows at cycle 11.
``dma_`` takes one beat a cycle, so every header beat held for the decision
beyond these two would add a cycle. The beats of a longer header that come
before the beat with the last header byte therefore leave for ``dma_`` as
they arrive, ahead of the header's checks (section 3.5). Only the beat with
the last header byte waits for the decision, and a control response
completes at cycle 11 whatever its header length.

A framed beat that loses a marker keeps fewer than 32 bytes. The compaction
stage fills the lanes that the burst's removed markers leave empty from the
next beat of the burst, and takes the next beat with those bytes as
consumed, so a removed marker costs no cycle. Every marker removes exactly
eight bytes, so behind the burst's first marker a beat borrows the first
eight lanes of the next beat, behind the second sixteen, and so on, and each
fill lane is a four-way multiplexer of the next beat shifted by 0, 8, 16 or
24 lanes. A marker inside the borrowed lanes moves the lanes after it eight
further. When the borrowed window is the whole next beat and that beat holds
a marker, the stage emits nothing for a cycle and starts afresh from the
beat after, which the four markers' lead of one beat pays for. A beat in the
fill position waits in the stage until the next beat of its burst is in the
scan stage or the beat buffer, so a gap in ``rx_tvalid`` adds no cycle in
the stage, and a last beat that fits in the window is taken whole and ends
the burst one beat early. A PDU whose burst's last beat holds only marker
bytes still waits for that beat, so a gap before it delays the PDU's
completion (interface section 8.2). The spare register, which holds the
bytes of a beat that the stage cannot emit in its cycle, is reached only by
a framed burst that starts inside a marker, which interface section 4.1
does not allow.

Counted from the beat with the last header byte, as the latency is counted for
a header-only PDU, the same PDU takes one cycle more for each receive beat
between that beat and the beat with its last byte. A response with 20 bytes of
sense data takes three beats, and its last header byte lies in the second, so
it completes in 10 cycles from its last byte and in 11 from its last header
byte. A Data-In with status whose data covers several beats cannot meet 11 by
the second count, because its completion must wait for the data digest of its
last beat. The testbench reports both counts (run r09).

Before release 1.1 the payload always passed the staging macros, which took
two cycles more than the bypass (macro write and read, landing register), the
completion waited a further cycle for the entry's flag, and the parser held
payload a cycle longer. Run r08 gave 13 cycles with sense data and 14 for a
Data-In with status, and 12 for a header-only control response from its last
header byte.

3.4 Completion order
--------------------

A completion is never sent before the payload of its own PDU has been accepted
by the DMA engine and its data digest checked, because the host must not see a
command complete before its data. Every PDU's entry also waits for its PDU end
event from the parser, which carries the data digest result and the length
check, even when its payload is dropped, so the completion of a task error on
a PDU with a long data segment follows the PDU's last beat. Completions leave in PDU order, so a data
digest failure on a Data-In without status, reported by its own ERROR entry,
always reaches the host before a later response of the same task.

Each staging entry holds the number of the last payload transfer issued up to
the cycle in which it was assembled, that cycle's decision included, and a
waiting flag, which ends once the DMA handshakes of that transfer's last beat
and descriptor have both passed. The flag is set at assembly unless every
issued transfer is done by the end of that cycle, a transfer event in the same
cycle included. The flag is cleared by an
equality event, the transfer event with the entry's number, not by comparing
a wrapped staging position with the read pointer, so an entry held behind a
stalled ``cpl_`` port while more than a whole FIFO of payload passes still
leaves when the port opens.

The payload path registers the handshake as a transfer event in the next
cycle. In the cycle of that event, the staged entry whose number it matches
counts as passed although its flag is cleared only at the cycle's end, so the
head of completion staging can load the ``cpl_`` output register in the same
cycle. The assembled entry of stage 8 still waits for its flag, which keeps
the transfer event out of the decision to stage an entry. A completion
therefore appears two cycles after its payload's last handshake at the
earliest, and never before it.

The RESYNC completion of a resync burst is ordered by holding the stream. At
the burst's last beat the aligner's compaction stage stops taking beats. The
report is released in the first cycle in which the aligner's spare and output
registers are empty and the parser has no header pending or valid, so one
cycle after the header event of the last PDU taken from the burst at the
earliest, and it reaches the completion unit a cycle later. There it waits two
cycles and enters staging in the next cycle without a PDU entry, so its entry
is assembled at least three cycles after that PDU's. Its transfer number
counts that PDU's transfer, so it also waits for that payload. Only then does
the compaction stage take the next beat. A later burst waits about ten cycles,
and its beats are held in the aligner's buffer and, when that is full, at the
port. Resync bursts are rare, so this costs no measurable throughput.

A framed burst that ends inside the BHS, the AHS or the header digest gives a
header event marked as truncated, which acts on no table like a failed header
digest, and its ERROR completion carries PROTOCOL.

A PDU whose header digest fails still gives its PDU end event, so that its
HEADER_DIGEST entry keeps its place in the completion order. From release 1.4
that event reports the data digest as good: the parser's header digest flag,
loaded at the header event, still holds the PDU's own result when the end
event is registered, because the next PDU's header event comes at least two
beats after this PDU's last beat. The PDU therefore gets no DATA_DIGEST entry
and no count in ``DATA_ERRORS`` (interface, sections 4.3 and 5.3). Release
1.4 made this change, and the ID revision 0x02, in the metal layers alone,
on spare cells of the release 1.3 layout. From release 2.0 it stands in the
RTL. The digest bench builds the closest spacing, in which the next header
event comes two cycles after the end event, and a bound check holds the flag
from each PDU's header event to its end event.

3.5 Payload path
----------------

Payload beats reach the payload path in stream order, at most one a cycle. A
PDU's decision (send or drop) arrives no later than its first beat after any
early beats (below) and is queued. While the queue is empty, the decision of that cycle is applied to the
beat directly. Every beat that is sent is written to the next staging
position, in the even or odd macro. When staging holds no unread beat, no beat
is in the landing register and the two-beat prefetch buffer is empty, the beat
is also loaded into the ``dma_`` beat register in the same cycle, provided that the register is
free (``dma_tvalid`` low or ``dma_tready`` high). The read pointer then advances
with the write pointer, so the written copy is never read, and a last beat
pops the transfer queue entry that it pushes. Otherwise the beat waits in
staging and leaves by the macro read, the landing register and the prefetch
buffer, three cycles later at the earliest. Once staging has emptied, the next
beat takes the bypass again, so beats leave in order however ``dma_tready``
toggles.

The beats of a control PDU whose header is longer than 64 bytes that come
before the beat with its last header byte reach the payload path ahead of
the PDU's decision, marked early. They are written to staging and leave as
any other beat does, by the bypass while staging is empty. The PDU's next
beat comes with its decision, or as an abort when its header digest failed or
its header was cut. When the decision drops the PDU (a stale StatSN), or an
abort comes, an empty last beat is written in place of that beat and closes
the transfer, and the PDU's later beats are dropped. The task unit issues a
decision with a descriptor for such a PDU also when its header fails, with
the bytes of the early beats as its length, which the parser counts as it
captures them. The completion unit counts the transfer, so the PDU's ERROR
entry waits for the transfer's last beat and descriptor, and sets its flag
``early``. A beat counts as early by the flag
it was captured with, not by the age of its header in the hold queue, so a
beat that the decision counts as sent always leaves.

The beat is written to the macro in every case so that the macro's select,
write enable and address never depend on ``dma_tready``. The ready input
reaches the beat register's load enable, the prefetch buffer's and landing
register's steering, the read pointer and the transfer queue's pop, as the
interface specification requires (section 2). The source of the beat register
is chosen from registers alone, in the order prefetch buffer, landing register,
parser beat.

3.6 Task table access
---------------------

The task table is banked by task index bits [2:0], so consecutive tags fall in
different banks. A Data-In is a read at cycle 5, a check at cycle 6 and a
write-back on the same bank. The last updated record is kept in a forward
register, and write-backs go through a small write buffer that reads search,
so a fixed-stage read never waits. New-task writes from the command path and
writes from the register port go through the same write buffer and replace any
forward-register or buffered copy of that index, and freeing a tag clears them
too. Otherwise a reused tag would be checked against its previous task's offset
and DataSN.

3.7 Sequence record writes
--------------------------

Each record bank is two 1R1W macros, so a bank takes one write of each macro
a cycle. The retire port writes ``exp_cmd_sn``, ``window`` and ``stat_sn`` (and
the marker fields for a table write), and the issue port writes ``cmd_sn``.
Both ports write the low macro, whose ``exp_cmd_sn`` and ``cmd_sn`` fields share
one write port, so the retire write wins and the issue write waits. The retire
port is busy on a bank in a cycle in which ``retire_write.valid`` is 1 for a
connection of that bank. That register is loaded a cycle ahead, so a stale
status PDU, which writes nothing, leaves the port free, and every wait below
is decided from registers. The write sources are given in the following
table.

=========================  ===========  ===================================================
Source                     Port         Waits while
=========================  ===========  ===================================================
retire of a PDU            retire       never
table write, retire part   retire       a PDU is in the retire stage
command write of cmd_sn    issue        the retire port is busy on the same bank
table write, cmd_sn part   issue        the retire port is busy on the same bank, or a
                                        command write is held or made
=========================  ===========  ===================================================

The command path acts on a command in its decision cycle, in which the
command is issued or refused. An issued non-immediate command's write of
``cmd_sn`` is held in ``command_write_pending``, ``command_write_conn`` and
``command_write_cmd_sn`` from the next cycle until it is made, and the command
path takes no further command until then. PDUs retire at least two cycles
apart, and a table write's retire part takes the port only in a cycle without
a PDU, with one table write outstanding at a time, so the retire port is busy
on one bank for at most three cycles in a row and a command write waits at
most three cycles.

Every copy of a record in flight in the aligner and the parser compares its
connection with the two writes that are made in a cycle, the retire update
and the issue update. The readers in the sequence unit that act on a record
also take the held command write as if it were made: the header path as it
loads the retire stage, the retire stage itself (``current``), the command
path (``command_current``) and the capture of a register-port table read. A
retire in the cycle after a command's decision therefore compares the PDU's
ExpCmdSN with the new ``cmd_sn``, whether the write was made in that cycle or
held back, and a table read returns it. The held write wins over the copy
being read for ``cmd_sn``, since it is the later write. This snoop source
needs no register of its own, because the held write's registers are already
there, and it is chosen from registers alone, so the one-cycle retire loop
keeps its depth. The read port's own merge takes only the writes that are
made, since a copy read in a cycle in which the command write is held takes
that write later, when it is made.

The ``cmd_sn`` part of a table write is not taken by these readers while it
waits, so a retire or a command on that connection in such a cycle acts on
the table write's retire fields beside the old ``cmd_sn``. Software therefore
writes a connection's record only while the connection is idle (interface
specification, sections 6.1 and 10.4).

The retire loop also takes ``cmd_sn`` from a table write's ``cmd_sn`` part when
that part is made in the retire cycle on the stage's connection. Under the
interface no input reaches that source. The ``cmd_sn`` part is made five
cycles after the write of TABLE_COMMAND at the earliest, so for it to meet a
PDU's retire in cycle 6 of section 8.2, the write of TABLE_COMMAND comes in
cycle 1 of that PDU or earlier, and TABLE_COMMAND reads busy until cycle 8 at
the earliest. The PDU is then between ``rx_`` and its retire while the table
write is busy, which interface section 6.1 excludes. A copy of the RTL with
that source held off passed every run, and a run that breaks the rule
cannot tell the two apart either, because section 6.1 lets such a retire act
on a mix of the old and the new record. The source is kept from release
1.4, whose retire took ``cmd_sn`` through the same multiplexer, and ``make
from-equiv`` at commit 65e6fa3 proves the release 2.0 synthesis equal to the
release 1.4 RTL, which is its cover. The sequence unit has not changed since.

4. Memories
===========

The macros are listed in the following table. All have single-corner
(typical) views, so their timing, and every figure that rests on it, is an
estimate, taken with a 10% derate.

================  ==================  =====  ===============  ===============================================
Use               Macro               Count  Size (um)        Organization
================  ==================  =====  ===============  ===============================================
task table        fakeram_256x128     8      16.72 x 84.0     bank = task index[2:0], word = index[10:3]
sequence records  fakeregfile_128x64  8      8.36 x 33.6      4 banks by conn[1:0], each two macros (record
                                                              bits [63:0] and [127:64]), word = conn[8:2]
payload staging   fakeram7_64x256     2      33.25 x 46.8     even and odd beats, so one writes while the
                                                              other reads
sensor            vt_sensor           1      12.0 x 10.0      black box, views written from the sensor sheet
================  ==================  =====  ===============  ===============================================

The record layouts are those of the interface specification (section 6.1 and
10.3). The engine never has more than 2,048 commands open, so the window
saturated at 32,767 never changes whether a command is issued.

Macro pins are all on the west edge on M4, so a macro is placed R0 (pins west)
or MY (pins east), never rotated. The kit ships no usable simulation model for
the three macros, so the project has its own in ``views/sram``. The sensor's
LEF, Liberty for slow, typical and fast, simulation model and stub are in
``views/vt_sensor``, written from the sensor sheet: clock to ``code`` and
``valid`` 280 ps, setup 150 ps and hold 30 ps on ``en`` and ``cfg``, every pin on
M3 on the south edge, and an obstruction on M1 to M5 over the footprint. The
sheet gives one figure for each arc, so all three corners carry the same
figures.

5. Floorplan
============

5.1 Outline
-----------

The core is a rectangle of width W and height 1.6 W, with west and east the
long edges. W is set at RTL freeze so that standard cells (scan registers
included, after placement and repair, before the clock tree) plus macros fill
56% of the core.

The macro area is 8 x 16.72 x 84.0 + 8 x 8.36 x 33.6 + 2 x 33.25 x 46.8 +
12 x 10 = 16,715 um2. The plan's estimate of 7,400 um2 of cells gave a core of
(7,400 + 16,715) / 0.56 = 43,063 um2 and W = 164.1 um. The first placed
netlist holds 13,250 um2 of cells and taps, which gave W = 182.9 um.

At RTL freeze (commit a788e15) the placed netlist holds 13,189 um2 of
standard cells and taps, scan registers and repair included, which gives a
core of (13,189 + 16,715) / 0.56 = 53,400 um2 and W = 182.69 um. Rounded to
3,383 sites and 1,083 rows, the core is 182.682 x 292.410 um. The die adds
four rows (1.08 um) on every side and is 184.842 x 294.570 um, 54,450 um2.
The outline is frozen with the RTL.

5.2 Regions
-----------

The task row is the widest object. Its four channels have width
c = (W - 8 x 16.72 - edge margins) / 4, at least 5 um, which is about 12 um
at W = 182.9 um. A channel's vertical
tracks (M3, M5, M7) cannot carry all the nets of its two banks, so the rest
leave over the banks on M5 and M7, and the M5 straps over the task banks are
spaced to leave them free. If W falls below about 154 um, the task table
becomes two rows of four banks.

The placement follows the data flow, as the following table gives
(coordinates in um from the core's south-west corner, for W = 164; the scripts
scale them with W).

==============  ================================================================================
Region          Place
==============  ================================================================================
task table      row of 8 banks flush with the south edge, y 0 to 84, in four facing pairs (MY,
                channel, R0) with routing-only channels of 5 to 7.5 um
task logic      band above the row, y 84 to 105, read mux split per pair near the channel tops
receive front   rx port registers and aligner at the west edge, y 105 to 185; parser and CRC
                trees in the centre around the sensor
sensor          centred in the outline (about 82, 131), inside the middle third, pins facing
                south, 3 um cell keep-out, no M1 to M5 over it
payload         two staging macros stacked flush with the east edge, y 106 to 200, pins west;
                payload logic and output registers west of them
sequence unit   row of four facing pairs of 1R1W macros, x 25 to 124, y 196 to 230; retire
                logic beside them
north band      y 230 to 262: command path, completion staging and output registers, register
                block
==============  ================================================================================

Pins are spread along their edge opposite their logic: ``rx_`` on the west
edge from y 105 to 185 (M4 and M6), ``dma_`` on the east edge from y 106 to 200,
routed over the staging macros on M6, host ports on the north edge (M5 and M7),
and scan ports on the south edge, routed over the task row. Signals route on M1
to M7. The sensor keep-out and the task row channels carry placement
blockages, and so does any strip under 14 um wide between a macro and another
macro or the core edge, because such rows get no tap cells. Every item of this
section is made by a script that finds macros and ports by query.

5.3 Spare cells
---------------

The block carries spare cells so that a fix after tape-out can be made in
the metal layers alone. They are chosen from the logic that this design's
fixes need. The release 1.2 fix patched 2,204 gates, mostly AND-OR gates,
inverters, and XOR and XNOR gates in front of registers of the sequence unit.
A fix of that size needs new base layers, and spares serve fixes of some tens
of gates. The cells are grouped in clusters, each holding the cells of the
following table.

=============  ==================  ===========  ==============================================
Function       Cell                Per cluster  Note
=============  ==================  ===========  ==============================================
inverter       INVx2               4
buffer         BUFx2               3
NAND2, NOR2    NAND2x1, NOR2x1     4 each
AOI, OAI       AOI21x1, OAI21x1,   1 each
               AOI22x1, OAI22x1
XOR2, XNOR2    XOR2x1, XNOR2x1     1 each
MUX2           AO22x1              2            ASAP7 has no MUX2 cell: an AO22 and one of the
                                                inverters make one
scan register  SDFHx1              4            clock pin on the clock tree, D, SI and SE tied
clock gate     ICGx1               1            every input tied, CLK included
tie            TIELOx1             2            one for each of the cluster's two rows
=============  ==================  ===========  ==============================================

A cluster therefore holds 30 cells over two adjacent rows. The clusters stand
on a regular grid over the core: five columns and eight rows of grid points,
36.5 um apart, so that no point of the core lies more than 36.5 um (in x plus
y) from a grid point. Each cluster sits on the two free rows nearest to its
point, outside the macro halos and the sensor keep-out. Eleven points lie over
the task table or the staging macros and get no cluster, which leaves 29
clusters and 870 cells, about 1% of the placed cells (1.1% of the 78,026 of
run r17). After the grid, free row space is sampled, and a point that lies
more than 38 um (in x plus y) from every cluster centre gets a cluster of its
own, named on from ``spare_c90``; on this floorplan every point lies within
37.0 um and none is added. On the legal placement and the finished layout of
run r17 every placed standard cell lies within 38.8 um of a cluster centre.

The spare registers are clocked from the tree like any other register, so
that a metal-only fix that uses one needs no clock wiring, whose skew could
not be balanced in metal. Their D, SI and SE inputs are tied low, and they are
in no scan chain. The spare clock gate has its clock pin tied low as well,
because the tree builder would take a gate without loads for a branch without
sinks. Using it means rewiring its output to a group of registers, which is a
clock change in any case. Every other spare input is tied low through the
cluster's tie cells, and every spare output is left open.

The cells are inserted after the power grid and before global placement, at
fixed places, named ``spare_cRC_KIND`` (R and C being the grid row and column),
with tie cells ``spare_cRC_tielo0`` and ``spare_cRC_tielo1`` driving the nets
``spare_cRC_tie0`` and ``spare_cRC_tie1``. Placement, repair,
the clock tree and routing keep them as inserted. The integration notes list
the clusters with their places.

6. Power
========

The grid has M1 and M2 rails on every row, M5 and M6 straps, and M8 and M9
straps, with the M9 straps as the block's supply pins. M5 straps over each
macro join its M4 supply stripes, and are spaced over the task banks to leave
tracks for the channel overflow. No grid shape crosses the sensor below M6.
The straps are given in the following table.

=====  ========  =========================  ====================================
Layer  Width um  Pitch of one net, um       Note
=====  ========  =========================  ====================================
M5     0.216     2.16                       carries the rails' current to M6
M6     0.288     5.4 (nets alternate 2.7)   offset from the sensor position
M8     1.0       5.4                        midway between M6 straps
M9     1.6       5.4                        supply pins, 34 a net
=====  ========  =========================  ====================================

The first grid (0.12 um M5 straps, M6 and M9 every 10.8 um a net) dropped
5.4% on each rail under a vectorless load of 216 mW, with the peak over the
digest and adder logic north of the sensor, in the M5 straps and the few M6
to M9 stacks. The M6 to M9 stacks are held to two columns of cuts, because a
full stack under a 1.6 um M9 strap leaves M7 pads wider than the 0.64 um
that M7 allows across its direction.

The sensor's VDD and VSS pins lie on M3 on its south edge with its signal
pins. Each is joined by an M3 wire of the pin's width, kept inside the 3 um
keep-out strip south of the sensor, to 0.216 um M4 bars that run along the
strip on rails of their own net, west for VDD and east for VSS, out to the
first two M5 straps of that net beyond the keep-out. The bars cross the strip
and the keep-out's south-west and south-east corners, never the sensor.

Static IR drop is analysed with each 256x128 at 2.0 mW, each 128x64 at 1.2 mW,
each 64x256 at 2.5 mW and the sensor at 0.4 mW, fed at the M9 pins. The limit
is 3% on each rail and 2% at the sensor's supply pins. The block is flat, so
the whole 3% belongs to it; a chip that feeds it through its own grid must
subtract its own drop from that figure.

7. Test
=======

The design has full scan with 16 chains. The registers are swapped to scan
registers after the floorplan and stitched by location after global
placement. After the clock tree the chains are stitched again in the order of
a walk down the tree, so that a shift path mostly joins registers of one leaf
net. The integration notes (section 6) give the chain lengths of the current
layout. ASAP7 scan registers have QN only, so every register inverts the data
that it passes on. Clock gates take ``scan_en`` on their test enable. Cells
from the LVT and SLVT libraries are used, with SLVT on at most 35% of cells.

The registers in the following table are left out of the chains.

==========================  ==================================================================
Registers                   Reason
==========================  ==================================================================
u_reset_sync stage_1 to 3   a scan path would let shift data reset the core and would end a
                            chain on a synchronizer stage
u_sensor_if divider         the sensor clock must keep running at core/4 in both modes, so
                            that sensor timing holds in shift as in func
==========================  ==================================================================

8. Size
=======

The plan's estimate for each unit is given in the following table, with
``COMPLETION_DEPTH`` at 8, beside the first synthesis of the full RTL (run
r01). The planned size is corrected to the synthesized one, because no
allowed value of ``COMPLETION_DEPTH`` brings the count near 50,000: depth 4
gives 71,870 cells, 8 gives 72,865 and 12 gives 74,213. The excess lies in the
free map and its search, the aligner's beat buffers, and the payload path's
descriptor and transfer queues, which the estimate left out. The unit
figures come from syntheses of each unit alone, so they do not add up exactly
to the whole design.

The sign-off's size check allows at most 1.5 times its ``cells`` setting in
synthesized standard cells. The setting is 100,000, twice the plan's estimate,
because the counts of the requirements are estimates and synthesis settings
alone can move a count by half. The bar is therefore 150,000 cells, and the
synthesized count (72,274 in run r08) lies inside it.

8.1 RTL freeze
--------------

The RTL was frozen at commit a788e15. Synthesis of that commit gives 72,513
standard cells (18,486 registers, 5.1% SLVT) and 19 macros, 27,445 um2 in
all. Placed and repaired, before the clock tree, the standard cells and taps
take 13,189 um2 and the macros 16,715 um2, which sets the outline of section
5.1. After the freeze an RTL change needs a reason from a report, a review or
a failing test, given in its commit and in the run records.

One change followed the freeze (commit fbf11e6). The reset run with
one-cycle pulses on ``rst_n`` failed, because the port reset came from the
second synchronizer register alone (section 2.3 and run r07). The port reset
now also holds while the third register is low. The outline is unchanged.

A second change shortened the completion path of status PDUs with data for
release 1.1 (sections 3.3 to 3.5). Run r08 gave 13 and 14 cycles from the
beat with the PDU's last byte, against the requirement of at most 11. The
payload now bypasses the staging macros while staging is empty, and a staged
entry leaves in the cycle of its transfer event. The design review of the
change found that a header-only control response took 12 cycles
(section 3.3), so the parser now releases payload a cycle earlier, and the
payload path applies a decision in the cycle in which it arrives. Synthesis
gives 72,839 standard cells (run r09), and the outline is unchanged.

Release 1.2 corrects the snoop of the held command write (section 3.7). In
release 1.1 the readers of the sequence unit took only the writes that were
made, so a retire in the cycle after a command's accept, while the command's
write was held back by another connection's retire on the same bank, refused an
ExpCmdSN that acknowledged that command (run r10). The RTL of release 1.1
stays as it was. The correction is a patch to it, and the release 1.1 layout
takes it as a functional ECO.

8.2 Sizing parameter
--------------------

The depth is not free of throughput in this pipeline, which has no
backpressure inside. Completion staging must have room for every PDU between
the port and stage 8 before the port takes another, and at one PDU every two
cycles about six are in flight. A CONTROL entry waits in staging until its
whole PDU has passed on ``dma_``, two cycles longer than other header-only
entries, so a stream of control PDUs needs one entry more. The intervals,
latencies and cell counts at each depth are given in the following table
(``scripts/depth_sweep.tcl`` at 950 MHz, with the design bench's ``min_pdu``
stream, which holds control PDUs, and the receive bench's stream of 150
back-to-back 48-byte CONTROL PDUs on three connections), on the release 2.3
RTL of run r17. Synthesis varies by about 1% from one depth to the next, so
the cell counts do not fall steadily with the depth. The depth stays at 7,
the value nearest 50,000 cells among those that keep one PDU every two
cycles.

=====  ===================  ==============  ===============  =========
Depth  pdu_interval_cycles  CONTROL stream  Standard cells   Latencies
=====  ===================  ==============  ===============  =========
4      2.91                 3.23            67,536           9, 10, 10
5      2.49                 2.58            66,677           9, 10, 10
6      2.16                 2.16            67,092           9, 10, 10
7      2.00                 2.00            66,990           9, 10, 10
8      2.00                 2.00            68,207           9, 10, 10
12     2.00                 2.00            69,096           9, 10, 10
=====  ===================  ==============  ===============  =========

The latencies are those of a header-only response from its last header
byte, and of a response with sense data and a Data-In with status from their
last byte. They do not depend on the depth. Run r09 gave 2.74, 2.20, 2.20, 2.00 and 2.00 at depths 4 to 8 for
a stream of minimum PDUs without control PDUs, on the release 1.1 RTL.

=====================================  ======  =========  ==============  ==============
Unit                                   Cells   Registers  Cells, alone    Registers
=====================================  ======  =========  ==============  ==============
port registers and aligner             6,000   1,500      17,000          4,300
header parser and digests              11,000  1,200      15,600          2,850
task unit                              8,500   2,700      17,000          3,800
sequence unit                          6,500   1,300      7,000           1,600
completion unit                        3,500   1,300      6,000           2,500
payload path                           5,000   1,500      8,300           3,200
register port                          3,000   1,100      3,200           650
sensor interface, reset, clock gates   500     100        120             40
buffers and inverters from synthesis   6,000              in the above
whole design, r01                      50,000  10,700     72,865          18,598
=====================================  ======  =========  ==============  ==============

9. Figures
==========

The self-checking testbench prints the figures of the following table, which
the sign-off goals read.

==========================  ===================================================================  =============
Figure                      Run                                                                  Target
==========================  ===================================================================  =============
rx_bits_per_cycle           workload: a full beat offered every cycle, PDUs of 64 bytes or       at least 256
                            more, DMA and host always ready
pdu_interval_cycles         minimum-size PDUs back to back                                       at most 2.0
completion_latency_cycles   isolated header-only responses, no contention                        at most 11
==========================  ===================================================================  =============

The project's own scripts measure utilization, outline ratio, pin sides, macro
orientation, the sensor keep-out and M1 to M5 clearance, the SLVT share, IR drop
at the sensor pins, scan chains by a shift simulation, and unknown control
outputs after reset. The retire pipeline and the command and status numbering
are model-checked before the sequence unit's RTL (section 10).

10. Protocol model
==================

The command and status numbering and the retire pipeline are checked by two
Murphi models in ``model/``, run by ``make model``. Their sizes, results and
what they leave out are given in the model's own notes.

11. Speed grade 950 MHz
=======================

11.1 Grade
----------

From release 2.0 one layout is signed off for two speed grades: the 850 MHz
grade of sections 1 to 10 and a 950 MHz grade. The function, the ports, the
outline (184.842 x 294.570 um), the pin map, the layers and the abstract are
the same for both, so either grade is a drop-in for the other. The ID reads
the same in both, because its revision field counts behaviour at the ports
(interface, section 10.2). The constraints take the grade from
``IXE_GRADE``, and the layout is built and repaired for 950 MHz, the faster
grade.

The clocks of the two grades are given in the following table. Uncertainty is
35 ps for setup and 8 ps for hold in both, with the derates of section 2.2.

============  ============  ============  ============
Clock         850 MHz       950 MHz       Shift
============  ============  ============  ============
clk_core      1.176 ns      1.052 ns      10.0 ns
clk_sensor    4.704 ns      4.208 ns      40.0 ns
============  ============  ============  ============

The reset input's bound (section 2.3) is half the functional period: 588 ps
at 850 MHz and 526 ps at 950 MHz.

11.2 Port budgets
-----------------

The delays outside the block are those of the 850 MHz grade, since neither
the wires across the chip nor the neighbouring logic get faster with this
block's clock. The share left inside the block is the period less the
outside delay and the 35 ps of setup uncertainty, so it shrinks by the whole
124 ps. The shares are given in the following table.

====================  ========  ============  ============
Ports                 Outside   Inside 850    Inside 950
====================  ========  ============  ============
``rx_`` (west)        530 ps    611 ps        487 ps
``dma_`` (east)       470 ps    671 ps        547 ps
``cmd_``, ``reg_``    590 ps    551 ps        427 ps
``txf_``              530 ps    611 ps        487 ps
``cpl_``              640 ps    501 ps        377 ps
``pm_overtemp``       590 ps    551 ps        427 ps
====================  ========  ============  ============

The unregistered ready inputs are the tightest (review item R1). ``cpl_ready``
drives the pop of the completion staging queue and the load of the ``cpl_``
output register, and must reach them in 377 ps, against the 451 ps that it
used in release 1.3. Shift mode keeps 3.0 ns on every port in both grades.

11.3 RTL changes for the grade
------------------------------

Cycle behaviour is release 1.4's in both grades: 256 bits a cycle (243.3 Gb/s
at 950.6 MHz), one PDU every two cycles, completion latency at most 11 cycles,
and the retire loop closed in one cycle at cycle 6. Three cases complete at
the limit of 11 cycles (section 3.3), so no receive path has a spare stage in
cycles 0 to 10 and no register may be added there, the header digest tree
included. An RTL change for the grade may only shorten logic within a stage
or move logic across registers where no cycle count at a port changes, and
each change keeps every register of release 1.4 with its function. The
changes made are given in the following table.

===========================  ================================================
Unit                         Change
===========================  ================================================
completion unit              every register that ``cpl_ready`` steers (the
                             staging and end queue pointers and counts, the
                             head phase, ``cpl_valid``, ``almost_full`` and
                             the load of the ``cpl_`` output register) takes
                             both next values, for ready low and high, ahead
                             of ``cpl_ready``, which selects one at the
                             register or clock gate
sequence unit, retire loop   the compare of the PDU's ExpCmdSN against the
                             snooped CmdSN is made against each of its three
                             sources (the record, a held command write, a
                             table write), and the issue snoop's hit selects
                             the one-bit result. The retire snoop's choice of
                             ExpCmdSN, window and StatSN still comes ahead of
                             the window adder and the compares
===========================  ================================================

Both changes keep the register set, so synthesis of the new RTL is proved
equal to the release 1.4 RTL register by register (``make from-equiv`` at
commit 65e6fa3).

11.4 Own limits at 1.052 ns
---------------------------

The limits that the project sets itself are derived again at the shorter
period in the following table. The sign-off's own bars follow the period by
themselves.

==========================  ==============  ==============  ==================================================
Limit                       850 MHz         950 MHz         Derivation
==========================  ==============  ==============  ==================================================
setup at SS                 0 ps (goal      0 ps            the sign-off's limit. The layout is built for 950
                            +50 ps)                         MHz, so at 850 MHz every functional setup path has
                                                            124 ps more and meets the goal of +50 ps with it,
                                                            except the reset input's bound (62 ps more); shift
                                                            mode and hold do not change
hold at FF, both modes      +5 ps           +5 ps           hold does not depend on the period; 5 ps covers the
                                                            4 to 6 ps by which a parent's flat timing read hold
                                                            worse than the block alone
register and SRAM clock-    58.8 ps         52.6 ps         5% of the period, the share that the sign-off
pin skew, each corner                                       allows a port register on ASAP7 (60 ps in releases
                                                            1.0 to 1.4)
port register skew          58.8 ps         52.6 ps         the sign-off's bar, 5% of the period
clock-pin slew at TT        60 ps           60 ps           the sign-off's bar on ASAP7; a cell's slew tables do
                                                            not change with the period
SLVT share                  35% of cells    35% of cells    the requirements' limit, counted over placed
                                                            standard cells by the target script
IR drop, sensor pins        2% of 0.63 V    2% of 0.63 V    12.6 mV, with each grade's macro powers (section
                                                            11.5)
IR drop, rails              3%              3%              the requirements' limit
==========================  ==============  ==============  ==================================================

11.5 Power at 950 MHz
---------------------

Macro power for IR analysis scales with the clock: each 256x128 at 2.24 mW,
each 128x64 at 1.35 mW and each 64x256 at 2.80 mW; the sensor stays at 0.4
mW. The limits stay at 3% on each rail and 2% at the sensor's supply pins.
The workload's power at 950 MHz is reported by the 950 MHz sign-off from the
same workload run, timed at the shorter period.

12. Framing errors after the header
===================================

12.1 Rule
---------

A framed burst whose length differs from its PDU's, after a whole header
with a good header digest, is handled as interface section 4.4 gives: the
payload already taken stays sent and its transfer ends at the last byte
received, a Data-In without S or an R2T leaves its task as it was, and a
status PDU frees its task as a whole one does and its PROTOCOL entry carries
the flag ``ended`` (review item T6).

A PDU that ends on a beat edge before its burst's last beat waits for that
beat. An empty last beat, which holds only a removed marker, is a good end,
and any other is a length error. This holds for PDUs with and without data,
so a header-only PDU whose header ends on a beat edge in a longer burst gets
its PROTOCOL entry (review item U12). The end of a header-only PDU is
registered one cycle after the beat that decides it, past the data digest
stage. Interface section 8.2 gives the latency of a PDU whose burst's last
beat holds only marker bytes.

12.2 Task record
----------------

Holding an advancing PDU's task write-back until the PDU's end event would
move the write-back of every data PDU from cycle 7 to its end, and with it
the cycle in which the write slot is busy and the record that a table read
returns during the PDU, so ``cmd_ready`` and ``txf_`` would change for
traffic without framing errors. The write-back therefore stays in cycle 7,
and the old values are put back after a bad end.

An advancing PDU whose check passes and whose end has not come by its check
arms a restore from cycle 7 on. When its end event reports a length error,
the unit sets ``result_writeback`` again for the next cycle, and the write
of that cycle takes the PDU's DataSN and Buffer Offset in place of the
advanced fields. The check proved them equal to the old record's, and the
check registers still hold them, because the next header event comes at
least one cycle after this PDU's end event. The restore goes through the
write slot, the write buffer and the forward register as a write-back does,
so a check two cycles after the end event, that of a retransmission whose
header event comes two beats after the cut burst's last beat, reads the
restored record. ``retire_result.stale`` is 0 in the restore's cycle, since
no PDU is in the retire stage then. A new task or table write on the index
after the write-back drops the restore. One in the check cycle is already
overwritten by the write-back in cycle 7, and the restore
then leaves the record as it was before the PDU. A PDU whose end has come by
its check makes no write-back.

The change adds five registers (``end_seen``, ``end_error``,
``restore_armed``, ``restore_killed``, ``restore_active``). The restore's
multiplexer sits on the 64 bits of ``write_record`` that hold the next
DataSN and offset, after the existing choice of write source, and the only
new term on the write slot is one more input of ``result_writeback``, a
register. The free map and the command path see no new logic.

12.3 Payload of a cut burst
---------------------------

On a burst's last beat, the byte count of the output beat that starts in it is clipped
to the bytes received after the shift, and a last beat that ends within the
shift completes the held output beat, which becomes the transfer's last. A
burst without a length error always reaches the payload's end, so the clip
never acts on it.

12.4 Completion
---------------

Where a length error replaces the head entry by the PROTOCOL entry, bit 105
is set when the replaced entry is a RESPONSE, which only a status PDU that
passed its check and was not stale has.
