==============================
Guadiana-IXE design review
==============================

1. Result
=========

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it, and only faults that could be
shown were reported. A second reading of the plan added cases D9 to D12, and
the protocol models added D13 to D15. Each finding is listed in the following
table with its failing case, its severity, the fix taken into the
specification, and the test or run that covers it.

2. Findings
===========

The findings are given in the following table.

====  ===========================================================  ========  ===========================================================  ==========================================
Id    Failing case                                                 Severity  Fix                                                          Covered by
====  ===========================================================  ========  ===========================================================  ==========================================
D1    ``cpl_valid`` high with entry A, ``cpl_ready`` 0 then 1.     high      A ready input drives its output register's load enable and  bench runs ``backpressure`` (ready every
      With ready registered, A is sent twice or replaced before              the queue pop directly, the one exception to registered     cycle and at random on every output) and
      it is taken; a safe registered scheme halves ``dma_`` to               inputs. Budgets 671 ps (``dma_tready``) and 501 ps          ``workload`` (256 bits a cycle); placed
      128 bits a cycle                                                       (``cpl_ready``)                                             timing from the ready inputs
D2    A Data-In with status and 8 KiB of data follows a response  high      Every PDU retires at a fixed stage after its header digest, bench runs ``resync`` and ``random``; the
      on one connection; its record, read two cycles after the              and every record copy in flight takes each retire and       retire model (``make model``)
      response's, misses the response's StatSN update; a                    command update on its connection
      multi-PDU resync burst does the same with one read
D3    A just-freed tag is reallocated and its first Data-In hits   high      New-task and register writes go through the write buffer   bench run ``commands`` (tag reused at
      the forward register holding the old task's offset and                and replace any forwarded or buffered copy of the index;    once, register write to a live task)
      DataSN, and is refused; a register write to a live task is            a free clears them
      hidden the same way
D4    ``rx_tready`` is 1 in the cycle before the edge at which     high      Port handshake registers reset one synchronizer stage       bench run ``reset`` (valid held through
      the synchronized reset reaches the logic, so a beat is                earlier than the logic behind them                          reset, access on every port in the
      accepted and dropped; also for ``cmd_`` and ``reg_``                                                                              first cycle after reset)
D5    IFMarkInt 128 words puts markers 520 bytes apart; a         high      The spacing register holds S start to start, a power of     bench run ``resync`` (S = 512 and 65,536
      512-byte period strips 8 payload bytes at the second                  two from 512 to 65,536 bytes; the host offers IFMarkInt     across a sequence wrap, markers across
      marker and passes the marker through                                  = S/4 - 2 words                                             beats); the reference model
D6    A Data-In with status and 4 KiB of data under a 32-cycle    high      Each completion entry waits for the DMA handshake of the    bench runs ``backpressure`` (DMA stall)
      DMA stall completes 24 cycles before its last payload                 last payload transfer issued before it and for its data     and ``latency`` (three cases reported
      beat leaves; a response with sense data cannot meet 11                digest; latency counted from the accepted beat with the     apart)
      cycles from its last byte                                             last header byte; PDUs with data reported apart
D7    With 7,044 um2 of cells, W = 162.8 um and the task row of   high      Channel width set at RTL freeze from W, at least 5 um;      floorplan script checks (row inside the
      8 x 16.72 + 4 x 7.5 um does not fit; a 7.5 um channel has             overflow leaves over the banks on M5 and M7; two rows       core, channel at least 5 um) and the
      481 vertical tracks for about 530 nets                                below about 154 um                                          global route record in runs/
D8    The lower staging macro overlapped the task-logic band by   medium    Staging macros at y 106 to 200 with ``dma_`` pins beside     floorplan script (no overlap, no
      432 um2 and left an 8 um pocket beside 256 read-data pins             them; every strip under 14 um beside a macro blocked        unblocked strip under 14 um) and the
                                                                                                                                        placed layout picture
D9    A Data-In without status fails its data digest after its    high      An ERROR completion (DATA_DIGEST) with its ITT, ordered     bench run ``errors`` (bad digest on a
      offset and DataSN were accepted; the later good response              before every later completion; a response of the same PDU   Data-In, then a good response of the
      reports success and the host uses corrupt data                        carries a data_digest_error flag                            same task)
D10   ``rst_n`` falls near an edge, the first synchronizer        high      Three synchronizer registers without asynchronous clear;    bench run ``reset``; sign-off crossing
      register settles late, and port registers reset from it               ports reset from the second, logic from the third           check of the reset synchronizer
      stay open for the edge at which the logic resets
D11   A marker points 5,000 bytes ahead into a later segment      high      Each resync burst ends with a RESYNC completion giving the  bench run ``resync`` (boundary beyond
      without a marker; the aligner keeps nothing, so every such            TCP sequence number of the first byte not processed; the    the segment, incomplete PDU at the end)
      Data-In is lost and the connection never recovers                     host has the offload engine frame from there, because the
                                                                            port list is fixed
D12   Completion B waits for staging position 10 behind a held    high      Each entry's payload flag is set by the handshake event of  bench run ``backpressure`` (``cpl_ready``
      entry while 150 more beats pass; modulo 256 the position              its transfer, never by a wrapped comparison                 low while more than 256 beats pass)
      looks 106 beats ahead and B never leaves
D13   An unsolicited NOP-In (ITT 0xFFFFFFFF) with ping data is  high      A NOP-In with ITT 0xFFFFFFFF never retires StatSN           message model (``make model``); bench
      handled as a control PDU and retires StatSN; the target                                                                           runs ``errors`` and ``random``
      did not advance it, so the next response is dropped as
      stale and its task hangs
D14   An Asynchronous Message consumes a StatSN at the target,    medium    0x32 retires StatSN like the other responses                message model; bench run ``random``
      but was not in the retire list, so the next response is
      flagged as a gap and ExpStatSN on ``txf_`` lags
D15   A record word read and written in the same cycle returns    high      Each record bank keeps its last write (word, mask, data)    retire model (``make model``); bench
      the old data, and the read merges only updates of the                 for one cycle and merges it into the next read data         run ``commands`` (command against
      next cycle, so a command read misses a retire and a                                                                               retire, swept over the cycles)
      burst's record read misses a command write
====  ===========================================================  ========  ===========================================================  ==========================================

3. Notes kept without a change
==============================

The retire loop closes at about 1.0 to 1.1 ns of the 1.176 ns period by
arithmetic, so it is the first path to watch at placement. Hold on the
sensor's ``en`` and ``cfg`` is short by about 110 ps before repair, because the
divider delays the sensor clock, and delay cells outside the keep-out are
expected. A resync burst whose PDUs do not start in lane 0 may stall the port,
and the no-stall rule holds for framed bursts only.
