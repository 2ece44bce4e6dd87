diff -ru a/rtl/common/ulc_sram_128x64.sv b/rtl/common/ulc_sram_128x64.sv
--- a/rtl/common/ulc_sram_128x64.sv
+++ b/rtl/common/ulc_sram_128x64.sv
@@ -7,8 +7,19 @@
   output logic [63:0] rdata
 );
 
-  fakeram7_128x64 u_ram (
+  // The macro ignores every edge with ce low, so gating changes nothing that it stores or reads. It is on no
+  // scan chain, so the test enable stays low.
+  logic ram_clk;
+
+  ulc_clkgate u_clk_gate (
     .clk    (clk),
+    .enable (ce),
+    .scan_en(1'b0),
+    .gclk   (ram_clk)
+  );
+
+  fakeram7_128x64 u_ram (
+    .clk    (ram_clk),
     .ce_in  (ce),
     .we_in  (we),
     .addr_in(addr),
diff -ru a/rtl/common/ulc_sram_64x256.sv b/rtl/common/ulc_sram_64x256.sv
--- a/rtl/common/ulc_sram_64x256.sv
+++ b/rtl/common/ulc_sram_64x256.sv
@@ -7,8 +7,19 @@
   output logic [255:0] rdata
 );
 
-  fakeram7_64x256 u_ram (
+  // The macro ignores every edge with ce low, so gating changes nothing that it stores or reads. It is on no
+  // scan chain, so the test enable stays low.
+  logic ram_clk;
+
+  ulc_clkgate u_clk_gate (
     .clk    (clk),
+    .enable (ce),
+    .scan_en(1'b0),
+    .gclk   (ram_clk)
+  );
+
+  fakeram7_64x256 u_ram (
+    .clk    (ram_clk),
     .ce_in  (ce),
     .we_in  (we),
     .addr_in(addr),
