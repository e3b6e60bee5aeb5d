diff -ru a/rtl/ixe_header_parser.sv b/rtl/ixe_header_parser.sv
--- a/rtl/ixe_header_parser.sv
+++ b/rtl/ixe_header_parser.sv
@@ -533,10 +533,14 @@
     end
   end
 
+  // A PDU whose header digest failed is dropped whole (from release 1.4): its
+  // data digest counts as good, so that it adds no DATA_DIGEST completion and
+  // no count in DATA_ERRORS. The flag of its header event still holds here,
+  // since the next header event comes at least two beats after this end.
   always_ff @(posedge clk) begin
     if (end_pending) begin
       pdu_end.length_error <= end_pending_error;
-      pdu_end.data_digest_ok <= !end_pending_check || (data_crc_final == crc_residue(data_zero_final));
+      pdu_end.data_digest_ok <= !end_pending_check || header_digest_bad || (data_crc_final == crc_residue(data_zero_final));
     end else if (truncated_pending) begin
       pdu_end.length_error <= 1'b1;
       pdu_end.data_digest_ok <= 1'b1;
diff -ru a/rtl/ixe_register_port.sv b/rtl/ixe_register_port.sv
--- a/rtl/ixe_register_port.sv
+++ b/rtl/ixe_register_port.sv
@@ -60,7 +60,7 @@
   input  logic          event_payload_beat
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h1C5E_0001;
+  localparam logic [31:0] ID_VALUE = 32'h1C5E_0002;
   localparam int COUNTERS = 12;
 
   // Word addresses
