==============================
Guadiana-IXE design review
==============================

1. Result
=========

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it, and only faults that could be
shown were reported. A second reading of the plan added cases D9 to D12, and
the protocol models added D13 to D15. The bench's reset pulses added D16, and
the closure of the signed-off layout added C1 to C4. The shortened completion
path of release 1.1 was reviewed in the same way from the requirements and the
changed specification alone, which added L1 to L8. The snoop of a held-back
``cmd_sn`` write of release 1.2 was reviewed from the requirements and the
changed specifications alone, which added M1 to M8. Reading the release 1.3
RTL against the interface added E1. The plan of the 950 MHz grade was
reviewed before its limits were locked, which added S1 to S4, and its timing
plan and RTL changes were reviewed before layout from the requirements, the
plan and the changed specification alone, which added T1 to T5. Writing the
digest bench for release 2.0 added T6. The plan of release 2.1 was reviewed
before its job was filed, which added U1 to U6. Designing the change and
its bench added U7, U8, U12 and U13, and one fresh review of the changed
specification and RTL before layout, from the requirements, the plan and
the changed specification alone, added U9 to U11. The defect reports of
release 2.2 added V1 to V6, and mending them and writing their bench added V7
to V12. The defect report of release 2.3 reopened V8, V10 and V11 and added
W1 and W2. Mending them added W3, W4 and W8, and one fresh review of the
changed specification for control PDUs with long headers, from the
requirements, the plan and the changed specification alone, added W5 to W7.
The target script of the release runs added W9.
Each finding is listed in
the following table with its failing case, its severity, the fix taken into
the specification, and the test or run that covers it.

2. Findings
===========

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ``cpl_valid`` high with entry A, ``cpl_ready`` 0 then 1. With ready registered, A is sent twice or replaced before it is taken; a safe registered scheme halves ``dma_`` to 128 bits a cycle
     - high
     - A ready input drives its output register's load enable and the queue pop directly, the one exception to registered inputs. Budgets 671 ps (``dma_tready``) and 501 ps (``cpl_ready``)
     - bench runs ``backpressure`` (ready every cycle and at random on every output) and ``workload`` (256 bits a cycle); placed timing from the ready inputs
   * - D2
     - A Data-In with status and 8 KiB of data follows a response on one connection; its record, read two cycles after the response's, misses the response's StatSN update; a multi-PDU resync burst does the same with one read
     - high
     - Every PDU retires at a fixed stage after its header digest, and every record copy in flight takes each retire and command update on its connection
     - bench runs ``resync`` and ``random``; the retire model (``make model``)
   * - D3
     - A just-freed tag is reallocated and its first Data-In hits the forward register holding the old task's offset and DataSN, and is refused; a register write to a live task is hidden the same way
     - high
     - New-task and register writes go through the write buffer and replace any forwarded or buffered copy of the index; a free clears them
     - bench run ``commands`` (tag reused at once, register write to a live task)
   * - D4
     - ``rx_tready`` is 1 in the cycle before the edge at which the synchronized reset reaches the logic, so a beat is accepted and dropped; also for ``cmd_`` and ``reg_``
     - high
     - Port handshake registers reset one synchronizer stage earlier than the logic behind them
     - bench run ``reset`` (valid held through reset, access on every port in the first cycle after reset)
   * - D5
     - IFMarkInt 128 words puts markers 520 bytes apart; a 512-byte period strips 8 payload bytes at the second marker and passes the marker through
     - high
     - The spacing register holds S start to start, a power of two from 512 to 65,536 bytes; the host offers IFMarkInt = S/4 - 2 words
     - bench run ``resync`` (S = 512 and 65,536 across a sequence wrap, markers across beats); the reference model
   * - D6
     - A Data-In with status and 4 KiB of data under a 32-cycle DMA stall completes 24 cycles before its last payload beat leaves; a response with sense data cannot meet 11 cycles from its last byte
     - high
     - Each completion entry waits for the DMA handshake of the last payload transfer issued before it and for its data digest; latency counted from the accepted beat with the last header byte; PDUs with data reported apart
     - bench runs ``backpressure`` (DMA stall) and ``latency`` (three cases reported apart)
   * - D7
     - With 7,044 um2 of cells, W = 162.8 um and the task row of 8 x 16.72 + 4 x 7.5 um does not fit; a 7.5 um channel has 481 vertical tracks for about 530 nets
     - high
     - Channel width set at RTL freeze from W, at least 5 um; overflow leaves over the banks on M5 and M7; two rows below about 154 um
     - floorplan script checks (row inside the core, channel at least 5 um) and the global route record in runs/
   * - D8
     - The lower staging macro overlapped the task-logic band by 432 um2 and left an 8 um pocket beside 256 read-data pins
     - medium
     - Staging macros at y 106 to 200 with ``dma_`` pins beside them; every strip under 14 um beside a macro blocked
     - floorplan script (no overlap, no unblocked strip under 14 um) and the placed layout picture
   * - D9
     - A Data-In without status fails its data digest after its offset and DataSN were accepted; the later good response reports success and the host uses corrupt data
     - high
     - An ERROR completion (DATA_DIGEST) with its ITT, ordered before every later completion; a response of the same PDU carries a data_digest_error flag
     - bench run ``errors`` (bad digest on a Data-In, then a good response of the same task)
   * - D10
     - ``rst_n`` falls near an edge, the first synchronizer register settles late, and port registers reset from it stay open for the edge at which the logic resets
     - high
     - Three synchronizer registers without asynchronous clear; ports reset from the second, logic from the third
     - bench run ``reset``; sign-off crossing check of the reset synchronizer
   * - D11
     - A marker points 5,000 bytes ahead into a later segment without a marker; the aligner keeps nothing, so every such Data-In is lost and the connection never recovers
     - high
     - Each resync burst ends with a RESYNC completion giving the TCP sequence number of the first byte not processed; the host has the offload engine frame from there, because the port list is fixed
     - bench run ``resync`` (boundary beyond the segment, incomplete PDU at the end)
   * - D12
     - Completion B waits for staging position 10 behind a held entry while 150 more beats pass; modulo 256 the position looks 106 beats ahead and B never leaves
     - high
     - Each entry's payload flag is set by the handshake event of its transfer, never by a wrapped comparison
     - bench run ``backpressure`` (``cpl_ready`` low while more than 256 beats pass)
   * - D13
     - An unsolicited NOP-In (ITT 0xFFFFFFFF) with ping data is handled as a control PDU and retires StatSN; the target did not advance it, so the next response is dropped as stale and its task hangs
     - high
     - A NOP-In with ITT 0xFFFFFFFF never retires StatSN
     - message model (``make model``); bench runs ``errors`` and ``random``
   * - D14
     - An Asynchronous Message consumes a StatSN at the target, but was not in the retire list, so the next response is flagged as a gap and ExpStatSN on ``txf_`` lags
     - medium
     - 0x32 retires StatSN like the other responses
     - message model; bench run ``random``
   * - D15
     - A record word read and written in the same cycle returns the old data, and the read merges only updates of the next cycle, so a command read misses a retire and a burst's record read misses a command write
     - high
     - Each record bank keeps its last write (word, mask, data) for one cycle and merges it into the next read data
     - retire model (``make model``); bench run ``commands`` (command against retire, swept over the cycles)
   * - D16
     - ``rst_n`` low across one edge, 0 to 11 cycles after the end of a status PDU. The port reset ends one edge before the logic reset, so the port registers reload in-flight beats and descriptors, and a 300-byte transfer leaves as 332 bytes
     - high
     - The port reset holds while the second or the third synchronizer register is low (commit fbf11e6). Ports still close one edge before the logic
     - bench run ``reset_pulse`` (one-cycle and longer pulses); runs r07
   * - C1
     - The r05 tree clocked one SRAM 87 ps and the sensor divider register 160 ps ahead of the registers, and its chains joined registers of distant branches, so the derates on unshared clock paths cost 15,006 hold buffers on scan inputs
     - medium
     - Clock gates at the median of their registers; SRAM buffers and the divider register fed from leaves within 8 ps of the register mean; hold margin on routed wires 8 ps, the measured drift to detailed routing
     - target script's skew of register and SRAM clock pins; sign-off clock and timing checks; runs r06 and r07
   * - C2
     - Chains stitched by location before the tree join registers whose clock paths part near the root
     - medium
     - Chains stitched again after the tree in the order of a walk down it, in 16 equal shares, ports on the south edge
     - scan shift simulation on the final netlist; sign-off hold in ``shift`` at FF; runs r06 and r07
   * - C3
     - The target script read clock arrivals about 110 ps below the sign-off, because its extraction never reached the timer, the cut layers had no resistance and one parasitic set served three corners
     - medium
     - Parasitics read back per corner with via resistance, arrival midway between early and late, and a failure on unrouted or unannotated nets
     - target script against the sign-off's mean arrival per corner, and its failure on a cut clock net and on an unrouted layout; run r07
   * - C4
     - A command acting on a record one to three cycles old, a stale hold entry, a flush without a staged beat and the third write-buffer entry were not seen by the bench
     - medium
     - Checks bound into the units in a second bench, and the registers run fills the third write-buffer entry
     - second bench (``[[extra_bench]]``); each check seen to fail on a broken copy of the RTL; run r07
   * - L1
     - A header-only task management response is of kind CONTROL, so its two header beats pass on ``dma_`` and its completion waits for them. The parser held them until two cycles after the header event, which gave 12 cycles from the last header byte against 11 for every header-only response. A text response with 16 bytes of data also took 12
     - high
     - The parser releases payload in the cycle after the header event, and the payload path applies the decision of that cycle directly while its queue is empty (commit 7fdcbdc). Section 3.3 gives the path
     - latency bench run ``control_latency``; run r09
   * - L2
     - A beat read from the macro waits in the landing register while the parser's next beat finds staging empty. The bypass condition as written let the later beat overtake it
     - low
     - Text only, since the RTL already requires an empty landing register. Section 3.5 names it and the order of the beat register's sources
     - latency bench run ``bypass_toggle``
   * - L3
     - A RESYNC burst right behind a PDU with data, and an empty one right behind a framed PDU. The report's timing was given loosely, so whether its entry could pass the PDU's entry or its transfer could not be worked
     - medium
     - Text only. The report is assembled at least three cycles after the last PDU of its burst, and its transfer number counts that PDU's transfer (section 3.4)
     - latency bench run ``resync_behind``
   * - L4
     - A task error drops the payload of a PDU with a long data segment. The text left open whether its completion waits for the PDU's last beat
     - low
     - Text only. Every PDU entry waits for its PDU end event (section 3.4)
     - latency bench run ``digest_bypass``
   * - L5
     - The cycle table left out the descriptor handshake, which sets the transfer event of a one-beat payload
     - low
     - The table gives the descriptor register and handshake (section 3.3)
     - latency bench runs ``latency_both`` (``dma_desc_ready`` low across the last beat) and ``held_last``
   * - L6
     - An entry assembled in the cycle of the transfer event that completes its transfer number. The text did not say whether it is flagged waiting
     - low
     - Text only. The counts at assembly include that cycle's decision and transfer event (section 3.4)
     - latency bench run ``spacing``
   * - L7
     - The text said that ``dma_tready`` reaches only the beat register, the read pointer and the transfer queue, but it also steers the prefetch buffer and the landing register
     - low
     - Text only (section 3.5)
     - sign-off timing from ``dma_tready``; run r09
   * - L8
     - The comparison with release 1.0 counted three cycles for the staging macros where the bypass saves two
     - low
     - Text only (section 3.3)
     - runs r08 and r09
   * - M1
     - A table write to connection X takes the retire port, and a status PDU or a command on X acts before the write's ``cmd_sn`` part is made. It compares against the new ``exp_cmd_sn`` and window beside the old ``cmd_sn``, which neither order of the two gives. In release 1.1 as well
     - high
     - Text only, RTL unchanged. Software writes a record only while its connection is idle, and the row of interface section 10.4 that let a table write meet a retire in a free order is withdrawn (interface sections 6.1 and 10.4, specification section 3.7)
     - ECO bench run ``same_conn``, which prints the record left by a PDU one to three cycles after the table write; no check, since the case is now outside the interface
   * - M2
     - A table write's ``cmd_sn`` part and a command's write meet at the issue port in one cycle, and nothing said which goes first
     - medium
     - Text only. The command write goes first, and the table write's part waits while a command write is held or made (specification section 3.7)
     - ECO bench run ``same_conn`` (table write and command on one connection, zero to three cycles apart)
   * - M3
     - A second command acts while the first one's write is held, on the same or another bank
     - medium
     - Text only. The command path takes no further command until the held write is made (specification section 3.7)
     - ECO bench runs ``held_table`` and ``held_retire`` (the next command issues with the next CmdSN)
   * - M4
     - A register-port table read of C captures while C's command write is held, and returns the old ``cmd_sn`` beside the retire fields of the same cycle
     - medium
     - The table read's capture takes the held write (RTL patch, specification section 3.7)
     - ECO bench run ``held_read``
   * - M5
     - A logic reset while a command write is held. The write is lost or made depending on the edge, and the command's ``txf_`` entry may not have been offered
     - medium
     - Text only. The interface says that such a command is lost, and how software rebuilds ``cmd_sn`` (interface section 3)
     - ECO bench run ``held_reset`` (reset at each of the three edges around a held write, record written again, traffic after it)
   * - M6
     - The one-cycle loop claim rested on an undefined "the retire port writes the bank"; if a stale PDU's empty write counted, the issue grant would hang off the loop's compares
     - low
     - Text only. The port is busy when ``retire_write.valid`` is 1, a register loaded a cycle ahead (specification section 3.7)
     - sign-off timing of the ECO layout; run r10
   * - M7
     - No bound on how long a held write waits, and no word on the held write's priority over the copy being read
     - low
     - Text only. At most three cycles, and the held write wins for ``cmd_sn`` (specification section 3.7)
     - assertion of the ECO bench's probe on every run (at most three cycles for a command write, four for a table write's ``cmd_sn`` part)
   * - M8
     - "Accepted", "acts", "half" and "made" were used loosely between the two documents
     - low
     - Text only: decision cycle, retire part and ``cmd_sn`` part, and interface section 6.3 follows section 10.4
     - none needed
   * - E1
     - A PDU whose header digest and data digest both fail, in mid-traffic, for a Data-In, a Data-In with status, a SCSI Response with sense data and a text response with data. The data digest check and its counter event did not look at the header digest, so release 1.3 counts the PDU in ``DATA_ERRORS``, which the interface keeps for PDUs with a good header digest. Its one HEADER_DIGEST completion, the tables, ``dma_`` and the next PDU were right
     - medium
     - The PDU end event of a PDU whose header digest failed reports the data digest as good (RTL patch of release 1.4, made in metal on spare cells; interface sections 4.3 and 5.3, specification section 3.4)
     - ECO bench runs ``both_digests`` and ``digest_neighbours`` (fail on release 1.3 with 16 ``DATA_ERRORS`` misses, pass on 1.4); run r12
   * - S1
     - The locked bench bound into the units (``current``, ``stage_conn``, ``head_age`` and others) and fixed their cycle relations, so moving logic across registers for the 950 MHz grade would break benches that could not be edited
     - high
     - The lock holds the port-level benches, their packages and the reference model; the bound checks and the ECO probe are the project's and follow the RTL
     - ``signoff lock``; the second bench with the bound checks passes on the restructured RTL (coverage check, run r14)
   * - S2
     - Port budgets scaled by the period ratio: a ``cpl_data`` path signed off against 573 ps meets an outside that still needs 604 ps, 1,048 ps against 1,017 ps
     - medium
     - The 950 MHz grade keeps the 850 MHz outside delays on every port, so the inside shrinks by 124 ps (``cpl_ready`` 377 ps; specification section 11.2)
     - the 950 MHz sign-off and the port paths of run r14
   * - S3
     - A smaller netlist at 56% would give a 53,549 um2 die that passes a one-sided area goal while pins and abstract move
     - medium
     - Die area bounded on both sides (54,448 to 54,450 um2), core width not derived again, rebuilt abstract compared with release 1.4's in both configurations
     - goals check and ``[[rebuilt]]`` LEF entry of both configurations, run r14
   * - S4
     - Three cases already complete at 11 cycles, so a register added to the header digest tree makes the two-beat control response 12 cycles and moves the retire to cycle 7
     - low
     - No receive path gains a stage in cycles 0 to 10, and the retire stays at cycle 6 (specification section 11.3)
     - locked latency bench; the review of each RTL change (T1 to T5); run r14's bench figures
   * - T1
     - A command on connection C accepted in the cycle of a status PDU's header on C: the retire's ``current`` no longer holds the snooped ``cmd_sn``, and the bound check compared it with the reference record, failing the second bench's ``commands`` run (5 check failures) with the ports unchanged
     - medium
     - The bound check compares the record without ``cmd_sn`` and checks the one-bit ExpCmdSN compare against the reference on its own
     - second bench, run ``commands`` and all others (coverage check, run r14)
   * - T2
     - The retire loop change removes only the issue snoop's ``cmd_sn`` multiplexer; the retire snoop's choice still feeds the window adder and the 32-bit compares, the loop's longest chain
     - medium
     - Text corrected (specification section 11.3). The layout closes the loop by sizing and Vt; a further split by retire hit is kept for a layout that misses it
     - the loop's slack in runs r13 and r14
   * - T3
     - The plan said the 850 MHz grade gains 124 ps on every path; the reset bound gains 62 ps, and shift mode and hold gain nothing
     - low
     - Text corrected (specification section 11.4)
     - the 850 MHz sign-off of run r14
   * - T4
     - The clock-pin skew limit was derived as 5% of the period, which is 58.8 ps at 850 MHz, not 60 ps, and the target script judged the slow corner alone
     - low
     - The limit is 5% of the period in both grades, 58.8 ps at 850 MHz (tighter than the 60 ps of releases 1.0 to 1.4) and 52.6 ps at 950 MHz, and the script judges every corner
     - target script of both grades, run r14
   * - T5
     - ``cpl_valid``, ``almost_full`` and the load enable of the ``cpl_`` output register, a clock gate, still passed a multiplexer and an OR gate after ``cpl_ready``
     - low
     - Their next values are formed for ready low and high ahead of ``cpl_ready``, which selects one (specification section 11.3)
     - ``make from-equiv`` against the release 1.4 RTL; the ``cpl_ready`` paths of run r14
   * - T6
     - A framed Data-In with 8 data bytes whose burst ends 2 bytes short, inside its data digest: the interface drops a burst that ends before its PDU length, but the RTL still sends the data on ``dma_`` and advances the task's DataSN, so the next Data-In of the task fails its DataSN check. No committed run cuts a burst after its header
     - medium
     - None in release 2.0, whose function is release 1.4's cycle for cycle. Left open for the next change of function
     - found while the digest bench was written; built by the framing bench (``data_in``, ``long``, ``closest``), which fails on release 2.0 and passes on release 2.1 (run r15)
   * - U1
     - A SCSI Response with 100 bytes of sense data for task 5 is cut at byte 120. Its check at cycle 6 clears the valid bit and the write-back at cycle 7 frees index 5, which a command takes in that cycle; a restore at the end would overwrite the new command's record
     - high
     - A status PDU frees its task at cycle 7 as in release 2.0, only updates that advance a task are put back, and a valid bit is never restored (interface section 4.4)
     - framing bench ``reuse`` (a command swept across the free) and ``closest`` (the retransmission at the closest spacing), run r15
   * - U2
     - A long Data-In for task 9 passes its check, software frees task 9 by a table write and a new command takes index 9, and then the burst is cut; a late task write lands on index 9 after both writes
     - high
     - The write-back of a framing error is dropped when a table write or a new task has written the index after the PDU's update (interface section 10.4)
     - framing bench ``late_write``; restore checks (c), run r15
   * - U3
     - A cut Data-In without S, a cut Data-In with S and a cut SCSI Response give the same PROTOCOL entry, so software either kills open reads or leaks tags
     - medium
     - The PROTOCOL entry of a status PDU that freed its task carries the flag ``ended`` in bit 105 (interface section 8.1)
     - framing bench ``flags`` and every run's entry check, run r15
   * - U4
     - A SCSI Response whose burst is 8 bytes longer than the PDU gets the same entry as a cut one, while the first draft covered short bursts only
     - medium
     - The rule applies to every framed burst whose length differs from its PDU's after a whole header
     - framing bench ``long`` (one byte and one beat too long, each kind and an R2T), run r15
   * - U5
     - A Data-In with 200 data bytes cut after 52: the transfer is counted from the PDU's length, so ``dma_`` carries lanes past the burst's end and the first bytes of the next burst, possibly of another connection
     - high
     - The transfer ends at the last payload byte received (interface section 9, specification section 12.3)
     - framing bench ``neighbours`` (every cut length, next burst back to back on another connection, descriptor against transfer), run r15
   * - U6
     - The new registers, taken from the spare clusters, would be the block's only functional registers outside the chains
     - medium
     - The ECO's five registers are new scan cells, each put into a chain in front of a register of the task unit; the patch stage writes the chains
     - scan shift check on the ECO netlist and the sign-off's shift mode, run r15
   * - U7
     - A Data-In of 200 bytes whose end comes 8 cycles after its check, with a command held for the write buffer: withholding the write-back until the end moves the write slot's busy cycle from cycle 7 to the end, so the new task takes the slot a cycle earlier, and a table read during the PDU returns the old record; traffic without framing errors then differs from release 2.0 at ``cmd_ready`` and ``reg_rdata``
     - high
     - The write-back stays at cycle 7 and the old next DataSN and offset are written back after a length-error end (specification section 12.2), which the plan allows as a better rule, since it keeps the plan's five properties
     - lockstep of the release 2.0 and 2.1 RTL on every run of the four benches and the proof of round 1 of ``make eco-compare``, run r15
   * - U8
     - A Data-In cut after 120 bytes, with a table write of its task that lands in the PDU's check cycle: the write-back at cycle 7 overwrites the table write, as in release 2.0; dropping the restore for that write left the cut PDU's advanced record, which is neither the old nor the written one
     - medium
     - The restore is dropped only by writes after the write-back, so the record is the one before the PDU, and interface section 10.4 states that a write in the check cycle is overwritten by the PDU's update. Release 2.0 loses such a table write to a whole PDU too, and 2.1 keeps that
     - framing bench ``late_write`` (the table write swept across the check), run r15
   * - U9
     - The same table write against a Data-In whose burst ends in the beat of its last header byte: the end is bad at the check, no write-back is made, and the table write stands, while the first text of section 10.4 said that it is overwritten
     - medium
     - Section 10.4 says that the PDU's update overwrites it where the PDU makes one, and section 4.4 that a PDU whose end has come by its check makes no update; the restore checks count such a write as a later one
     - framing bench ``late_write`` (cut after 12 data bytes); restore checks (c), run r15
   * - U10
     - A Data-In with a 64-byte header and 70 data bytes, a marker at burst byte 96, cut at byte 104: ``dma_`` gives a full beat without ``dma_tlast`` and then an empty beat with it, where the first text of section 9 promised ``dma_tlast`` on the beat with the last byte
     - low
     - Section 9 says that the empty beat follows when the burst's last beat held only a marker; the RTL is kept, since holding such beats back would add a cycle to traffic without framing errors
     - seen on a review bench; no committed run builds a cut burst that ends on a marker at a shift of 0, listed open in the README
   * - U11
     - A cut R2T's R2T entry is replaced by PROTOCOL, which the first list of section 4.4 left out, and section 5.2 said that every Data-In's task returns to its old values, while a Data-In with S frees it
     - low
     - Text corrected (interface sections 4.4 and 5.2)
     - framing bench ``long`` and ``flags``, run r15
   * - U12
     - An R2T with 3 AHS words, whose header ends on a 32-byte beat boundary, in a burst one beat too long: the parser takes the end at the header's last beat, reports no length error, and the R2T advances its task (release 2.0 and 2.1)
     - medium
     - Release 2.2: a PDU that ends on a beat edge before its burst's last beat waits for that beat, with or without data, and a marker-only last beat is a good end (specification section 12.1). The end of a header-only PDU skips the data digest stage, so it keeps 11 cycles behind a marker-only beat
     - receive bench ``edge_header`` (R2T, NOP-In, control PDUs, 64- and 96-byte headers, 1 to 200 bytes past the header, retransmission after the R2T), run r16
   * - U13
     - A cut transfer's last beat holds bytes of the next burst in lanes where ``dma_tkeep`` is 0, as release 2.0's last beats do for whole PDUs
     - low
     - Section 9 says that lanes where ``dma_tkeep`` is 0 carry no data; clearing them would change ``dma_tdata`` for traffic without framing errors
     - parser bench of the RTL change (not committed), which checks only kept lanes; listed open in the README
   * - V1
     - A Data-In of 8,225 bytes loses its last byte, one of 8,256 never ends, and one of 20,000 sends data from offset 16,384 on from beat 257; sense data over 8 KB never ends; a right data digest over 8,205 bytes fails: the parser's 14-bit header distance wraps from -8,192 to +8,160
     - high
     - The header distance stops at its first negative value; every reader treats all negative values alike. The end and payload distances are 27 bits and gated by the PDU's end long before they could wrap
     - receive bench ``long_payload`` (8,225 to 65,536 data bytes, 9,000 and 70,000 bytes of sense, digests on and off), run r16
   * - V2
     - A control PDU or a NOP-In with data whose header is longer than 96 bytes is dropped as a header digest error, because the parser holds a control PDU whole in its four-entry hold queue until the header event
     - high
     - Beats before the header event of such a PDU reach the payload staging ahead of its decision. In release 2.2 they waited there above a commit pointer; from release 2.3 they leave at once, and a failed PDU's transfer ends with an empty beat (V8; specification section 3.5)
     - receive bench ``long_ahs`` (13 to 255 AHS words, digests on and off, stale StatSN, bad header digest, cut headers, a whole PDU behind each drop), runs r16 and r17
   * - V3
     - A CONTROL response without data, and a Data-In with S and 4 bytes, take 12 cycles when a marker was removed at bytes 1 to 31 of their two-beat burst
     - medium
     - A beat that loses a marker is filled from the first eight lanes of the next beat of its burst (specification section 3.3)
     - receive bench ``marker_latency`` (marker at every byte of both beats, five PDU kinds), run r16
   * - V4
     - Back-to-back CONTROL PDUs of 48 to 64 bytes stall the port at ``COMPLETION_DEPTH`` 7 (2.16 cycles a PDU): their entries wait for their transfers, and the staging count reserves room for a PDU start that cannot come
     - medium
     - The count takes a PDU start two edges ahead only when the beat at the next edge can be followed by a first beat (specification section 3.2)
     - receive bench ``control_rate`` (150 CONTROL PDUs of 48 and 64 bytes on three connections), and control PDUs in the design bench's ``min_pdu`` stream, whose figure ``bench_pdu_interval_cycles`` the sign-off bounds, run r16
   * - V5
     - CI ran only the design and bench checks on the delivered RTL, so the restore checks and the framing bench never ran in CI, and the delivered RTL got no coverage and no mutants there
     - medium
     - The release is laid out as a new base of the delivered RTL, and every bench runs from the same bench files, so CI's coverage and mutation checks take the delivered RTL with all extra benches
     - ``make ci``, run r16
   * - V6
     - The chip-level check of the views bounded ``rst_n`` at a fixed 588 ps at both grades and did not compare ``rst_n``; compared, the model read 218 ps more slack than the flat block under the block's own bound in run r16 (266 ps in a trial layout), which ignores clock latency, because the model folds the block's clock insertion into the reset arc
     - medium
     - The check bounds ``rst_n`` at half the grade's period, counted with clock latency, and compares it; the integration notes tell the chip to bound it that way with the models (section 4.2)
     - ``make views-check`` at both grades, within 0.03 ps on ``rst_n``, run r16
   * - V7
     - A Data-In whose data ends on a beat edge, followed by full beats and a marker-only last beat, is taken as whole
     - medium
     - Any beat between a deferred end and the burst's end marks a length error (specification section 12.1)
     - receive bench ``edge_header`` (Data-In, Data-In with S and SCSI Response, 1 to 5 full beats), run r16
   * - V8
     - A header-only control response with a header over 64 bytes cannot complete within the 11 cycles of the requirements: its whole PDU leaves on ``dma_`` after its header digest's decision, one beat a cycle (12 cycles up to 96 bytes, 15 up to 128, 45 at 1,068)
     - medium
     - The beats of such a PDU before the beat with its last header byte leave on ``dma_`` as they arrive, ahead of the header's checks, so only that beat waits for the decision (interface sections 8.2 and 9, specification sections 3.3 and 3.5). A failed one ends its transfer with an empty beat (W5 to W7)
     - receive bench ``control_header_latency`` (headers of 48 to 1,072 bytes, header-only and with 4, 40 and 300 data bytes, digests off and on: 11 cycles at most), run r17
   * - V9
     - A header-only PDU whose header ends on a beat edge, with a gap on ``rx_tvalid`` before its marker-only last beat, completes 7 cycles after that beat, more than 11 after its last header byte from a gap of 4 cycles on
     - low
     - Interface section 8.2 bounds such a PDU, and any PDU whose burst's last beat holds only marker bytes, from that beat as well, since only the burst's end shows its length
     - receive bench ``header_latency`` (gaps of 0 to 16 cycles), run r16
   * - V10
     - The compaction's fill needs the next beat of the burst in flight: with a gap on ``rx_tvalid`` right after a marker beat, or a second marker in the next beat's first eight lanes, the bytes wait in the spare register and a PDU at the limit completes in 12 cycles
     - low
     - A beat in the fill position waits in the stage until the next beat of its burst is in flight, in place of the residue and the spare register, so a gap only shifts the burst, and the fill takes the lanes of every marker of the burst, not only the first (W8; specification section 3.3)
     - receive bench ``marker_pause`` (W1 and W2), run r17
   * - V11
     - At ``COMPLETION_DEPTH`` 4 a RESYNC report that waits for staging room never enters while three one-beat bursts wait in the aligner's beat buffer, each counted as a PDU start (release 2.1 as well)
     - medium
     - A held report waits only for room for itself, since it is in the count already, and a waiting refusal is left out of that count (specification section 3.2)
     - receive bench ``resync_hold`` at depths 4 and 5 (``make depth-bench``) and at the layout's depth 7, run r17
   * - V12
     - The model's rising setup arc from ``cpl_ready`` reads 1.1 ps more slack at SS than the flat block
     - low
     - Listed in the views check's differences with the integration notes' margin of 1.2 ps in release 2.2; the cause was not traced. In run r17 the two views agree within 0.02 ps on ``cpl_ready``, and the row left the differences
     - ``make views-check`` at both grades, runs r16 and r17
   * - W1
     - A 0x22 CONTROL response or a Data-In with status of two beats, a marker in beat 0 and ``rx_tvalid`` low for 1 to 4 cycles before beat 1, completes 12 cycles after its last header byte. The beat's rest waits in the spare register, which stays in use while beats follow back to back, so every later PDU, also on other connections, completes in 12 cycles, and a NOP-In behind it retires in cycle 7, where a command decided in that cycle still takes the old ExpStatSN
     - medium
     - As V10
     - receive bench ``marker_pause`` (pauses of 1, 2 and 4 cycles, 4 and 12 PDUs behind, the retire and the freed task index), run r17
   * - W2
     - A Data-In with status whose header ends in beat 1 and whose 6 data bytes end in a short beat 2, with a marker at bytes 1 to 59 of its burst, completes 12 cycles after its last header byte, because the fill never took a last beat of up to eight lanes
     - low
     - A last beat of up to eight lanes is taken whole into the fill, and the beat before it ends the burst (specification section 3.3)
     - receive bench ``marker_pause``, run r17
   * - W3
     - The wait of V11 at ``COMPLETION_DEPTH`` 5, when a refused command waits beside the report
     - medium
     - As V11
     - receive bench ``resync_hold`` at depth 5 (``make depth-bench``), run r17
   * - W4
     - An early beat that reached the head of the parser's hold queue after its header's release would leave as an ordinary beat, and be dropped with a failed header while the decision counts it as sent, so its transfer would never end
     - medium
     - A beat counts as early by the flag it was captured with, not by the age of its header (specification section 3.5)
     - found by reasoning while the change was made; no committed run delays an early beat that long
   * - W5
     - A control PDU with an 84-byte header and a bad header digest sends 64 bytes and an empty beat, and its HEADER_DIGEST entry looked like that of a 64-byte header, which sends nothing, so software that takes CONTROL transfers in order reads the early transfer as the next PDU's
     - high
     - The ERROR entry of such a PDU sets the flag ``early`` (bit 106; interface sections 8.1 and 9)
     - receive bench ``control_header_latency`` (stale, bad digest and cut headers of 64 to 1,068 bytes, a whole PDU behind each), run r17
   * - W6
     - A 1,072-byte header with a corrupted DataSegmentLength and a bad digest gave a CONTROL descriptor of about 8.4 MB for 1,056 bytes sent
     - low
     - The descriptor of a failed PDU gives the bytes of its early beats, which the parser counts (interface section 9)
     - receive bench ``control_header_latency``, run r17
   * - W7
     - The interface said that a header cut by its burst's end sends the beats before the beat with its last header byte; the burst's last beat is never sent early (128-byte header cut after 96 bytes: 64 bytes sent, not 96)
     - low
     - Interface section 9 names the beats before the burst's last beat
     - receive bench ``control_header_latency`` and ``cut_control``, run r17
   * - W8
     - A framed burst with two or three markers (788 to 1,336 bytes at ``MARKER_SPACING`` 9) ends through the spare register, because the fill took only the first marker's eight lanes from the next beat, so while beats follow back to back every later PDU, also on other connections, completes in 12 cycles
     - medium
     - The fill window grows by eight lanes with each marker of the burst, by a four-way lane multiplexer, and a window of a whole beat that holds a marker skips a cycle (specification section 3.3)
     - receive bench ``marker_pause`` (two and three markers at six positions, 4 and 12 PDUs behind), run r17
   * - W9
     - In the release 2.3 layout ten SRAM clock pins arrive 26 to 49 ps ahead of the register mean at SS, so the skew over register and SRAM clock pins is 70.9 ps against the project's 58.8 ps at 850 MHz and 52.6 ps at 950 MHz (54.8 ps at TT). The tree stage re-feeds a late SRAM from a tree net chosen with the delay of its first, longer feed, and overshoots
     - medium
     - None in release 2.3, listed pending. A two-sided re-feed in up to three passes oscillated. The tree stage now re-feeds by the arrival predicted with the wire and keeps the best feed measured (commit ebf71e5): 48.7 ps at SS in trial r18, not yet signed off
     - target script (``make check_targets``) at both grades, run r17; its clock part at 950 MHz, trial r18

3. Notes kept without a change
==============================

The retire loop closes at about 1.0 to 1.1 ns of the 1.176 ns period by
arithmetic, so it is the first path to watch at placement. Hold on the
sensor's ``en`` and ``cfg`` is short by about 110 ps before repair, because the
divider delays the sensor clock, and delay cells outside the keep-out are
expected. A resync burst whose PDUs do not start in lane 0 may stall the port,
and the no-stall rule holds for framed bursts only.

The release 1.1 review also worked the following cases without a fault:
``dma_tready`` toggling while the bypass is entered and left, the last beat
held by ``dma_tready`` low while ``cpl_ready`` is low, a data digest failure on
a bypassed PDU, a logic reset in mid-bypass with a PDU in the first cycle
after it, and the staging room and counters. The latency bench runs
``bypass_toggle``, ``held_last``, ``digest_bypass`` and ``reset_bypass`` build
them. The review put the new paths at 250 to 350 ps of slack at SS, and the
layout of run r09 gave 281 ps from the retire result through the decision to
the staging write pointer and 290 ps to the ``dma_`` beat register.

A status PDU that is dropped for a stale StatSN and also has a bad data digest
was counted in ``DATA_ERRORS`` by the RTL but not by the bench's reference
model. The interface specification now counts it (section 5.3), because the
host reads that counter as the count of corrupted data on the link, so the
reference model was changed and the RTL was not. The ECO bench run
``stale_digest`` builds the case for a Data-In with status, a SCSI Response
with sense data and a text response.

The release 1.2 review also worked the header path's copy, which takes the
held write redundantly with the retire stage, and back-to-back retires on one
bank, without a fault. The order of the held write in which a retire of
another connection holds it back cannot meet a retire on the command's own
connection in the next cycle, because two header events are always at least
two cycles apart. The ECO bench run ``held_retire`` builds the nearest case,
in which the hold falls in the header cycle.

The review of the 950 MHz timing plan also worked the following without a
fault: the twelve port shares of both grades, the clocks of 1.052 ns and
4.208 ns, the reset bound of 526 and 588 ps, the constraints for both grades,
the IR powers, and the limits on clock slew, port skew, SLVT share, hold and
IR drop at the sensor pins. It checked both RTL changes against every
register's next-state function over all 1,024 combinations of the
completion unit's decision inputs and 128 of the retire loop's snoop cases,
serial-number wrap included, and found that neither adds a register in
cycles 0 to 10.
