// ----------------------------------------------------------------------------
// ixe_framing_tb.sv
// Testbench of framed bursts of the wrong length
// ----------------------------------------------------------------------------

module ixe_framing_tb;

  import ixe_pkg::*;
  import ixe_tb_pkg::*;
  import ixe_framing_pkg::*;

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
  ixe_framing_bench bench = new();
  int cycle = 0;
  int cycle_limit = 400000;

  initial begin
    if (!$value$plusargs("test=%s", bench.test_name)) bench.test_name = "data_in";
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
      bench.rx_beat_taken(bench.rx_current, cycle);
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

  // While commands are captured, the run judges their outcome
  bit outputs_ignored = 1;
  bit capture_commands = 0;
  bit [95:0] captured_entries[$];
  int captured_entry_cycles[$];
  int command_taken_cycle = -1;

  always @(posedge clk_core) begin
    if (cmd_valid && cmd_ready) begin
      if (!outputs_ignored && !capture_commands) bench.model.issue_command(cmd_data);
      command_taken_cycle = cycle;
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

  assign dma_tready = 1'b1;

  always @(posedge clk_core) begin
    dma_desc_ready <= 1'b1;
    txf_ready <= 1'b1;
    cpl_ready <= 1'b1;
  end

  bit show_outputs = 0;

  // Outputs of a trial whose order the run judges afterwards
  bit outputs_captured = 0;
  bit [127:0] captured_completions[$];
  bit [127:0] captured_descriptors[$];
  int captured_transfer_sizes[$];
  byte_queue_t captured_bytes[$];
  byte_queue_t capture_beats;

  always @(posedge clk_core) begin
    if (outputs_captured) begin
      if (cpl_valid && cpl_ready) begin
        if (show_outputs) $display("cycle %0d: cpl_ %s", cycle, bench.describe_completion(cpl_data));
        captured_completions.push_back(cpl_data);
        bench.model.counters[COUNT_COMPLETIONS]++;
      end
      if (dma_tvalid && dma_tready) begin
        bench.model.counters[COUNT_PAYLOAD_BEATS]++;
        if (!dma_tlast && dma_tkeep != '1) bench.miss($sformatf("dma_: tkeep %08h on a beat before the last", dma_tkeep));
        if (dma_tlast && (dma_tkeep & (dma_tkeep + 32'd1)) != 0) bench.miss($sformatf("dma_: last beat tkeep %08h is not a run from lane 0", dma_tkeep));
        for (int lane = 0; lane < 32; lane++) if (dma_tkeep[lane]) capture_beats.push_back(dma_tdata[8 * lane +: 8]);
        if (dma_tlast) begin
          captured_bytes.push_back(capture_beats);
          captured_transfer_sizes.push_back(capture_beats.size());
          capture_beats = {};
        end
      end
      if (dma_desc_valid && dma_desc_ready) captured_descriptors.push_back(dma_desc_data);
    end else if (!outputs_ignored) begin
      if (cpl_valid && cpl_ready) begin
        if (show_outputs) $display("cycle %0d: cpl_ %s", cycle, bench.describe_completion(cpl_data));
        bench.completion_taken(cpl_data, cycle);
        bench.model.counters[COUNT_COMPLETIONS]++;
      end

      if (dma_tvalid && dma_tready) begin
        if (show_outputs) $display("cycle %0d: dma_ tkeep %08h tlast %b", cycle, dma_tkeep, dma_tlast);
        bench.model.counters[COUNT_PAYLOAD_BEATS]++;
        bench.dma_beat_taken(dma_tdata, dma_tkeep, dma_tlast, cycle);
      end

      if (dma_desc_valid && dma_desc_ready) begin
        if (show_outputs) $display("cycle %0d: dma_desc_ %032h", cycle, dma_desc_data);
        bench.descriptor_taken(dma_desc_data, cycle);
      end

      if (txf_valid && txf_ready) begin
        if (capture_commands) begin
          captured_entries.push_back(txf_data);
          captured_entry_cycles.push_back(cycle);
        end else if (bench.model.entries.size() == 0) begin
          bench.miss($sformatf("txf_: unexpected entry %024h", txf_data));
        end else begin
          ixe_expected_entry expected;
          expected = bench.model.entries.pop_front();
          if (txf_data != expected.data) bench.miss($sformatf("txf_: expected {ExpStatSN, CmdSN, ITT} %024h, seen %024h", expected.data, txf_data));
        end
      end
    end else begin
      bench.dma_bytes = {};
      bench.dma_beats = 0;
    end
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

  task automatic expect_counters(string when);
    for (int i = 0; i < COUNTERS; i++) begin
      if (i != COUNT_IGNORED_REQUESTS) begin
        bench.reg_expect(ADDRESS_COUNTERS + 4 * i, bench.model.counters[i], $sformatf("counter at %03h %0s", ADDRESS_COUNTERS + 4 * i, when));
      end
    end
    reg_sync();
  endtask

  task automatic expect_record(int conn, string when);
    bit [127:0] read_back;
    table_read(1'b1, conn, read_back);
    if (read_back != 128'(bench.model.seq[conn])) begin
      bench.miss($sformatf("table: connection %0d reads %032h %0s, expected %032h", conn, read_back, when, 128'(bench.model.seq[conn])));
    end
  endtask

  // A freed task is judged by its valid bit alone
  task automatic check_task_entry(string label, int task_index);
    bit [127:0] read_back;
    task_record_t expected;
    table_read(1'b0, task_index, read_back);
    expected = bench.model.tasks[task_index];
    if (!expected.valid) begin
      if (read_back[127]) bench.miss($sformatf("%s: task %0d is still valid, expected freed (%032h)", label, task_index, read_back));
    end else if (read_back != 128'(expected)) begin
      bench.miss($sformatf("%s: task %0d reads %032h, expected %032h", label, task_index, read_back, 128'(expected)));
    end
  endtask

  function automatic void report_pending();
    $display("  pending: %0d beats, %0d commands, %0d completions, %0d refusals, %0d transfers, %0d descriptors, %0d txf entries",
             bench.rx_queue.size() + (bench.rx_current != null), bench.cmd_queue.size() + bench.cmd_busy, bench.model.completions.size(),
             bench.model.refusals.size(), bench.model.payloads.size(), bench.model.descriptors.size(), bench.model.entries.size());
    if (bench.model.completions.size() > 0) $display("  next completion: %s, %s", bench.model.completions[0].what, bench.describe_completion(bench.model.completions[0].data));
    $display("  ports: rx_tready %b cmd_ready %b cpl_valid %b dma_tvalid %b dma_desc_valid %b txf_valid %b",
             rx_tready, cmd_ready, cpl_valid, dma_tvalid, dma_desc_valid, txf_valid);
  endfunction

  // A run goes on after a timeout with the expected outputs dropped, so
  // that one lost transfer does not hide the cases behind it
  task automatic wait_idle(int limit = 2000);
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
      bench.model.flush();
      bench.rx_queue = {};
      bench.cmd_queue = {};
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
    $display("digests: header %0d, data %0d", header_digest, data_digest);
  endtask

  // ==========================================================================
  // Connections and tasks
  // ==========================================================================

  localparam int CASE_CONN = 70;
  localparam int NEIGHBOUR_CONN = 75;
  localparam bit [31:0] TASK_LENGTH = 32'h0100_0000;

  int next_buffer = 20'h4_0000;
  int neighbour_task;
  int read_tasks[$];
  int write_tasks[$];

  // Tasks opened by commands through the model, found by buffer index
  task automatic open_tasks(int conn, int count, bit write, ref int tasks[$]);
    int first;
    first = next_buffer;
    next_buffer += count;
    for (int i = 0; i < count; i++) bench.issue(conn, 0, !write, write, 20'(first + i), TASK_LENGTH);
    wait_idle();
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

  // Digests of each pass: both on, data digest off, both off
  function automatic bit pass_header_digest(int pass);
    return pass < 2;
  endfunction

  function automatic bit pass_data_digest(int pass);
    return pass == 0;
  endfunction

  task automatic start_pass(int pass, int read_count, int write_count);
    int neighbours[$];
    start(pass_header_digest(pass), pass_data_digest(pass));
    bench.open_connection(CASE_CONN, 32'h7000, 32'h0070_0000, 4000);
    bench.open_connection(NEIGHBOUR_CONN, 32'h7500, 32'h0075_0000, 4000);
    read_tasks = {};
    write_tasks = {};
    open_tasks(NEIGHBOUR_CONN, 1, 0, neighbours);
    neighbour_task = neighbours[0];
    if (read_count > 0) open_tasks(CASE_CONN, read_count, 0, read_tasks);
    if (write_count > 0) open_tasks(CASE_CONN, write_count, 1, write_tasks);
  endtask

  function automatic string digest_label();
    return $sformatf("digests %0d/%0d", bench.model.header_digest, bench.model.data_digest);
  endfunction

  // ==========================================================================
  // Spacing checks
  // ==========================================================================

  // The next burst must start in the cycle after the wrong-length burst's
  // last beat, or the case does not test what it claims
  function automatic void check_spacing(string label, ixe_pdu cut, ixe_pdu next, bit header_too);
    int start_gap;
    int header_gap;
    start_gap = (bench.first_beat_cycle.exists(next.id) && bench.end_cycle.exists(cut.id)) ? bench.first_beat_cycle[next.id] - bench.end_cycle[cut.id] : -1;
    header_gap = (bench.header_cycle.exists(next.id) && bench.end_cycle.exists(cut.id)) ? bench.header_cycle[next.id] - bench.end_cycle[cut.id] : -1;
    if (start_gap != 1) bench.miss($sformatf("bench: %s: PDU %0d started %0d cycles after the burst's last beat, not 1", label, next.id, start_gap));
    if (header_too && header_gap != 2) bench.miss($sformatf("bench: %s: header event of PDU %0d came %0d beats after the burst's end, not 2", label, next.id, header_gap));
  endfunction

  // ==========================================================================
  // One wrong-length burst with its neighbour and the task afterwards
  // ==========================================================================

  function automatic ixe_pdu fresh_pdu(int kind, int data_length, output int task_index);
    task_index = -1;
    case (kind)
      PDU_CONTROL: task_index = -1;
      PDU_R2T: task_index = take_task(write_tasks);
      default: task_index = take_task(read_tasks);
    endcase
    return bench.make_pdu(kind, task_index < 0 ? 0 : task_index, CASE_CONN, data_length);
  endfunction

  // The PDU's burst, and at once a Data-In and a status NOP-In on the
  // neighbour connection, whose completion must follow the PDU's entry
  task automatic send_with_neighbour(ixe_pdu pdu, int length, string label);
    ixe_pdu neighbour;
    @(negedge clk_core);
    bench.enqueue_burst(bench.wrong_length(pdu, length, label));
    neighbour = bench.data_in(neighbour_task, 68);
    bench.send(neighbour);
    bench.send(bench.nop_in(NEIGHBOUR_CONN, 1));
    wait_idle();
    check_spacing(label, pdu, neighbour, 0);
  endtask

  // The task after the PDU, judged by the next PDUs of its own. A task left
  // as it was fails the next DataSN and passes the retransmission. A freed
  // task drops a retransmission as stale and knows no further Data-In.
  task automatic follow_up(int kind, ixe_pdu pdu, int task_index);
    ixe_pdu next;
    ixe_pdu again;
    string first_name;
    string second_name;
    void'(bench.recent_outputs());
    case (kind)
      PDU_DATA_IN, PDU_R2T: begin
        if (kind == PDU_R2T) begin
          next = bench.r2t(task_index);
          next.data_sn += 1;
        end else begin
          next = bench.data_in(task_index, 40);
          next.data_sn += 1;
          next.buffer_offset += pdu.data.size();
        end
        again = bench.copy_pdu(pdu);
        bench.send(next);
        bench.send(again);
        first_name = "next in order";
        second_name = "retransmission";
      end
      PDU_CONTROL: begin
        next = bench.nop_in(CASE_CONN, 1);
        bench.send(next);
        first_name = "status NOP-In";
      end
      default: begin
        next = bench.copy_pdu(pdu);
        again = bench.data_in(task_index, 40);
        bench.send(next);
        bench.send(again);
        first_name = "retransmission";
        second_name = "next Data-In";
      end
    endcase
    wait_idle();
    if (again == null) $display("  then the %s: %s", first_name, bench.recent_outputs());
    else $display("  then the %s and the %s: %s", first_name, second_name, bench.recent_outputs());
  endtask

  task automatic framing_case(int kind, int cut, int data_length);
    ixe_pdu pdu;
    int task_index;
    int length;
    string label;
    pdu = fresh_pdu(kind, data_length, task_index);
    length = bench.cut_length(pdu, cut);
    if (length < 0) begin
      if (task_index >= 0) begin
        if (kind == PDU_R2T) write_tasks.push_front(task_index);
        else read_tasks.push_front(task_index);
      end
      return;
    end
    bench.cases++;
    label = $sformatf("%s, %s, %0d of %0d bytes, %s", bench.kind_name(kind), bench.cut_name(cut), length, pdu.bytes.size(), digest_label());
    send_with_neighbour(pdu, length, label);
    $display("case %0d: %s: %s", bench.cases, label, bench.describe_case(pdu.id));
    follow_up(kind, pdu, task_index);
    if (task_index >= 0) check_task_entry(label, task_index);
    expect_record(CASE_CONN, label);
    expect_counters(label);
  endtask

  // ==========================================================================
  // Cut bursts of one kind
  // ==========================================================================

  task automatic run_cuts(int kind, int data_length);
    int cuts[5] = '{CUT_BYTE, CUT_BEAT, CUT_DIGEST, CUT_DATA, CUT_HEADER};
    for (int pass = 0; pass < 3; pass++) begin
      start_pass(pass, 6, 0);
      foreach (cuts[i]) framing_case(kind, cuts[i], data_length);
    end
  endtask

  // ==========================================================================
  // Long bursts of every kind
  // ==========================================================================

  task automatic run_long();
    int kinds[6] = '{PDU_DATA_IN, PDU_DATA_IN_STATUS, PDU_SENSE, PDU_RESPONSE, PDU_CONTROL, PDU_R2T};
    int lengths[6] = '{100, 64, 30, 0, 45, 0};
    for (int pass = 0; pass < 3; pass++) begin
      start_pass(pass, 12, 4);
      foreach (kinds[i]) begin
        framing_case(kinds[i], LONG_BYTE, lengths[i]);
        framing_case(kinds[i], LONG_BEAT, lengths[i]);
      end
    end
  endtask

  // ==========================================================================
  // Flag of the PROTOCOL entry
  // ==========================================================================

  // A status PDU that fails its checks keeps its error code, flag 0, and
  // its task as it was
  task automatic failed_status_case(string what, ixe_pdu pdu, int cut, int task_index);
    int length;
    string label;
    length = bench.cut_length(pdu, cut);
    bench.cases++;
    label = $sformatf("%s, %s, %0d of %0d bytes, %s", what, bench.cut_name(cut), length, pdu.bytes.size(), digest_label());
    send_with_neighbour(pdu, length, label);
    $display("case %0d: %s: %s", bench.cases, label, bench.describe_case(pdu.id));
    check_task_entry(label, task_index);
    expect_record(CASE_CONN, label);
    expect_counters(label);
  endtask

  task automatic run_flags();
    int kinds[6] = '{PDU_DATA_IN, PDU_DATA_IN_STATUS, PDU_SENSE, PDU_RESPONSE, PDU_CONTROL, PDU_R2T};
    int lengths[6] = '{100, 150, 40, 0, 90, 0};
    ixe_pdu pdu;
    int task_index;
    int stale_cut;
    for (int pass = 0; pass < 3; pass += 2) begin
      start_pass(pass, 16, 2);
      foreach (kinds[i]) begin
        if (kinds[i] != PDU_RESPONSE && kinds[i] != PDU_R2T) framing_case(kinds[i], CUT_DATA, lengths[i]);
        framing_case(kinds[i], LONG_BYTE, lengths[i]);
      end

      // A cut stale PDU with its data digest on could be read as a digest
      // error too, so with digests on the stale cases are long bursts.
      stale_cut = bench.model.data_digest ? LONG_BYTE : CUT_DATA;

      task_index = take_task(read_tasks);
      pdu = bench.data_in(task_index, 120, 1);
      pdu.data_sn += 3;
      failed_status_case("Data-In with S, DataSN ahead", pdu, CUT_DATA, task_index);

      task_index = take_task(read_tasks);
      pdu = bench.data_in(task_index, 120, 1);
      pdu.itt[30:11] = pdu.itt[30:11] ^ 20'h0_0100;
      failed_status_case("Data-In with S, wrong buffer index", pdu, CUT_DATA, task_index);

      task_index = take_task(read_tasks);
      bench.send(bench.scsi_response(task_index, 0));
      wait_idle();
      pdu = bench.scsi_response(task_index, 40);
      failed_status_case("SCSI Response with sense for a freed task", pdu, CUT_DATA, task_index);

      task_index = take_task(read_tasks);
      pdu = bench.scsi_response(task_index, 40);
      pdu.stat_sn -= 1;
      failed_status_case("SCSI Response with sense, stale StatSN", pdu, stale_cut, task_index);

      task_index = take_task(read_tasks);
      pdu = bench.data_in(task_index, 120, 1);
      pdu.stat_sn -= 2;
      failed_status_case("Data-In with S, stale StatSN", pdu, stale_cut, task_index);
    end
  endtask

  // ==========================================================================
  // Every cut position with the next burst on another connection
  // ==========================================================================

  // A fresh task for every cut, so that each transfer is judged on its own
  task automatic neighbour_trial(int kind, int data_length, int length);
    ixe_pdu pdu;
    int task_index;
    string label;
    bench.cases++;
    task_index = kind == PDU_CONTROL ? 0 : take_task(read_tasks);
    pdu = bench.make_pdu(kind, task_index, CASE_CONN, data_length);
    label = $sformatf("%s cut to %0d of %0d bytes, %s", bench.kind_name(kind), length, bench.wire_size(pdu), digest_label());
    send_with_neighbour(pdu, length, label);
    $display("cut %0d: %s: %s", bench.cases, label, bench.describe_case(pdu.id));
    if (kind != PDU_CONTROL) check_task_entry(label, task_index);
  endtask

  task automatic run_neighbours();
    int kinds[3] = '{PDU_DATA_IN, PDU_SENSE, PDU_CONTROL};
    int lengths[3] = '{70, 45, 51};
    int steps[3] = '{1, 3, 5};
    ixe_pdu pdu;
    int size;
    for (int pass = 0; pass < 3; pass += 2) begin
      start_pass(pass, 100, 0);
      foreach (kinds[i]) begin
        pdu = bench.make_pdu(kinds[i], read_tasks[0], CASE_CONN, lengths[i]);
        size = bench.wire_size(pdu);
        for (int length = pdu.header_length; length < size; length += steps[i]) neighbour_trial(kinds[i], lengths[i], length);
      end
      expect_record(CASE_CONN, "after the cuts");
      expect_counters("after the cuts");
    end
  endtask

  // ==========================================================================
  // Next PDU of the task at the closest spacing
  // ==========================================================================

  // The cut PDU's retransmission, or the PDU after it, starts in the cycle
  // after the cut burst's last beat, so that its header event comes two
  // beats after the cut burst's end. Each pair takes a fresh task.
  task automatic closest_pair(int kind, int cut, bit retransmit);
    ixe_pdu pdu;
    ixe_pdu next;
    string label;
    string next_name;
    int task_index;
    int length;
    pdu = fresh_pdu(kind, 100, task_index);
    length = bench.cut_length(pdu, cut);
    if (length < 0) begin
      if (kind == PDU_R2T) write_tasks.push_front(task_index);
      else read_tasks.push_front(task_index);
      return;
    end
    bench.cases++;
    next_name = "next in order";
    if (retransmit) next_name = "retransmission";
    label = $sformatf("%s, %s, %0d of %0d bytes, then its %s at once, %s", bench.kind_name(kind), bench.cut_name(cut), length,
                      pdu.bytes.size(), next_name, digest_label());
    @(negedge clk_core);
    void'(bench.recent_outputs());
    bench.enqueue_burst(bench.wrong_length(pdu, length, label));
    if (retransmit) begin
      next = bench.copy_pdu(pdu);
    end else if (kind == PDU_R2T) begin
      next = bench.r2t(task_index);
      next.data_sn += 1;
    end else begin
      next = bench.data_in(task_index, 40);
      next.data_sn += 1;
      next.buffer_offset += pdu.data.size();
    end
    bench.send(next);
    wait_idle();
    check_spacing(label, pdu, next, 1);
    $display("pair %0d: %s: %s", bench.cases, label, bench.describe_case(pdu.id));
    $display("  with the %s: %s", next_name, bench.recent_outputs());

    // The retransmission later on must pass as well
    if (!retransmit) begin
      bench.send(bench.copy_pdu(pdu));
      wait_idle();
      $display("  then the retransmission: %s", bench.recent_outputs());
    end
    check_task_entry(label, task_index);
  endtask

  task automatic run_closest();
    int cuts[5] = '{CUT_BYTE, CUT_BEAT, CUT_DIGEST, CUT_DATA, CUT_HEADER};
    int longs[2] = '{LONG_BYTE, LONG_BEAT};
    for (int pass = 0; pass < 3; pass += 2) begin
      start_pass(pass, 10, 4);
      foreach (cuts[i]) begin
        closest_pair(PDU_DATA_IN, cuts[i], 1);
        closest_pair(PDU_DATA_IN, cuts[i], 0);
      end
      foreach (longs[i]) begin
        closest_pair(PDU_R2T, longs[i], 1);
        closest_pair(PDU_R2T, longs[i], 0);
      end
      expect_counters("after the pairs");
    end
  endtask

  // ==========================================================================
  // A command takes the index that a cut status PDU frees
  // ==========================================================================

  // Tasks 0 to 7 are in use, so a command takes the freed index 5 when it
  // decides after the free and index 8 before it. The command comes later
  // in each trial, across the cycle of the free. A long sense segment puts
  // the cut well after the command, where a late write of the status PDU
  // would land on the new task.
  localparam int REUSE_TASK = 5;
  localparam int SPARE_TASK = 8;

  int reuse_outcome[int];

  task automatic reuse_trial(int delay, int sense_length, int length);
    ixe_pdu pdu;
    ixe_pdu check;
    bit [127:0] command;
    bit [95:0] entry;
    seq_record_t record;
    task_record_t fresh;
    int index;
    int other;
    int waited;
    string label;

    bench.cases++;
    label = $sformatf("reuse trial %0d (%0d sense bytes cut at byte %0d, command +%0d)", bench.cases, sense_length, length, delay);
    pdu = bench.scsi_response(REUSE_TASK, sense_length);
    command = bench.make_command(NEIGHBOUR_CONN, 0, 1, 0, 20'(next_buffer), 32'h0000_1000);
    next_buffer++;
    record = bench.model.seq[NEIGHBOUR_CONN];
    captured_entries = {};
    captured_entry_cycles = {};
    capture_commands = 1;

    @(negedge clk_core);
    bench.enqueue_burst(bench.wrong_length(pdu, length, label));
    repeat (delay) @(negedge clk_core);
    bench.cmd_queue.push_back(command);
    wait_idle();
    waited = 0;
    while (captured_entries.size() == 0 && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    capture_commands = 0;

    // Either index is right, as long as the record that holds it is whole
    index = -1;
    if (captured_entries.size() != 1) begin
      bench.miss($sformatf("%s: %0d txf_ entries for the command, expected one", label, captured_entries.size()));
    end else begin
      index = captured_entries[0][10:0];
      entry = {record.stat_sn, record.cmd_sn, 1'b0, command[31:12], 11'(index)};
      if (index != REUSE_TASK && index != SPARE_TASK) bench.miss($sformatf("%s: command took task %0d, expected %0d or %0d", label, index, REUSE_TASK, SPARE_TASK));
      else if (captured_entries[0] != entry) bench.miss($sformatf("%s: txf_ entry %024h, expected %024h", label, captured_entries[0], entry));
    end
    if (index == REUSE_TASK || index == SPARE_TASK) begin
      bench.model.take_command(command, index);
      bench.model.seq[NEIGHBOUR_CONN].cmd_sn = record.cmd_sn + 1;
      reuse_outcome[delay] = index;
      other = index == REUSE_TASK ? SPARE_TASK : REUSE_TASK;
      $display("%s: %s, command taken %0d cycles after the header event, txf_ entry %0d after it, took task %0d", label,
               bench.describe_case(pdu.id), command_taken_cycle - bench.header_cycle[pdu.id],
               captured_entry_cycles[0] - bench.header_cycle[pdu.id], index);
      check_task_entry(label, index);
      check_task_entry(label, other);
      check = bench.data_in(index, 64);
      bench.send(check);
      wait_idle();
      check_task_entry(label, index);
    end

    // Back to tasks 0 to 7 in use and 8 free
    fresh = '{valid: 1'b1, read: 1'b1, write: 1'b0, conn: 9'(CASE_CONN), buffer_index: 20'(next_buffer),
              expected_length: TASK_LENGTH, offset: 32'd0, next_datasn: 32'd0};
    next_buffer++;
    bench.write_task_record(REUSE_TASK, fresh);
    fresh = '0;
    bench.write_task_record(SPARE_TASK, fresh);
    reg_sync();
  endtask

  task automatic run_reuse();
    bit seen_before;
    bit seen_after;
    int first_after;
    start(1, 1);
    bench.open_connection(CASE_CONN, 32'h7000, 32'h0070_0000, 4000);
    bench.open_connection(NEIGHBOUR_CONN, 32'h7500, 32'h0075_0000, 4000);
    read_tasks = {};
    open_tasks(CASE_CONN, SPARE_TASK, 0, read_tasks);
    if (bench.model.lowest_free() != SPARE_TASK) bench.miss($sformatf("bench: lowest free task is %0d, not %0d", bench.model.lowest_free(), SPARE_TASK));
    for (int delay = 0; delay <= 20; delay++) reuse_trial(delay, 100, 120);
    for (int delay = 0; delay <= 20; delay++) reuse_trial(delay, 1000, 900);
    seen_before = 0;
    seen_after = 0;
    first_after = -1;
    foreach (reuse_outcome[delay]) begin
      if (reuse_outcome[delay] == SPARE_TASK) seen_before = 1;
      if (reuse_outcome[delay] == REUSE_TASK) seen_after = 1;
      if (reuse_outcome[delay] == REUSE_TASK && first_after < 0) first_after = delay;
    end
    if (!seen_before || !seen_after) bench.miss("bench: the command delays did not cross the cycle of the free");
    $display("reuse: the command took the freed task %0d from delay %0d on, and task %0d before", REUSE_TASK, first_after, SPARE_TASK);
    expect_record(CASE_CONN, "after the reuse trials");
    expect_counters("after the reuse trials");
  endtask

  // ==========================================================================
  // Table write and new task between the check and the cut
  // ==========================================================================

  localparam int LATE_TASK = 9;

  task automatic late_trial(bit free_and_issue);
    ixe_pdu pdu;
    task_record_t record;
    string label;
    int length;
    int waited;
    int made;

    bench.cases++;
    label = "late table write of a new record";
    if (free_and_issue) label = "late table write that frees the task, then a new command on its index";
    pdu = bench.data_in(free_and_issue ? LATE_TASK : LATE_TASK - 1, 4000);
    length = bench.wire_size(pdu) - 400;
    bench.registers_block_traffic = 0;
    @(negedge clk_core);
    bench.enqueue_burst(bench.wrong_length(pdu, length, label));

    // Past the check and its write-back
    waited = 0;
    while (!bench.header_cycle.exists(pdu.id) && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    wait_cycles(8);

    if (free_and_issue) begin
      record = bench.model.tasks[LATE_TASK];
      record.valid = 0;
      bench.write_task_record(LATE_TASK, record);
      reg_sync();
      bench.issue(NEIGHBOUR_CONN, 0, 1, 0, 20'(next_buffer), 32'h0000_2000);
      next_buffer++;
      while (bench.cmd_queue.size() > 0 || bench.cmd_busy || bench.model.entries.size() > 0) @(negedge clk_core);
      if (bench.model.tasks[LATE_TASK].conn != NEIGHBOUR_CONN) bench.miss($sformatf("bench: the new command did not take task %0d", LATE_TASK));
    end else begin
      record = bench.model.tasks[LATE_TASK - 1];
      record.offset = 32'h0000_4000;
      record.next_datasn = 32'd9;
      bench.write_task_record(LATE_TASK - 1, record);
      reg_sync();
    end
    if (bench.end_cycle.exists(pdu.id)) bench.miss($sformatf("bench: %s: the burst ended before the writes were made", label));
    made = cycle;
    wait_idle();
    bench.registers_block_traffic = 1;
    $display("case %0d: %s: %s, writes made %0d cycles after the header event, burst ended %0d cycles after it", bench.cases, label,
             bench.describe_case(pdu.id), made - bench.header_cycle[pdu.id], bench.end_cycle[pdu.id] - bench.header_cycle[pdu.id]);

    // The later writes stand, and the task works from them
    if (free_and_issue) begin
      check_task_entry(label, LATE_TASK);
      bench.send(bench.data_in(LATE_TASK, 64));
      wait_idle();
      check_task_entry(label, LATE_TASK);
    end else begin
      check_task_entry(label, LATE_TASK - 1);
      bench.send(bench.data_in(LATE_TASK - 1, 64));
      wait_idle();
      check_task_entry(label, LATE_TASK - 1);
    end
    expect_counters(label);
  endtask

  // The receive queue has drained and no output has been offered for 40
  // cycles, far past the completion latency
  task automatic wait_outputs_quiet(string label);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40 && waited < 5000) begin
      @(negedge clk_core);
      waited++;
      if (bench.drivers_idle() && !bench.registers_busy() && !cpl_valid && !dma_tvalid && !dma_desc_valid) quiet++;
      else quiet = 0;
    end
    if (quiet < 40) bench.miss($sformatf("%s: outputs still busy after %0d cycles", label, waited));
  endtask

  // The command half of a table write lands at the task table before or
  // after the cut PDU's check, and either order is right. The written record
  // must stand afterwards in both, because a restore after a later write is
  // dropped.
  localparam int SWEEP_TASK = LATE_TASK - 2;

  function automatic string sizes_text();
    string text;
    text = "";
    if (captured_transfer_sizes.size() == 0) text = " no";
    foreach (captured_transfer_sizes[i]) text = {text, $sformatf(" %0d", captured_transfer_sizes[i])};
    return text;
  endfunction

  function automatic bit same_bytes(byte_queue_t seen, byte_queue_t expected);
    if (seen.size() != expected.size()) return 0;
    foreach (seen[i]) if (seen[i] != expected[i]) return 0;
    return 1;
  endfunction

  int sweep_orders[string];
  string sweep_last_order[int];

  task automatic late_sweep_trial(int delay, int received);
    ixe_pdu pdu;
    task_record_t previous;
    task_record_t written;
    ixe_register_request poll;
    bit [127:0] entry;
    bit [127:0] protocol_entry;
    bit [127:0] datasn_entry;
    bit [127:0] descriptor;
    bit [127:0] read_back;
    byte_queue_t payload;
    string label;
    string order;
    int length;

    // The model's record first, so that one miss does not carry over
    bench.cases++;
    previous = bench.model.tasks[SWEEP_TASK];
    bench.write_task_record(SWEEP_TASK, previous);
    written = previous;
    written.offset = previous.offset + 32'h0000_1000;
    written.next_datasn = previous.next_datasn + 32'd5;
    pdu = bench.data_in(SWEEP_TASK, 200);
    void'(bench.wire_size(pdu));
    length = pdu.header_length + received;
    label = $sformatf("table write +%0d against a Data-In cut after %0d data bytes", delay, received);

    // Data and select ahead, so that one request makes the write
    for (int i = 0; i < 4; i++) bench.reg_write(ADDRESS_TABLE_DATA + 4 * i, written[32 * i +: 32]);
    bench.reg_write(ADDRESS_TABLE_SELECT, {5'd0, 11'(SWEEP_TASK), 15'd0, 1'b0});
    reg_sync();
    captured_completions = {};
    captured_descriptors = {};
    captured_transfer_sizes = {};
    captured_bytes = {};
    bench.registers_block_traffic = 0;
    outputs_captured = 1;

    @(negedge clk_core);
    bench.enqueue_burst(bench.wrong_length(pdu, length, label));
    repeat (delay) @(negedge clk_core);
    bench.reg_write(ADDRESS_TABLE_COMMAND, 32'd2);
    poll = bench.reg_push(1'b0, ADDRESS_TABLE_COMMAND, 32'h0);
    poll.poll = 1;
    wait_outputs_quiet(label);
    outputs_captured = 0;
    bench.registers_block_traffic = 1;

    // Either order, judged by the one entry
    descriptor = bench.model.descriptors.size() > 0 ? bench.model.descriptors[0].descriptor : '0;
    payload = bench.model.payloads.size() > 0 ? bench.model.payloads[0].bytes : payload;
    bench.model.flush();
    bench.model.tasks[SWEEP_TASK] = written;
    protocol_entry = '0;
    protocol_entry[127:124] = KIND_ERROR;
    protocol_entry[123:116] = ERROR_PROTOCOL;
    protocol_entry[104:96] = pdu.conn;
    protocol_entry[31:0] = pdu.itt;
    datasn_entry = protocol_entry;
    datasn_entry[123:116] = ERROR_DATASN;
    datasn_entry[95:64] = pdu.data_sn;
    datasn_entry[63:32] = written.next_datasn;
    order = "neither";
    if (captured_completions.size() != 1) begin
      bench.miss($sformatf("%s: %0d completions, expected one", label, captured_completions.size()));
    end else begin
      entry = captured_completions[0];
      if (entry == protocol_entry) begin
        order = "check first";
        if (captured_descriptors.size() != 1 || captured_descriptors[0] != descriptor) begin
          bench.miss($sformatf("%s: %0d descriptors, expected %032h", label, captured_descriptors.size(), descriptor));
        end
        if (captured_bytes.size() != 1 || !same_bytes(captured_bytes[0], payload)) begin
          bench.miss($sformatf("%s: transfers of%s bytes, expected one of the %0d received", label, sizes_text(), payload.size()));
        end
      end else if (entry == datasn_entry) begin
        order = "write first";
        bench.model.counters[COUNT_TASK_ERRORS]++;
        if (captured_descriptors.size() != 0 || captured_bytes.size() != 0) begin
          bench.miss($sformatf("%s: a PDU that failed its check sent %0d transfers", label, captured_bytes.size()));
        end
      end else begin
        bench.miss($sformatf("%s: entry %s is neither PROTOCOL nor DATASN against the written record", label, bench.describe_completion(entry)));
      end
    end

    // A table write that lands in the PDU's own check cycle is overwritten by
    // the PDU's update (interface, section 10.4), and the write-back of the
    // framing error then leaves the record as it was before the PDU. That
    // can happen only at the first delay at which the check comes first.
    if (order == "check first") begin
      table_read(1'b0, SWEEP_TASK, read_back);
      if (read_back == 128'(previous) && sweep_last_order.exists(received) && sweep_last_order[received] == "write first") begin
        order = "write at the check";
        bench.model.tasks[SWEEP_TASK] = previous;
      end
    end
    sweep_last_order[received] = order;
    if (sweep_orders.exists(order)) sweep_orders[order]++;
    else sweep_orders[order] = 1;
    $display("sweep %0d: %s: %s, transfers of%s bytes", bench.cases, label, order, sizes_text());

    check_task_entry(label, SWEEP_TASK);
    bench.send(bench.data_in(SWEEP_TASK, 64));
    wait_idle();
    check_task_entry(label, SWEEP_TASK);
  endtask

  task automatic run_late_write();
    start(1, 1);
    bench.open_connection(CASE_CONN, 32'h7000, 32'h0070_0000, 4000);
    bench.open_connection(NEIGHBOUR_CONN, 32'h7500, 32'h0075_0000, 4000);
    read_tasks = {};
    open_tasks(CASE_CONN, LATE_TASK + 1, 0, read_tasks);
    if (bench.model.lowest_free() != LATE_TASK + 1) bench.miss($sformatf("bench: lowest free task is %0d, not %0d", bench.model.lowest_free(), LATE_TASK + 1));
    late_trial(1);
    late_trial(0);
    for (int delay = 0; delay <= 16; delay++) begin
      late_sweep_trial(delay, 12);
      late_sweep_trial(delay, 120);
    end
    if (!sweep_orders.exists("check first") || !sweep_orders.exists("write first")) begin
      bench.miss("bench: the table write did not cross the check in the sweep");
    end
    expect_counters("after the sweep");
  endtask

  // ==========================================================================
  // ID register
  // ==========================================================================

  task automatic run_id();
    start(1, 1);
    bench.reg_expect(ADDRESS_ID, ID_VALUE, "ID");
    reg_sync();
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
      "id": run_id();
      "data_in": run_cuts(PDU_DATA_IN, 100);
      "data_in_status": run_cuts(PDU_DATA_IN_STATUS, 150);
      "sense": run_cuts(PDU_SENSE, 22);
      "control": run_cuts(PDU_CONTROL, 90);
      "long": run_long();
      "flags": run_flags();
      "neighbours": run_neighbours();
      "closest": run_closest();
      "reuse": run_reuse();
      "late_write": run_late_write();
      default: bench.miss($sformatf("bench: unknown run %s", bench.test_name));
    endcase
    wait_idle();
    wait_cycles(20);
    $display("run %s ended at cycle %0d: %0d cases, %0d misses", bench.test_name, cycle, bench.cases, bench.misses);
    bench.finish_bench();
  end

endmodule
