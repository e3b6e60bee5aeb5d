--- a/rtl/ixe_sequence_unit.sv
+++ b/rtl/ixe_sequence_unit.sv
@@ -220,6 +220,20 @@
 
   assign retire_update = retire_write;
 
+  // Snoop source of the issue port: a command write held back by the bank's
+  // retire write counts as made from the cycle after the accept, so a retire
+  // or command in that cycle acts on the new cmd_sn.
+  issue_update_t  issue_snoop;
+
+  always_comb begin
+    issue_snoop = issue_update;
+    if (command_write_pending) begin
+      issue_snoop.valid = 1'b1;
+      issue_snoop.conn = command_write_conn;
+      issue_snoop.cmd_sn = command_write_cmd_sn;
+    end
+  end
+
   // Macro write ports
   always_comb begin
     write_high_address = retire_write.conn[8:2];
@@ -399,7 +413,7 @@
   seq_record_t    header_record;
   /* verilator lint_on UNUSEDSIGNAL */
 
-  assign header_record = snoop_record(header.record, header.conn, retire_write, issue_update);
+  assign header_record = snoop_record(header.record, header.conn, retire_write, issue_snoop);
   assign stage_record = {17'd0, stage_fields};
 
   // Fields of the PDU and what depends on them alone
@@ -431,7 +445,7 @@
   logic [31:0]    new_stat_sn;
 
   always_comb begin
-    current = snoop_record(stage_record, stage_conn, retire_write, issue_update);
+    current = snoop_record(stage_record, stage_conn, retire_write, issue_snoop);
     current_max = current.exp_cmd_sn + {17'd0, current.window} - 32'd1;
     stale = stage_statsn_check && serial_less(stage_stat_sn, current.stat_sn);
     gap = stage_statsn_check && serial_greater(stage_stat_sn, current.stat_sn);
@@ -553,8 +567,10 @@
     table_write_record <= table_write_data;
   end
 
+  // The capture also takes a held command write, which the record read
+  // merges only once it is made
   always_ff @(posedge table_read_clock) begin
-    table_read_data <= read_record;
+    table_read_data <= snoop_record(read_record, read_owner_conn, '0, issue_snoop);
   end
 
   // --------------------------------------------------------------------------
@@ -667,7 +683,7 @@
   assign command_pop = command_read_grant;
 
   always_comb begin
-    command_current = snoop_record(command_record, command.conn, retire_write, issue_update);
+    command_current = snoop_record(command_record, command.conn, retire_write, issue_snoop);
     window_used = command_current.cmd_sn - command_current.exp_cmd_sn;
     window_open = command.immediate || ((window_used[31:15] == 17'd0) && (window_used[14:0] < command_current.window));
   end
