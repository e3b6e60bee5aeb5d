======================================
Guadiana-IXE interface specification
======================================

1. Overview
===========

Guadiana-IXE is the iSCSI initiator exchange engine of a 200 GbE converged
network adapter. It receives the reassembled TCP stream of the offload engine,
checks and retires the iSCSI PDUs that targets send to the initiator, hands
payload with placement descriptors to the DMA engine, assigns task tags and
CmdSN to host commands, and reports completions to the host queue manager.
This document states what is seen at the ports and registers, fully enough to
verify the block from it. The block's structure is given in the Guadiana-IXE
specification.

All ports are synchronous to ``clk_core`` (850 MHz, 1.176 ns). Lane *i* of a
byte bus is bits [8i+7:8i], and lane 0 is the first byte in stream order. iSCSI
fields are big-endian in the stream. A transfer on a valid/ready interface
takes place on a rising edge at which valid and ready are both 1. A valid,
once asserted, is held with its data until the transfer, and never depends
combinationally on ready.

2. Ports
========

The ports are listed in the following table. Budgets are the specification's
input and output delays outside the block, counted from the mean clock arrival
at the registers.

=================  ====  =====  =====  ========  ==========================================
Port               Dir   Width  Edge   Budget    Function
=================  ====  =====  =====  ========  ==========================================
clk_core           in    1      north  none      core clock
rst_n              in    1      north  none      asynchronous reset, active low
rx_tdata           in    256    west   530 ps    receive stream data
rx_tkeep           in    32     west   530 ps    byte enables
rx_tlast           in    1      west   530 ps    last beat of a burst
rx_tvalid          in    1      west   530 ps    beat valid
rx_conn            in    9      west   530 ps    connection number
rx_seq             in    32     west   530 ps    TCP sequence number of lane 0
rx_resync          in    1      west   530 ps    burst is an unframed segment
rx_tready          out   1      west   530 ps    beat accepted
dma_tdata          out   256    east   470 ps    payload data
dma_tkeep          out   32     east   470 ps    payload byte enables
dma_tlast          out   1      east   470 ps    last beat of a transfer
dma_tvalid         out   1      east   470 ps    payload beat valid
dma_tready         in    1      east   470 ps    payload beat taken
dma_desc_data      out   128    east   470 ps    placement descriptor
dma_desc_valid     out   1      east   470 ps    descriptor valid
dma_desc_ready     in    1      east   470 ps    descriptor taken
cmd_data           in    128    north  590 ps    host command
cmd_valid          in    1      north  590 ps    command valid
cmd_ready          out   1      north  590 ps    command taken
txf_data           out   96     north  530 ps    entry for the transmit framer
txf_valid          out   1      north  530 ps    entry valid
txf_ready          in    1      north  530 ps    entry taken
cpl_data           out   128    north  640 ps    completion entry
cpl_valid          out   1      north  640 ps    completion valid
cpl_ready          in    1      north  640 ps    completion taken
reg_req            in    1      north  590 ps    register request pulse
reg_we             in    1      north  590 ps    write request
reg_addr           in    12     north  590 ps    byte address
reg_wdata          in    32     north  590 ps    write data
reg_ack            out   1      north  590 ps    acknowledge pulse
reg_rdata          out   32     north  590 ps    read data
pm_overtemp        out   1      north  590 ps    overtemperature flag
scan_en            in    1      south  shift     scan shift enable
scan_in            in    16     south  shift     scan chain inputs
scan_out           out   16     south  shift     scan chain outputs
=================  ====  =====  =====  ========  ==========================================

Every input is taken into a register at the port, and every output leaves
from a register. The ready inputs ``dma_tready``, ``dma_desc_ready``,
``txf_ready`` and ``cpl_ready`` are the exception: each drives the load enable
of its interface's output register and the pop of the queue behind it
directly, so that a transfer is neither lost nor repeated and a beat can be
taken in every cycle.

3. Reset
========

``rst_n`` is sampled by a three-register synchronizer on ``clk_core``. The
port handshake registers (``rx_tready``, ``cmd_ready``, ``reg_ack`` and every
valid output) are reset while the second or the third register is low, and
all other logic while the third is low. The block has one reset domain. A
pulse on ``rst_n`` that is sampled low at one rising edge is a full reset.

The reset behaviour seen at the ports is as follows.

- ``rx_tready``, ``cmd_ready`` and ``reg_ack`` are 0, and every valid output is
  0, from the second rising edge after ``rst_n`` is sampled low until the
  third rising edge after it is sampled high. No transfer is accepted and
  none is offered in that time.
- A port closes one edge before the logic behind it enters reset, and opens
  at the edge at which the logic leaves it. A beat, command or register
  request offered in the first cycle after the ports open is accepted
  normally. ``reg_`` has no ready, so a ``reg_req`` sampled at the edge at
  which the ports open is answered as well. One sampled at the last edge
  before the ports close, or while they are closed, gets no answer.
- The block ends every reset with empty queues, every counter at 0, every
  register at the reset value of section 10.2 (TABLE_DATA0 to 3 are not
  reset), and ``CONTROL.enable`` at 0. The task table and the sequence
  records are memories and keep their contents, so software must write every
  record it uses after a reset. After a reset every task index is free,
  whatever the table holds. A task write with valid 1 marks its index used.
- A command taken on ``cmd_`` whose ``txf_`` entry has not been offered when the
  logic enters reset is dropped without a completion, and its write of
  ``cmd_sn`` may or may not have been made. Software treats every command open
  at a reset as lost, and takes the ``cmd_sn`` it writes back from the ``txf_``
  entries it has received.
- ``rx_tready`` and ``cmd_ready`` stay 0 while ``CONTROL.enable`` is 0.
- A reset ends an open ``dma_`` transfer without ``dma_tlast``, drops the
  descriptors, ``txf_`` entries and completions that have not been taken,
  even one already offered, and drops the accepted part of an open ``rx_``
  burst. The next beat accepted after ``CONTROL.enable`` is set is read as
  the first beat of a burst. The offload engine, the DMA engine, the
  transmit framer and the host queue manager are therefore reset together
  with the block, as AXI4-Stream resets both sides of an interface together.
  A neighbour that is not reset with the block must drop its own side. The
  offload engine drops the rest of an open burst, the DMA engine drops the
  open transfer and every transfer or descriptor that it has not yet
  paired, and the transmit framer and the host queue manager must accept a
  ``txf_valid`` or ``cpl_valid`` that falls without a transfer.

4. Receive stream
=================

4.1 Bursts
----------

The offload engine delivers each connection's stream in bursts. A burst is a
run of beats that ends with ``rx_tlast``. ``rx_conn`` and ``rx_resync`` are
constant over a burst, and ``rx_seq`` is the TCP sequence number of lane 0 of
each beat, so it grows by 32 from one full beat to the next. ``rx_tkeep`` is
all ones on every beat except the last, where it is a contiguous run from
lane 0.

A framed burst (``rx_resync`` = 0) holds exactly one PDU. It starts with byte 0
of the BHS in lane 0 and ends with the PDU's last byte, data digest included.
Markers that fall inside it are part of it. A marker never starts at the first
byte of a framed burst, because it belongs to the end of the previous burst.

A resync burst (``rx_resync`` = 1) is a TCP segment that the offload engine
could not frame. The engine finds the first whole valid marker in it, takes
the next PDU boundary from the marker's pointer, drops the bytes before the
boundary, processes every whole PDU from there on, and drops the incomplete
PDU at the end. The engine takes whole PDUs of up to 64 bytes from a resync
burst. A longer PDU ends the processing of the burst and counts as the
dropped one, because its end cannot be confirmed in time. The length in the
BHS of each processed PDU leads to the next PDU and to the reported sequence
number, also when the PDU's header digest fails. Such a PDU is dropped with
a HEADER_DIGEST entry as in a framed burst. A resync burst with no whole
valid marker is dropped completely.

After each resync burst a RESYNC completion (section 8.1) reports the
connection, the PDUs dropped, a TCP sequence number and the bytes dropped.
The bytes dropped are the burst's length less the lengths of the PDUs
processed from it, so every byte of a marker counts as dropped, also one
inside a processed PDU. The PDUs dropped and the sequence number are given
in the following table.

==============================================  ============  ========================
Burst                                           PDUs dropped  Sequence number
==============================================  ============  ========================
valid marker, ends in an incomplete PDU         1             start of that PDU
valid marker, PDU over 64 bytes                 1             start of that PDU
valid marker, boundary beyond the burst         0             the boundary
valid marker, ends at a PDU boundary            0             the burst's end
no whole valid marker                           0             the burst's end
==============================================  ============  ========================

Software hands the sequence number to the offload engine, which delivers the
stream from there as framed bursts. An entry with the burst's end as its
number and the burst's whole length as bytes dropped gives no PDU boundary,
because a burst without a whole valid marker and a burst whose boundary lies
exactly at its end report the same. For such an entry the offload engine, which
knows the burst's length, goes on delivering the connection's stream as
resync bursts from that number.

Framed bursts are accepted at one beat a cycle. ``rx_tready`` falls only while
``CONTROL.enable`` is 0, while the payload staging or the completion staging is
nearly full, during a resync burst that needs more than one cycle for a beat,
or after a resync burst, until its RESYNC completion has entered completion
staging (about ten cycles).

Every PDU holds a completion staging entry from its header event until the
entry leaves, also a PDU that sends no completion (a Data-In without status),
because it may still owe a DATA_DIGEST ERROR. With ``cpl_ready`` held low the
port therefore closes after about ``COMPLETION_DEPTH`` PDUs, while the payload
of every PDU already taken still leaves on ``dma_``.

4.2 Markers
-----------

When the connection's ``marker_enable`` is 1, an 8-byte marker starts at every
TCP sequence number *q* with (q - ``marker_phase``) mod S = 0. S is
2^``MARKER_SPACING.log2`` bytes, from 512 to 65,536, counted from the start of
one marker to the start of the next, so that it includes the marker. Because S
is a power of two, the rule holds across the wrap of the sequence number. The
host negotiates IFMarkInt as S/4 - 2 words.

A marker holds the same 32-bit big-endian value twice and is valid only when
the two copies are equal. The value is the number of stream bytes from the
byte after the marker to the first byte of the next BHS, with any markers in
between counted. Markers are removed from every burst of a connection whose
``marker_enable`` is 1, framed or not, before the PDU is parsed, and a marker
may straddle two beats.

4.3 PDUs
--------

A PDU holds the 48-byte BHS, the AHS (4 x TotalAHSLength bytes), the header
digest (4 bytes, when ``CONTROL.header_digest`` is 1), the data segment padded
to a multiple of 4 bytes, and the data digest (4 bytes, when
``CONTROL.data_digest`` is 1 and DataSegmentLength is not 0). The digests are
CRC32C as iSCSI uses them. The engine uses the BHS fields in the following
table.

==========  =====================================================
Bytes       Field
==========  =====================================================
0 [5:0]     opcode
1           flags (F is bit 7; S of Data-In is bit 0)
2           response
3           status
4           TotalAHSLength, in 4-byte words
5 to 7      DataSegmentLength
16 to 19    Initiator Task Tag (ITT)
20 to 23    Target Transfer Tag (TTT)
24 to 27    StatSN
28 to 31    ExpCmdSN
32 to 35    MaxCmdSN
36 to 39    DataSN, R2TSN or ExpDataSN
40 to 43    Buffer Offset
44 to 47    Residual Count or Desired Data Transfer Length
==========  =====================================================

The engine acts on each PDU by its opcode as the following table gives.

==============  ===================  ===================================================================
Opcode          PDU                  Action
==============  ===================  ===================================================================
0x25            SCSI Data-In         task checks, data to DMA (DATA), and with S: StatSN retire,
                                     RESPONSE completion and task freed
0x21            SCSI Response        task checks, StatSN retire, sense data to DMA (SENSE), RESPONSE
                                     completion, task freed
0x31            R2T                  task checks with R2TSN, R2T completion
0x20            NOP-In, no data      StatSN retire when ITT is not 0xFFFFFFFF, NOP completion
others          control PDU          whole PDU to DMA (CONTROL), StatSN retire for the opcodes 0x20,
                                     0x22, 0x23, 0x24, 0x26, 0x32 and 0x3F, CONTROL completion
==============  ===================  ===================================================================

A NOP-In with a data segment is handled as a control PDU. A NOP-In whose ITT
is 0xFFFFFFFF never retires its StatSN, with or without data, because the
target does not advance StatSN for an unsolicited NOP-In. Every PDU updates
the command window from its ExpCmdSN and MaxCmdSN (section 6).

A PDU whose header digest fails is dropped whole. It retires nothing, changes
no task and sends no payload beyond the early beats of a long control header
(section 9), and an ERROR completion (HEADER_DIGEST) reports its connection. Its data digest is not checked: a bad data digest as
well adds no DATA_DIGEST completion and no count in ``DATA_ERRORS`` (section
5.3). This holds from release 1.4; releases up to 1.3 counted such a PDU in
``DATA_ERRORS`` when its data digest failed too.

A framed burst that ends before or after the PDU length that its BHS gives
has a framing error. When the burst ends before the header and its digest
are whole, the PDU is dropped whole, apart from the early beats of a long
control header (section 9), with an ERROR completion (PROTOCOL) that reports
its connection. When the header is whole and its digest is good or
off, the PDU is handled as section 4.4 gives.

4.4 Framing errors after the header
-----------------------------------

By the time the engine sees that a burst has the wrong length, it has already
acted on the PDU's header: the task check, the StatSN retire and the free of
a task are made in cycles 6 and 7 of section 8.2, and payload leaves on
``dma_`` before the PDU's end is known, since the payload staging holds 4 KB,
less than a PDU may carry. From release 2.1 such a PDU is handled as follows.

- Payload beats already taken stay sent. The transfer ends with ``dma_tlast``
  on the beat that holds the last payload byte received, so it holds no byte
  from outside the burst and can be shorter than its descriptor (section 9).
  A burst that is too long sends the PDU's whole payload, which ends before
  the burst does.
- A Data-In without S and an R2T that pass their checks leave the task as it
  was before the PDU. The task's next DataSN and offset are written back to
  their old values in the cycle after the PDU's end. A PDU whose end event
  has come by its check (cycle 6) makes no update at all. Such are a PDU
  whose burst ends in the beat with its last header byte, and a PDU without
  data whose header does not end on a beat edge. A retransmission
  of the PDU is therefore checked against the old values, also when its
  header follows the cut burst's last beat by two beats. The write-back is
  dropped when a table write or a new task has written the task entry after
  the PDU's update (section 10.4), because that write came later at the task
  table.
- A Data-In with S and a SCSI Response that pass their checks and are not
  stale retire their StatSN and free the task, as a whole PDU does, because
  both are done before the end is seen, and a retransmission would be
  dropped as stale. The ERROR entry of such a PDU carries the flag
  ``ended`` (section 8.1). Software then ends the command without its status
  and never frees the task index, which may already belong to a new command.
- A PDU that also fails its task check, or a stale status PDU, keeps that
  ERROR code, and its task is unchanged as section 5.2 gives.
- The ERROR entry (PROTOCOL, with the connection and the ITT) stands in place
  of the PDU's RESPONSE, R2T, NOP or CONTROL entry. It is offered after the last
  beat of the PDU's transfer has been taken and before any later completion.
  ``DATA_ERRORS`` does not count the PDU, whose data digest is not checked. A
  control PDU still retires its StatSN (section 6.2).

Releases up to 2.0 (ID revision 0x02 and lower) reported the same ERROR
entry without the flag, but left a Data-In's or an R2T's task
advanced, so that a retransmission failed its DataSN check, and could send
bytes after the burst's end on ``dma_``.

5. Tasks
========

5.1 Task tags
-------------

The engine holds 2,048 tasks. The ITT of every task that it issues has
ITT[31] = 0, ITT[30:11] = the command's buffer index and ITT[10:0] = the task
index. A new task takes the lowest task index that is free in its command's
decision cycle (section 10.4). An index that a PDU frees is free from the
cycle after the PDU's check (cycle 7 of the count of section 8.2), and one
that a task write frees is free before TABLE_COMMAND reads 0 in bit 0.

5.2 Data-In checks
------------------

A Data-In is checked in the order of the following table, and the first check
that fails decides the ERROR code.

=====  ==============================================================  =============
Order  Condition                                                       Error code
=====  ==============================================================  =============
1      ITT[31] = 0, task valid, ITT[30:11] = buffer index, connection  UNKNOWN_TASK
       equal, read task
2      DataSN = next DataSN of the task                                DATASN
3      Buffer Offset = next offset of the task                         OFFSET
4      Buffer Offset + DataSegmentLength <= expected length            OVERRUN
=====  ==============================================================  =============

When every check passes, the task's next DataSN grows by 1 and its offset by
DataSegmentLength, and the data goes to DMA. When the burst of a Data-In
without S then has a framing error, the task returns to the values before
the PDU (section 4.4). When a check fails, the data is
dropped, the task is unchanged and an ERROR completion is sent. A failed
Data-In with S still retires its StatSN, and its ERROR completion stands in
place of the RESPONSE.

A SCSI Response is checked by check 1 without the read condition. An R2T is
checked by check 1 with a write task in place of a read task, and its R2TSN
must equal the task's next DataSN (DATASN otherwise), which then grows by 1,
unless its burst has a framing error (section 4.4).

5.3 Data digest
---------------

The data goes to DMA before its digest is known. When the data digest of a PDU
fails, an ERROR completion (DATA_DIGEST) with the PDU's ITT is sent after the
last beat of that data has been taken on ``dma_`` and before any later
completion. When the PDU has its own RESPONSE completion (a Data-In with S, or
a SCSI Response with sense data), that completion carries the
``data_digest_error`` flag in place of a separate ERROR entry. A control PDU,
or a NOP-In with data, sends its CONTROL entry first and the DATA_DIGEST entry
right after it. A PDU that fails a task check gets only that ERROR entry, and
a stale status PDU only its STATSN_STALE entry. Neither gets a DATA_DIGEST
entry or the flag, and neither sends its data on ``dma_``.

``DATA_ERRORS`` counts every PDU with a good header digest whose data digest
fails, whatever else becomes of the PDU, because the host reads it as the
count of corrupted data on the link. A PDU whose header digest fails is not counted,
whatever its data digest, because its length and its connection are not
known to be right (release 1.4 on). A PDU that fails a task check is
therefore counted in both ``TASK_ERRORS`` and ``DATA_ERRORS``, and a stale
status PDU (section 6.2) in both ``STATSN_ERRORS`` and ``DATA_ERRORS``.

6. Command numbering and retire
===============================

6.1 Sequence record
-------------------

Each of the 512 connections has the 128-bit record of the following table.
Software writes a connection's record before its first command, and writes it
again only while the connection is idle: from the write of TABLE_COMMAND
until TABLE_COMMAND reads 0 in bit 0, no command of the connection may be
between ``cmd_`` and its ``txf_`` entry or refusal, and no PDU of it between
``rx_`` and its retire in cycle 6 of section 8.2. A PDU with a completion has
retired when its completion is offered, a Data-In without status when the
last beat of its data has been taken on ``dma_``, and one without a data
segment seven cycles after the beat that holds its last header byte. A table
write is made in two steps, the ``cmd_sn`` field last, five cycles after the
write of TABLE_COMMAND at the earliest, so only a PDU in flight during the
write can meet it, and a retire or command that meets it on its connection
can act on a mix of the old and the new record.

=========  ==============  ========================================================
Bits       Field           Meaning
=========  ==============  ========================================================
[31:0]     cmd_sn          CmdSN of the next non-immediate command
[63:32]    exp_cmd_sn      ExpCmdSN last accepted from the target
[78:64]    window          MaxCmdSN - ExpCmdSN + 1, saturated to 0 .. 32,767
[110:79]   stat_sn         next expected StatSN
[111]      marker_enable   markers are present on the connection's stream
[127:112]  marker_phase    TCP sequence number of a marker start, modulo S
=========  ==============  ========================================================

All comparisons of sequence numbers are serial comparisons on 32 bits
(RFC 1982): *a* is less than *b* when (b - a) mod 2^32 lies in 1 to 2^31 - 1.

6.2 Retire
----------

Every PDU whose header digest passes retires at a fixed stage after its
header, whatever data follows it. A status PDU's StatSN is compared with
``stat_sn`` as the following table gives.

=============================  ===================================================================
StatSN of the PDU              Result
=============================  ===================================================================
equal to stat_sn               accepted, stat_sn becomes StatSN + 1
serially greater (a gap)       accepted, flag statsn_gap in its completion, stat_sn becomes StatSN + 1
serially less (stale)          PDU dropped (section 9 for early beats), ERROR completion (STATSN_STALE), record unchanged
=============================  ===================================================================

Every PDU with a good header then updates the window. Its ExpCmdSN and MaxCmdSN
are ignored when MaxCmdSN is serially less than ExpCmdSN - 1. Otherwise the
new ExpCmdSN is the PDU's ExpCmdSN when that is serially greater than
``exp_cmd_sn`` and not serially greater than ``cmd_sn``, else the old one; the
new MaxCmdSN is the PDU's MaxCmdSN when that is serially greater than the
current MaxCmdSN (``exp_cmd_sn`` + ``window`` - 1), else the current one; and
``window`` becomes the new MaxCmdSN - new ExpCmdSN + 1, saturated to 0 to
32,767. A stale status PDU updates nothing.

A PDU on the same connection in the next cycle sees the result of the retire.

6.3 Command issue
-----------------

A host command is issued when it is immediate, or when (``cmd_sn`` -
``exp_cmd_sn``) mod 2^32 is less than ``window``, and a task index is free.
Issue writes the task record, assigns the ITT, advances ``cmd_sn`` by 1 for a
non-immediate command, and queues a ``txf_`` entry. A command that cannot be
issued is refused with a REFUSED completion and no ``txf_`` entry. A command and
a retire on one connection may meet in any order, and each sees the other's
update from the next cycle on (section 10.4), so a window opened by a retire
is used by the next command on that connection.

7. Host command and transmit framer
===================================

A host command on ``cmd_data`` has the layout of the following table.

==========  =================  =================================================
Bits        Field              Meaning
==========  =================  =================================================
[8:0]       conn               connection
[9]         immediate          CmdSN not advanced, window not checked
[10]        read               command expects Data-In
[11]        write              command expects R2T
[31:12]     buffer_index       host handle, returned in ITT[30:11]
[63:32]     expected_length    expected data transfer length in bytes
[127:64]    reserved           must be 0
==========  =================  =================================================

Each issued command gives one ``txf_data`` entry, in the order in which the
commands were accepted. Its layout is given in the following table.

=========  ==========  ==============================================
Bits       Field       Meaning
=========  ==========  ==============================================
[31:0]     ITT         task tag for the SCSI Command PDU
[63:32]    CmdSN       CmdSN of the command (for immediate, the current)
[95:64]    ExpStatSN   stat_sn of the connection at issue
=========  ==========  ==============================================

8. Completions
==============

8.1 Entries
-----------

A completion entry is 128 bits, with its kind in bits [127:124]. The kinds and
their fields are given in the following table. Bits not named are 0.

=====  ========  =======================================================================
Kind   Name      Fields
=====  ========  =======================================================================
1      RESPONSE  [123:116] response, [115:108] status, [107:104] flags {o, u, O, U},
                 [103] statsn_gap, [102] data_digest_error, [101] from a Data-In,
                 [95:64] residual count, [63:32] StatSN, [31:0] ITT
2      R2T       [106:96] task index, [95:64] TTT, [63:32] buffer offset,
                 [31:0] desired data transfer length
3      NOP       [104:96] connection, [95:64] StatSN, [63:32] TTT, [31:0] ITT
4      CONTROL   [117:112] opcode, [104:96] connection, [95:64] StatSN,
                 [63:32] bytes of the CONTROL transfer, as in its descriptor,
                 [31:0] ITT
5      ERROR     [123:116] code, [106] early, [105] ended, [104:96] connection,
                 [95:64] the PDU's value, [63:32] the expected value, [31:0] ITT
6      REFUSED   [123:116] reason, [104:96] connection, [31:12] buffer index
7      RESYNC    [123:116] PDUs dropped, [104:96] connection,
                 [63:32] sequence number, [31:0] bytes dropped, all as section
                 4.1 gives
=====  ========  =======================================================================

The ERROR codes are given in the following table, with the values that an
ERROR entry carries in [95:64] and [63:32].

=====  ==============  =================================  =========================
Code   Name            [95:64]                            [63:32]
=====  ==============  =================================  =========================
1      HEADER_DIGEST   0                                  0
2      DATA_DIGEST     0                                  0
3      UNKNOWN_TASK    ITT                                0
4      DATASN          DataSN or R2TSN                    next DataSN of the task
5      OFFSET          Buffer Offset                      next offset of the task
6      OVERRUN         Buffer Offset + DataSegmentLength  expected length
7      STATSN_STALE    StatSN                             stat_sn
8      PROTOCOL        0                                  0
=====  ==============  =================================  =========================

The ITT of a PROTOCOL entry whose burst delivers fewer than 20 bytes of the
BHS is undefined.

The flag ``ended`` (bit 105) is 1 only in the PROTOCOL entry of a Data-In
with S or a SCSI Response whose burst has a framing error after the PDU has
freed its task (section 4.4). It tells software to end the command without
its status and to leave the task index alone. It is 0 in every other ERROR
entry, and release 2.0 and earlier never set it.

The flag ``early`` (bit 106) is 1 only in the HEADER_DIGEST, PROTOCOL or
STATSN_STALE entry of a control PDU that sent early beats before its header
failed (section 9). It tells software that a CONTROL transfer of the PDU,
ended by an empty beat, precedes the entry on ``dma_``. Releases before 2.3
never set it.

The REFUSED reasons are 1 (WINDOW, the window is closed) and 2 (NO_TAG, all
2,048 tasks are in use).

8.2 Order and timing
--------------------

Completions leave in the order in which their entries are assembled, which
is the order of the PDUs that caused them. A PDU's entry is assembled in
cycle 8 of the count below, or later when the aligner holds the PDU's beats.
A REFUSED entry is assembled in the first cycle, three or more cycles after
its command's decision cycle (section 10.4), in which no PDU or RESYNC entry
is assembled and completion staging has room. The decision cycle is not
fixed, so a REFUSED entry may come before or after the completion of any PDU
whose last header byte is accepted in or after the cycle in which ``cmd_``
takes the command. The RESYNC completion of a resync burst follows the
completions of the PDUs taken from that burst and precedes those of any
later burst. A completion is never offered before every payload transfer of
its own and earlier PDUs has been taken on ``dma_`` (last beat and descriptor
both) and its data digest has been checked. A long stall of ``dma_`` or
``cpl_`` delays completions but never loses or reorders them.

Every header-only PDU, R2T, NOP-In and control responses of any header
length included, completes within 11 cycles of its last header byte without
contention, except in the case below. The count runs from the cycle in which
the beat holding the last header byte (the last header digest byte when the
header digest is on) is accepted, to the first cycle in which ``cpl_valid``
is 1 with that entry.

The completion of a PDU with a data segment waits for its data, its data
digest and its payload's last handshake on ``dma_``. Its latency is counted
from the cycle in which the beat holding the PDU's last byte is accepted,
and is at most 11 cycles without contention, except in the case below.

A PDU whose burst's last beat holds only marker bytes (a whole marker, or
the tail of one that starts in the beat before) waits for that beat, since
only the burst's end shows whether the PDU's length is right. It completes
within 11 cycles of the start of its count or within 10 cycles of that beat,
whichever is later.

9. DMA
======

Each payload transfer leaves on ``dma_`` starting at lane 0, with
``dma_tkeep`` all ones except on the last beat, where it marks the remaining
bytes from lane 0, and ``dma_tlast`` on the last beat. Pad and digest bytes
are not sent. Each transfer has one descriptor on its own valid/ready channel,
in the same order as the transfers. A descriptor may be offered before,
together with or after its transfer's beats. The descriptor layout is given in
the following table.

==========  ===============  =====================================================
Bits        Field            Meaning
==========  ===============  =====================================================
[127:124]   kind             1 DATA, 2 SENSE, 3 CONTROL
[123:115]   conn             connection
[114:104]   task index       0 for CONTROL
[103:84]    buffer index     0 for CONTROL
[63:32]     buffer offset    Buffer Offset for DATA, else 0
[31:0]      length           bytes in the transfer
==========  ===============  =====================================================

The payload of a DATA transfer is the data segment, that of a SENSE transfer is
the data segment of the SCSI Response, and that of a CONTROL transfer is the
PDU from BHS byte 0 to the end of its padded data segment (header digest
included, data digest excluded). A Data-In, SCSI Response, R2T or NOP-In
without a data segment sends no transfer. A control PDU sends its CONTROL
transfer also without one.

A transfer whose burst ends before the PDU's length (section 4.4) ends at the
last payload byte received, and is then shorter than the length in its
descriptor, which comes from the BHS. The DMA engine must end every transfer
at ``dma_tlast``. ``dma_tlast`` comes on the beat that holds the last byte
received, or on an empty beat (``dma_tkeep`` at 0) right after it when no
payload byte was received or the burst's last beat held only a marker. Lanes
where ``dma_tkeep`` is 0 carry no data.

A control PDU whose header (BHS, AHS and header digest) is longer than 64
bytes sends the beats of its CONTROL transfer that come before the beat
holding its last header byte as they arrive, before its header is checked,
so that it completes within the time of section 8.2. These early beats are
the transfer's 32-byte beats that end before that beat. When the burst ends
inside the header, they are the beats before the burst's last beat, which
is not sent. When the header then fails (a header digest error, a burst that
ends inside the header or a stale StatSN), the transfer ends with an empty
beat (``dma_tkeep`` at 0, ``dma_tlast`` at 1) right after the early beats,
and no other byte of the PDU is sent. The transfer's descriptor gives the
bytes of the early beats as its length, since a failed header's length
fields cannot be trusted. The PDU's ERROR entry sets the flag ``early``
(bit 106) and takes the place of its CONTROL entry after the transfer's last
beat and descriptor have been taken. A control PDU with a header of up to 64
bytes, or whose burst ends in its first beat, sends nothing when it fails.

10. Register port
=================

10.1 Protocol
-------------

A request is a one-cycle pulse on ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata``. The answer is a one-cycle pulse on ``reg_ack``, with
``reg_rdata`` for a read (0 for a write), some cycles later. Only one request
may be outstanding. A request is outstanding until the cycle of its
``reg_ack``, in which ``reg_req`` starts a new one. A ``reg_req`` while one is
outstanding is ignored and counted. Addresses are byte addresses of 32-bit
registers; ``reg_addr[1:0]`` is ignored. Reads of addresses not in the map
return 0 and writes to them have no effect.

10.2 Register map
-----------------

The registers are listed in the following table.

=========  ===================  ======  ========================================================
Address    Name                 Access  Content
=========  ===================  ======  ========================================================
0x000      ID                   RO      0x1C5E00RR, RR the revision: 0x01 up to release 1.3,
                                        0x02 from release 1.4 and in release 2.0 at both speed
                                        grades, since the revision counts behaviour at the
                                        ports and a grade changes none, 0x03 from release 2.1,
                                        0x04 from release 2.2, 0x05 from release 2.3
0x004      CONTROL              RW      [0] enable, [1] header_digest, [2] data_digest, all
                                        reset 0
0x008      MARKER_SPACING       RW      [4:0] log2 of S, 9 to 16, reset 13; a written word below
                                        9 gives 9 and one above 16 gives 16
0x00C      SENSOR_CONTROL       RW      [0] sensor enable, [15:8] sensor configuration, both
                                        reset 0
0x010      OVERTEMP_THRESHOLD   RW      [9:0] set level (reset 0x3FF), [25:16] clear level
                                        (reset 0x3FF)
0x014      SENSOR_STATUS        RO      [9:0] last code, [16] a code was taken, [17] pm_overtemp,
                                        all reset 0
0x020      PDUS                 RC      PDUs received (header digest good or bad, truncated
                                        headers included)
0x024      HEADER_ERRORS        RC      header digest errors
0x028      DATA_ERRORS          RC      data digest errors (section 5.3)
0x02C      TASK_ERRORS          RC      task check errors (UNKNOWN_TASK to OVERRUN)
0x030      STATSN_ERRORS        RC      stale StatSN
0x034      RESYNC_BURSTS        RC      resync bursts
0x038      RESYNC_BYTES         RC      bytes dropped in resync bursts, markers included
                                        (section 4.1)
0x03C      COMMANDS_ISSUED      RC      commands issued
0x040      COMMANDS_REFUSED     RC      commands refused
0x044      COMPLETIONS          RC      completions taken on ``cpl_``
0x048      PAYLOAD_BEATS        RC      beats taken on ``dma_``
0x04C      IGNORED_REQUESTS     RC      register requests ignored
0x100      TABLE_SELECT         RW      [0] table (0 task, 1 sequence), [26:16] index, both
                                        reset 0
0x104      TABLE_DATA0          RW      record bits [31:0], not reset
0x108      TABLE_DATA1          RW      record bits [63:32], not reset
0x10C      TABLE_DATA2          RW      record bits [95:64], not reset
0x110      TABLE_DATA3          RW      record bits [127:96], not reset
0x114      TABLE_COMMAND        RW      write 1: read the entry into TABLE_DATA, write 2: write
                                        TABLE_DATA into the entry; read: [0] busy (reset 0)
=========  ===================  ======  ========================================================

RC counters are 32-bit, wrap at 2^32, read their value, and are cleared by a
write of any value. The sequence index is 0 to 511 and the task index 0 to
2,047; higher bits are ignored.

Software changes CONTROL.header_digest, CONTROL.data_digest and
MARKER_SPACING only while no burst is between ``rx_`` and its completion,
that is while every PDU taken on ``rx_`` has retired as section 6.1 gives
and every resync burst has sent its RESYNC completion.

10.3 Table access
-----------------

The task record layout is given in the following table.

==========  ================  ======================================================
Bits        Field             Meaning
==========  ================  ======================================================
[31:0]      next_datasn       next DataSN of a read task, or next R2TSN of a write
[63:32]     offset            next Buffer Offset of a read task
[95:64]     expected_length   expected data transfer length
[115:96]    buffer_index      host handle of the command
[124:116]   conn              connection
[125]       write             write task
[126]       read              read task
[127]       valid             task in use
==========  ================  ======================================================

A table command completes when TABLE_COMMAND reads 0 in bit 0. A write replaces
all 128 bits of the entry. A task write also marks the task index as used or
free by its valid bit, and replaces any copy of that entry held in flight, so
the next PDU of that task is checked against the written record.

10.4 Requests that meet
-----------------------

Requests that can meet on one entry or resource are resolved as the following
table gives.

==============================================  ===============================================
Requests                                        Outcome
==============================================  ===============================================
table write and a PDU on the same task entry    in the order of arrival at the task table: a PDU
                                                whose header reached the table before the write
                                                completes is checked against the old record. A
                                                table write or new task that writes the entry in
                                                the PDU's check cycle (cycle 6) is overwritten by
                                                the PDU's update in cycle 7, where the PDU makes
                                                one; one that writes it later stands, and drops
                                                the write-back of a framing error (section 4.4)
table write and a retire on one connection      not allowed: software writes a record only while
                                                its connection is idle (section 6.1)
table read and traffic on the entry             the read returns the record as it was at some
                                                cycle between the command and busy falling
command issue and retire on one connection      both take effect; each sees the other's update
                                                from the next cycle on, and in the same cycle
                                                each acts on the record as it was before. A
                                                retire acts in cycle 6 of the count of section
                                                8.2; a command acts in its decision cycle,
                                                four or more cycles after the one in which
                                                ``cmd_`` takes it and before its ``txf_`` entry
                                                is offered, which is not fixed.
                                                A command's update counts as made from the next
                                                cycle on even while its write waits for the
                                                record bank
two writers on one task bank                    PDU write-backs, new tasks and table writes
                                                queue in order in one write buffer; reads of
                                                the fixed PDU stage never wait
two writers on one record bank                  the retire write first, the command's write of
                                                ``cmd_sn`` in the next cycle in which no retire
                                                writes that bank
==============================================  ===============================================

11. Sensor and overtemperature flag
===================================

The sensor is clocked at ``clk_core``/4. ``SENSOR_CONTROL.enable`` starts
conversions. A code is taken when the sensor marks it valid while the sensor
is enabled, because its valid output is unknown from power-up.
``pm_overtemp`` sets when a taken code is at or above the set level, clears
when a taken code is below the clear level, and is 0 after reset. When both
hold, the flag sets.

12. Scan
========

``scan_en`` = 1 shifts the 16 chains from ``scan_in[i]`` to ``scan_out[i]``.
The registers of the chains hold only their complement output, so a chain
inverts once per register. In functional operation ``scan_en`` must be 0 and
``scan_in`` is ignored.
