diff -ruN a/tb/ixe_eco_pkg.sv b/tb/ixe_eco_pkg.sv
--- a/tb/ixe_eco_pkg.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/ixe_eco_pkg.sv	2026-12-23 04:34:09.828552049 +0000
@@ -0,0 +1,45 @@
+// ----------------------------------------------------------------------------
+// ixe_eco_pkg.sv
+// Sequence unit events seen by the bound probe
+// ----------------------------------------------------------------------------
+
+package ixe_eco_pkg;
+
+  // A retire, header or command event of one connection. held is set when
+  // that connection's cmd_sn write is pending and blocked in the same cycle.
+  typedef struct {
+    int       cycle;
+    bit [8:0] conn;
+    bit       held;
+    bit       by_table;
+    bit [8:0] blocker;
+  } sequence_event_t;
+
+  // Stays 0 where the design has no sequence unit to bind to (a flat netlist)
+  bit probe_bound = 0;
+
+  sequence_event_t accept_events[$];
+  sequence_event_t header_events[$];
+  sequence_event_t stage_events[$];
+  int table_first_cycles[$];
+
+  function automatic void clear_events();
+    accept_events = {};
+    header_events = {};
+    stage_events = {};
+    table_first_cycles = {};
+  endfunction
+
+  // First event of a connection, or one with cycle -1
+  function automatic sequence_event_t first_event(sequence_event_t events[$], bit [8:0] conn);
+    sequence_event_t none;
+    none.cycle = -1;
+    none.conn = conn;
+    none.held = 0;
+    none.by_table = 0;
+    none.blocker = 0;
+    foreach (events[i]) if (events[i].conn == conn) return events[i];
+    return none;
+  endfunction
+
+endpackage
diff -ruN a/tb/ixe_eco_probe.sv b/tb/ixe_eco_probe.sv
--- a/tb/ixe_eco_probe.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/ixe_eco_probe.sv	2026-12-23 04:34:09.828593708 +0000
@@ -0,0 +1,54 @@
+// ----------------------------------------------------------------------------
+// ixe_eco_probe.sv
+// Probe of held command writes in the sequence unit
+// ----------------------------------------------------------------------------
+
+module ixe_sequence_probe
+  import ixe_pkg::*;
+  import ixe_ctl_pkg::*;
+(
+  input logic           clk,
+  input logic           logic_reset,
+  input logic           header_valid,
+  input pdu_header_t    header,
+  input logic           stage_retire,
+  input logic [8:0]     stage_conn,
+  input logic           command_accept,
+  input command_t       command,
+  input logic           command_write_pending,
+  input logic           command_write_blocked,
+  input logic [8:0]     command_write_conn,
+  input retire_update_t retire_write,
+  input logic           retire_write_marker,
+  input logic           table_write_first
+);
+
+  import ixe_eco_pkg::*;
+
+  int cycle = 0;
+
+  initial probe_bound = 1;
+
+  function automatic sequence_event_t event_of(logic [8:0] conn);
+    sequence_event_t value;
+    value.cycle = cycle;
+    value.conn = conn;
+    value.held = command_write_pending && command_write_blocked && (command_write_conn == conn);
+    value.by_table = retire_write_marker;
+    value.blocker = retire_write.conn;
+    return value;
+  endfunction
+
+  always @(posedge clk) begin
+    if (!logic_reset) begin
+      if (command_accept) accept_events.push_back(event_of(command.conn));
+      if (header_valid && header.header_digest_ok) header_events.push_back(event_of(header.conn));
+      if (stage_retire) stage_events.push_back(event_of(stage_conn));
+      if (table_write_first) table_first_cycles.push_back(cycle);
+    end
+    cycle++;
+  end
+
+endmodule
+
+bind ixe_sequence_unit ixe_sequence_probe u_sequence_probe (.*);
diff -ruN a/tb/ixe_eco_tb.sv b/tb/ixe_eco_tb.sv
--- a/tb/ixe_eco_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/ixe_eco_tb.sv	2026-12-23 04:34:09.828477560 +0000
@@ -0,0 +1,760 @@
+// ----------------------------------------------------------------------------
+// ixe_eco_tb.sv
+// Directed runs of held command writes and stale digests
+// ----------------------------------------------------------------------------
+
+module ixe_eco_tb;
+
+  import ixe_pkg::*;
+  import ixe_tb_pkg::*;
+  import ixe_eco_pkg::*;
+
+  // ==========================================================================
+  // Ports
+  // ==========================================================================
+
+  logic         clk_core = 1'b0;
+  logic         rst_n = 1'b0;
+  logic [255:0] rx_tdata = '0;
+  logic [31:0]  rx_tkeep = '0;
+  logic         rx_tlast = 1'b0;
+  logic         rx_tvalid = 1'b0;
+  logic [8:0]   rx_conn = '0;
+  logic [31:0]  rx_seq = '0;
+  logic         rx_resync = 1'b0;
+  logic         rx_tready;
+  logic [255:0] dma_tdata;
+  logic [31:0]  dma_tkeep;
+  logic         dma_tlast;
+  logic         dma_tvalid;
+  logic         dma_tready;
+  logic [127:0] dma_desc_data;
+  logic         dma_desc_valid;
+  logic         dma_desc_ready = 1'b0;
+  logic [127:0] cmd_data = '0;
+  logic         cmd_valid = 1'b0;
+  logic         cmd_ready;
+  logic [95:0]  txf_data;
+  logic         txf_valid;
+  logic         txf_ready = 1'b0;
+  logic [127:0] cpl_data;
+  logic         cpl_valid;
+  logic         cpl_ready = 1'b0;
+  logic         reg_req = 1'b0;
+  logic         reg_we = 1'b0;
+  logic [11:0]  reg_addr = '0;
+  logic [31:0]  reg_wdata = '0;
+  logic         reg_ack;
+  logic [31:0]  reg_rdata;
+  logic         pm_overtemp;
+  logic         scan_en = 1'b0;
+  logic [15:0]  scan_in = '0;
+  logic [15:0]  scan_out;
+
+  guadiana_ixe dut (
+    .clk_core       (clk_core),
+    .rst_n          (rst_n),
+    .rx_tdata       (rx_tdata),
+    .rx_tkeep       (rx_tkeep),
+    .rx_tlast       (rx_tlast),
+    .rx_tvalid      (rx_tvalid),
+    .rx_conn        (rx_conn),
+    .rx_seq         (rx_seq),
+    .rx_resync      (rx_resync),
+    .rx_tready      (rx_tready),
+    .dma_tdata      (dma_tdata),
+    .dma_tkeep      (dma_tkeep),
+    .dma_tlast      (dma_tlast),
+    .dma_tvalid     (dma_tvalid),
+    .dma_tready     (dma_tready),
+    .dma_desc_data  (dma_desc_data),
+    .dma_desc_valid (dma_desc_valid),
+    .dma_desc_ready (dma_desc_ready),
+    .cmd_data       (cmd_data),
+    .cmd_valid      (cmd_valid),
+    .cmd_ready      (cmd_ready),
+    .txf_data       (txf_data),
+    .txf_valid      (txf_valid),
+    .txf_ready      (txf_ready),
+    .cpl_data       (cpl_data),
+    .cpl_valid      (cpl_valid),
+    .cpl_ready      (cpl_ready),
+    .reg_req        (reg_req),
+    .reg_we         (reg_we),
+    .reg_addr       (reg_addr),
+    .reg_wdata      (reg_wdata),
+    .reg_ack        (reg_ack),
+    .reg_rdata      (reg_rdata),
+    .pm_overtemp    (pm_overtemp),
+    .scan_en        (scan_en),
+    .scan_in        (scan_in),
+    .scan_out       (scan_out)
+  );
+
+  // ==========================================================================
+  // Clock, run arguments and bookkeeping
+  // ==========================================================================
+
+  real period_ns = 1.176;
+  int seed = 1;
+  ixe_bench bench = new();
+  int cycle = 0;
+  int cycle_limit = 200000;
+
+  initial begin
+    if (!$value$plusargs("test=%s", bench.test_name)) bench.test_name = "held_table";
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
+    bench.random = new(seed);
+    bench.model.verbose = $test$plusargs("verbose");
+    forever #(period_ns / 2.0 * 1ns) clk_core = ~clk_core;
+  end
+
+  always @(posedge clk_core) cycle <= cycle + 1;
+
+  always @(negedge clk_core) bench.cycle = cycle;
+
+  // Watchdog
+  always @(posedge clk_core) begin
+    if (cycle == cycle_limit) begin
+      bench.miss($sformatf("watchdog: run %s still going after %0d cycles", bench.test_name, cycle_limit));
+      bench.finish_bench();
+    end
+  end
+
+  // ==========================================================================
+  // Receive driver
+  // ==========================================================================
+
+  always @(posedge clk_core) begin
+    if (rx_tvalid && rx_tready && bench.rx_current != null) begin
+      foreach (bench.rx_current.header_pdu[i]) bench.header_cycle[bench.rx_current.header_pdu[i]] = cycle;
+      foreach (bench.rx_current.end_pdu[i]) bench.end_cycle[bench.rx_current.end_pdu[i]] = cycle;
+      bench.rx_current = null;
+    end
+    if (bench.rx_current == null) begin
+      if (bench.rx_queue.size() > 0 && !(bench.registers_block_traffic && bench.registers_busy())) begin
+        bench.rx_current = bench.rx_queue.pop_front();
+        rx_tdata <= bench.rx_current.data;
+        rx_tkeep <= bench.rx_current.keep;
+        rx_tlast <= bench.rx_current.last;
+        rx_conn <= bench.rx_current.conn;
+        rx_seq <= bench.rx_current.seq;
+        rx_resync <= bench.rx_current.resync;
+        rx_tvalid <= 1'b1;
+      end else begin
+        rx_tvalid <= 1'b0;
+      end
+    end
+  end
+
+  // ==========================================================================
+  // Command driver
+  // ==========================================================================
+
+  // While commands are captured, their outcome is judged by the run and not
+  // by the model
+  bit outputs_ignored = 1;
+  bit capture_commands = 0;
+  bit [95:0] captured_entries[$];
+
+  always @(posedge clk_core) begin
+    if (cmd_valid && cmd_ready) begin
+      if (!outputs_ignored && !capture_commands) bench.model.issue_command(cmd_data);
+      bench.cmd_busy = 0;
+    end
+    if (!bench.cmd_busy) begin
+      if (bench.cmd_queue.size() > 0 && !(bench.registers_block_traffic && bench.registers_busy())) begin
+        cmd_data <= bench.cmd_queue.pop_front();
+        cmd_valid <= 1'b1;
+        bench.cmd_busy = 1;
+      end else begin
+        cmd_valid <= 1'b0;
+      end
+    end
+  end
+
+  // ==========================================================================
+  // Output monitors
+  // ==========================================================================
+
+  // Every ready is high. Each output is judged against the model, and
+  // show_outputs prints what the engine gave.
+  assign dma_tready = 1'b1;
+
+  always @(posedge clk_core) begin
+    dma_desc_ready <= 1'b1;
+    txf_ready <= 1'b1;
+    cpl_ready <= 1'b1;
+  end
+
+  byte_queue_t dma_bytes;
+  bit show_outputs = 0;
+  int transfers_seen = 0;
+  bit [127:0] completions_seen[$];
+
+  always @(posedge clk_core) begin
+    if (!outputs_ignored) begin
+      if (cpl_valid && cpl_ready) begin
+        if (show_outputs) $display("cycle %0d: cpl_ %s", cycle, bench.describe_completion(cpl_data));
+        completions_seen.push_back(cpl_data);
+        bench.check_completion(cpl_data);
+        bench.model.counters[COUNT_COMPLETIONS]++;
+      end
+
+      if (dma_tvalid && dma_tready) begin
+        bench.model.counters[COUNT_PAYLOAD_BEATS]++;
+        for (int lane = 0; lane < 32; lane++) if (dma_tkeep[lane]) dma_bytes.push_back(dma_tdata[8 * lane +: 8]);
+        if (dma_tlast) begin
+          if (show_outputs) $display("cycle %0d: dma_ transfer of %0d bytes", cycle, dma_bytes.size());
+          transfers_seen++;
+          bench.check_transfer(dma_bytes);
+          dma_bytes = {};
+        end
+      end
+
+      if (dma_desc_valid && dma_desc_ready) begin
+        if (show_outputs) $display("cycle %0d: dma_desc_ %032h", cycle, dma_desc_data);
+        if (bench.model.descriptors.size() == 0) begin
+          bench.miss($sformatf("dma_desc_: unexpected descriptor %032h", dma_desc_data));
+        end else begin
+          ixe_expected_transfer expected;
+          expected = bench.model.descriptors.pop_front();
+          if (dma_desc_data != expected.descriptor) begin
+            bench.miss($sformatf("dma_desc_: descriptor of PDU %0d\n    expected %032h\n    seen     %032h", expected.pdu_id, expected.descriptor, dma_desc_data));
+          end
+        end
+      end
+
+      if (txf_valid && txf_ready) begin
+        if (capture_commands) begin
+          captured_entries.push_back(txf_data);
+        end else if (bench.model.entries.size() == 0) begin
+          bench.miss($sformatf("txf_: unexpected entry %024h", txf_data));
+        end else begin
+          ixe_expected_entry expected;
+          expected = bench.model.entries.pop_front();
+          if (txf_data != expected.data) bench.miss($sformatf("txf_: expected {ExpStatSN, CmdSN, ITT} %024h, seen %024h", expected.data, txf_data));
+        end
+      end
+    end else begin
+      dma_bytes = {};
+    end
+  end
+
+  // ==========================================================================
+  // Register port
+  // ==========================================================================
+
+  bit reg_outstanding = 0;
+  int reg_wait = 0;
+  int reg_polls = 0;
+
+  always @(posedge clk_core) begin
+    if (reg_ack && !outputs_ignored) begin
+      if (!reg_outstanding || bench.reg_current == null) begin
+        bench.miss("reg_: reg_ack without a request");
+      end else begin
+        reg_outstanding = 0;
+        bench.reg_current.answer = reg_rdata;
+        if (bench.reg_current.check && reg_rdata != bench.reg_current.expected) begin
+          bench.miss($sformatf("reg_: %s (%03h) reads %08h, expected %08h", bench.reg_current.name, bench.reg_current.address, reg_rdata, bench.reg_current.expected));
+        end
+        if (bench.reg_current.poll && reg_rdata[0] && reg_polls < 100) begin
+          reg_polls++;
+          bench.reg_current.done = 0;
+        end else begin
+          if (bench.reg_current.poll && reg_rdata[0]) bench.miss("reg_: TABLE_COMMAND busy does not fall");
+          bench.reg_current.done = 1;
+          bench.reg_current = null;
+        end
+      end
+    end
+  end
+
+  // Requests are driven at the falling edge
+  always @(negedge clk_core) begin
+    if (reg_req) begin
+      reg_req = 1'b0;
+    end else if (bench.reg_current != null && !reg_outstanding && !bench.reg_current.done) begin
+      reg_req = 1'b1;
+      reg_outstanding = 1;
+      reg_wait = 0;
+    end else if (bench.reg_current == null && bench.reg_queue.size() > 0) begin
+      bench.reg_current = bench.reg_queue.pop_front();
+      reg_polls = 0;
+      reg_req = 1'b1;
+      reg_we = bench.reg_current.write;
+      reg_addr = bench.reg_current.address;
+      reg_wdata = bench.reg_current.data;
+      reg_outstanding = 1;
+      reg_wait = 0;
+    end else if (reg_outstanding) begin
+      reg_wait++;
+      if (reg_wait > 200) begin
+        bench.miss($sformatf("reg_: no reg_ack for the %s of %03h", bench.reg_current.write ? "write" : "read", bench.reg_current.address));
+        reg_outstanding = 0;
+        bench.reg_current = null;
+      end
+    end
+  end
+
+  // ==========================================================================
+  // Sequencing tasks
+  // ==========================================================================
+
+  task automatic wait_cycles(int count);
+    repeat (count) @(posedge clk_core);
+  endtask
+
+  task automatic reg_sync();
+    while (bench.registers_busy()) @(negedge clk_core);
+  endtask
+
+  task automatic reg_read(bit [11:0] address, output bit [31:0] value);
+    ixe_register_request request;
+    request = bench.reg_push(1'b0, address, 32'h0);
+    reg_sync();
+    value = request.answer;
+  endtask
+
+  task automatic table_read(bit sequence_table, int index, output bit [127:0] record);
+    ixe_register_request request;
+    ixe_register_request words[4];
+    bench.reg_write(ADDRESS_TABLE_SELECT, {5'd0, 11'(index), 15'd0, sequence_table});
+    bench.reg_write(ADDRESS_TABLE_COMMAND, 32'd1);
+    request = bench.reg_push(1'b0, ADDRESS_TABLE_COMMAND, 32'h0);
+    request.poll = 1;
+    for (int i = 0; i < 4; i++) words[i] = bench.reg_push(1'b0, ADDRESS_TABLE_DATA + 4 * i, 32'h0);
+    reg_sync();
+    for (int i = 0; i < 4; i++) record[32 * i +: 32] = words[i].answer;
+  endtask
+
+  task automatic expect_counters(string when);
+    for (int i = 0; i < COUNTERS; i++) begin
+      if (i != COUNT_IGNORED_REQUESTS) begin
+        bench.reg_expect(ADDRESS_COUNTERS + 4 * i, bench.model.counters[i], $sformatf("counter at %03h %0s", ADDRESS_COUNTERS + 4 * i, when));
+      end
+    end
+    reg_sync();
+  endtask
+
+  task automatic expect_record(int conn, string when);
+    bit [127:0] read_back;
+    table_read(1'b1, conn, read_back);
+    if (read_back != 128'(bench.model.seq[conn])) begin
+      bench.miss($sformatf("table: connection %0d reads %032h %0s, expected %032h", conn, read_back, when, 128'(bench.model.seq[conn])));
+    end
+  endtask
+
+  function automatic void report_pending();
+    $display("  pending: %0d beats, %0d commands, %0d completions, %0d refusals, %0d transfers, %0d descriptors, %0d txf entries",
+             bench.rx_queue.size() + (bench.rx_current != null), bench.cmd_queue.size() + bench.cmd_busy, bench.model.completions.size(),
+             bench.model.refusals.size(), bench.model.payloads.size(), bench.model.descriptors.size(), bench.model.entries.size());
+    if (bench.model.completions.size() > 0) $display("  next completion: %s, %s", bench.model.completions[0].what, bench.describe_completion(bench.model.completions[0].data));
+  endfunction
+
+  task automatic wait_idle(int limit = 20000);
+    int quiet;
+    int waited;
+    quiet = 0;
+    waited = 0;
+    while (quiet < 16 && waited < limit) begin
+      @(negedge clk_core);
+      waited++;
+      if (bench.drivers_idle() && bench.model.idle() && !bench.registers_busy()) quiet++;
+      else quiet = 0;
+    end
+    if (quiet < 16) begin
+      bench.miss($sformatf("engine not idle after %0d cycles", limit));
+      report_pending();
+      bench.finish_bench();
+    end
+  endtask
+
+  task automatic start(bit header_digest, bit data_digest);
+    bench.model.reset();
+    @(posedge clk_core);
+    #(period_ns * 0.3 * 1ns);
+    rst_n = 1'b0;
+    outputs_ignored = 1;
+    wait_cycles(8);
+    #(period_ns * 0.3 * 1ns);
+    rst_n = 1'b1;
+    wait_cycles(4);
+    outputs_ignored = 0;
+    bench.configure(header_digest, data_digest);
+    reg_sync();
+  endtask
+
+  // Read tasks of one connection, opened by commands through the model
+  int next_buffer = 20'h2_0000;
+
+  task automatic open_tasks(int conn, int count, ref int tasks[$]);
+    int first;
+    first = next_buffer;
+    next_buffer += count;
+    for (int i = 0; i < count; i++) bench.issue(conn, 0, 1, 0, 20'(first + i), 32'h0001_0000);
+    wait_idle();
+    for (int i = 0; i < count; i++) begin
+      int found;
+      found = -1;
+      for (int index = 0; index < TASKS; index++) begin
+        if (bench.model.task_used[index] && bench.model.tasks[index].buffer_index == 20'(first + i)) found = index;
+      end
+      if (found < 0) bench.miss($sformatf("bench: no task for buffer index %05h", first + i));
+      else tasks.push_back(found);
+    end
+  endtask
+
+  // ==========================================================================
+  // Held command writes
+  // ==========================================================================
+
+  // One record bank (conn[1:0] = 0) for the command, the table write and the
+  // other retire
+  localparam int HELD_CONN = 12;
+  localparam int TABLE_CONN = 16;
+  localparam int RETIRE_CONN = 20;
+
+  int trials = 0;
+  int held_at_stage = 0;
+  int held_at_header = 0;
+  int header_spacing_min = -1;
+
+  function automatic void check_word(string label, string field, bit [31:0] seen, bit [31:0] expected);
+    if (seen != expected) bench.miss($sformatf("%s: %s is %08h, expected %08h", label, field, seen, expected));
+  endfunction
+
+  function automatic void check_record(string label, seq_record_t seen, seq_record_t expected);
+    check_word(label, "ExpCmdSN read back", seen.exp_cmd_sn, expected.exp_cmd_sn);
+    check_word(label, "window read back", 32'(seen.window), 32'(expected.window));
+    check_word(label, "cmd_sn read back", seen.cmd_sn, expected.cmd_sn);
+    check_word(label, "stat_sn read back", seen.stat_sn, expected.stat_sn);
+    check_word(label, "marker fields read back", {15'd0, seen.marker_enable, seen.marker_phase}, {15'd0, expected.marker_enable, expected.marker_phase});
+  endfunction
+
+  function automatic string describe_hold(sequence_event_t event_seen, string stage_name);
+    string text;
+    text = "";
+    if (event_seen.held) begin
+      text = $sformatf(", cmd_sn write held back in the %0s cycle by connection %0d", stage_name, event_seen.blocker);
+      if (event_seen.by_table) text = {text, " (table write)"};
+    end
+    return text;
+  endfunction
+
+  // The outcome of one command on the held connection, a txf_ entry or a
+  // refusal, and the model's bookkeeping of it
+  function automatic void check_command(string label, bit [127:0] command, int task_index, bit [95:0] entry, bit [7:0] reason);
+    if (reason == 0) begin
+      if (captured_entries.size() != 1 || bench.captured_refusals.size() != 0) begin
+        bench.miss($sformatf("%s: %0d txf_ entries and %0d refusals, expected one entry", label, captured_entries.size(), bench.captured_refusals.size()));
+      end else begin
+        check_word(label, "txf_ CmdSN", captured_entries[0][63:32], entry[63:32]);
+        check_word(label, "txf_ ExpStatSN", captured_entries[0][95:64], entry[95:64]);
+        check_word(label, "txf_ ITT", captured_entries[0][31:0], entry[31:0]);
+      end
+      bench.model.take_command(command, task_index);
+    end else begin
+      if (captured_entries.size() != 0 || bench.captured_refusals.size() != 1) begin
+        bench.miss($sformatf("%s: %0d txf_ entries and %0d refusals, expected REFUSED %0d", label, captured_entries.size(), bench.captured_refusals.size(), reason));
+      end else begin
+        check_word(label, "REFUSED reason", 32'(bench.captured_refusals[0][123:116]), 32'(reason));
+      end
+      bench.model.counters[COUNT_COMMANDS_REFUSED]++;
+    end
+    captured_entries = {};
+    bench.captured_refusals = {};
+  endfunction
+
+  // A command on HELD_CONN and a status PDU on the same connection, whose
+  // ExpCmdSN acknowledges the command and whose MaxCmdSN opens the window.
+  // The command's cmd_sn write meets either the first half of a table write
+  // to TABLE_CONN or the retire of a PDU on RETIRE_CONN.
+  task automatic held_trial(bit by_retire, int command_delay, int table_delay);
+    seq_record_t previous;
+    seq_record_t table_record;
+    seq_record_t after_command;
+    seq_record_t after_retire;
+    seq_record_t chosen;
+    seq_record_t records[3];
+    bit [95:0] entries[3];
+    bit [7:0] reasons[3];
+    string orders[3] = '{"command first", "same cycle", "retire first"};
+    int order;
+    bit [127:0] read_back;
+    bit [127:0] command;
+    bit [127:0] following;
+    bit [95:0] entry;
+    bit [7:0] reason;
+    int task_index;
+    ixe_pdu pdu;
+    ixe_pdu other;
+    sequence_event_t accept;
+    sequence_event_t stage;
+    sequence_event_t header;
+    sequence_event_t other_header;
+    ixe_register_request poll;
+    string label;
+
+    trials++;
+    label = $sformatf("%s trial %0d (command +%0d%0s)", bench.test_name, trials, command_delay,
+                      by_retire ? "" : $sformatf(", table write +%0d", table_delay));
+
+    // Fresh records, with room for one command
+    bench.open_connection(HELD_CONN, 32'h5000 + 32'h100 * trials, 32'h0050_0000 + 32'h100 * trials, 1);
+    if (by_retire) begin
+      bench.open_connection(RETIRE_CONN, 32'h7000 + 32'h100 * trials, 32'h0070_0000 + 32'h100 * trials, 64);
+    end else begin
+      table_record = '0;
+      table_record.cmd_sn = 32'h6000 + 32'h100 * trials;
+      table_record.exp_cmd_sn = table_record.cmd_sn;
+      table_record.window = 15'd64;
+      table_record.stat_sn = 32'h0060_0000 + 32'h100 * trials;
+      for (int i = 0; i < 4; i++) bench.reg_write(ADDRESS_TABLE_DATA + 4 * i, table_record[32 * i +: 32]);
+      bench.reg_write(ADDRESS_TABLE_SELECT, {5'd0, 11'(TABLE_CONN), 15'd0, 1'b1});
+    end
+    wait_idle();
+    clear_events();
+
+    previous = bench.model.seq[HELD_CONN];
+    task_index = bench.model.lowest_free();
+    command = bench.make_command(HELD_CONN, 0, 1, 0, 20'(next_buffer), 32'h1000);
+    next_buffer++;
+    pdu = bench.nop_in(HELD_CONN, 1);
+    pdu.exp_cmd_sn = previous.cmd_sn + 1;
+    pdu.max_cmd_sn = previous.cmd_sn + 4;
+    if (by_retire) other = bench.nop_in(RETIRE_CONN, 1);
+
+    // PDUs at the first falling edge, the command and the table write later
+    fork
+      begin
+        @(negedge clk_core);
+        if (by_retire) bench.send(other);
+        bench.send(pdu);
+      end
+      begin
+        wait_cycles(command_delay);
+        @(negedge clk_core);
+        bench.cmd_queue.push_back(command);
+      end
+      begin
+        if (!by_retire) begin
+          wait_cycles(table_delay + 1);
+          bench.reg_write(ADDRESS_TABLE_COMMAND, 32'd2);
+          poll = bench.reg_push(1'b0, ADDRESS_TABLE_COMMAND, 32'h0);
+          poll.poll = 1;
+        end
+      end
+    join
+    wait_idle();
+    if (!by_retire) bench.model.seq[TABLE_CONN] = table_record;
+
+    // Outcomes of the three orders. In the same cycle both act on the old
+    // record, so the entry and cmd_sn are those of command first.
+    after_command = previous;
+    bench.model.command_outcome(after_command, command, task_index, entry, reason);
+    records[0] = bench.model.retire_record(after_command, pdu);
+    entries[0] = entry;
+    reasons[0] = reason;
+    after_retire = bench.model.retire_record(previous, pdu);
+    records[1] = after_retire;
+    records[1].cmd_sn = after_command.cmd_sn;
+    entries[1] = entry;
+    reasons[1] = reason;
+    bench.model.command_outcome(after_retire, command, task_index, entry, reason);
+    records[2] = after_retire;
+    entries[2] = entry;
+    reasons[2] = reason;
+    table_read(1'b1, HELD_CONN, read_back);
+
+    // The command acts in the cycle in which the sequence unit accepts it,
+    // which pins the order. A flat netlist has no unit to probe, so there
+    // any of the three orders is taken.
+    if (probe_bound) begin
+      accept = first_event(accept_events, HELD_CONN);
+      stage = first_event(stage_events, HELD_CONN);
+      header = first_event(header_events, HELD_CONN);
+      if (by_retire) begin
+        other_header = first_event(header_events, RETIRE_CONN);
+        if (other_header.cycle >= 0 && header.cycle >= 0 &&
+            (header_spacing_min < 0 || header.cycle - other_header.cycle < header_spacing_min)) begin
+          header_spacing_min = header.cycle - other_header.cycle;
+        end
+      end
+      if (accept.cycle < 0 || stage.cycle < 0) begin
+        bench.miss($sformatf("%s: no %0s seen in the sequence unit", label, accept.cycle < 0 ? "command accept" : "retire"));
+      end
+      order = (accept.cycle < stage.cycle) ? 0 : ((accept.cycle == stage.cycle) ? 1 : 2);
+      if (stage.held && stage.by_table == !by_retire && stage.blocker == (by_retire ? RETIRE_CONN : TABLE_CONN)) held_at_stage++;
+      if (header.held && header.by_table == !by_retire && header.blocker == (by_retire ? RETIRE_CONN : TABLE_CONN)) held_at_header++;
+      if (stage.held && captured_entries.size() == 1) begin
+        $display("%s: txf_ {ExpStatSN, CmdSN, ITT} %024h, record read back %032h", label, captured_entries[0], read_back);
+      end
+      $display("%s: accept %0d, header %0d, retire %0d, %0s%0s%0s", label, accept.cycle, header.cycle, stage.cycle, orders[order],
+               describe_hold(stage, "retire"), describe_hold(header, "header"));
+    end else begin
+      order = -1;
+      for (int i = 2; i >= 0; i--) begin
+        if (read_back == 128'(records[i]) && captured_entries.size() == 1 && captured_entries[0] == entries[i]) order = i;
+      end
+      if (order < 0) begin
+        bench.miss($sformatf("%s: the command and the retire follow no order, record %032h", label, read_back));
+        order = 0;
+      end
+    end
+
+    chosen = records[order];
+    check_command({label, ", held command"}, command, task_index, entries[order], reasons[order]);
+    check_record({label, ", ", orders[order]}, seq_record_t'(read_back), chosen);
+    bench.model.seq[HELD_CONN] = chosen;
+    if (!by_retire) expect_record(TABLE_CONN, {"after ", label});
+
+    // The window as the next command finds it
+    task_index = bench.model.lowest_free();
+    following = bench.make_command(HELD_CONN, 0, 1, 0, 20'(next_buffer), 32'h1000);
+    next_buffer++;
+    bench.cmd_queue.push_back(following);
+    wait_idle();
+    if (probe_bound && stage.held) begin
+      $display("%s: next command gives %0d txf_ entries%0s and %0d refusals", label, captured_entries.size(),
+               captured_entries.size() == 1 ? $sformatf(" (%024h)", captured_entries[0]) : "", bench.captured_refusals.size());
+    end
+    bench.model.command_outcome(chosen, following, task_index, entry, reason);
+    check_command({label, ", next command"}, following, task_index, entry, reason);
+    table_read(1'b1, HELD_CONN, read_back);
+    check_record({label, ", after the next command"}, seq_record_t'(read_back), chosen);
+    bench.model.seq[HELD_CONN] = chosen;
+  endtask
+
+  task automatic run_held(bit by_retire);
+    start(0, 0);
+    if (!probe_bound) $display("note: the sequence unit probe is not bound, so the order of each trial is taken from its outcome and no hold-back is confirmed");
+    bench.registers_block_traffic = 0;
+    capture_commands = 1;
+    bench.capture_conn = HELD_CONN;
+    if (by_retire) begin
+      for (int command_delay = 0; command_delay < 16; command_delay++) held_trial(1, command_delay, 0);
+    end else begin
+      for (int command_delay = 0; command_delay < 16; command_delay++) begin
+        for (int table_delay = 0; table_delay < 12; table_delay++) held_trial(0, command_delay, table_delay);
+      end
+    end
+    capture_commands = 0;
+    bench.capture_conn = -1;
+    bench.registers_block_traffic = 1;
+    expect_counters("after the held commands");
+    if (!probe_bound) return;
+
+    $display("%0d trials, cmd_sn write held back by the %0s in the retire cycle %0d times, in the header cycle %0d times",
+             trials, by_retire ? "retire of another connection" : "table write", held_at_stage, held_at_header);
+    if (by_retire) $display("least spacing of the two header events %0d cycles", header_spacing_min);
+    if (!by_retire && held_at_stage == 0) begin
+      bench.miss("bench: no cmd_sn write was held back by a table write in the cycle of the retire on its connection");
+    end
+    if (by_retire && held_at_header == 0) begin
+      bench.miss("bench: no cmd_sn write was held back by a retire in the cycle of the header on its connection");
+    end
+  endtask
+
+  // ==========================================================================
+  // Stale status PDUs with a bad data digest
+  // ==========================================================================
+
+  localparam int STALE_CONN = 33;
+
+  // DATA_ERRORS counts every PDU whose data digest fails, a stale status PDU
+  // included. The stale PDU is otherwise dropped whole.
+  task automatic run_stale_digest();
+    int tasks[$];
+    string names[3] = '{"Data-In with S", "SCSI Response with sense data", "Text Response with data"};
+    start(1, 1);
+    show_outputs = 1;
+    bench.open_connection(STALE_CONN, 32'h9000, 32'h0090_0000, 64);
+    open_tasks(STALE_CONN, 4, tasks);
+    for (int kind = 0; kind < 3; kind++) begin
+      ixe_pdu pdu;
+      bit [31:0] data_errors[2];
+      bit [31:0] statsn_errors[2];
+      bit [127:0] read_back;
+      seq_record_t record;
+      int transfers_before;
+      string label;
+      label = $sformatf("stale %s", names[kind]);
+      record = bench.model.seq[STALE_CONN];
+      case (kind)
+        0: pdu = bench.data_in(tasks[0], 100, 1);
+        1: pdu = bench.scsi_response(tasks[1], 20);
+        default: begin
+          pdu = bench.control_pdu(STALE_CONN, OPCODE_TEXT_RESPONSE, 16);
+          pdu.ahs_words = 0;
+        end
+      endcase
+      pdu.stat_sn = record.stat_sn - 32'd1;
+      pdu.bad_data_digest = 1;
+
+      reg_read(ADDRESS_COUNTERS + 4 * COUNT_DATA_ERRORS, data_errors[0]);
+      reg_read(ADDRESS_COUNTERS + 4 * COUNT_STATSN_ERRORS, statsn_errors[0]);
+      transfers_before = transfers_seen;
+      completions_seen = {};
+      $display("%s: StatSN %08h against stat_sn %08h, data digest bad", label, pdu.stat_sn, record.stat_sn);
+      bench.send(pdu);
+      wait_idle();
+      reg_read(ADDRESS_COUNTERS + 4 * COUNT_DATA_ERRORS, data_errors[1]);
+      reg_read(ADDRESS_COUNTERS + 4 * COUNT_STATSN_ERRORS, statsn_errors[1]);
+      table_read(1'b1, STALE_CONN, read_back);
+
+      $display("%s: %0d completions, STATSN_ERRORS +%0d, DATA_ERRORS +%0d, %0d dma_ transfers, stat_sn %08h", label,
+               completions_seen.size(), statsn_errors[1] - statsn_errors[0], data_errors[1] - data_errors[0],
+               transfers_seen - transfers_before, read_back[110:79]);
+      check_word(label, "DATA_ERRORS increment", data_errors[1] - data_errors[0], 32'd1);
+      check_word(label, "STATSN_ERRORS increment", statsn_errors[1] - statsn_errors[0], 32'd1);
+      check_word(label, "dma_ transfers", 32'(transfers_seen - transfers_before), 32'd0);
+      check_word(label, "stat_sn read back", read_back[110:79], record.stat_sn);
+      if (completions_seen.size() != 1) begin
+        bench.miss($sformatf("%s: %0d completions, expected one ERROR (STATSN_STALE)", label, completions_seen.size()));
+      end else begin
+        check_word(label, "completion kind", 32'(completions_seen[0][127:124]), 32'(KIND_ERROR));
+        check_word(label, "ERROR code", 32'(completions_seen[0][123:116]), 32'(ERROR_STATSN_STALE));
+        check_word(label, "ERROR [95:64]", completions_seen[0][95:64], pdu.stat_sn);
+        check_word(label, "ERROR [63:32]", completions_seen[0][63:32], record.stat_sn);
+      end
+
+      // The same PDU in sequence still finds its task and record as they were
+      case (kind)
+        0: pdu = bench.data_in(tasks[0], 100, 1);
+        1: pdu = bench.scsi_response(tasks[1], 20);
+        default: begin
+          pdu = bench.control_pdu(STALE_CONN, OPCODE_TEXT_RESPONSE, 16);
+          pdu.ahs_words = 0;
+        end
+      endcase
+      bench.send(pdu);
+      wait_idle();
+    end
+    expect_counters("after the stale PDUs");
+    expect_record(STALE_CONN, "after the stale PDUs");
+  endtask
+
+  // ==========================================================================
+  // Main
+  // ==========================================================================
+
+  initial begin
+    wait (bench.random != null);
+    bench.model.reset();
+    $display("run %s seed %0d period %0.3f ns", bench.test_name, seed, period_ns);
+    case (bench.test_name)
+      "held_table": run_held(0);
+      "held_retire": run_held(1);
+      "stale_digest": run_stale_digest();
+      default: bench.miss($sformatf("bench: unknown run %s", bench.test_name));
+    endcase
+    wait_idle();
+    wait_cycles(20);
+    $display("run %s ended at cycle %0d", bench.test_name, cycle);
+    bench.finish_bench();
+  end
+
+endmodule
diff -ruN a/tb/ixe_tb_pkg.sv b/tb/ixe_tb_pkg.sv
--- a/tb/ixe_tb_pkg.sv	2026-12-23 04:29:33.959134764 +0000
+++ b/tb/ixe_tb_pkg.sv	2026-12-23 04:34:09.828403360 +0000
@@ -558,6 +558,11 @@
         return;
       end
 
+      // A failed data digest counts even on a stale status PDU, because the
+      // host reads the counter as a measure of the link alone
+      data_error = data_digest && pdu.data.size() > 0 && pdu.bad_data_digest;
+      if (data_error) counters[COUNT_DATA_ERRORS]++;
+
       // StatSN
       record = seq[pdu.conn];
       status = carries_status(pdu);
@@ -578,8 +583,6 @@
       // Window
       seq[pdu.conn] = window_update(record, pdu.exp_cmd_sn, pdu.max_cmd_sn);
 
-      data_error = data_digest && pdu.data.size() > 0 && pdu.bad_data_digest;
-      if (data_error) counters[COUNT_DATA_ERRORS]++;
       task_index = pdu.itt[10:0];
 
       case (pdu.opcode)
