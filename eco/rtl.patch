diff -ruN a/rtl/guadiana_ixe.sv b/rtl/guadiana_ixe.sv
--- a/rtl/guadiana_ixe.sv
+++ b/rtl/guadiana_ixe.sv
@@ -325,8 +325,10 @@
     .scan_en              (scan_en),
     .header_digest_enable (header_digest_enable),
     .header_valid         (header_valid),
+    .pdu_end_valid        (pdu_end_valid),
     .header               (header),
     .retire_result        (retire_result),
+    .pdu_end              (pdu_end),
     .new_task_valid       (new_task_valid),
     .new_task             (new_task),
     .free_tag_valid       (free_tag_valid),
diff -ruN a/rtl/ixe_completion_unit.sv b/rtl/ixe_completion_unit.sv
--- a/rtl/ixe_completion_unit.sv
+++ b/rtl/ixe_completion_unit.sv
@@ -535,7 +535,10 @@
     head_first_valid = head.main_valid;
     head_second_valid = 1'b0;
     if (head.needs_end && end_first.length_error && !(head.main_valid && head.main[126:124] == KIND_ERROR[2:0])) begin
+      // A RESPONSE in its place means that the status PDU has already freed
+      // its task. Bit 105 tells software that the command ended without it.
       head_first = digest_error;
+      head_first[105] = head.main_valid && (head.main[126:124] == KIND_RESPONSE[2:0]);
       head_first_valid = 1'b1;
     end else if (digest_bad && head.digest_mode == DIGEST_FLAG) begin
       head_first[102] = 1'b1;
diff -ruN a/rtl/ixe_header_parser.sv b/rtl/ixe_header_parser.sv
--- a/rtl/ixe_header_parser.sv
+++ b/rtl/ixe_header_parser.sv
@@ -155,11 +155,16 @@
   logic [5:0]          payload_bytes;
   logic                payload_final;
   logic                payload_whole;
+  logic [5:0]          shift_bytes;
+  logic signed [26:0]  payload_reach;
 
-  // Output beat that starts in the current beat
+  // Output beat that starts in the current beat. The payload ends
+  // payload_reach bytes after the input beat's lane 0.
+  assign shift_bytes = {1'b0, pdu_shift, 2'b00};
+  assign payload_reach = payload_left + $signed(27'(shift_bytes));
   assign payload_bytes = (payload_left >= 27'sd32) ? 6'd32 : 6'(payload_left);
   assign payload_final = payload_left <= 27'sd32;
-  assign payload_whole = (pdu_shift == 3'd0) || (payload_left + $signed(27'({pdu_shift, 2'b00})) <= 27'sd32);
+  assign payload_whole = (pdu_shift == 3'd0) || (payload_reach <= 27'sd32);
 
   function automatic logic [7:0] words_below(input logic signed [26:0] left);
     logic [7:0] mask;
@@ -572,11 +577,26 @@
   logic                follower;
   logic                release_held;
   logic [255:0]        realigned;
+  logic [5:0]          received_bytes;
+  logic                payload_cut;
+  logic                shift_cut;
+  logic                shift_ends;
+  logic                held_cut;
+  logic [5:0]          release_bytes;
 
   // A burst that ends before the payload starts still closes the transfer with
   // an empty last beat, because its decision is already queued.
   assign terminator = beat_body && aligned_last && !payload_start && !payload_started && (pdu_kind != PAYLOAD_NONE) && !pdu_control_long && !beat_ignored;
 
+  // Burst cut before the payload end. The transfer closes on the last byte
+  // received, and a last beat that ends below the shift only completes the
+  // held output beat. A burst without a length error always reaches the
+  // payload end, where both counts are those of the PDU length.
+  assign received_bytes = aligned_count - shift_bytes;
+  assign payload_cut = aligned_last && ((payload_reach > 27'sd32) || (aligned_count < payload_reach[5:0]));
+  assign shift_cut = aligned_count < shift_bytes;
+  assign shift_ends = aligned_last && payload_started && (pdu_shift != 3'd0) && (aligned_count <= shift_bytes);
+
   // Beat capture
   always_comb begin
     capture = 1'b0;
@@ -589,8 +609,14 @@
       capture_start = (first_kind == PAYLOAD_CONTROL) && !first_control_long;
     end else if (beat_body && !beat_ignored) begin
       capture = 1'b1;
-      capture_start = (payload_start && (pdu_kind != PAYLOAD_NONE) && !pdu_control_long) || terminator;
-      capture_bytes = terminator ? 6'd0 : payload_bytes;
+      capture_start = (payload_start && (pdu_kind != PAYLOAD_NONE) && !pdu_control_long && !shift_ends) || terminator;
+      if (terminator || (payload_cut && shift_cut)) begin
+        capture_bytes = 6'd0;
+      end else if (payload_cut) begin
+        capture_bytes = received_bytes;
+      end else begin
+        capture_bytes = payload_bytes;
+      end
       capture_final = payload_final || aligned_last;
       capture_whole = payload_whole || terminator;
     end
@@ -601,6 +627,11 @@
   assign release_held = held_valid && held_start && (held_whole || held_closing || follower);
   assign realigned = 256'({aligned_data, held_data} >> {held_shift, 5'b00000});
 
+  // A follower cut inside the shift gives the held part (32 - 4*shift bytes)
+  // and its own aligned_count, which is received_bytes + 32 in six bits.
+  assign held_cut = follower && !held_whole && payload_cut && shift_cut;
+  assign release_bytes = held_cut ? received_bytes + 6'd32 : held_bytes;
+
   always_ff @(posedge clk) begin
     if (logic_reset) begin
       held_valid <= 1'b0;
@@ -693,7 +724,7 @@
 
     always_ff @(posedge hold_clock[index]) begin
       data <= realigned;
-      count <= held_bytes;
+      count <= release_bytes;
       last <= output_last;
       tag <= held_tag;
     end
diff -ruN a/rtl/ixe_register_port.sv b/rtl/ixe_register_port.sv
--- a/rtl/ixe_register_port.sv
+++ b/rtl/ixe_register_port.sv
@@ -60,7 +60,7 @@
   input  logic          event_payload_beat
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h1C5E_0002;
+  localparam logic [31:0] ID_VALUE = 32'h1C5E_0003;
   localparam int COUNTERS = 12;
 
   // Word addresses
diff -ruN a/rtl/ixe_task_unit.sv b/rtl/ixe_task_unit.sv
--- a/rtl/ixe_task_unit.sv
+++ b/rtl/ixe_task_unit.sv
@@ -16,9 +16,11 @@
   input  logic           header_digest_enable,
 
   input  logic           header_valid,
+  input  logic           pdu_end_valid,
   /* verilator lint_off UNUSEDSIGNAL */
   input  pdu_header_t    header,
   input  retire_result_t retire_result,
+  input  pdu_end_t       pdu_end,
   /* verilator lint_on UNUSEDSIGNAL */
 
   input  logic           new_task_valid,
@@ -221,6 +223,10 @@
 
   logic [10:0]        writeback_index;
   task_record_t       writeback_record;
+  logic               restore_active;
+  logic               restore_data_in;
+  logic [31:0]        restore_data_sn;
+  logic [31:0]        restore_offset;
 
   always_comb begin
     write_index = table_index;
@@ -232,6 +238,13 @@
       write_index = new_task_held.index;
       write_record = new_task_held.record;
     end
+    // A restore puts back the DataSN and offset that the PDU's check found
+    if (restore_active) begin
+      write_record.next_datasn = restore_data_sn;
+      if (restore_data_in) begin
+        write_record.offset = restore_offset;
+      end
+    end
   end
 
   // A write replaces a buffered copy of its index in place, unless that copy
@@ -566,6 +579,23 @@
     end
   end
 
+  // End event since the header event. The end of the PDU before always comes
+  // ahead of this header event, so an end in the check cycle is this PDU's.
+  logic               end_seen;
+  logic               end_error;
+
+  always_ff @(posedge clk) begin
+    if (logic_reset) begin
+      end_seen <= 1'b0;
+      end_error <= 1'b0;
+    end else if (pdu_end_valid) begin
+      end_seen <= 1'b1;
+      end_error <= pdu_end.length_error;
+    end else if (header_valid) begin
+      end_seen <= 1'b0;
+    end
+  end
+
   // Record: the newest write wins, then the buffer, then the bank
   task_record_t       record;
 
@@ -587,6 +617,9 @@
   logic               is_data_in;
   logic               is_response;
   logic               is_r2t;
+  logic               advance_only;
+  logic               end_known;
+  logic               end_bad;
   logic               check_pass;
   logic [7:0]         check_error;
   logic [31:0]        check_detail;
@@ -597,6 +630,9 @@
     is_data_in = (check_opcode == OPCODE_DATA_IN);
     is_response = (check_opcode == OPCODE_SCSI_RESPONSE);
     is_r2t = (check_opcode == OPCODE_R2T);
+    advance_only = (is_data_in && !check_status) || is_r2t;
+    end_known = end_seen || pdu_end_valid;
+    end_bad = (end_seen && end_error) || (pdu_end_valid && pdu_end.length_error);
     identity_ok = check_lookup && !check_itt[31] && record.valid && (record.buffer_index == check_itt[30:11]) && (record.conn == check_conn);
     role_ok = is_response || (is_data_in && record.read) || (is_r2t && record.write);
     datasn_ok = (check_data_sn == record.next_datasn);
@@ -646,6 +682,8 @@
   logic [31:0]        result_detail;
   logic [31:0]        result_expected;
   logic               result_writeback;
+  logic               restore_load;
+  logic               restore_request;
   logic               result_payload;
   logic               result_payload_pass;
   payload_kind_t      decision_kind;
@@ -676,7 +714,7 @@
       table_done <= 1'b0;
     end else begin
       result_valid <= check_valid;
-      result_writeback <= check_valid && check_lookup && check_pass;
+      result_writeback <= (check_valid && check_lookup && check_pass && !(advance_only && end_bad)) || restore_request;
       result_payload <= check_valid && (check_payload != PAYLOAD_NONE);
       table_done <= check_table || table_write_go;
     end
@@ -708,6 +746,52 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Restore after a length error
+  // --------------------------------------------------------------------------
+
+  // A write-back that advances a task before its end event arms a restore
+  // from cycle 7 on. A length error at that end requests the write-back
+  // again in the next cycle, through result_writeback, so that the write
+  // slot, the free map and the command path see an ordinary write-back. The
+  // write puts back the PDU's DataSN and Buffer Offset, which the check
+  // proved equal to the old fields. The check registers hold them until the
+  // next header event, which follows the end.
+  logic               restore_armed;
+  logic               restore_killed;
+  logic               other_write;
+  logic               restore_hit;
+
+  assign restore_load = restore_armed && pdu_end_valid && pdu_end.length_error;
+  assign other_write = new_task_go || table_write_go;
+  assign restore_hit = other_write && (write_index == writeback_index);
+  assign restore_request = restore_load && !restore_killed && !restore_hit;
+  assign restore_data_in = (check_opcode == OPCODE_DATA_IN);
+  assign restore_data_sn = check_data_sn;
+  assign restore_offset = check_buffer_offset;
+
+  always_ff @(posedge clk) begin
+    if (logic_reset) begin
+      restore_armed <= 1'b0;
+      restore_active <= 1'b0;
+    end else begin
+      restore_armed <= (check_valid && check_lookup && check_pass && advance_only && !end_known) || (restore_armed && !pdu_end_valid);
+      restore_active <= restore_request;
+    end
+  end
+
+  // A new task or table write on the index after the write-back came later
+  // at the table, so the restore must not overwrite it. One in the check
+  // cycle is overwritten by the write-back itself, as in release 2.0, and the
+  // restore then leaves the record as it was before the PDU.
+  always_ff @(posedge clk) begin
+    if (check_valid) begin
+      restore_killed <= 1'b0;
+    end else if (restore_hit) begin
+      restore_killed <= 1'b1;
+    end
+  end
+
   logic               table_read_clock;
 
   ixe_clock_gate u_table_read_gate (
