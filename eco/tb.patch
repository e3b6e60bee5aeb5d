diff -ruN a/tb/guadiana_ixe_tb.sv b/tb/guadiana_ixe_tb.sv
--- a/tb/guadiana_ixe_tb.sv
+++ b/tb/guadiana_ixe_tb.sv
@@ -1634,8 +1634,8 @@
     bench.set_ready_mode(READY_ALWAYS);
 
     // Reset values and read-write registers
-    bench.reg_expect(ADDRESS_ID, 32'h1C5E_0002, "ID");
-    bench.reg_expect(ADDRESS_ID + 1, 32'h1C5E_0002, "ID with address bit 0");
+    bench.reg_expect(ADDRESS_ID, 32'h1C5E_0003, "ID");
+    bench.reg_expect(ADDRESS_ID + 1, 32'h1C5E_0003, "ID with address bit 0");
     bench.reg_expect(ADDRESS_CONTROL, 32'h0, "CONTROL after reset");
     bench.reg_expect(ADDRESS_MARKER_SPACING, 32'd13, "MARKER_SPACING after reset");
     bench.reg_expect(ADDRESS_OVERTEMP_THRESHOLD, 32'h03FF_03FF, "OVERTEMP_THRESHOLD after reset");
@@ -1738,7 +1738,7 @@
       request = bench.reg_push(1'b0, ADDRESS_ID, 32'h0);
       request.repeat_cycles = 1;
       reg_sync();
-      if (request.answer != 32'h1C5E_0002) bench.miss($sformatf("reg_: first of two requests answered %08h, expected the ID", request.answer));
+      if (request.answer != 32'h1C5E_0003) bench.miss($sformatf("reg_: first of two requests answered %08h, expected the ID", request.answer));
     end
     wait_cycles(30);
     bench.model.counters[COUNT_IGNORED_REQUESTS] = 1;
diff -ruN a/tb/ixe_eco_tb.sv b/tb/ixe_eco_tb.sv
--- a/tb/ixe_eco_tb.sv
+++ b/tb/ixe_eco_tb.sv
@@ -1262,7 +1262,7 @@
   // Header and data digest errors
   // ==========================================================================
 
-  localparam bit [31:0] ID_VALUE = 32'h1C5E_0002;
+  localparam bit [31:0] ID_VALUE = 32'h1C5E_0003;
   localparam int DIGEST_CONN = 40;
   localparam int NEIGHBOUR_CONN = 41;
 
