--- a/tb/guadiana_ixe_tb.sv
+++ b/tb/guadiana_ixe_tb.sv
@@ -1634,8 +1634,8 @@
     bench.set_ready_mode(READY_ALWAYS);
 
     // Reset values and read-write registers
-    bench.reg_expect(ADDRESS_ID, 32'h1C5E_0001, "ID");
-    bench.reg_expect(ADDRESS_ID + 1, 32'h1C5E_0001, "ID with address bit 0");
+    bench.reg_expect(ADDRESS_ID, 32'h1C5E_0002, "ID");
+    bench.reg_expect(ADDRESS_ID + 1, 32'h1C5E_0002, "ID with address bit 0");
     bench.reg_expect(ADDRESS_CONTROL, 32'h0, "CONTROL after reset");
     bench.reg_expect(ADDRESS_MARKER_SPACING, 32'd13, "MARKER_SPACING after reset");
     bench.reg_expect(ADDRESS_OVERTEMP_THRESHOLD, 32'h03FF_03FF, "OVERTEMP_THRESHOLD after reset");
@@ -1738,7 +1738,7 @@
       request = bench.reg_push(1'b0, ADDRESS_ID, 32'h0);
       request.repeat_cycles = 1;
       reg_sync();
-      if (request.answer != 32'h1C5E_0001) bench.miss($sformatf("reg_: first of two requests answered %08h, expected the ID", request.answer));
+      if (request.answer != 32'h1C5E_0002) bench.miss($sformatf("reg_: first of two requests answered %08h, expected the ID", request.answer));
     end
     wait_cycles(30);
     bench.model.counters[COUNT_IGNORED_REQUESTS] = 1;
--- a/tb/ixe_eco_pkg.sv
+++ b/tb/ixe_eco_pkg.sv
@@ -50,6 +50,12 @@
     reset_cycles = {};
   endfunction
 
+  // A payload transfer taken while a run judges the outputs itself
+  class seen_transfer;
+    byte unsigned bytes[$];
+    int cycle;
+  endclass
+
   // First event of a connection, or one with cycle -1
   function automatic sequence_event_t first_event(sequence_event_t events[$], bit [8:0] conn);
     sequence_event_t none;
--- a/tb/ixe_eco_tb.sv
+++ b/tb/ixe_eco_tb.sv
@@ -1,6 +1,6 @@
 // ----------------------------------------------------------------------------
 // ixe_eco_tb.sv
-// Directed runs of held command writes and stale digests
+// Directed runs of held command writes and digest errors
 // ----------------------------------------------------------------------------
 
 module ixe_eco_tb;
@@ -190,11 +190,12 @@
 
   byte_queue_t dma_bytes;
   bit show_outputs = 0;
+  bit outputs_captured = 0;
   int transfers_seen = 0;
   bit [127:0] completions_seen[$];
 
   always @(posedge clk_core) begin
-    if (!outputs_ignored) begin
+    if (!outputs_ignored && !outputs_captured) begin
       if (cpl_valid && cpl_ready) begin
         if (show_outputs) $display("cycle %0d: cpl_ %s", cycle, bench.describe_completion(cpl_data));
         completions_seen.push_back(cpl_data);
@@ -1258,6 +1259,397 @@
   endtask
 
   // ==========================================================================
+  // Header and data digest errors
+  // ==========================================================================
+
+  localparam bit [31:0] ID_VALUE = 32'h1C5E_0002;
+  localparam int DIGEST_CONN = 40;
+  localparam int NEIGHBOUR_CONN = 41;
+
+  bit [127:0] captured_completions[$];
+  int captured_completion_cycles[$];
+  bit [127:0] captured_descriptors[$];
+  seen_transfer captured_transfers[$];
+  byte_queue_t captured_bytes;
+
+  // Outputs of a digest case, judged after the case
+  always @(posedge clk_core) begin
+    if (outputs_captured) begin
+      if (cpl_valid && cpl_ready) begin
+        if (show_outputs) $display("cycle %0d: cpl_ %s", cycle, bench.describe_completion(cpl_data));
+        captured_completions.push_back(cpl_data);
+        captured_completion_cycles.push_back(cycle);
+        bench.model.counters[COUNT_COMPLETIONS]++;
+      end
+
+      if (dma_tvalid && dma_tready) begin
+        bench.model.counters[COUNT_PAYLOAD_BEATS]++;
+        for (int lane = 0; lane < 32; lane++) if (dma_tkeep[lane]) captured_bytes.push_back(dma_tdata[8 * lane +: 8]);
+        if (dma_tlast) begin
+          seen_transfer transfer;
+          if (show_outputs) $display("cycle %0d: dma_ transfer of %0d bytes", cycle, captured_bytes.size());
+          transfer = new();
+          transfer.bytes = captured_bytes;
+          transfer.cycle = cycle;
+          captured_transfers.push_back(transfer);
+          captured_bytes = {};
+        end
+      end
+
+      if (dma_desc_valid && dma_desc_ready) begin
+        if (show_outputs) $display("cycle %0d: dma_desc_ %032h", cycle, dma_desc_data);
+        captured_descriptors.push_back(dma_desc_data);
+      end
+    end
+  end
+
+  // The receive queue has drained and no output has been offered for 40
+  // cycles, far past the completion latency
+  task automatic wait_outputs_quiet(string label);
+    int quiet;
+    int waited;
+    quiet = 0;
+    waited = 0;
+    while (quiet < 40 && waited < 5000) begin
+      @(negedge clk_core);
+      waited++;
+      if (bench.drivers_idle() && !bench.registers_busy() && !cpl_valid && !dma_tvalid && !dma_desc_valid) quiet++;
+      else quiet = 0;
+    end
+    if (quiet < 40) bench.miss($sformatf("%s: outputs still busy after %0d cycles", label, waited));
+  endtask
+
+  function automatic bit entry_matches(bit [127:0] seen, ixe_expected_completion expected);
+    return ((seen ^ expected.data) & expected.mask) == 0;
+  endfunction
+
+  // PDU order, but the two entries of a control PDU with a bad data digest
+  // may come either way round
+  function automatic bit completions_in_order(ixe_expected_completion expected[$]);
+    if (captured_completions.size() != expected.size()) return 0;
+    for (int i = 0; i < expected.size(); i++) begin
+      if (!entry_matches(captured_completions[i], expected[i])) begin
+        if (i + 1 < expected.size() && expected[i + 1].either_order && expected[i + 1].pdu_id == expected[i].pdu_id &&
+            entry_matches(captured_completions[i], expected[i + 1]) && entry_matches(captured_completions[i + 1], expected[i])) begin
+          i++;
+        end else begin
+          return 0;
+        end
+      end
+    end
+    return 1;
+  endfunction
+
+  function automatic bit same_bytes(byte_queue_t seen, byte_queue_t expected);
+    if (seen.size() != expected.size()) return 0;
+    foreach (seen[i]) if (seen[i] != expected[i]) return 0;
+    return 1;
+  endfunction
+
+  // What the PDU gives on dma_ when it is taken
+  function automatic byte_queue_t payload_of(ixe_pdu pdu);
+    byte_queue_t bytes;
+    if (pdu.opcode == OPCODE_DATA_IN || pdu.opcode == OPCODE_SCSI_RESPONSE) return pdu.data;
+    for (int i = 0; i < pdu.padded_end; i++) bytes.push_back(pdu.bytes[i]);
+    return bytes;
+  endfunction
+
+  function automatic bit is_error(bit [127:0] entry, bit [7:0] code);
+    return entry[127:124] == KIND_ERROR && entry[123:116] == code;
+  endfunction
+
+  // A freed task is judged by its valid bit alone
+  task automatic check_task_entry(string label, int task_index);
+    bit [127:0] read_back;
+    task_record_t expected;
+    table_read(1'b0, task_index, read_back);
+    expected = bench.model.tasks[task_index];
+    if (!expected.valid) begin
+      if (read_back[127]) bench.miss($sformatf("%s: task %0d is still valid, expected freed (%032h)", label, task_index, read_back));
+    end else if (read_back != 128'(expected)) begin
+      bench.miss($sformatf("%s: task %0d reads %032h, expected %032h", label, task_index, read_back, 128'(expected)));
+    end
+  endtask
+
+  // One PDU of the case's kind on DIGEST_CONN. Its MaxCmdSN widens the
+  // window by widen, so that a PDU that should have been dropped shows in
+  // the record even when a repeat of it follows. Short data of 8 bytes ends
+  // in the beat of the header digest (52 + 8 + 4 bytes).
+  function automatic ixe_pdu digest_pdu(int kind, int task_index, int widen, bit short_data);
+    ixe_pdu pdu;
+    case (kind)
+      0: pdu = bench.data_in(task_index, short_data ? 8 : 100);
+      1: pdu = bench.data_in(task_index, short_data ? 8 : 200, 1);
+      2: pdu = bench.scsi_response(task_index, short_data ? 8 : 20);
+      default: begin
+        pdu = bench.control_pdu(DIGEST_CONN, OPCODE_TEXT_RESPONSE, short_data ? 8 : 60);
+        pdu.ahs_words = short_data ? 0 : 1;
+      end
+    endcase
+    pdu.max_cmd_sn += widen;
+    return pdu;
+  endfunction
+
+  // A faulty PDU behind normal PDUs of the neighbour connection and of its
+  // own, and right after it the next PDU of its connection: the same PDU
+  // sent again when the header failed, else a status NOP-In. With pair, the
+  // next PDU is a Data-In of the running task with a bad data digest, and a
+  // status NOP-In follows it.
+  task automatic digest_case(int kind, bit header_bad, bit data_bad, int task_index, int running_task, int neighbour_task,
+                             bit short_data = 0, bit pair = 0);
+    string names[4] = '{"Data-In", "Data-In with S", "SCSI Response with sense data", "Text Response with data"};
+    string label;
+    string listing;
+    ixe_pdu pdu;
+    ixe_pdu next;
+    ixe_expected_completion expected[$];
+    ixe_expected_transfer payloads[$];
+    ixe_expected_transfer descriptors[$];
+    byte_queue_t payload;
+    bit [31:0] counts_before[5];
+    bit [31:0] counts_after[5];
+    bit [127:0] entry;
+    bit [127:0] read_back;
+    bit differ;
+    bit found;
+    int sent;
+    int header_entries;
+    int data_entries;
+    int data_index;
+    int own_entries;
+    int own_expected;
+    int next_index;
+    int payload_index;
+
+    if (!header_bad) label = "data digest bad";
+    else if (data_bad) label = "both digests bad";
+    else label = "header digest bad";
+    label = {label, ", ", names[kind]};
+    if (short_data) label = {label, ", data in the header digest's beat"};
+    if (pair) label = {label, ", then a bad data digest"};
+    for (int i = 0; i < 5; i++) reg_read(ADDRESS_COUNTERS + 4 * i, counts_before[i]);
+    captured_completions = {};
+    captured_completion_cycles = {};
+    captured_descriptors = {};
+    captured_transfers = {};
+    captured_bytes = {};
+    outputs_captured = 1;
+
+    // Back to back from one falling edge
+    @(negedge clk_core);
+    bench.send(bench.data_in(neighbour_task, 64));
+    bench.send(bench.data_in(running_task, 96));
+    bench.send(bench.nop_in(DIGEST_CONN, 1));
+    pdu = digest_pdu(kind, task_index, 32, short_data);
+    pdu.bad_header_digest = header_bad;
+    pdu.bad_data_digest = data_bad;
+    bench.send(pdu);
+    if (pair) begin
+      next = bench.data_in(running_task, 40);
+      next.bad_data_digest = 1;
+    end else if (header_bad) begin
+      next = digest_pdu(kind, task_index, 16, short_data);
+    end else begin
+      next = bench.nop_in(DIGEST_CONN, 1);
+    end
+    bench.send(next);
+    sent = 5;
+    if (pair) begin
+      bench.send(bench.nop_in(DIGEST_CONN, 1));
+      sent++;
+    end
+    $display("%s: PDU %0d with ITT %08h and %0d data bytes behind PDUs %0d to %0d, next PDU %0d", label, pdu.id, pdu.itt,
+             pdu.data.size(), pdu.id - 3, pdu.id - 1, next.id);
+    wait_outputs_quiet(label);
+    outputs_captured = 0;
+
+    expected = bench.model.completions;
+    payloads = bench.model.payloads;
+    descriptors = bench.model.descriptors;
+    bench.model.flush();
+    for (int i = 0; i < 5; i++) reg_read(ADDRESS_COUNTERS + 4 * i, counts_after[i]);
+    $display("%s: %0d completions, %0d dma_ transfers, %0d descriptors, PDUS +%0d, HEADER_ERRORS +%0d, DATA_ERRORS +%0d", label,
+             captured_completions.size(), captured_transfers.size(), captured_descriptors.size(), counts_after[COUNT_PDUS] - counts_before[COUNT_PDUS],
+             counts_after[COUNT_HEADER_ERRORS] - counts_before[COUNT_HEADER_ERRORS], counts_after[COUNT_DATA_ERRORS] - counts_before[COUNT_DATA_ERRORS]);
+
+    // Counters
+    check_word(label, "PDUS increment", counts_after[COUNT_PDUS] - counts_before[COUNT_PDUS], 32'(sent));
+    check_word(label, "HEADER_ERRORS increment", counts_after[COUNT_HEADER_ERRORS] - counts_before[COUNT_HEADER_ERRORS], 32'(header_bad));
+    check_word(label, "DATA_ERRORS increment", counts_after[COUNT_DATA_ERRORS] - counts_before[COUNT_DATA_ERRORS],
+               32'(data_bad && !header_bad) + 32'(pair));
+    check_word(label, "TASK_ERRORS increment", counts_after[COUNT_TASK_ERRORS] - counts_before[COUNT_TASK_ERRORS], 32'd0);
+    check_word(label, "STATSN_ERRORS increment", counts_after[COUNT_STATSN_ERRORS] - counts_before[COUNT_STATSN_ERRORS], 32'd0);
+
+    // Digest entries
+    header_entries = 0;
+    data_entries = 0;
+    data_index = -1;
+    foreach (captured_completions[i]) begin
+      entry = captured_completions[i];
+      if (is_error(entry, ERROR_HEADER_DIGEST)) begin
+        header_entries++;
+        if (entry[104:96] != DIGEST_CONN || entry[95:32] != 0) begin
+          bench.miss($sformatf("%s: HEADER_DIGEST entry %s, expected connection %0d and 0 in [95:32]", label,
+                               bench.describe_completion(entry), DIGEST_CONN));
+        end
+      end
+      if (is_error(entry, ERROR_DATA_DIGEST) && !(pair && entry[31:0] == next.itt)) begin
+        data_entries++;
+        data_index = i;
+      end
+    end
+    if (header_entries != 32'(header_bad)) begin
+      bench.miss($sformatf("%s: %0d HEADER_DIGEST completions, expected %0d", label, header_entries, header_bad));
+    end
+    if (header_bad || kind == 1 || kind == 2) begin
+      if (data_entries != 0) bench.miss($sformatf("%s: %0d DATA_DIGEST completions%s, expected none", label, data_entries, pair ? " besides the next PDU's" : ""));
+    end else if (data_entries != 1) begin
+      bench.miss($sformatf("%s: %0d DATA_DIGEST completions%s, expected one", label, data_entries, pair ? " besides the next PDU's" : ""));
+    end
+
+    // Good header, bad data: the payload leaves, then the error is reported
+    if (!header_bad && data_bad) begin
+      payload = payload_of(pdu);
+      payload_index = -1;
+      foreach (captured_transfers[i]) if (same_bytes(captured_transfers[i].bytes, payload)) payload_index = i;
+      if (payload_index < 0) bench.miss($sformatf("%s: the PDU's %0d payload bytes did not leave on dma_", label, payload.size()));
+      if (kind == 1 || kind == 2) begin
+        found = 0;
+        foreach (captured_completions[i]) begin
+          entry = captured_completions[i];
+          if (entry[127:124] == KIND_RESPONSE && entry[31:0] == pdu.itt) begin
+            found = 1;
+            if (!entry[102]) bench.miss($sformatf("%s: RESPONSE of the PDU has data_digest_error 0, %s", label, bench.describe_completion(entry)));
+          end
+        end
+        if (!found) bench.miss($sformatf("%s: no RESPONSE of the PDU", label));
+      end else if (data_index >= 0) begin
+        entry = captured_completions[data_index];
+        if (entry[104:96] != DIGEST_CONN || entry[95:32] != 0 || entry[31:0] != pdu.itt) begin
+          bench.miss($sformatf("%s: DATA_DIGEST entry %s, expected connection %0d, 0 in [95:32] and ITT %08h", label,
+                               bench.describe_completion(entry), DIGEST_CONN, pdu.itt));
+        end
+        if (payload_index >= 0 && captured_completion_cycles[data_index] <= captured_transfers[payload_index].cycle) begin
+          bench.miss($sformatf("%s: DATA_DIGEST entry taken at cycle %0d, not after the payload's last beat at cycle %0d", label,
+                               captured_completion_cycles[data_index], captured_transfers[payload_index].cycle));
+        end
+      end
+    end
+
+    // Bad header: nothing of the dropped PDU but its one entry
+    if (header_bad) begin
+      payload = payload_of(pdu);
+      foreach (captured_transfers[i]) begin
+        if (same_bytes(captured_transfers[i].bytes, payload)) bench.miss($sformatf("%s: the dropped PDU's %0d payload bytes left on dma_", label, payload.size()));
+      end
+      own_entries = 0;
+      own_expected = 0;
+      foreach (captured_completions[i]) begin
+        if (captured_completions[i][31:0] == pdu.itt && !is_error(captured_completions[i], ERROR_HEADER_DIGEST)) own_entries++;
+      end
+      foreach (expected[i]) begin
+        if (expected[i].data[31:0] == pdu.itt && !is_error(expected[i].data, ERROR_HEADER_DIGEST)) own_expected++;
+      end
+      if (own_entries != own_expected) begin
+        bench.miss($sformatf("%s: %0d completions other than HEADER_DIGEST carry the dropped PDU's ITT %08h, expected %0d (those of the PDU sent again)",
+                             label, own_entries, pdu.itt, own_expected));
+      end
+    end
+
+    // The next PDU of the connection is handled as usual
+    next_index = -1;
+    foreach (expected[j]) begin
+      if (expected[j].pdu_id == next.id) begin
+        found = 0;
+        foreach (captured_completions[i]) begin
+          if (!found && entry_matches(captured_completions[i], expected[j])) begin
+            found = 1;
+            if (next_index < 0) next_index = i;
+          end
+        end
+        if (!found) bench.miss($sformatf("%s: the next PDU %0d of connection %0d gave no %s", label, next.id, DIGEST_CONN, expected[j].what));
+      end
+    end
+    foreach (payloads[j]) begin
+      if (payloads[j].pdu_id == next.id) begin
+        found = 0;
+        foreach (captured_transfers[i]) if (same_bytes(captured_transfers[i].bytes, payloads[j].bytes)) found = 1;
+        if (!found) bench.miss($sformatf("%s: the next PDU %0d gave no dma_ transfer of %0d bytes", label, next.id, payloads[j].bytes.size()));
+      end
+    end
+    if (data_index >= 0 && next_index >= 0 && next_index < data_index) begin
+      bench.miss($sformatf("%s: the DATA_DIGEST entry comes after the completion of the next PDU", label));
+    end
+
+    // Every output of the case in order
+    if (!completions_in_order(expected)) begin
+      listing = "";
+      foreach (expected[i]) listing = {listing, $sformatf("\n    expected %s (%s)", bench.describe_completion(expected[i].data & expected[i].mask), expected[i].what)};
+      foreach (captured_completions[i]) listing = {listing, $sformatf("\n    seen     %s", bench.describe_completion(captured_completions[i]))};
+      bench.miss($sformatf("%s: completions are not those of the PDUs in order%s", label, listing));
+    end
+    differ = captured_descriptors.size() != descriptors.size();
+    foreach (captured_descriptors[i]) if (i < descriptors.size() && captured_descriptors[i] != descriptors[i].descriptor) differ = 1;
+    if (differ) begin
+      listing = "";
+      foreach (descriptors[i]) listing = {listing, $sformatf("\n    expected %032h (PDU %0d)", descriptors[i].descriptor, descriptors[i].pdu_id)};
+      foreach (captured_descriptors[i]) listing = {listing, $sformatf("\n    seen     %032h", captured_descriptors[i])};
+      bench.miss($sformatf("%s: %0d dma_ descriptors, expected %0d%s", label, captured_descriptors.size(), descriptors.size(), listing));
+    end
+    differ = captured_transfers.size() != payloads.size();
+    foreach (captured_transfers[i]) if (i < payloads.size() && !same_bytes(captured_transfers[i].bytes, payloads[i].bytes)) differ = 1;
+    if (differ) begin
+      listing = "";
+      foreach (payloads[i]) listing = {listing, $sformatf(" %0d", payloads[i].bytes.size())};
+      listing = {listing, ", seen"};
+      foreach (captured_transfers[i]) listing = {listing, $sformatf(" %0d", captured_transfers[i].bytes.size())};
+      bench.miss($sformatf("%s: %0d dma_ transfers, expected %0d (bytes expected%s)", label, captured_transfers.size(), payloads.size(), listing));
+    end
+
+    // Tasks and records
+    check_task_entry(label, task_index);
+    check_task_entry(label, running_task);
+    check_task_entry(label, neighbour_task);
+    table_read(1'b1, DIGEST_CONN, read_back);
+    check_record($sformatf("%s, connection %0d", label, DIGEST_CONN), seq_record_t'(read_back), bench.model.seq[DIGEST_CONN]);
+    table_read(1'b1, NEIGHBOUR_CONN, read_back);
+    check_record($sformatf("%s, connection %0d", label, NEIGHBOUR_CONN), seq_record_t'(read_back), bench.model.seq[NEIGHBOUR_CONN]);
+  endtask
+
+  // Digests on by CONTROL. Both bad in one run, also followed by a bad
+  // data digest, and the two neighbours of that case in the other. Each case
+  // comes with normal and with short data, and takes a task of its own.
+  task automatic run_digests(bit both);
+    int tasks[$];
+    int neighbour_tasks[$];
+    int used;
+    start(1, 1);
+    show_outputs = 1;
+    bench.reg_expect(ADDRESS_ID, ID_VALUE, "ID");
+    bench.reg_expect(ADDRESS_CONTROL, 32'h7, "CONTROL with both digests on");
+    reg_sync();
+    bench.open_connection(DIGEST_CONN, 32'hA000, 32'h00A0_0000, 64);
+    bench.open_connection(NEIGHBOUR_CONN, 32'hB000, 32'h00B0_0000, 64);
+    open_tasks(DIGEST_CONN, 17, tasks);
+    open_tasks(NEIGHBOUR_CONN, 1, neighbour_tasks);
+    used = 1;
+    for (int short_data = 0; short_data < 2; short_data++) begin
+      for (int kind = 0; kind < 4; kind++) begin
+        if (both) begin
+          digest_case(kind, 1, 1, tasks[used++], tasks[0], neighbour_tasks[0], short_data);
+          digest_case(kind, 1, 1, tasks[used++], tasks[0], neighbour_tasks[0], short_data, 1);
+        end else begin
+          digest_case(kind, 1, 0, tasks[used++], tasks[0], neighbour_tasks[0], short_data);
+          digest_case(kind, 0, 1, tasks[used++], tasks[0], neighbour_tasks[0], short_data);
+        end
+      end
+    end
+    expect_counters("after the digest cases");
+    expect_record(DIGEST_CONN, "after the digest cases");
+    expect_record(NEIGHBOUR_CONN, "after the digest cases");
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -1272,6 +1664,8 @@
       "held_read": run_held_read();
       "held_reset": run_held_reset();
       "same_conn": run_same_conn();
+      "both_digests": run_digests(1);
+      "digest_neighbours": run_digests(0);
       default: bench.miss($sformatf("bench: unknown run %s", bench.test_name));
     endcase
     wait_idle();
