// ----------------------------------------------------------------------------
// ixe_receive_tb.sv
// Testbench of long PDUs, long headers, markers, control streams and
// response codes
// ----------------------------------------------------------------------------

module ixe_receive_tb;

  import ixe_pkg::*;
  import ixe_tb_pkg::*;
  import ixe_receive_pkg::*;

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
  logic         dma_desc_ready;
  logic [127:0] cmd_data = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [95:0]  txf_data;
  logic         txf_valid;
  logic         txf_ready;
  logic [127:0] cpl_data;
  logic         cpl_valid;
  logic         cpl_ready;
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

  // The completion staging depth can be set for a run of its own, since
  // the default instance must stay free of parameter overrides
`ifdef RECEIVE_DEPTH
  guadiana_ixe #(.COMPLETION_DEPTH(`RECEIVE_DEPTH)) dut (
`else
  guadiana_ixe dut (
`endif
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
  ixe_receive_bench bench = new();
  int cycle = 0;
  int cycle_limit = 100000;

  initial begin
    if (!$value$plusargs("test=%s", bench.test_name)) bench.test_name = "long_payload";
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

  // While a stream is measured, a cycle without rx_tvalid is a gap of the
  // bench's own, which would hide a stall
  int rx_gap_cycles = 0;

  always @(posedge clk_core) begin
    if (bench.rx_measure && bench.rx_first_cycle >= 0 && bench.rx_queue.size() > 0) begin
      if (rx_tvalid && !rx_tready) begin
        bench.rx_stall_cycles++;
        if (bench.rx_stall_first.size() < 8) bench.rx_stall_first.push_back(cycle);
      end
      if (!rx_tvalid) rx_gap_cycles++;
    end
    if (rx_tvalid && rx_tready && bench.rx_current != null) begin
      bench.rx_beat_taken(bench.rx_current, cycle);
      if (bench.rx_measure) begin
        if (bench.rx_first_cycle < 0) bench.rx_first_cycle = cycle;
        bench.rx_last_cycle = cycle;
        bench.rx_measured_bytes += $countones(rx_tkeep);
        if (rx_tlast) bench.rx_measured_bursts++;
      end
      bench.rx_current = null;
    end
    if (bench.rx_current == null) begin
      if (bench.rx_queue.size() > 0 && !(bench.registers_block_traffic && bench.registers_busy()) && !bench.rx_paused()) begin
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

  // Every ready high, so that latencies are those without contention,
  // except cpl_ready while a run holds the completions back
  bit cpl_held = 0;

  assign dma_tready = 1'b1;
  assign dma_desc_ready = 1'b1;
  assign txf_ready = 1'b1;
  assign cpl_ready = !cpl_held;

  bit show_outputs = 0;
  int cpl_first_valid = -1;

  always @(posedge clk_core) begin
    if (!outputs_ignored) begin
      if (cpl_valid) begin
        if (cpl_first_valid < 0) cpl_first_valid = cycle;
        if (cpl_ready) begin
          if (show_outputs) $display("cycle %0d: cpl_ %s", cycle, bench.describe_completion(cpl_data));
          bench.completion_taken(cpl_data, cpl_first_valid);
          bench.model.counters[COUNT_COMPLETIONS]++;
          cpl_first_valid = -1;
        end
      end

      if (dma_tvalid && dma_tready) begin
        if (show_outputs) $display("cycle %0d: dma_ tkeep %08h tlast %b", cycle, dma_tkeep, dma_tlast);
        bench.model.counters[COUNT_PAYLOAD_BEATS]++;
        bench.dma_beat_taken(dma_tdata, dma_tkeep, dma_tlast);
      end

      if (dma_desc_valid && dma_desc_ready) begin
        if (show_outputs) $display("cycle %0d: dma_desc_ %032h", cycle, dma_desc_data);
        bench.descriptor_taken(dma_desc_data);
      end

      if (txf_valid && txf_ready) begin
        if (bench.model.entries.size() == 0) begin
          bench.case_miss($sformatf("txf_: unexpected entry %024h", txf_data));
        end else begin
          ixe_expected_entry expected;
          expected = bench.model.entries.pop_front();
          if (txf_data != expected.data) bench.case_miss($sformatf("txf_: expected {ExpStatSN, CmdSN, ITT} %024h, seen %024h", expected.data, txf_data));
        end
      end
    end else begin
      cpl_first_valid = -1;
    end
  end

  // Command and txf_ entry of a timed command, and receive beats
  int command_taken_cycle = -1;
  bit [95:0] last_txf_entry = '0;
  int rx_refused_cycles = 0;
  int rx_held_beats = 0;

  always @(posedge clk_core) begin
    if (cmd_valid && cmd_ready) command_taken_cycle = cycle;
    if (txf_valid && txf_ready) last_txf_entry = txf_data;
    if (rx_tvalid && !rx_tready && !outputs_ignored) rx_refused_cycles++;
    if (rx_tvalid && rx_tready && cpl_held) rx_held_beats++;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit reg_outstanding = 0;
  int reg_wait = 0;
  int reg_polls = 0;

  always @(posedge clk_core) begin
    if (reg_ack && !outputs_ignored) begin
      if (!reg_outstanding || bench.reg_current == null) begin
        bench.miss("reg_: reg_ack without a request");
      end else begin
        reg_outstanding = 0;
        bench.reg_current.answer = reg_rdata;
        if (bench.reg_current.check && reg_rdata != bench.reg_current.expected) begin
          bench.case_miss($sformatf("reg_: %s (%03h) reads %08h, expected %08h", bench.reg_current.name, bench.reg_current.address, reg_rdata, bench.reg_current.expected));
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

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic reg_sync();
    while (bench.registers_busy()) @(negedge clk_core);
  endtask

  task automatic table_read(bit sequence_table, int index, output bit [127:0] record);
    ixe_register_request request;
    ixe_register_request words[4];
    bench.reg_write(ADDRESS_TABLE_SELECT, {5'd0, 11'(index), 15'd0, sequence_table});
    bench.reg_write(ADDRESS_TABLE_COMMAND, 32'd1);
    request = bench.reg_push(1'b0, ADDRESS_TABLE_COMMAND, 32'h0);
    request.poll = 1;
    for (int i = 0; i < 4; i++) words[i] = bench.reg_push(1'b0, ADDRESS_TABLE_DATA + 4 * i, 32'h0);
    reg_sync();
    for (int i = 0; i < 4; i++) record[32 * i +: 32] = words[i].answer;
  endtask

  string counter_names[COUNTERS] = '{"PDUS", "HEADER_ERRORS", "DATA_ERRORS", "TASK_ERRORS", "STATSN_ERRORS", "RESYNC_BURSTS",
                                     "RESYNC_BYTES", "COMMANDS_ISSUED", "COMMANDS_REFUSED", "COMPLETIONS", "PAYLOAD_BEATS",
                                     "IGNORED_REQUESTS"};

  task automatic expect_counters();
    for (int i = 0; i < COUNTERS; i++) begin
      if (i != COUNT_IGNORED_REQUESTS) bench.reg_expect(ADDRESS_COUNTERS + 4 * i, bench.model.counters[i], counter_names[i]);
    end
    reg_sync();
  endtask

  task automatic expect_record(int conn);
    bit [127:0] read_back;
    seq_record_t seen;
    seq_record_t expected;
    table_read(1'b1, conn, read_back);
    seen = read_back;
    expected = bench.model.seq[conn];
    if (seen.stat_sn != expected.stat_sn) begin
      bench.case_miss($sformatf("table: stat_sn of connection %0d is %08h, expected %08h", conn, seen.stat_sn, expected.stat_sn));
    end else if (read_back != 128'(expected)) begin
      bench.case_miss($sformatf("table: connection %0d reads %032h, expected %032h", conn, read_back, 128'(expected)));
    end
  endtask

  task automatic expect_task(int task_index);
    bit [127:0] read_back;
    task_record_t seen;
    task_record_t expected;
    table_read(1'b0, task_index, read_back);
    seen = read_back;
    expected = bench.model.tasks[task_index];
    if (seen.next_datasn != expected.next_datasn) begin
      bench.case_miss($sformatf("table: task %0d has next DataSN %0d, expected %0d", task_index, seen.next_datasn, expected.next_datasn));
    end else if (read_back != 128'(expected)) begin
      bench.case_miss($sformatf("table: task %0d reads %032h, expected %032h", task_index, read_back, 128'(expected)));
    end
  endtask

  // A case that times out leaves the engine in an unknown state, so the
  // next case starts from a reset
  bit engine_dirty = 1;

  task automatic wait_case(int limit = 2000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 16 && waited < limit) begin
      @(negedge clk_core);
      waited++;
      if (bench.drivers_idle() && bench.model.idle() && !bench.registers_busy() && !cpl_valid && !dma_tvalid && !dma_desc_valid) quiet++;
      else quiet = 0;
    end
    if (quiet < 16) begin
      bench.case_miss($sformatf("outputs not complete after %0d cycles: %s", limit, bench.pending_outputs()));
      bench.clear_outputs();
      bench.rx_queue = {};
      bench.rx_current = null;
      bench.cmd_queue = {};
      engine_dirty = 1;
    end
  endtask

  task automatic start(bit header_digest, bit data_digest);
    bench.model.reset();
    bench.clear_outputs();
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
    engine_dirty = 0;
  endtask

  // ==========================================================================
  // Connections and tasks
  // ==========================================================================

  localparam int CASE_CONN = 33;
  localparam bit [31:0] LONG_TASK_LENGTH = 32'h7FFF_FFFF;

  int next_buffer = 20'h5_0000;

  // Tasks opened by commands through the model, found by buffer index
  task automatic open_tasks(int conn, int count, bit write, bit [31:0] length, ref int tasks[$]);
    int first;
    first = next_buffer;
    next_buffer += count;
    for (int i = 0; i < count; i++) bench.issue(conn, 0, !write, write, 20'(first + i), length);
    wait_case();
    for (int i = 0; i < count; i++) begin
      int found;
      found = -1;
      for (int index = 0; index < TASKS; index++) begin
        if (bench.model.task_used[index] && bench.model.tasks[index].buffer_index == 20'(first + i)) found = index;
      end
      if (found < 0) bench.miss($sformatf("bench: no task for buffer index %05h", first + i));
      else tasks.push_back(found);
    end
  endtask

  function automatic int take_task(ref int tasks[$]);
    if (tasks.size() == 0) begin
      bench.miss("bench: out of fresh tasks");
      return 0;
    end
    return tasks.pop_front();
  endfunction

  // Reset, digests, one connection and its tasks
  task automatic setup(bit header_digest, bit data_digest, int read_count, int write_count, bit [31:0] length,
                       ref int read_tasks[$], ref int write_tasks[$]);
    start(header_digest, data_digest);
    bench.open_connection(CASE_CONN, 32'h3300, 32'h0033_0000, 4000);
    read_tasks = {};
    write_tasks = {};
    if (read_count > 0) open_tasks(CASE_CONN, read_count, 0, length, read_tasks);
    if (write_count > 0) open_tasks(CASE_CONN, write_count, 1, length, write_tasks);
  endtask

  // Markers of the connection, with the next burst's byte at which one starts
  task automatic set_marker(int conn, bit enable, int burst_byte);
    seq_record_t record;
    bit [31:0] spacing;
    record = bench.model.seq[conn];
    spacing = 32'd1 << bench.model.spacing_log2;
    record.marker_enable = enable;
    record.marker_phase = 16'((bench.model.stream_seq[conn] + burst_byte) & (spacing - 1));
    bench.table_write(1'b1, conn, record);
    bench.model.seq[conn] = record;
    reg_sync();
  endtask

  function automatic string digest_label();
    return $sformatf("digests %0d/%0d", bench.model.header_digest, bench.model.data_digest);
  endfunction

  // ==========================================================================
  // Data and sense segments past 8 KB
  // ==========================================================================

  localparam int KIND_DATA_IN = 0;
  localparam int KIND_DATA_IN_STATUS = 1;
  localparam int KIND_SENSE = 2;
  localparam int KIND_TEXT = 3;

  // A Data-In without S is followed by a SCSI Response of its task, whose
  // completion must follow the Data-In's whole transfer
  task automatic long_segment(int kind, int length, bit header_digest, bit data_digest);
    int read_tasks[$];
    int write_tasks[$];
    int task_index;
    int beats;
    ixe_pdu pdu;
    string name;

    setup(header_digest, data_digest, kind == KIND_TEXT ? 0 : 1, 0, LONG_TASK_LENGTH, read_tasks, write_tasks);
    task_index = kind == KIND_TEXT ? 0 : take_task(read_tasks);
    case (kind)
      KIND_DATA_IN: begin
        pdu = bench.data_in(task_index, length);
        name = "Data-In";
      end
      KIND_DATA_IN_STATUS: begin
        pdu = bench.data_in(task_index, length, 1);
        name = "Data-In with S";
      end
      KIND_SENSE: begin
        pdu = bench.scsi_response(task_index, length);
        name = "SCSI Response with sense";
      end
      default: begin
        pdu = bench.control_response(CASE_CONN, OPCODE_TEXT_RESPONSE, 0, length);
        name = "Text Response (CONTROL)";
      end
    endcase
    beats = (bench.wire_size(pdu) + 31) / 32;
    bench.begin_case($sformatf("%s, DataSegmentLength %0d, %0d-byte burst of %0d beats, %s", name, length, pdu.bytes.size(), beats, digest_label()));
    bench.send(pdu);
    case (kind)
      KIND_DATA_IN: begin
        bench.send(bench.scsi_response(task_index, 0));
        bench.name_last_completion($sformatf("RESPONSE of the task after its %0d-byte Data-In", length));
      end
      KIND_DATA_IN_STATUS: bench.name_last_completion($sformatf("RESPONSE of the %0d-byte Data-In with S", length));
      KIND_SENSE: bench.name_last_completion($sformatf("RESPONSE with %0d bytes of sense", length));
      default: bench.name_last_completion($sformatf("CONTROL entry of the %0d-byte Text Response", length));
    endcase
    wait_case(beats + 1000);
    if (!engine_dirty) expect_counters();
    bench.end_case();
  endtask

  task automatic run_long_payload();
    int lengths[4] = '{8225, 8256, 20000, 65536};
    foreach (lengths[i]) long_segment(KIND_DATA_IN, lengths[i], 0, 0);
    long_segment(KIND_DATA_IN_STATUS, 20000, 1, 1);
    long_segment(KIND_DATA_IN, 8205, 0, 1);
    long_segment(KIND_SENSE, 9000, 0, 0);
    long_segment(KIND_SENSE, 70000, 0, 0);
    long_segment(KIND_TEXT, 9000, 0, 1);
    long_segment(KIND_TEXT, 9000, 0, 0);
  endtask

  // ==========================================================================
  // Control PDUs with headers past 96 bytes
  // ==========================================================================

  task automatic long_header(string name, bit [5:0] opcode, int ahs_words, int data_length, bit header_digest, bit bad_digest = 0);
    int read_tasks[$];
    int write_tasks[$];
    ixe_pdu pdu;
    string digest_note;
    setup(header_digest, 0, 0, 0, 0, read_tasks, write_tasks);
    if (opcode == OPCODE_NOP_IN) pdu = bench.nop_with_data(CASE_CONN, ahs_words, data_length);
    else pdu = bench.control_response(CASE_CONN, opcode, ahs_words, data_length);
    pdu.bad_header_digest = bad_digest;
    void'(bench.wire_size(pdu));
    digest_note = "";
    if (bad_digest) digest_note = ", wrong header digest";
    bench.begin_case($sformatf("%s, TotalAHSLength %0d (%0d-byte header), %0d data bytes, %s%s", name, ahs_words, pdu.header_length,
                               data_length, digest_label(), digest_note));
    bench.send(pdu);
    if (bad_digest) bench.name_last_completion("HEADER_DIGEST entry");
    else bench.name_last_completion($sformatf("CONTROL entry of the %0d-byte PDU", pdu.padded_end));
    wait_case(400);
    expect_record(CASE_CONN);
    expect_counters();
    bench.end_case();
  endtask

  // A long control header dropped after its header, then a whole control PDU
  // right behind it. The dropped PDU sends only the beats before the one
  // with its last header byte, or before the cut burst's last beat, and an
  // empty beat. Nothing else of it may stay in the payload staging, so the
  // next transfer on dma_ is compared with the next PDU's.

  localparam int OTHER_CONN = 34;

  localparam int DROP_STALE = 0;
  localparam int DROP_DIGEST = 1;
  localparam int DROP_CUT = 2;

  function automatic string opcode_name(bit [5:0] opcode);
    case (opcode)
      OPCODE_NOP_IN: return "NOP-In with data";
      OPCODE_TASK_RESPONSE: return "Task Management Response";
      OPCODE_TEXT_RESPONSE: return "Text Response";
      OPCODE_LOGOUT_RESPONSE: return "Logout Response";
      OPCODE_REJECT: return "Reject";
      default: return $sformatf("opcode %02h", opcode);
    endcase
  endfunction

  task automatic dropped_header(int drop, bit [5:0] opcode, int ahs_words, bit header_digest, int cut_length, bit other,
                                int next_ahs_words);
    int read_tasks[$];
    int write_tasks[$];
    ixe_pdu pdu;
    ixe_pdu next;
    int next_conn;
    string how;

    setup(header_digest, 0, 0, 0, 0, read_tasks, write_tasks);
    bench.open_connection(OTHER_CONN, 32'h3400, 32'h0034_0000, 4000);
    reg_sync();
    if (opcode == OPCODE_NOP_IN) pdu = bench.nop_with_data(CASE_CONN, ahs_words, 16);
    else pdu = bench.control_response(CASE_CONN, opcode, ahs_words, 16);
    void'(bench.wire_size(pdu));
    next_conn = other ? OTHER_CONN : CASE_CONN;
    case (drop)
      DROP_STALE: how = "stale StatSN";
      DROP_DIGEST: how = "wrong header digest";
      default: how = $sformatf("burst cut after %0d bytes", cut_length);
    endcase
    bench.begin_case($sformatf("%s, %0d-byte header, %s, then a Text Response with a %0d-byte header on connection %0d, %s", opcode_name(opcode),
                               pdu.header_length, how, 48 + 4 * next_ahs_words + 4 * header_digest, next_conn, digest_label()));

    @(negedge clk_core);
    case (drop)
      DROP_STALE: begin
        pdu.stat_sn = bench.model.seq[CASE_CONN].stat_sn - 32'd2;
        bench.send(pdu);
        bench.name_last_completion($sformatf("STATSN_STALE entry of the %0d-byte header", pdu.header_length));
      end
      DROP_DIGEST: begin
        pdu.bad_header_digest = 1;
        bench.send(pdu);
        bench.name_last_completion($sformatf("HEADER_DIGEST entry of the %0d-byte header", pdu.header_length));
      end
      default: begin
        bench.send_protocol(pdu, cut_length - pdu.bytes.size());
        bench.name_last_completion($sformatf("PROTOCOL entry of the %0d-byte header cut after %0d bytes", pdu.header_length, cut_length));
      end
    endcase
    next = bench.control_response(next_conn, OPCODE_TEXT_RESPONSE, next_ahs_words, 40);
    bench.send(next);
    bench.name_last_completion("CONTROL entry of the PDU behind the dropped one");
    wait_case(600);
    if (!engine_dirty) begin
      expect_record(CASE_CONN);
      expect_record(OTHER_CONN);
      expect_counters();
    end
    bench.end_case();
  endtask

  task automatic run_long_ahs();
    int words[2] = '{20, 255};
    long_header("opcode 3C", OPCODE_VENDOR, 13, 16, 0);
    long_header("NOP-In with data", OPCODE_NOP_IN, 13, 16, 0);
    long_header("opcode 3C", OPCODE_VENDOR, 12, 16, 1);
    long_header("NOP-In with data", OPCODE_NOP_IN, 12, 16, 1);
    long_header("Task Management Response", OPCODE_TASK_RESPONSE, 40, 0, 0);
    long_header("Text Response", OPCODE_TEXT_RESPONSE, 100, 16, 1);
    long_header("Reject", OPCODE_REJECT, 255, 48, 0);
    long_header("Logout Response", OPCODE_LOGOUT_RESPONSE, 255, 0, 1);
    long_header("Text Response", OPCODE_TEXT_RESPONSE, 255, 16, 1, 1);
    long_header("NOP-In with data", OPCODE_NOP_IN, 30, 16, 1, 1);

    foreach (words[w]) begin
      int header;
      header = 48 + 4 * words[w];
      for (int other = 0; other < 2; other++) begin
        int next_words;
        next_words = (w + other) % 2 == 1 ? 20 : 0;
        dropped_header(DROP_STALE, OPCODE_TEXT_RESPONSE, words[w], 0, 0, other, next_words);
        dropped_header(DROP_STALE, OPCODE_NOP_IN, words[w], 1, 0, other, next_words);
        dropped_header(DROP_DIGEST, OPCODE_VENDOR, words[w], 1, 0, other, next_words);
        dropped_header(DROP_CUT, OPCODE_REJECT, words[w], 0, header - 4, other, next_words);
        dropped_header(DROP_CUT, OPCODE_VENDOR, words[w], 0, words[w] > 100 ? 512 : 96, other, next_words);
      end
    end
  endtask

  // ==========================================================================
  // Header-only PDUs whose header ends on a beat edge, in longer bursts
  // ==========================================================================

  localparam int EDGE_R2T = 0;
  localparam int EDGE_NOP = 1;
  localparam int EDGE_CONTROL = 2;

  function automatic string edge_name(int kind);
    case (kind)
      EDGE_R2T: return "R2T";
      EDGE_NOP: return "NOP-In";
      default: return "Task Management Response";
    endcase
  endfunction

  function automatic ixe_pdu edge_pdu(int kind, int ahs_words, int task_index);
    ixe_pdu pdu;
    case (kind)
      EDGE_R2T: pdu = bench.r2t(task_index);
      EDGE_NOP: pdu = bench.nop_in(CASE_CONN, 1);
      default: pdu = bench.control_response(CASE_CONN, OPCODE_TASK_RESPONSE, ahs_words);
    endcase
    pdu.ahs_words = 8'(ahs_words);
    return pdu;
  endfunction

  task automatic edge_setup(ref int write_tasks[$]);
    int read_tasks[$];
    setup(1, 0, 0, 40, 32'h0010_0000, read_tasks, write_tasks);
    bench.set_spacing(9);
    reg_sync();
  endtask

  // The long burst, then for an R2T its retransmission, which passes only
  // when the task was left as it was
  task automatic edge_case(int kind, int ahs_words, int extra, ref int write_tasks[$]);
    ixe_pdu pdu;
    ixe_pdu again;
    int task_index;
    task_index = kind == EDGE_R2T ? take_task(write_tasks) : 0;
    pdu = edge_pdu(kind, ahs_words, task_index);
    void'(bench.wire_size(pdu));
    bench.begin_case($sformatf("%s, %0d-byte header, burst of %0d + %0d bytes", edge_name(kind), pdu.header_length, pdu.header_length, extra));
    @(negedge clk_core);
    bench.enqueue_burst(bench.long_burst(pdu, extra));
    if (kind == EDGE_R2T) begin
      again = bench.copy_pdu(pdu);
      bench.send(again);
      bench.name_last_completion($sformatf("R2T entry of the retransmission (R2TSN %0d)", again.data_sn));
    end
    wait_case();
    if (engine_dirty) edge_setup(write_tasks);
    else if (kind == EDGE_R2T) expect_task(task_index);
    bench.end_case();
  endtask

  // A header that ends on a beat edge, then a marker alone in the burst's
  // last beat, is a whole PDU, whose entry must come within the bound. The
  // same PDU without the marker goes first. Where that PDU misses the bound,
  // as a control response whose header takes three beats does, the marker
  // case is held to its time instead.
  task automatic edge_whole_case(int kind, int ahs_words, bit marker, inout int reference, ref int write_tasks[$]);
    ixe_pdu pdu;
    int task_index;
    bit [31:0] first_seq;
    int length;
    int latency;
    task_index = kind == EDGE_R2T ? take_task(write_tasks) : 0;
    pdu = edge_pdu(kind, ahs_words, task_index);
    void'(bench.wire_size(pdu));
    if (marker) begin
      set_marker(CASE_CONN, 1, pdu.bytes.size());
      bench.begin_case($sformatf("%s, %0d-byte header, marker alone in the last beat", edge_name(kind), pdu.header_length));
    end else begin
      bench.begin_case($sformatf("%s, %0d-byte header, burst ends with the header", edge_name(kind), pdu.header_length));
    end
    first_seq = bench.model.stream_seq[CASE_CONN];
    bench.latency_checked = 0;
    bench.send_measured(pdu, FROM_HEADER);
    length = int'(bench.model.stream_seq[CASE_CONN] - first_seq);
    if (length != pdu.header_length + (marker ? 8 : 0)) bench.case_miss($sformatf("bench: burst of %0d bytes", length));
    wait_case();
    bench.latency_checked = 1;

    latency = bench.latency_seen.exists(pdu.id) ? bench.latency_seen[pdu.id] : -1;
    bench.case_note($sformatf("completion %0d cycles after the beat with the last header byte", latency));
    if (!marker) begin
      reference = latency;
    end else if (latency > LATENCY_LIMIT && latency > reference) begin
      bench.case_miss($sformatf("cpl_: entry offered %0d cycles after the beat with the last header byte, against %0d without the marker and a bound of %0d",
                                latency, reference, LATENCY_LIMIT));
    end
    if (!engine_dirty && kind == EDGE_R2T) expect_task(task_index);
    if (marker) set_marker(CASE_CONN, 0, 0);
    bench.end_case();
  endtask

  // A data PDU that ends on a beat edge, then full beats of filler and a
  // marker alone in the last beat, has a burst too long for it. Markers are
  // 64 KB apart, so that the one behind the filler is the only one.

  localparam int TAIL_DATA_IN = 0;
  localparam int TAIL_DATA_IN_STATUS = 1;
  localparam int TAIL_SENSE = 2;

  task automatic marker_tail_case(int kind, int beats, int filler_beats, ref int read_tasks[$], input bit bad_digest = 0);
    ixe_pdu pdu;
    ixe_pdu again;
    int task_index;
    int length;
    string name;
    string filler;
    task_index = take_task(read_tasks);
    length = 32 * beats - (48 + 4 * bench.model.header_digest) - 4 * bench.model.data_digest;
    case (kind)
      TAIL_DATA_IN: begin
        pdu = bench.data_in(task_index, length);
        name = "Data-In";
      end
      TAIL_DATA_IN_STATUS: begin
        pdu = bench.data_in(task_index, length, 1);
        name = "Data-In with S";
      end
      default: begin
        pdu = bench.scsi_response(task_index, length);
        name = "SCSI Response with sense";
      end
    endcase
    pdu.bad_data_digest = bad_digest;
    void'(bench.wire_size(pdu));
    filler = $sformatf("%0d full beats", filler_beats);
    if (filler_beats == 1) filler = "one full beat";
    if (bad_digest) name = {name, " with a wrong data digest"};
    bench.begin_case($sformatf("%s, %0d data bytes ending the %0d-byte PDU on a beat edge, then %s and a marker-only beat, %s", name, length,
                               pdu.bytes.size(), filler, digest_label()));
    set_marker(CASE_CONN, 1, pdu.bytes.size() + 32 * filler_beats);
    @(negedge clk_core);
    bench.enqueue_burst(bench.marker_tail_burst(pdu, filler_beats));
    if (kind == TAIL_DATA_IN) begin
      again = bench.copy_pdu(pdu);
      bench.send(again);
    end
    wait_case(beats + 600);
    if (!engine_dirty) begin
      expect_task(task_index);
      expect_record(CASE_CONN);
    end
    set_marker(CASE_CONN, 0, 0);
    bench.end_case();
  endtask

  task automatic run_marker_tail();
    int kinds[3] = '{TAIL_DATA_IN, TAIL_DATA_IN_STATUS, TAIL_SENSE};
    int fillers[3] = '{1, 2, 5};
    int read_tasks[$];
    int write_tasks[$];
    for (int data_digest = 0; data_digest < 2; data_digest++) begin
      setup(1, data_digest, 14, 0, LONG_TASK_LENGTH, read_tasks, write_tasks);
      bench.set_spacing(16);
      reg_sync();
      foreach (kinds[k]) foreach (fillers[f]) marker_tail_case(kinds[k], 4, fillers[f], read_tasks);
      marker_tail_case(TAIL_DATA_IN, 258, 2, read_tasks);
      marker_tail_case(TAIL_SENSE, 130, 1, read_tasks);
      if (data_digest) begin
        marker_tail_case(TAIL_DATA_IN, 4, 1, read_tasks, 1);
        marker_tail_case(TAIL_DATA_IN_STATUS, 4, 2, read_tasks, 1);
      end
      bench.begin_case($sformatf("counters after the marker-tail cases, %s", digest_label()));
      if (!engine_dirty) expect_counters();
      bench.end_case();
    end
  endtask

  task automatic run_edge_header();
    int extras[10] = '{1, 3, 4, 17, 31, 32, 33, 64, 100, 200};
    int few[4] = '{1, 32, 33, 200};
    int header_words[2] = '{3, 11};
    int kinds[3] = '{EDGE_R2T, EDGE_NOP, EDGE_CONTROL};
    int write_tasks[$];
    edge_setup(write_tasks);
    foreach (header_words[h]) begin
      foreach (extras[i]) edge_case(EDGE_R2T, header_words[h], extras[i], write_tasks);
      foreach (few[i]) edge_case(EDGE_NOP, header_words[h], few[i], write_tasks);
      foreach (few[i]) edge_case(EDGE_CONTROL, header_words[h], few[i], write_tasks);
    end
    foreach (header_words[h]) begin
      foreach (kinds[k]) begin
        int reference;
        edge_whole_case(kinds[k], header_words[h], 0, reference, write_tasks);
        edge_whole_case(kinds[k], header_words[h], 1, reference, write_tasks);
      end
    end
    bench.begin_case("connection record and counters after the cases");
    if (!engine_dirty) begin
      expect_record(CASE_CONN);
      expect_counters();
    end
    bench.end_case();
    run_marker_tail();
  endtask

  // ==========================================================================
  // Latency of short PDUs with a marker removed earlier in the burst
  // ==========================================================================

  localparam int MARK_CONTROL = 0;
  localparam int MARK_DATA_IN = 1;
  localparam int MARK_NOP = 2;
  localparam int MARK_RESPONSE = 3;

  // One PDU a marker position, every position from byte 1 to the PDU's end.
  // Each kind reports the positions that miss the bound in one line.
  task automatic marker_sweep(int kind, ref int read_tasks[$]);
    ixe_pdu pdu;
    string name;
    string slow;
    int size;
    int from;
    int worst;
    int late;
    from = FROM_HEADER;
    case (kind)
      MARK_CONTROL: name = "Task Management Response without data";
      MARK_DATA_IN: begin
        name = "Data-In with S and 4 data bytes";
        from = FROM_LAST_BYTE;
      end
      MARK_NOP: name = "NOP-In with status";
      default: name = "SCSI Response without sense";
    endcase
    bench.begin_case($sformatf("%s, marker in the burst, %s", name, digest_label()));
    slow = "";
    worst = -1;
    late = 0;
    size = 1;
    for (int position = 1; position <= size; position++) begin
      case (kind)
        MARK_CONTROL: pdu = bench.control_response(CASE_CONN, OPCODE_TASK_RESPONSE, 0);
        MARK_DATA_IN: pdu = bench.data_in(take_task(read_tasks), 4, 1);
        MARK_NOP: pdu = bench.nop_in(CASE_CONN, 1);
        default: pdu = bench.scsi_response(take_task(read_tasks), 0);
      endcase
      size = bench.wire_size(pdu);
      set_marker(CASE_CONN, 1, position);
      bench.latency_checked = 0;
      bench.send_measured(pdu, from);
      wait_case();
      bench.latency_checked = 1;
      if (engine_dirty) begin
        bench.end_case();
        return;
      end
      if (bench.end_cycle[pdu.id] - bench.first_beat_cycle[pdu.id] != 1) bench.case_miss($sformatf("bench: marker at byte %0d does not give two beats", position));
      if (!bench.latency_seen.exists(pdu.id)) begin
        bench.case_miss($sformatf("bench: no latency for the marker at byte %0d", position));
      end else begin
        if (bench.latency_seen[pdu.id] > worst) worst = bench.latency_seen[pdu.id];
        if (bench.latency_seen[pdu.id] > LATENCY_LIMIT) begin
          late++;
          slow = {slow, $sformatf(" %0d:%0d", position, bench.latency_seen[pdu.id])};
        end
      end
    end
    bench.case_note($sformatf("marker at bytes 1 to %0d, worst completion %0d cycles after the beat with the %s", size, worst, bench.start_name(from)));
    if (late > 0) begin
      bench.case_miss($sformatf("cpl_: %0d of %0d marker positions exceed %0d cycles from the beat with the %s (byte:cycles)%s", late, size,
                                LATENCY_LIMIT, bench.start_name(from), slow));
    end
    bench.end_case();
  endtask

  task automatic run_marker_latency();
    int kinds[4] = '{MARK_CONTROL, MARK_DATA_IN, MARK_NOP, MARK_RESPONSE};
    int read_tasks[$];
    int write_tasks[$];
    foreach (kinds[i]) begin
      setup(1, 0, kinds[i] == MARK_DATA_IN || kinds[i] == MARK_RESPONSE ? 60 : 0, 0, 32'h0010_0000, read_tasks, write_tasks);
      bench.set_spacing(9);
      reg_sync();
      marker_sweep(kinds[i], read_tasks);
    end
  endtask

  // ==========================================================================
  // Latency of header-only PDUs
  // ==========================================================================

  // A 64-byte header, then g cycles without rx_tvalid, then a beat with a
  // marker alone. The end of the PDU is known only at that beat, so only the
  // case without a gap is held to the bound.
  task automatic gap_case(int kind, int gap, ref int read_tasks[$]);
    ixe_pdu pdu;
    string name;
    bit [31:0] first_seq;
    int length;
    int from_header;
    int from_last;
    case (kind)
      MARK_NOP: begin
        pdu = bench.nop_in(CASE_CONN, 1);
        name = "NOP-In with status";
      end
      MARK_RESPONSE: begin
        pdu = bench.scsi_response(take_task(read_tasks), 0);
        name = "SCSI Response without sense";
      end
      default: begin
        pdu = bench.control_response(CASE_CONN, OPCODE_TASK_RESPONSE, 0);
        name = "Task Management Response without data";
      end
    endcase
    pdu.ahs_words = 8'd3;
    void'(bench.wire_size(pdu));
    set_marker(CASE_CONN, 1, pdu.bytes.size());
    bench.begin_case($sformatf("%s, %0d-byte header, %0d-cycle gap before the marker-only last beat, %s", name, pdu.header_length, gap,
                               digest_label()));
    first_seq = bench.model.stream_seq[CASE_CONN];
    @(negedge clk_core);
    bench.latency_checked = gap == 0;
    bench.send_measured(pdu, FROM_HEADER);
    if (gap > 0) bench.pause_last_beat(gap);
    length = int'(bench.model.stream_seq[CASE_CONN] - first_seq);
    if (length != pdu.bytes.size() + 8) bench.case_miss($sformatf("bench: burst of %0d bytes", length));
    wait_case();
    bench.latency_checked = 1;

    from_header = bench.latency_seen.exists(pdu.id) ? bench.latency_seen[pdu.id] : -1;
    from_last = -1;
    if (from_header >= 0 && bench.last_beat_cycle.exists(pdu.id)) from_last = from_header + bench.header_cycle[pdu.id] - bench.last_beat_cycle[pdu.id];
    if (bench.last_beat_cycle.exists(pdu.id) && bench.last_beat_cycle[pdu.id] - bench.header_cycle[pdu.id] != gap + 1) begin
      bench.case_miss($sformatf("bench: last beat taken %0d cycles after the header beat", bench.last_beat_cycle[pdu.id] - bench.header_cycle[pdu.id]));
    end
    bench.case_note($sformatf("completion %0d cycles after the beat with the last header byte, %0d after the last beat", from_header, from_last));
    set_marker(CASE_CONN, 0, 0);
    bench.end_case();
  endtask

  // Header-only control responses, headers of 48 to 1,068 bytes. Only
  // headers of up to two beats are held to the bound.
  task automatic control_latency_case(int header_length, output int latency);
    ixe_pdu pdu;
    int words;
    words = (header_length - 48 - 4 * bench.model.header_digest) / 4;
    pdu = bench.control_response(CASE_CONN, OPCODE_TASK_RESPONSE, words);
    void'(bench.wire_size(pdu));
    bench.begin_case($sformatf("Task Management Response without data, TotalAHSLength %0d (%0d-byte header), %s", words, pdu.header_length,
                               digest_label()));
    if (pdu.header_length != header_length) bench.case_miss($sformatf("bench: header of %0d bytes", pdu.header_length));
    @(negedge clk_core);
    bench.latency_checked = header_length <= 64;
    bench.send_measured(pdu, FROM_HEADER);
    wait_case(header_length + 600);
    bench.latency_checked = 1;
    latency = bench.latency_seen.exists(pdu.id) ? bench.latency_seen[pdu.id] : -1;
    bench.case_note($sformatf("completion %0d cycles after the beat with the last header byte", latency));
    bench.end_case();
  endtask

  task automatic run_header_latency();
    int kinds[3] = '{MARK_NOP, MARK_RESPONSE, MARK_CONTROL};
    int gaps[6] = '{0, 1, 2, 4, 8, 16};
    int headers[10] = '{48, 52, 64, 68, 96, 100, 128, 132, 208, 1068};
    int latency[10][2];
    int read_tasks[$];
    int write_tasks[$];
    string line;

    setup(1, 0, 8, 0, 32'h0010_0000, read_tasks, write_tasks);
    bench.set_spacing(9);
    reg_sync();
    foreach (kinds[k]) foreach (gaps[g]) gap_case(kinds[k], gaps[g], read_tasks);

    for (int digests = 0; digests < 2; digests++) begin
      setup(digests, digests, 0, 0, 0, read_tasks, write_tasks);
      foreach (headers[h]) begin
        latency[h][digests] = -1;
        if (headers[h] >= 48 + 4 * digests) control_latency_case(headers[h], latency[h][digests]);
      end
    end

    // Table of the control response latencies
    $display("control response latency, cycles from the beat with the last header byte");
    $display("  header bytes  digests 0/0  digests 1/1");
    foreach (headers[h]) begin
      line = $sformatf("  %12d", headers[h]);
      for (int digests = 0; digests < 2; digests++) begin
        if (latency[h][digests] < 0) line = {line, "            -"};
        else line = {line, $sformatf("  %11d", latency[h][digests])};
      end
      $display("%s", line);
    end
    bench.begin_case("counters after the latency cases");
    if (!engine_dirty) expect_counters();
    bench.end_case();
  endtask

  // ==========================================================================
  // Cut control and NOP-In bursts, then whole control PDUs
  // ==========================================================================

  localparam int CUT_CONTROL = 0;
  localparam int CUT_TEXT = 1;
  localparam int CUT_LONG = 2;
  localparam int CUT_NOP = 3;
  localparam int CUT_PING = 4;

  function automatic ixe_pdu cut_pdu(int kind, output string name);
    case (kind)
      CUT_CONTROL: begin
        name = "Task Management Response without data";
        return bench.control_response(CASE_CONN, OPCODE_TASK_RESPONSE, 0);
      end
      CUT_TEXT: begin
        name = "Text Response with 24 data bytes";
        return bench.control_response(CASE_CONN, OPCODE_TEXT_RESPONSE, 0, 24);
      end
      CUT_LONG: begin
        name = "Reject with TotalAHSLength 20";
        return bench.control_response(CASE_CONN, OPCODE_REJECT, 20, 16);
      end
      CUT_NOP: begin
        name = "NOP-In with status";
        return bench.nop_in(CASE_CONN, 1);
      end
      default: begin
        name = "unsolicited NOP-In";
        return bench.nop_ping(CASE_CONN, 0);
      end
    endcase
  endfunction

  // Three whole control PDUs follow the cut burst at once, in the order that
  // rotation gives: a header-only one, one with data and one with a header
  // past 96 bytes. They go on the cut PDU's connection or another. With
  // ahead set, a whole Text Response on the cut PDU's connection is still in
  // the parser when the cut burst comes. A second cut burst, where given,
  // follows the first at once.
  task automatic cut_case(int kind, int cut_length, bit header_digest, bit other, int rotation, bit ahead, int second_kind = -1,
                          int second_length = 0);
    int read_tasks[$];
    int write_tasks[$];
    ixe_pdu pdu;
    ixe_pdu second;
    int next_conn;
    string name;
    string second_name;

    setup(header_digest, 0, 0, 0, 0, read_tasks, write_tasks);
    bench.open_connection(OTHER_CONN, 32'h3400, 32'h0034_0000, 4000);
    reg_sync();
    pdu = cut_pdu(kind, name);
    void'(bench.wire_size(pdu));
    name = $sformatf("%s cut after %0d of %0d bytes, a %0d-beat burst", name, cut_length, pdu.bytes.size(), (cut_length + 31) / 32);
    if (ahead) name = {"Text Response, then ", name};
    if (second_kind >= 0) begin
      second = cut_pdu(second_kind, second_name);
      void'(bench.wire_size(second));
      name = $sformatf("%s, then a second cut burst (%s, %0d of %0d bytes)", name, second_name, second_length, second.bytes.size());
    end
    next_conn = other ? OTHER_CONN : CASE_CONN;
    bench.begin_case($sformatf("%s, then three control PDUs (order %0d) on connection %0d, %s", name, rotation, next_conn, digest_label()));

    @(negedge clk_core);
    if (ahead) begin
      bench.send(bench.control_response(CASE_CONN, OPCODE_TEXT_RESPONSE, 0, 40));
      bench.name_last_completion("CONTROL entry of the Text Response ahead of the cut burst");
    end
    bench.send_protocol(pdu, cut_length - pdu.bytes.size());
    bench.name_last_completion($sformatf("PROTOCOL entry of the burst cut after %0d bytes", cut_length));
    if (second_kind >= 0) begin
      bench.send_protocol(second, second_length - second.bytes.size());
      bench.name_last_completion($sformatf("PROTOCOL entry of the second burst, cut after %0d bytes", second_length));
    end
    for (int i = 0; i < 3; i++) begin
      case ((i + rotation) % 3)
        0: begin
          bench.send(bench.control_response(next_conn, OPCODE_TASK_RESPONSE, 0));
          bench.name_last_completion("CONTROL entry of the header-only Task Management Response behind the cut burst");
        end
        1: begin
          bench.send(bench.control_response(next_conn, OPCODE_TEXT_RESPONSE, 0, 40));
          bench.name_last_completion("CONTROL entry of the Text Response with 40 data bytes behind the cut burst");
        end
        default: begin
          bench.send(bench.control_response(next_conn, OPCODE_REJECT, 20, 16));
          bench.name_last_completion("CONTROL entry of the Reject with a long header behind the cut burst");
        end
      endcase
    end
    wait_case(800);
    if (!engine_dirty) begin
      expect_record(CASE_CONN);
      expect_record(OTHER_CONN);
      expect_counters();
    end
    bench.end_case();
  endtask

  task automatic run_cut_control();
    int kinds[18] = '{CUT_CONTROL, CUT_CONTROL, CUT_CONTROL, CUT_CONTROL, CUT_CONTROL, CUT_TEXT, CUT_TEXT, CUT_LONG, CUT_LONG, CUT_LONG,
                      CUT_LONG, CUT_NOP, CUT_NOP, CUT_NOP, CUT_NOP, CUT_NOP, CUT_PING, CUT_PING};
    int cuts[18] = '{1, 19, 20, 31, 32, 20, 32, 20, 32, 33, 64, 20, 32, 40, 47, 50, 20, 40};
    bit digests[18] = '{0, 0, 0, 0, 0, 0, 1, 0, 1, 0, 1, 0, 0, 0, 0, 1, 0, 1};
    for (int ahead = 0; ahead < 2; ahead++) begin
      for (int other = 0; other < 2; other++) begin
        foreach (kinds[i]) cut_case(kinds[i], cuts[i], digests[i], other, (i + ahead + other) % 3, ahead);
      end
    end

    // Two cut bursts back to back
    for (int other = 0; other < 2; other++) begin
      cut_case(CUT_CONTROL, 20, 0, other, 0, 0, CUT_NOP, 20);
      cut_case(CUT_CONTROL, 1, 1, other, 1, 0, CUT_PING, 40);
      cut_case(CUT_LONG, 32, 0, other, 2, 1, CUT_CONTROL, 31);
      cut_case(CUT_NOP, 47, 0, other, 0, 1, CUT_TEXT, 32);
    end
  endtask

  // ==========================================================================
  // Control PDUs back to back
  // ==========================================================================

  localparam int STREAM_PDUS = 150;

  task automatic control_stream(int data_length);
    int window;
    real interval;
    string stalls;
    start(0, 0);
    for (int conn = 0; conn < 3; conn++) bench.open_connection(conn, 32'h0100_0000 * conn + 32'd5, 32'h0000_2000 * conn + 32'd9, 256);
    reg_sync();
    bench.begin_case($sformatf("%0d Task Management Responses of %0d bytes back to back on three connections", STREAM_PDUS, 48 + data_length));

    // Every burst queued at once, so that rx_tvalid stays high
    @(negedge clk_core);
    bench.rx_first_cycle = -1;
    bench.rx_last_cycle = -1;
    bench.rx_measured_bursts = 0;
    bench.rx_measured_bytes = 0;
    bench.rx_stall_cycles = 0;
    bench.rx_stall_first = {};
    rx_gap_cycles = 0;
    bench.rx_measure = 1;
    for (int i = 0; i < STREAM_PDUS; i++) bench.send(bench.control_response(i % 3, OPCODE_TASK_RESPONSE, 0, data_length));
    wait_case(4000);
    bench.rx_measure = 0;

    window = bench.rx_last_cycle - bench.rx_first_cycle + 1;
    interval = bench.rx_measured_bursts > 0 ? real'(window) / bench.rx_measured_bursts : 0.0;
    stalls = "";
    foreach (bench.rx_stall_first[i]) stalls = {stalls, $sformatf(" %0d", bench.rx_stall_first[i] - bench.rx_first_cycle)};
    bench.case_note($sformatf("%0d PDUs in %0d cycles, %0.2f cycles a PDU, rx_tready low for %0d cycles", bench.rx_measured_bursts, window,
                              interval, bench.rx_stall_cycles));
    if (rx_gap_cycles > 0) bench.case_miss($sformatf("bench: rx_tvalid low for %0d cycles inside the stream", rx_gap_cycles));
    if (bench.rx_measured_bursts != STREAM_PDUS) bench.case_miss($sformatf("bench: %0d bursts taken, expected %0d", bench.rx_measured_bursts, STREAM_PDUS));
    if (bench.rx_stall_cycles > 0 || window > 2 * STREAM_PDUS) begin
      bench.case_miss($sformatf("rx_: rx_tready low for %0d of %0d cycles (the first in stream cycles%s), %0.2f cycles a PDU, expected 2.00",
                                bench.rx_stall_cycles, window, stalls, interval));
    end
    if (!engine_dirty) begin
      for (int conn = 0; conn < 3; conn++) expect_record(conn);
      expect_counters();
    end
    bench.end_case();
  endtask

  task automatic run_control_rate();
    control_stream(0);
    control_stream(16);
  endtask

  // ==========================================================================
  // Pauses behind a marker beat
  // ==========================================================================

  // Reset, digests 1/0, spacing 512, connection B, and read tasks on A and B
  task automatic pause_setup(int a_count, int b_count, ref int a_tasks[$], ref int b_tasks[$]);
    int write_tasks[$];
    setup(1, 0, a_count, 0, 32'h0010_0000, a_tasks, write_tasks);
    bench.open_connection(OTHER_CONN, 32'h3400, 32'h0034_0000, 4000);
    bench.set_spacing(9);
    reg_sync();
    b_tasks = {};
    if (b_count > 0) open_tasks(OTHER_CONN, b_count, 0, 32'h0010_0000, b_tasks);
  endtask

  function automatic string pause_name(int pause_after);
    if (pause_after < 0) return "no pause";
    return $sformatf("rx_tvalid low after beat %0d", pause_after);
  endfunction

  // Two-beat burst on connection A with a marker in beat 0 and rx_tvalid low
  // for some cycles between the beats. Without a pause it is the reference.
  task automatic pause_pair_case(int kind, int pause, ref int a_tasks[$]);
    int positions[6] = '{1, 2, 9, 16, 24, 31};
    ixe_pdu pdu;
    int ids[$];
    string labels[$];
    string name;
    string gap;
    string slow;
    int from;
    int worst;
    int late;
    int spread;

    from = FROM_HEADER;
    name = "Task Management Response without data";
    if (kind == MARK_DATA_IN) begin
      from = FROM_LAST_BYTE;
      name = "Data-In with S and 4 data bytes";
    end
    gap = "beats back to back";
    if (pause > 0) gap = $sformatf("a %0d-cycle pause on rx_tvalid before beat 1", pause);
    bench.begin_case($sformatf("%s, marker in beat 0, %s, %s", name, gap, digest_label()));
    foreach (positions[i]) begin
      if (kind == MARK_DATA_IN) pdu = bench.data_in(take_task(a_tasks), 4, 1);
      else pdu = bench.control_response(CASE_CONN, OPCODE_TASK_RESPONSE, 0);
      void'(bench.wire_size(pdu));
      set_marker(CASE_CONN, 1, positions[i]);
      bench.latency_checked = 0;
      bench.send_measured(pdu, from);
      if (pause > 0) bench.pause_last_beat(pause);
      wait_case();
      bench.latency_checked = 1;
      if (engine_dirty) break;

      spread = bench.end_cycle[pdu.id] - bench.first_beat_cycle[pdu.id];
      if (spread != pause + 1) begin
        bench.case_miss($sformatf("rx_: marker at byte %0d, beat 1 taken %0d cycles after beat 0, expected %0d", positions[i], spread, pause + 1));
      end
      ids.push_back(pdu.id);
      labels.push_back($sformatf("%0d", positions[i]));
    end

    slow = bench.late_latencies(ids, labels, worst, late);
    bench.case_note($sformatf("marker at %0d positions from byte 1 to 31, worst completion %0d cycles after the beat with the %s", ids.size(), worst,
                              bench.start_name(from)));
    if (late > 0) begin
      bench.case_miss($sformatf("cpl_: %0d of %0d marker positions exceed %0d cycles from the beat with the %s (byte:cycles)%s", late, ids.size(),
                                LATENCY_LIMIT, bench.start_name(from), slow));
    end
    if (!engine_dirty) set_marker(CASE_CONN, 0, 0);
    bench.end_case();
  endtask

  // Connection A's 160-byte control response (100 data bytes, marker at
  // marker_byte), rx_tvalid low for one cycle after one of its beats, then
  // count PDUs on connection B with rx_tvalid high throughout. Four PDUs are
  // header-only control responses, twelve alternate them with Data-Ins.
  task automatic pause_stream_case(int marker_byte, int pause_after, int count, ref int b_tasks[$]);
    ixe_pdu lead;
    ixe_pdu pdu;
    int ids[$];
    string labels[$];
    string slow;
    int refused;
    int worst;
    int late;
    int lead_latency;
    int span;
    int expected_span;

    lead = bench.control_response(CASE_CONN, OPCODE_TASK_RESPONSE, 0, 100);
    set_marker(CASE_CONN, 1, marker_byte);
    bench.begin_case($sformatf("160-byte control response on connection %0d with a marker at byte %0d, %s, then %0d PDUs on connection %0d, %s",
                               CASE_CONN, marker_byte, pause_name(pause_after), count, OTHER_CONN, digest_label()));

    @(negedge clk_core);
    refused = rx_refused_cycles;
    bench.latency_checked = 0;
    bench.send_measured(lead, FROM_LAST_BYTE);
    bench.name_last_completion($sformatf("CONTROL entry of the 160-byte burst on connection %0d", CASE_CONN));
    if (bench.rx_queue.size() != 5) bench.case_miss($sformatf("bench: burst of %0d beats, expected 5", bench.rx_queue.size()));
    for (int i = 0; i < count; i++) begin
      if (count > 4 && i % 2 == 1) begin
        pdu = bench.data_in(take_task(b_tasks), 4, 1);
        bench.send_measured(pdu, FROM_LAST_BYTE);
        bench.name_last_completion($sformatf("RESPONSE of Data-In %0d on connection %0d", i, OTHER_CONN));
      end else begin
        pdu = bench.control_response(OTHER_CONN, OPCODE_TASK_RESPONSE, 0);
        bench.send_measured(pdu, FROM_HEADER);
        bench.name_last_completion($sformatf("CONTROL entry of PDU %0d on connection %0d", i, OTHER_CONN));
      end
      ids.push_back(pdu.id);
      labels.push_back($sformatf("%0d", i));
    end
    if (pause_after >= 0) bench.pause_beat(pause_after + 1, 1);
    wait_case();
    bench.latency_checked = 1;
    if (engine_dirty) begin
      bench.end_case();
      return;
    end

    // Beats one a cycle apart from the pause
    if (rx_refused_cycles != refused) bench.case_miss($sformatf("rx_: rx_tready low for %0d cycles with a beat offered", rx_refused_cycles - refused));
    span = bench.last_beat_cycle[ids[ids.size() - 1]] - bench.first_beat_cycle[lead.id] + 1;
    expected_span = 5 + 2 * count + (pause_after >= 0 ? 1 : 0);
    if (span != expected_span) bench.case_miss($sformatf("rx_: %0d beats taken over %0d cycles, expected %0d", 5 + 2 * count, span, expected_span));

    lead_latency = bench.latency_seen.exists(lead.id) ? bench.latency_seen[lead.id] : -1;
    if (lead_latency > LATENCY_LIMIT) begin
      bench.case_miss($sformatf("cpl_: CONTROL entry of the burst on connection %0d offered %0d cycles after the beat with its last byte, more than %0d",
                                CASE_CONN, lead_latency, LATENCY_LIMIT));
    end
    slow = bench.late_latencies(ids, labels, worst, late);
    bench.case_note($sformatf("connection %0d completes %0d cycles after its last byte, connection %0d at worst %0d cycles after its own count",
                              CASE_CONN, lead_latency, OTHER_CONN, worst));
    if (late > 0) begin
      bench.case_miss($sformatf("cpl_: %0d of %0d PDUs on connection %0d exceed %0d cycles from their own count (PDU:cycles)%s", late, count,
                                OTHER_CONN, LATENCY_LIMIT, slow));
    end
    set_marker(CASE_CONN, 0, 0);
    bench.end_case();
  endtask

  // The burst of the stream cases, then at once a header-only status PDU on
  // connection B and a command on B that cmd_ takes in cycle 3 of that PDU.
  // The command decides in cycle 7 or later, after the retire in cycle 6,
  // so its txf_ entry must carry the new ExpStatSN. Behind a SCSI Response
  // it must also take the task index that the response freed, which is the
  // lowest free index from cycle 7 on.
  task automatic pause_retire_case(int pause_after, bit response, ref int b_tasks[$]);
    ixe_pdu lead;
    ixe_pdu pdu;
    bit [127:0] command;
    string name;
    int freed;
    int header;
    int waited;
    int taken;

    lead = bench.control_response(CASE_CONN, OPCODE_TASK_RESPONSE, 0, 100);
    freed = -1;
    if (response) begin
      freed = b_tasks[0];
      pdu = bench.scsi_response(freed, 0);
      name = $sformatf("SCSI Response of task %0d", freed);
    end else begin
      pdu = bench.nop_in(OTHER_CONN, 1);
      name = "NOP-In with status";
    end
    command = bench.make_command(OTHER_CONN, 0, 1, 0, 20'(next_buffer), 32'h0000_1000);
    next_buffer++;
    set_marker(CASE_CONN, 1, 10);
    bench.begin_case($sformatf("160-byte burst on connection %0d, %s, then a %s on connection %0d and a command taken in its cycle 3, %s",
                               CASE_CONN, pause_name(pause_after), name, OTHER_CONN, digest_label()));

    @(negedge clk_core);
    bench.latency_checked = 0;
    bench.send_measured(lead, FROM_LAST_BYTE);
    bench.send_measured(pdu, FROM_HEADER);
    bench.name_last_completion($sformatf("entry of the %s on connection %0d", name, OTHER_CONN));
    if (pause_after >= 0) bench.pause_beat(pause_after + 1, 1);

    // Command offered in cycle 2, so that cmd_ takes it in cycle 3
    header = -1;
    waited = 0;
    while (!bench.header_cycle.exists(pdu.id) && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    if (bench.header_cycle.exists(pdu.id)) begin
      header = bench.header_cycle[pdu.id];
      while (cycle < header + 2) @(negedge clk_core);
      bench.cmd_queue.push_back(command);
    end else begin
      bench.case_miss($sformatf("rx_: header of the %s not taken in 200 cycles", name));
    end
    wait_case();
    bench.latency_checked = 1;
    if (engine_dirty || header < 0) begin
      bench.end_case();
      return;
    end

    taken = command_taken_cycle - header;
    if (taken != 3) bench.case_miss($sformatf("bench: command taken in cycle %0d of the %s, expected 3", taken, name));
    bench.case_note($sformatf("txf_ ExpStatSN %08h with StatSN %08h retired, task index %0d", last_txf_entry[95:64], pdu.stat_sn,
                              last_txf_entry[10:0]));
    if (last_txf_entry[95:64] != pdu.stat_sn + 32'd1) begin
      bench.case_miss($sformatf("txf_: command decided after the retire in cycle 6 carries ExpStatSN %08h, expected %08h", last_txf_entry[95:64],
                                pdu.stat_sn + 32'd1));
    end
    if (response && last_txf_entry[10:0] != 11'(freed)) begin
      bench.case_miss($sformatf("txf_: command decided after the free in cycle 7 takes task index %0d, expected the freed index %0d",
                                last_txf_entry[10:0], freed));
    end
    set_marker(CASE_CONN, 0, 0);
    bench.end_case();
  endtask

  // A Data-In whose data ends in the beat after its header's still completes
  // within 11 cycles of its last header byte, so these cases are counted
  // from that beat, which holds the count from the last byte as well

  // Worst of both counts for one case
  function automatic string split_note(int ids[$], int worst);
    int from_last;
    int latency;
    from_last = -1;
    foreach (ids[i]) begin
      if (bench.latency_seen.exists(ids[i])) begin
        latency = bench.latency_seen[ids[i]] - (bench.end_cycle[ids[i]] - bench.header_cycle[ids[i]]);
        if (latency > from_last) from_last = latency;
      end
    end
    return $sformatf("worst completion %0d cycles after the beat with the last header byte, %0d after the beat with the last byte", worst, from_last);
  endfunction

  // Data-In with S and 6 data bytes on connection A, whose last header byte
  // is in beat 1 and last data byte in beat 2. The marker takes each byte
  // from 1 to 59 of the burst.
  task automatic split_data_sweep(ref int a_tasks[$]);
    ixe_pdu pdu;
    int ids[$];
    string labels[$];
    string slow;
    int size;
    int worst;
    int late;

    bench.begin_case($sformatf("Data-In with S and 6 data bytes, marker in the burst, last header byte in beat 1 and last byte in beat 2, %s",
                               digest_label()));
    size = 1;
    for (int position = 1; position <= size; position++) begin
      pdu = bench.data_in(take_task(a_tasks), 6, 1);
      size = bench.wire_size(pdu) - 1;
      set_marker(CASE_CONN, 1, position);
      bench.latency_checked = 0;
      bench.send_measured(pdu, FROM_HEADER);
      wait_case();
      bench.latency_checked = 1;
      if (engine_dirty) break;

      if (bench.header_cycle[pdu.id] - bench.first_beat_cycle[pdu.id] != 1 || bench.end_cycle[pdu.id] - bench.header_cycle[pdu.id] != 1) begin
        bench.case_miss($sformatf("bench: marker at byte %0d does not put the last header byte in beat 1 and the last byte in beat 2", position));
      end
      ids.push_back(pdu.id);
      labels.push_back($sformatf("%0d", position));
    end

    slow = bench.late_latencies(ids, labels, worst, late);
    bench.case_note($sformatf("marker at bytes 1 to %0d, %s", size, split_note(ids, worst)));
    if (late > 0) begin
      bench.case_miss($sformatf("cpl_: %0d of %0d marker positions exceed %0d cycles from the beat with the last header byte (byte:cycles)%s", late,
                                ids.size(), LATENCY_LIMIT, slow));
    end
    if (!engine_dirty) set_marker(CASE_CONN, 0, 0);
    bench.end_case();
  endtask

  // The same Data-In without a marker, in two beats, and with 16 data bytes,
  // whose data ends in the beat after the header's
  task automatic split_data_reference(ref int a_tasks[$]);
    int lengths[2] = '{6, 16};
    int spreads[2] = '{0, 1};
    ixe_pdu pdu;
    int ids[$];
    string labels[$];
    string slow;
    int worst;
    int late;

    bench.begin_case($sformatf("Data-In with S and 6 or 16 data bytes without a marker, %s", digest_label()));
    foreach (lengths[i]) begin
      pdu = bench.data_in(take_task(a_tasks), lengths[i], 1);
      bench.latency_checked = 0;
      bench.send_measured(pdu, FROM_HEADER);
      wait_case();
      bench.latency_checked = 1;
      if (engine_dirty) break;

      if (bench.end_cycle[pdu.id] - bench.header_cycle[pdu.id] != spreads[i]) begin
        bench.case_miss($sformatf("bench: %0d data bytes end %0d beats after the header", lengths[i],
                                  bench.end_cycle[pdu.id] - bench.header_cycle[pdu.id]));
      end
      ids.push_back(pdu.id);
      labels.push_back($sformatf("%0d", lengths[i]));
    end

    slow = bench.late_latencies(ids, labels, worst, late);
    bench.case_note(split_note(ids, worst));
    if (late > 0) begin
      bench.case_miss($sformatf("cpl_: %0d of %0d data lengths exceed %0d cycles from the beat with the last header byte (bytes:cycles)%s", late,
                                ids.size(), LATENCY_LIMIT, slow));
    end
    bench.end_case();
  endtask

  // Connection A's burst holds two or three markers 512 bytes apart, the
  // first at one of the bytes in positions, and count PDUs on connection B
  // follow with rx_tvalid high throughout. Each position adds 12 data bytes,
  // so that the burst's end moves across its last beat.
  task automatic marker_burst_case(int kind, int markers, int count, ref int a_tasks[$], ref int b_tasks[$]);
    int positions[6] = '{1, 9, 20, 31, 73, 148};
    ixe_pdu lead;
    ixe_pdu pdu;
    int lead_ids[$];
    string lead_labels[$];
    int ids[$];
    string labels[$];
    string name;
    string slow;
    bit [31:0] first_seq;
    bit [31:0] final_seq;
    int base_length;
    int data_length;
    int found;
    int first_marker;
    int beats;
    int refused;
    int span;
    int lead_worst;
    int worst;
    int late;

    base_length = markers == 2 ? 720 : 1200;
    name = $sformatf("Data-In with S and %0d to %0d data bytes", base_length, base_length + 12 * ($size(positions) - 1));
    if (kind == MARK_CONTROL) name = $sformatf("Text Response with %0d to %0d data bytes", base_length, base_length + 12 * ($size(positions) - 1));
    bench.begin_case($sformatf("%s on connection %0d with %0d markers, then %0d PDUs on connection %0d back to back, %s", name, CASE_CONN,
                               markers, count, OTHER_CONN, digest_label()));

    foreach (positions[i]) begin
      data_length = base_length + 12 * i;
      if (kind == MARK_DATA_IN) lead = bench.data_in(take_task(a_tasks), data_length, 1);
      else lead = bench.control_response(CASE_CONN, OPCODE_TEXT_RESPONSE, 0, data_length);
      set_marker(CASE_CONN, 1, positions[i]);

      @(negedge clk_core);
      refused = rx_refused_cycles;
      first_seq = bench.model.stream_seq[CASE_CONN];
      bench.latency_checked = 0;
      bench.send_measured(lead, FROM_LAST_BYTE);
      bench.name_last_completion($sformatf("entry of the burst on connection %0d with a marker at byte %0d", CASE_CONN, positions[i]));
      final_seq = bench.model.stream_seq[CASE_CONN];
      for (int k = 0; k < count; k++) begin
        if (count > 4 && k % 2 == 1) begin
          pdu = bench.data_in(take_task(b_tasks), 4, 1);
          bench.send_measured(pdu, FROM_LAST_BYTE);
          bench.name_last_completion($sformatf("RESPONSE of Data-In %0d on connection %0d", k, OTHER_CONN));
        end else begin
          pdu = bench.control_response(OTHER_CONN, OPCODE_TASK_RESPONSE, 0);
          bench.send_measured(pdu, FROM_HEADER);
          bench.name_last_completion($sformatf("CONTROL entry of PDU %0d on connection %0d", k, OTHER_CONN));
        end
        ids.push_back(pdu.id);
        labels.push_back($sformatf("%0d/%0d", positions[i], k));
      end
      beats = bench.rx_queue.size();
      wait_case();
      bench.latency_checked = 1;
      if (engine_dirty) break;

      // Markers where the case puts them
      found = 0;
      first_marker = -1;
      for (bit [31:0] position = first_seq; position != final_seq; position++) begin
        if (bench.model.is_marker(CASE_CONN, position)) begin
          found++;
          if (first_marker < 0) first_marker = int'(position - first_seq);
        end
      end
      if (found != markers || first_marker != positions[i]) begin
        bench.case_miss($sformatf("bench: %0d-byte burst holds %0d markers from byte %0d, expected %0d from byte %0d", final_seq - first_seq, found,
                                  first_marker, markers, positions[i]));
      end

      // Beats one a cycle
      if (rx_refused_cycles != refused) begin
        bench.case_miss($sformatf("rx_: marker at byte %0d, rx_tready low for %0d cycles with a beat offered", positions[i], rx_refused_cycles - refused));
      end
      span = bench.last_beat_cycle[pdu.id] - bench.first_beat_cycle[lead.id] + 1;
      if (span != beats) bench.case_miss($sformatf("rx_: marker at byte %0d, %0d beats taken over %0d cycles", positions[i], beats, span));

      lead_ids.push_back(lead.id);
      lead_labels.push_back($sformatf("%0d", positions[i]));
    end

    // Worst of each connection
    slow = bench.late_latencies(lead_ids, lead_labels, lead_worst, late);
    if (late > 0) begin
      bench.case_miss($sformatf("cpl_: %0d of %0d bursts on connection %0d exceed %0d cycles from the beat with the last byte (marker byte:cycles)%s", late,
                                lead_ids.size(), CASE_CONN, LATENCY_LIMIT, slow));
    end
    slow = bench.late_latencies(ids, labels, worst, late);
    bench.case_note($sformatf("first marker at %0d positions from byte 1 to %0d, connection %0d at worst %0d cycles after its last byte, connection %0d at worst %0d cycles after its own count",
                              lead_ids.size(), positions[$size(positions) - 1], CASE_CONN, lead_worst, OTHER_CONN, worst));
    if (late > 0) begin
      bench.case_miss($sformatf("cpl_: %0d of %0d PDUs on connection %0d exceed %0d cycles from their own count (marker byte/PDU:cycles)%s", late,
                                ids.size(), OTHER_CONN, LATENCY_LIMIT, slow));
    end
    if (!engine_dirty) set_marker(CASE_CONN, 0, 0);
    bench.end_case();
  endtask

  task automatic run_marker_pause();
    int pauses[4] = '{0, 1, 2, 4};
    int late_markers[3] = '{32, 36, 40};
    int kinds[2] = '{MARK_DATA_IN, MARK_CONTROL};
    int a_tasks[$];
    int b_tasks[$];

    // Two-beat bursts
    pause_setup(24, 0, a_tasks, b_tasks);
    foreach (pauses[p]) begin
      if (engine_dirty) pause_setup(24, 0, a_tasks, b_tasks);
      pause_pair_case(MARK_CONTROL, pauses[p], a_tasks);
      if (engine_dirty) pause_setup(24, 0, a_tasks, b_tasks);
      pause_pair_case(MARK_DATA_IN, pauses[p], a_tasks);
    end

    // Streams on connection B behind the burst, and a marker past beat 0
    // with the pause before its beat
    pause_setup(0, 54, a_tasks, b_tasks);
    for (int count = 4; count <= 12; count += 8) begin
      for (int after = -1; after < 5; after++) begin
        if (engine_dirty) pause_setup(0, 54, a_tasks, b_tasks);
        pause_stream_case(10, after, count, b_tasks);
      end
      foreach (late_markers[m]) begin
        if (engine_dirty) pause_setup(0, 54, a_tasks, b_tasks);
        pause_stream_case(late_markers[m], 0, count, b_tasks);
      end
    end

    // Retire and task free behind the burst, from a fresh task table each
    for (int response = 0; response < 2; response++) begin
      for (int after = -1; after < 5; after++) begin
        pause_setup(0, 4, a_tasks, b_tasks);
        pause_retire_case(after, response, b_tasks);
      end
    end

    // Data ending in the beat after the header's
    pause_setup(64, 0, a_tasks, b_tasks);
    split_data_reference(a_tasks);
    if (engine_dirty) pause_setup(64, 0, a_tasks, b_tasks);
    split_data_sweep(a_tasks);

    bench.begin_case("connection records and counters after the pause cases");
    if (!engine_dirty) begin
      expect_record(CASE_CONN);
      expect_record(OTHER_CONN);
      expect_counters();
    end
    bench.end_case();

    // Two and three markers in one burst, then PDUs back to back on
    // connection B
    for (int markers = 2; markers <= 3; markers++) begin
      pause_setup(12, 72, a_tasks, b_tasks);
      foreach (kinds[k]) begin
        for (int count = 4; count <= 12; count += 8) begin
          if (engine_dirty) pause_setup(12, 72, a_tasks, b_tasks);
          marker_burst_case(kinds[k], markers, count, a_tasks, b_tasks);
        end
      end
      bench.begin_case($sformatf("connection records and counters after the cases with %0d markers", markers));
      if (!engine_dirty) begin
        expect_record(CASE_CONN);
        expect_record(OTHER_CONN);
        expect_counters();
      end
      bench.end_case();
    end
  endtask

  // ==========================================================================
  // Resync report behind held completions
  // ==========================================================================

  // With cpl_ready low: NOP-Ins on connection B, a resync burst on connection
  // A with a whole valid marker and whole NOP-Ins, then one-beat bursts on B
  // cut inside the BHS. cpl_ready rises delay cycles after all is queued.
  // Every entry must leave in order and the port must open again.
  //
  // A command on a connection with window 0 can follow refusal_delay cycles
  // after cpl_ready rises, so that its REFUSED entry waits for staging room
  // beside the RESYNC entry. Its place among the other entries is free.
  localparam int REFUSED_CONN = 35;

  task automatic resync_hold_case(int nops, int whole, bit partial, int cuts, int delay, bit header_digest, int refusal_delay = -1,
                                  int marker_byte = 30, int lead = 20, int cut_length = 0);
    int cut_lengths[6] = '{20, 8, 32, 31, 16, 24};
    int read_tasks[$];
    int write_tasks[$];
    ixe_pdu pdus[$];
    ixe_pdu pdu;
    ixe_stream stream;
    bit [31:0] stat_sn;
    bit [31:0] first;
    bit [31:0] last;
    int held_beats;
    int markers;
    string burst_name;
    string refusal_name;

    setup(header_digest, 0, 0, 0, 0, read_tasks, write_tasks);
    bench.open_connection(OTHER_CONN, 32'h3400, 32'h0034_0000, 4000);
    if (refusal_delay >= 0) bench.open_connection(REFUSED_CONN, 32'h3500, 32'h0035_0000, 0);
    bench.set_spacing(9);
    reg_sync();
    set_marker(CASE_CONN, 1, marker_byte);
    burst_name = $sformatf("a resync burst with a marker and %0d whole NOP-Ins", whole);
    if (partial) burst_name = {burst_name, " and part of one"};
    if (marker_byte != 30 || lead != 20) burst_name = {burst_name, $sformatf(" from %0d bytes before the marker at byte %0d", lead, marker_byte)};
    if (cut_length > 0) burst_name = {burst_name, $sformatf(", bursts cut at %0d bytes", cut_length)};
    refusal_name = "";
    if (refusal_delay >= 0) refusal_name = $sformatf(", a command refused for window 0 on connection %0d %0d cycles later", REFUSED_CONN, refusal_delay);
    bench.begin_case($sformatf("%0d NOP-Ins on connection %0d, %s on connection %0d, %0d cut bursts, cpl_ready low for %0d cycles%s, %s", nops,
                               OTHER_CONN, burst_name, CASE_CONN, cuts, delay, refusal_name, digest_label()));

    @(negedge clk_core);
    cpl_held = 1;
    held_beats = rx_held_beats;
    for (int i = 0; i < nops; i++) begin
      bench.send(bench.nop_in(OTHER_CONN, 1));
      bench.name_last_completion($sformatf("NOP entry of NOP-In %0d on connection %0d", i, OTHER_CONN));
    end

    // PDU 0 holds the marker, which points at PDU 1
    stat_sn = bench.model.seq[CASE_CONN].stat_sn;
    for (int i = 0; i < whole + 2; i++) begin
      pdu = bench.nop_in(CASE_CONN, 1);
      pdu.stat_sn = stat_sn + i - 1;
      pdus.push_back(pdu);
    end
    stream = bench.model.build_stream(CASE_CONN, pdus);
    first = stream.first_seq + marker_byte - lead;
    last = partial ? stream.pdu_start[whole + 1] + 20 : stream.pdu_end[whole];
    markers = 0;
    foreach (stream.marker_seq[m]) begin
      if (stream.offset_of(stream.marker_seq[m]) >= stream.offset_of(first) &&
          stream.offset_of(stream.marker_seq[m]) + 8 <= stream.offset_of(last)) markers++;
    end
    if (markers != 1 || stream.offset_of(stream.marker_seq[0]) != marker_byte) bench.case_miss($sformatf("bench: resync burst holds %0d markers", markers));
    bench.send_resync(stream, first, last);
    bench.name_last_completion($sformatf("RESYNC entry of the %0d-byte resync burst on connection %0d", last - first, CASE_CONN));

    for (int i = 0; i < cuts; i++) begin
      int length;
      length = cut_length > 0 ? cut_length : cut_lengths[i];
      pdu = bench.nop_in(OTHER_CONN, 1);
      bench.send_protocol(pdu, length - bench.wire_size(pdu));
      bench.name_last_completion($sformatf("PROTOCOL entry of the burst cut after %0d bytes on connection %0d", length, OTHER_CONN));
    end

    wait_cycles(delay);
    @(negedge clk_core);
    cpl_held = 0;
    held_beats = rx_held_beats - held_beats;

    // Refused command
    if (refusal_delay >= 0) begin
      wait_cycles(refusal_delay);
      @(negedge clk_core);
      bench.issue(REFUSED_CONN, 0, 1, 0, 20'(next_buffer), 32'h0000_1000);
      next_buffer++;
    end

    wait_case(2000);
    bench.case_note($sformatf("%0d beats taken while cpl_ready was low", held_beats));
    if (engine_dirty) begin
      bench.end_case();
      return;
    end

    // Port open again, and one more PDU through it
    @(negedge clk_core);
    if (!rx_tready) bench.case_miss("rx_: rx_tready low after every entry has left");
    bench.send(bench.nop_in(OTHER_CONN, 1));
    bench.name_last_completion($sformatf("NOP entry of the NOP-In after the held entries on connection %0d", OTHER_CONN));
    wait_case();
    if (!engine_dirty) begin
      expect_record(CASE_CONN);
      expect_record(OTHER_CONN);
      if (refusal_delay >= 0) expect_record(REFUSED_CONN);
      expect_counters();
    end
    bench.end_case();
  endtask

  task automatic run_resync_hold();
    int nops[8] = '{10, 11, 12, 10, 12, 11, 12, 10};
    int whole[8] = '{1, 2, 3, 4, 1, 4, 2, 3};
    bit partial[8] = '{0, 1, 0, 1, 1, 0, 0, 1};
    int cuts[8] = '{4, 5, 6, 6, 5, 4, 4, 5};
    int delays[8] = '{130, 200, 310, 250, 170, 290, 150, 230};
    bit digests[8] = '{1, 1, 0, 1, 0, 1, 1, 0};
    int refusal_nops[8] = '{10, 10, 11, 11, 12, 10, 10, 12};
    int refusal_whole[8] = '{1, 1, 1, 2, 3, 3, 4, 4};
    int refusal_cuts[8] = '{4, 5, 6, 5, 6, 4, 6, 5};
    int refusal_delays[8] = '{130, 130, 310, 200, 250, 170, 290, 230};
    int refusal_after[8] = '{20, 12, 25, 27, 32, 30, 35, 42};
    foreach (nops[i]) resync_hold_case(nops[i], whole[i], partial[i], cuts[i], delays[i], digests[i]);

    // A REFUSED entry beside the RESYNC entry, with the marker at byte 20,
    // the burst from 4 bytes before it and every cut at 20 bytes. Each
    // command is timed so that its refusal waits as the RESYNC entry comes
    // up for staging room, 12 to 42 cycles after cpl_ready rises at depth 5.
    foreach (refusal_nops[i]) begin
      resync_hold_case(refusal_nops[i], refusal_whole[i], 0, refusal_cuts[i], refusal_delays[i], 1, refusal_after[i], 20, 4, 20);
    end
  endtask

  // ==========================================================================
  // Control PDUs with long headers: latency and failures after early beats
  // ==========================================================================

  localparam int LONG_TASK_RESPONSE = 0;
  localparam int LONG_TEXT = 1;
  localparam int LONG_NOP = 2;
  localparam int LONG_VENDOR = 3;

  localparam int SWEEP_SIZES = 14;
  localparam int SWEEP_COLUMNS = 7;

  int sweep_words[SWEEP_SIZES] = '{0, 1, 2, 3, 4, 5, 8, 12, 13, 16, 40, 100, 254, 255};
  int sweep_latency[3][SWEEP_COLUMNS][SWEEP_SIZES];
  int sweep_header[3][SWEEP_SIZES];

  function automatic string long_name(int kind, int data_length);
    case (kind)
      LONG_TASK_RESPONSE: return "Task Management Response";
      LONG_TEXT: return $sformatf("Text Response with %0d data bytes", data_length);
      LONG_NOP: return $sformatf("NOP-In with %0d data bytes", data_length);
      default: return $sformatf("opcode 3C with %0d data bytes", data_length);
    endcase
  endfunction

  function automatic ixe_pdu long_control(int kind, int conn, int ahs_words, int data_length);
    case (kind)
      LONG_TASK_RESPONSE: return bench.control_response(conn, OPCODE_TASK_RESPONSE, ahs_words);
      LONG_TEXT: return bench.control_response(conn, OPCODE_TEXT_RESPONSE, ahs_words, data_length);
      LONG_NOP: return bench.nop_with_data(conn, ahs_words, data_length);
      default: return bench.control_response(conn, OPCODE_VENDOR, ahs_words, data_length);
    endcase
  endfunction

  // One PDU a header length, each alone in the engine. A header-only PDU is
  // timed from the beat with its last header byte, one with data from the
  // beat with its last byte. The headers that miss the bound go into one
  // line, so that the case names each with its latency. The case line shows
  // the outputs of the longest header only.
  task automatic header_sweep(int setting, int column, int kind, int data_length);
    int read_tasks[$];
    int write_tasks[$];
    ixe_pdu pdu;
    string label;
    string slow;
    int from;
    int worst;
    int late;
    int latency;

    from = data_length > 0 ? FROM_LAST_BYTE : FROM_HEADER;
    label = $sformatf("%s, TotalAHSLength %0d to %0d, %s", long_name(kind, data_length), sweep_words[0], sweep_words[SWEEP_SIZES - 1],
                      digest_label());
    bench.begin_case(label);
    slow = "";
    worst = -1;
    late = 0;
    foreach (sweep_words[w]) begin
      pdu = long_control(kind, CASE_CONN, sweep_words[w], data_length);
      void'(bench.wire_size(pdu));
      sweep_header[setting][w] = pdu.header_length;
      bench.case_label = $sformatf("%s, %0d-byte header", label, pdu.header_length);
      bench.recent_entries = {};
      bench.recent_transfers = {};
      @(negedge clk_core);
      bench.latency_checked = 0;
      bench.send_measured(pdu, from);
      bench.name_last_completion($sformatf("CONTROL entry of the PDU with a %0d-byte header", pdu.header_length));
      wait_case(pdu.bytes.size() + 600);
      bench.latency_checked = 1;
      bench.case_label = label;

      latency = bench.latency_seen.exists(pdu.id) ? bench.latency_seen[pdu.id] : -1;
      sweep_latency[setting][column][w] = latency;
      if (latency > worst) worst = latency;
      if (latency < 0 || latency > LATENCY_LIMIT) begin
        late++;
        if (latency < 0) slow = {slow, $sformatf(" %0d:none", pdu.header_length)};
        else slow = {slow, $sformatf(" %0d:%0d", pdu.header_length, latency)};
      end
      if (engine_dirty) setup(bench.model.header_digest, bench.model.data_digest, 0, 0, 0, read_tasks, write_tasks);
    end

    bench.case_note($sformatf("worst completion %0d cycles after the beat with the %s", worst, bench.start_name(from)));
    if (late > 0) begin
      bench.case_miss($sformatf("cpl_: %0d of %0d headers complete later than %0d cycles after the beat with the %s (header bytes:cycles)%s", late,
                                SWEEP_SIZES, LATENCY_LIMIT, bench.start_name(from), slow));
    end
    expect_record(CASE_CONN);
    expect_counters();
    bench.end_case();
  endtask

  localparam int FAIL_DIGEST = 0;
  localparam int FAIL_CUT = 1;
  localparam int FAIL_STALE = 2;

  int failed_follower = 0;

  // A control PDU fails, and a whole PDU follows at once on another
  // connection. A header over 64 bytes has sent the beats of its CONTROL
  // transfer before the beat with its last header byte, or before the last
  // beat of a burst cut inside the header. Those beats must end with an
  // empty beat under the descriptor of the whole PDU, and its ERROR entry
  // must come after both, in place of its CONTROL entry.
  task automatic failed_control(int failure, int kind, int header_length, bit header_digest, int cut_length = 0);
    int read_tasks[$];
    int write_tasks[$];
    ixe_pdu pdu;
    ixe_pdu next;
    string name;
    string next_name;
    string how;
    int words;
    int early;

    setup(header_digest, 0, 0, 0, 0, read_tasks, write_tasks);
    bench.open_connection(OTHER_CONN, 32'h3400, 32'h0034_0000, 4000);
    reg_sync();
    words = (header_length - 48 - 4 * header_digest) / 4;
    pdu = long_control(kind, CASE_CONN, words, kind == LONG_TASK_RESPONSE ? 0 : 40);
    name = long_name(kind, kind == LONG_TASK_RESPONSE ? 0 : 40);
    void'(bench.wire_size(pdu));
    case (failure)
      FAIL_DIGEST: begin
        how = "wrong header digest";
        early = bench.model.early_bytes(pdu, pdu.header_length);
      end
      FAIL_STALE: begin
        how = "stale StatSN";
        early = bench.model.early_bytes(pdu, pdu.header_length);
      end
      default: begin
        how = $sformatf("burst cut after %0d bytes, a %0d-beat burst", cut_length, (cut_length + 31) / 32);
        early = bench.model.early_bytes(pdu, cut_length);
      end
    endcase

    case (failed_follower % 3)
      0: begin
        next = long_control(LONG_TEXT, OTHER_CONN, 0, 40);
        next_name = long_name(LONG_TEXT, 40);
      end
      1: begin
        next = long_control(LONG_TASK_RESPONSE, OTHER_CONN, 20, 0);
        next_name = "Task Management Response with TotalAHSLength 20";
      end
      default: begin
        next = bench.nop_in(OTHER_CONN, 1);
        next_name = "NOP-In with status";
      end
    endcase
    failed_follower++;
    bench.begin_case($sformatf("%s, %0d-byte header, %s, %0d bytes sent early, then a %s on connection %0d, %s", name, pdu.header_length, how,
                               early, next_name, OTHER_CONN, digest_label()));
    if (pdu.header_length != header_length) bench.case_miss($sformatf("bench: header of %0d bytes, not %0d", pdu.header_length, header_length));

    @(negedge clk_core);
    case (failure)
      FAIL_DIGEST: begin
        pdu.bad_header_digest = 1;
        bench.send(pdu);
        bench.name_last_completion($sformatf("HEADER_DIGEST entry of the %0d-byte header", header_length));
      end
      FAIL_STALE: begin
        pdu.stat_sn = bench.model.seq[CASE_CONN].stat_sn - 32'd3;
        bench.send(pdu);
        bench.name_last_completion($sformatf("STATSN_STALE entry of the %0d-byte header", header_length));
      end
      default: begin
        bench.send_protocol(pdu, cut_length - pdu.bytes.size());
        bench.name_last_completion($sformatf("PROTOCOL entry of the %0d-byte header cut after %0d bytes", header_length, cut_length));
      end
    endcase
    bench.send(next);
    bench.name_last_completion($sformatf("entry of the %s behind the failed PDU", next_name));
    wait_case(pdu.bytes.size() + 800);
    if (!engine_dirty) begin
      expect_record(CASE_CONN);
      expect_record(OTHER_CONN);
      expect_counters();
    end
    bench.end_case();
  endtask

  task automatic run_control_header_latency();
    int read_tasks[$];
    int write_tasks[$];
    int lengths[3] = '{4, 40, 300};
    int headers[5] = '{64, 68, 96, 100, 1068};
    int cuts[5][5] = '{'{20, 32, 33, 63, 0}, '{32, 40, 64, 67, 0}, '{32, 64, 65, 95, 0}, '{32, 64, 96, 97, 99},
                       '{32, 500, 1056, 1057, 1067}};
    string settings[3] = '{"0/0", "1/0", "1/1"};
    string line;

    // Latency of whole PDUs, header digest off and on, data digest with it
    foreach (sweep_latency[s, c, w]) sweep_latency[s][c][w] = -2;
    for (int setting = 0; setting < 3; setting++) begin
      setup(setting > 0, setting > 1, 0, 0, 0, read_tasks, write_tasks);
      if (setting < 2) header_sweep(setting, 0, LONG_TASK_RESPONSE, 0);
      foreach (lengths[i]) header_sweep(setting, 1 + i, LONG_TEXT, lengths[i]);
      foreach (lengths[i]) header_sweep(setting, 4 + i, LONG_NOP, lengths[i]);
    end

    $display("control PDU latency, cycles from the beat with the last header byte (no data) or the last byte (data)");
    for (int setting = 0; setting < 3; setting++) begin
      $display("  digests %s          header bytes     22   24/4  24/40 24/300   20/4  20/40 20/300", settings[setting]);
      foreach (sweep_words[w]) begin
        line = $sformatf("  TotalAHSLength %3d  %12d", sweep_words[w], sweep_header[setting][w]);
        for (int column = 0; column < SWEEP_COLUMNS; column++) begin
          if (sweep_latency[setting][column][w] == -2) line = {line, "      -"};
          else if (sweep_latency[setting][column][w] < 0) line = {line, "   none"};
          else line = {line, $sformatf("  %5d", sweep_latency[setting][column][w])};
        end
        $display("%s", line);
      end
    end

    // Failures after the beats sent early
    for (int digest = 0; digest < 2; digest++) begin
      foreach (headers[h]) begin
        failed_control(FAIL_STALE, (h + digest) % 3, headers[h], digest);
        if (digest) failed_control(FAIL_DIGEST, (h + 1) % 4, headers[h], digest);
        for (int c = 0; c < 5; c++) begin
          if (cuts[h][c] > 0) failed_control(FAIL_CUT, (h + c + digest) % 4, headers[h], digest, cuts[h][c]);
        end
      end
    end
  endtask

  // ==========================================================================
  // Response codes of SCSI Responses
  // ==========================================================================

  // Byte 2 of a SCSI Response is its response code (interface, section 4.3),
  // which the RESPONSE entry carries in [123:116] (section 8.1). Each bit of
  // the byte is 1 on its own once, then all of them, with and without sense
  // data and digests.
  task automatic response_code_case(int task_index, bit [7:0] code, int sense_length);
    ixe_pdu pdu;
    int found;
    pdu = bench.scsi_response(task_index, sense_length);
    pdu.response = code;
    bench.begin_case($sformatf("SCSI Response of task %0d, response 0x%02h, %0d bytes of sense, %s", task_index, code, sense_length,
                               digest_label()));
    bench.send(pdu);
    bench.name_last_completion($sformatf("RESPONSE with response 0x%02h", code));
    wait_case();
    found = 0;
    foreach (bench.recent_entries[i]) begin
      if (bench.recent_entries[i][127:124] == KIND_RESPONSE && bench.recent_entries[i][31:0] == pdu.itt) begin
        found++;
        if (bench.recent_entries[i][123:116] != code) begin
          bench.case_miss($sformatf("RESPONSE entry carries response 0x%02h, sent 0x%02h", bench.recent_entries[i][123:116], code));
        end
      end
    end
    if (found != 1) bench.case_miss($sformatf("%0d RESPONSE entries with ITT %08h, expected 1", found, pdu.itt));
    bench.end_case();
  endtask

  task automatic run_response_codes();
    bit [7:0] codes[10] = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'hFF};
    int read_tasks[$];
    int write_tasks[$];
    for (int digests = 0; digests < 2; digests++) begin
      setup(digests, digests, $size(codes), 0, 32'h0010_0000, read_tasks, write_tasks);
      foreach (codes[c]) response_code_case(take_task(read_tasks), codes[c], (c + digests) % 2 ? 24 : 0);
      bench.begin_case($sformatf("counters after the response codes, %s", digest_label()));
      if (!engine_dirty) expect_counters();
      bench.end_case();
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    wait (bench.random != null);
    bench.model.reset();
    show_outputs = $test$plusargs("show");
    $display("run %s seed %0d period %0.3f ns", bench.test_name, seed, period_ns);
    case (bench.test_name)
      "long_payload": run_long_payload();
      "long_ahs": run_long_ahs();
      "edge_header": run_edge_header();
      "marker_latency": run_marker_latency();
      "control_rate": run_control_rate();
      "header_latency": run_header_latency();
      "cut_control": run_cut_control();
      "marker_pause": run_marker_pause();
      "resync_hold": run_resync_hold();
      "control_header_latency": run_control_header_latency();
      "response_codes": run_response_codes();
      default: bench.miss($sformatf("bench: unknown run %s", bench.test_name));
    endcase
    wait_cycles(20);
    $display("run %s ended at cycle %0d: %0d cases, %0d failed, %0d misses", bench.test_name, cycle, bench.cases, bench.failed_cases, bench.misses);
    bench.finish_bench();
  end

endmodule
