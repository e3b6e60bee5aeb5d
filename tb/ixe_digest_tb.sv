// ----------------------------------------------------------------------------
// ixe_digest_tb.sv
// Testbench of digest errors on back-to-back PDUs
// ----------------------------------------------------------------------------

module ixe_digest_tb;

  import ixe_pkg::*;
  import ixe_tb_pkg::*;
  import ixe_digest_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] rx_tdata = '0;
  logic [31:0]  rx_tkeep = '0;
  logic         rx_tlast = 1'b0;
  logic         rx_tvalid = 1'b0;
  logic [8:0]   rx_conn = '0;
  logic [31:0]  rx_seq = '0;
  logic         rx_resync = 1'b0;
  logic         rx_tready;
  logic [255:0] dma_tdata;
  logic [31:0]  dma_tkeep;
  logic         dma_tlast;
  logic         dma_tvalid;
  logic         dma_tready;
  logic [127:0] dma_desc_data;
  logic         dma_desc_valid;
  logic         dma_desc_ready = 1'b0;
  logic [127:0] cmd_data = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [95:0]  txf_data;
  logic         txf_valid;
  logic         txf_ready = 1'b0;
  logic [127:0] cpl_data;
  logic         cpl_valid;
  logic         cpl_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         pm_overtemp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  guadiana_ixe dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .rx_tdata       (rx_tdata),
    .rx_tkeep       (rx_tkeep),
    .rx_tlast       (rx_tlast),
    .rx_tvalid      (rx_tvalid),
    .rx_conn        (rx_conn),
    .rx_seq         (rx_seq),
    .rx_resync      (rx_resync),
    .rx_tready      (rx_tready),
    .dma_tdata      (dma_tdata),
    .dma_tkeep      (dma_tkeep),
    .dma_tlast      (dma_tlast),
    .dma_tvalid     (dma_tvalid),
    .dma_tready     (dma_tready),
    .dma_desc_data  (dma_desc_data),
    .dma_desc_valid (dma_desc_valid),
    .dma_desc_ready (dma_desc_ready),
    .cmd_data       (cmd_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .txf_data       (txf_data),
    .txf_valid      (txf_valid),
    .txf_ready      (txf_ready),
    .cpl_data       (cpl_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .pm_overtemp    (pm_overtemp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clock, run arguments and bookkeeping
  // ==========================================================================

  real period_ns = 1.176;
  int seed = 1;
  ixe_digest_bench bench = new();
  int cycle = 0;
  int cycle_limit = 60000;

  initial begin
    if (!$value$plusargs("test=%s", bench.test_name)) bench.test_name = "data_then_header";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    bench.random = new(seed);
    bench.model.verbose = $test$plusargs("verbose");
    forever #(period_ns / 2.0 * 1ns) clk_core = ~clk_core;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  always @(negedge clk_core) bench.cycle = cycle;

  // Watchdog
  always @(posedge clk_core) begin
    if (cycle == cycle_limit) begin
      bench.miss($sformatf("watchdog: run %s still going after %0d cycles", bench.test_name, cycle_limit));
      bench.finish_bench();
    end
  end

  // ==========================================================================
  // Receive driver
  // ==========================================================================

  always @(posedge clk_core) begin
    if (rx_tvalid && rx_tready && bench.rx_current != null) begin
      foreach (bench.rx_current.start_pdu[i]) bench.first_beat_cycle[bench.rx_current.start_pdu[i]] = cycle;
      foreach (bench.rx_current.header_pdu[i]) bench.header_cycle[bench.rx_current.header_pdu[i]] = cycle;
      foreach (bench.rx_current.end_pdu[i]) bench.end_cycle[bench.rx_current.end_pdu[i]] = cycle;
      bench.beat_taken(bench.rx_current, cycle);
      bench.rx_current = null;
    end
    if (bench.rx_current == null) begin
      if (bench.rx_queue.size() > 0 && !(bench.registers_block_traffic && bench.registers_busy())) begin
        bench.rx_current = bench.rx_queue.pop_front();
        rx_tdata <= bench.rx_current.data;
        rx_tkeep <= bench.rx_current.keep;
        rx_tlast <= bench.rx_current.last;
        rx_conn <= bench.rx_current.conn;
        rx_seq <= bench.rx_current.seq;
        rx_resync <= bench.rx_current.resync;
        rx_tvalid <= 1'b1;
      end else begin
        rx_tvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Command driver
  // ==========================================================================

  bit outputs_ignored = 1;

  always @(posedge clk_core) begin
    if (cmd_valid && cmd_ready) begin
      if (!outputs_ignored) bench.model.issue_command(cmd_data);
      bench.cmd_busy = 0;
    end
    if (!bench.cmd_busy) begin
      if (bench.cmd_queue.size() > 0 && !(bench.registers_block_traffic && bench.registers_busy())) begin
        cmd_data <= bench.cmd_queue.pop_front();
        cmd_valid <= 1'b1;
        bench.cmd_busy = 1;
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Output monitors
  // ==========================================================================

  // Every ready is high, so the receive port is the only one that can stall,
  // except cpl_ready, which the held rounds keep low
  bit cpl_held = 0;

  assign dma_tready = 1'b1;

  always @(posedge clk_core) begin
    dma_desc_ready <= 1'b1;
    txf_ready <= 1'b1;
    cpl_ready <= !cpl_held;
  end

  byte_queue_t dma_bytes;
  int dma_beats = 0;

  always @(posedge clk_core) begin
    if (!outputs_ignored) begin
      if (cpl_valid && cpl_ready) begin
        if (bench.model.verbose) $display("cycle %0d: cpl_ %s", cycle, bench.describe_completion(cpl_data));
        bench.check_completion(cpl_data);
        bench.model.counters[COUNT_COMPLETIONS]++;
      end

      // Payload beats
      if (dma_tvalid && dma_tready) begin
        bench.model.counters[COUNT_PAYLOAD_BEATS]++;
        if (!dma_tlast && dma_tkeep != '1) bench.miss($sformatf("dma_: tkeep %08h on a beat before the last", dma_tkeep));
        for (int lane = 0; lane < 32; lane++) if (dma_tkeep[lane]) dma_bytes.push_back(dma_tdata[8 * lane +: 8]);
        dma_beats++;
        if (dma_tlast) begin
          bench.check_transfer(dma_bytes, dma_beats);
          dma_bytes = {};
          dma_beats = 0;
        end
      end

      // Descriptors
      if (dma_desc_valid && dma_desc_ready) begin
        if (bench.model.descriptors.size() == 0) begin
          bench.miss($sformatf("dma_desc_: unexpected descriptor %032h", dma_desc_data));
        end else begin
          ixe_expected_transfer expected;
          expected = bench.model.descriptors.pop_front();
          if (dma_desc_data != expected.descriptor) begin
            bench.miss($sformatf("dma_desc_: descriptor of PDU %0d\n    expected %032h\n    seen     %032h", expected.pdu_id, expected.descriptor, dma_desc_data));
          end
        end
      end

      // Transmit framer entries
      if (txf_valid && txf_ready) begin
        if (bench.model.entries.size() == 0) begin
          bench.miss($sformatf("txf_: unexpected entry %024h", txf_data));
        end else begin
          ixe_expected_entry expected;
          expected = bench.model.entries.pop_front();
          if (txf_data != expected.data) bench.miss($sformatf("txf_: expected {ExpStatSN, CmdSN, ITT} %024h, seen %024h", expected.data, txf_data));
        end
      end
    end else begin
      dma_bytes = {};
      dma_beats = 0;
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit reg_outstanding = 0;
  bit reg_ack_previous = 0;
  int reg_wait = 0;
  int reg_polls = 0;

  // Answers are judged when reg_ack arrives
  always @(posedge clk_core) begin
    if (reg_ack && reg_ack_previous) bench.miss("reg_: reg_ack high for more than one cycle");
    reg_ack_previous = reg_ack;
    if (reg_ack && !outputs_ignored) begin
      if (!reg_outstanding || bench.reg_current == null) begin
        bench.miss("reg_: reg_ack without a request");
      end else begin
        reg_outstanding = 0;
        bench.reg_current.answer = reg_rdata;
        if (bench.reg_current.write && reg_rdata != 0) bench.miss($sformatf("reg_: write of %03h acknowledged with reg_rdata %08h", bench.reg_current.address, reg_rdata));
        if (bench.reg_current.check && reg_rdata != bench.reg_current.expected) begin
          bench.miss($sformatf("reg_: %s (%03h) reads %08h, expected %08h", bench.reg_current.name, bench.reg_current.address, reg_rdata, bench.reg_current.expected));
        end
        if (bench.reg_current.poll && reg_rdata[0] && reg_polls < 100) begin
          reg_polls++;
          bench.reg_current.done = 0;
        end else begin
          if (bench.reg_current.poll && reg_rdata[0]) bench.miss("reg_: TABLE_COMMAND busy does not fall");
          bench.reg_current.done = 1;
          bench.reg_current = null;
        end
      end
    end
  end

  // Requests are driven at the falling edge
  always @(negedge clk_core) begin
    if (reg_req) begin
      reg_req = 1'b0;
    end else if (bench.reg_current != null && !reg_outstanding && !bench.reg_current.done) begin
      reg_req = 1'b1;
      reg_outstanding = 1;
      reg_wait = 0;
    end else if (bench.reg_current == null && bench.reg_queue.size() > 0) begin
      bench.reg_current = bench.reg_queue.pop_front();
      reg_polls = 0;
      reg_req = 1'b1;
      reg_we = bench.reg_current.write;
      reg_addr = bench.reg_current.address;
      reg_wdata = bench.reg_current.data;
      reg_outstanding = 1;
      reg_wait = 0;
    end else if (reg_outstanding) begin
      reg_wait++;
      if (reg_wait > 200) begin
        bench.miss($sformatf("reg_: no reg_ack for the %s of %03h", bench.reg_current.write ? "write" : "read", bench.reg_current.address));
        reg_outstanding = 0;
        bench.reg_current = null;
      end
    end
  end

  task automatic reg_sync();
    while (bench.registers_busy()) @(negedge clk_core);
  endtask

  task automatic expect_counters(string when);
    for (int i = 0; i < COUNTERS; i++) begin
      if (i != COUNT_IGNORED_REQUESTS) begin
        bench.reg_expect(ADDRESS_COUNTERS + 4 * i, bench.model.counters[i], $sformatf("counter at %03h %0s", ADDRESS_COUNTERS + 4 * i, when));
      end
    end
    reg_sync();
  endtask

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic void report_pending();
    $display("  pending: %0d beats, %0d commands, %0d completions, %0d refusals, %0d transfers, %0d descriptors, %0d txf entries",
             bench.rx_queue.size() + (bench.rx_current != null), bench.cmd_queue.size() + bench.cmd_busy, bench.model.completions.size(),
             bench.model.refusals.size(), bench.model.payloads.size(), bench.model.descriptors.size(), bench.model.entries.size());
    if (bench.model.completions.size() > 0) $display("  next completion: %s, %s", bench.model.completions[0].what, bench.describe_completion(bench.model.completions[0].data));
    $display("  ports: rx_tready %b cmd_ready %b cpl_valid %b dma_tvalid %b dma_desc_valid %b txf_valid %b",
             rx_tready, cmd_ready, cpl_valid, dma_tvalid, dma_desc_valid, txf_valid);
  endfunction

  task automatic wait_idle(int limit = 5000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 16 && waited < limit) begin
      @(negedge clk_core);
      waited++;
      if (bench.drivers_idle() && bench.model.idle() && !bench.registers_busy()) quiet++;
      else quiet = 0;
    end
    if (quiet < 16) begin
      bench.miss($sformatf("engine not idle after %0d cycles", limit));
      report_pending();
      bench.finish_bench();
    end
  endtask

  task automatic start(bit header_digest, bit data_digest);
    bench.model.reset();
    @(posedge clk_core);
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b0;
    outputs_ignored = 1;
    wait_cycles(8);
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b1;
    wait_cycles(4);
    outputs_ignored = 0;
    bench.configure(header_digest, data_digest);
    reg_sync();
  endtask

  // Read tasks of one connection, opened by commands through the model
  task automatic open_tasks(int conn, int count);
    int first;
    first = bench.next_buffer;
    bench.next_buffer += count;
    for (int i = 0; i < count; i++) bench.issue(conn, 0, 1, 0, 20'(first + i), 32'h0100_0000);
    wait_idle();
    bench.collect_tasks(conn, first, count);
  endtask

  // ==========================================================================
  // Digest pairs at the closest spacing
  // ==========================================================================

  localparam int PAIR_CONN = 50;
  localparam int MARKER_CONN = 52;

  int running_task[int];

  task automatic open_pair_connections();
    start(1, 1);
    bench.set_spacing(MARKER_LOG2);
    bench.open_connection(PAIR_CONN, 32'h5000, 32'h0005_0000, 4000);
    bench.open_connection(PAIR_CONN + 1, 32'h5100, 32'h0005_1000, 4000);
    bench.open_connection(MARKER_CONN, 32'h5200, 32'h0005_2000, 4000, 1, 16'h0000, 32'h0001_0008);
    for (int conn = PAIR_CONN; conn <= MARKER_CONN; conn++) begin
      open_tasks(conn, 1);
      running_task[conn] = bench.take_task(conn);
      open_tasks(conn, 20);
    end
  endtask

  // The PDU with the good header digest fails its data digest, and the PDU
  // with the bad header digest carries a bad data digest as well, so that
  // DATA_ERRORS shows which header digest result each end event took. The
  // second PDU's first beat must follow the first burst's last beat in the
  // next cycle. With markers, a marker closes the first burst right after
  // the PDU's last byte, and when that byte ends a beat the end event of the
  // PDU waits for the marker's empty beat.
  task automatic digest_pair(bit header_first, bit markers, int length);
    ixe_pdu first;
    ixe_pdu second;
    ixe_pdu good;
    ixe_pdu bad;
    int first_conn;
    int second_conn;
    int kind_good;
    int kind_bad;
    int length_bad;
    bit [31:0] marker_position;
    string label;

    kind_good = length % 4;
    kind_bad = (length / 4 + 1) % 4;
    length_bad = 40 - length;
    first_conn = markers ? MARKER_CONN : PAIR_CONN;
    second_conn = markers ? MARKER_CONN : PAIR_CONN + length % 2;
    if (header_first) begin
      first = bench.pair_pdu(kind_bad, length_bad, first_conn, running_task[first_conn], 1);
      bad = first;
    end else begin
      first = bench.pair_pdu(kind_good, length, first_conn, running_task[first_conn], 0);
      good = first;
    end

    // Stream up to the marker that must follow the first PDU
    if (markers) begin
      int size;
      size = bench.wire_size(first);
      marker_position = bench.marker_after_room(first_conn, size);
      bench.fill_to(first_conn, marker_position - size);
      wait_idle();
    end

    // Back to back from one falling edge
    @(negedge clk_core);
    bench.send(first);
    if (markers && bench.model.stream_seq[first_conn] != marker_position + 8) begin
      bench.miss($sformatf("bench: no marker right after PDU %0d (stream at %08h, marker expected at %08h)", first.id,
                           bench.model.stream_seq[first_conn], marker_position));
    end
    if (header_first) begin
      second = bench.pair_pdu(kind_good, length, second_conn, running_task[second_conn], 0);
      good = second;
    end else begin
      second = bench.pair_pdu(kind_bad, length_bad, second_conn, running_task[second_conn], 1);
      bad = second;
    end
    bench.send(second);
    wait_idle();

    label = $sformatf("%0s with %0d data bytes and a bad data digest, %0s %0s with %0d data bytes and a bad header digest",
                      bench.kind_name(kind_good), length, header_first ? "behind" : "ahead of", bench.kind_name(kind_bad), length_bad);
    if (markers) label = {label, ", marker after the first"};
    bench.pairs++;
    if (bench.start_gap.exists(second.id) && bench.start_gap[second.id] == 1) begin
      bench.pairs_closest++;
    end else begin
      bench.miss($sformatf("%s: the second PDU's first beat came %0d cycles after the first burst's last beat, not 1", label,
                           bench.start_gap.exists(second.id) ? bench.start_gap[second.id] : -1));
    end
    $display("pair %0d: %s, %0d and %0d bytes on the wire", bench.pairs, label, good.bytes.size(), bad.bytes.size());

    // Counters of the register port, read after every pair
    bench.reg_expect(ADDRESS_COUNTERS + 4 * COUNT_PDUS, bench.model.counters[COUNT_PDUS], $sformatf("PDUS after pair %0d", bench.pairs));
    bench.reg_expect(ADDRESS_COUNTERS + 4 * COUNT_HEADER_ERRORS, bench.model.counters[COUNT_HEADER_ERRORS], $sformatf("HEADER_ERRORS after pair %0d", bench.pairs));
    bench.reg_expect(ADDRESS_COUNTERS + 4 * COUNT_DATA_ERRORS, bench.model.counters[COUNT_DATA_ERRORS], $sformatf("DATA_ERRORS after pair %0d", bench.pairs));
    reg_sync();
  endtask

  // Data of 4 to 36 bytes behind a 52-byte header. Lengths 9 to 12 end the
  // padded data on the beat edge, so that the data digest is alone in the
  // next beat, and 13 to 16 carry the data across it.
  task automatic run_pairs(bit header_first);
    open_pair_connections();
    for (int markers = 0; markers < 2; markers++) begin
      for (int length = 4; length <= 36; length++) digest_pair(header_first, markers, length);
    end
    if (bench.pairs_closest != bench.pairs) bench.miss($sformatf("bench: %0d of %0d pairs at the closest spacing", bench.pairs_closest, bench.pairs));
    $display("%0d pairs, %0d with the second PDU's first beat in the cycle after the first burst", bench.pairs, bench.pairs_closest);
    expect_counters("after the pairs");
  endtask

  // ==========================================================================
  // Hold queue at its fullest
  // ==========================================================================

  localparam int HOLD_CONN = 60;

  // A control PDU holds its payload from byte 0 until its header event, and
  // a burst cut inside the header gives that event only after its last
  // beat. Three-beat bursts cut inside a 92-byte header, each followed at
  // once by one-beat bursts, keep the parser's hold queue full while the
  // header events behind pass its entries. Every PDU ends in a PROTOCOL
  // error, and the whole PDUs of every third round must still come out
  // intact. Each cut 92-byte header sends its first two beats and an empty
  // last beat, since its header is longer than 64 bytes.
  task automatic run_hold_full();
    int back_to_back;
    start(1, 1);
    bench.open_connection(HOLD_CONN, 32'h6000, 32'h0006_0000, 4000);
    reg_sync();
    for (int round = 0; round < 24; round++) begin
      ixe_pdu pdu;
      int short_bursts;
      short_bursts = 1 + round % 4;
      back_to_back = bench.bursts_back_to_back;
      @(negedge clk_core);
      pdu = bench.control_pdu(HOLD_CONN, OPCODE_TEXT_RESPONSE, 0);
      pdu.ahs_words = 10;
      bench.send_protocol(pdu, 70 - 92);
      for (int i = 0; i < short_bursts; i++) begin
        pdu = bench.control_pdu(HOLD_CONN, round % 2 ? OPCODE_REJECT : OPCODE_TEXT_RESPONSE, 0);
        pdu.ahs_words = 0;
        bench.send_protocol(pdu, 20 - 52);
      end
      if (round % 3 == 2) begin
        pdu = bench.control_pdu(HOLD_CONN, OPCODE_TEXT_RESPONSE, 4 * round);
        pdu.ahs_words = 2;
        bench.send(pdu);
        bench.send(bench.nop_ping(HOLD_CONN, 8 + 4 * round));
      end
      wait_idle();
      if (bench.bursts_back_to_back - back_to_back < short_bursts) begin
        bench.miss($sformatf("bench: round %0d took %0d of its %0d one-beat bursts right behind the burst before",
                             round, bench.bursts_back_to_back - back_to_back, short_bursts));
      end
    end
    expect_counters("after the cut bursts");
  endtask

  // ==========================================================================
  // Completion staging at its fullest
  // ==========================================================================

  localparam int FULL_CONN = 70;
  localparam int REFUSED_CONN = 71;
  localparam int RESYNC_CONN = 72;
  localparam int HELD_PDUS = 14;

  // RESYNC report of a two-beat resync burst on a connection without
  // markers, which the engine drops whole
  task automatic send_dropped_resync();
    ixe_pdu pdus[$];
    ixe_stream stream;
    pdus.push_back(bench.nop_in(RESYNC_CONN, 1));
    pdus.push_back(bench.nop_in(RESYNC_CONN, 1));
    stream = bench.model.build_stream(RESYNC_CONN, pdus);
    bench.send_resync(stream, stream.first_seq + 4, stream.first_seq + 64);
  endtask

  // cpl_ready is held low while PDUs stream in back to back, until
  // completion staging fills and the receive port closes. Two refused
  // commands, or the RESYNC report of a resync burst, add entries that do
  // not pass the receive port, one cycle or one PDU later in each round, so
  // that in the later rounds they arrive with the count of entries at its
  // limit. The port must still be closed after 80 cycles, and once
  // cpl_ready rises every completion must leave whole and in order.
  task automatic held_round(int round, int refusal_cycle, int resync_after);
    int bursts_before;
    int held_bursts;
    bit closed;

    cpl_held = 1;
    bursts_before = bench.bursts_taken;
    @(negedge clk_core);
    for (int i = 0; i < HELD_PDUS; i++) begin
      if (i == resync_after) send_dropped_resync();
      bench.send(bench.held_pdu(FULL_CONN, round + i));
    end
    if (refusal_cycle >= 0) begin
      wait_cycles(refusal_cycle);
      bench.issue(REFUSED_CONN, 0, 1, 0, 20'h0_9000 + 20'(2 * round), 32'h1000);
      bench.issue(REFUSED_CONN, 0, 0, 1, 20'h0_9001 + 20'(2 * round), 32'h2000);
    end
    wait_cycles(80);
    @(negedge clk_core);

    held_bursts = bench.bursts_taken - bursts_before;
    closed = rx_tvalid && !rx_tready;
    $display("round %2d: %2d bursts taken with cpl_ready low, port %0s, %0s", round, held_bursts, closed ? "closed" : "open",
             refusal_cycle >= 0 ? $sformatf("commands %0d cycles after the stream", refusal_cycle) :
             (resync_after >= 0 ? $sformatf("resync burst after %0d PDUs", resync_after) : "nothing else"));
    if (!closed) bench.miss($sformatf("round %0d: receive port open with cpl_ready low for 80 cycles and beats waiting", round));

    cpl_held = 0;
    wait_idle();
  endtask

  task automatic run_staging_full();
    start(1, 0);
    bench.open_connection(FULL_CONN, 32'h7000, 32'h0007_0000, 4000);
    bench.open_connection(REFUSED_CONN, 32'h7100, 32'h0007_1000, 0);
    bench.open_connection(RESYNC_CONN, 32'h7200, 32'h0007_2000, 4000);
    reg_sync();
    held_round(0, -1, -1);
    for (int round = 1; round <= 16; round++) held_round(round, 2 * round - 2, -1);
    for (int round = 17; round <= 26; round++) held_round(round, -1, round - 15);
    expect_counters("after the held rounds");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    wait (bench.random != null);
    bench.model.reset();
    $display("run %s seed %0d period %0.3f ns", bench.test_name, seed, period_ns);
    case (bench.test_name)
      "data_then_header": run_pairs(0);
      "header_then_data": run_pairs(1);
      "hold_full": run_hold_full();
      "staging_full": run_staging_full();
      default: bench.miss($sformatf("bench: unknown run %s", bench.test_name));
    endcase
    wait_idle();
    wait_cycles(20);
    $display("run %s ended at cycle %0d", bench.test_name, cycle);
    bench.finish_bench();
  end

endmodule
