diff -ru a/rtl/common/ulc_ring_node.sv b/rtl/common/ulc_ring_node.sv
--- a/rtl/common/ulc_ring_node.sv
+++ b/rtl/common/ulc_ring_node.sv
@@ -5,7 +5,9 @@
   parameter logic [NCFG*16-1:0]  CFG_RESET = '0,
   parameter logic [NCFG*16-1:0]  CFG_MIN   = '0,
   parameter logic [NCFG*16-1:0]  CFG_MAX   = '1,
-  parameter int                  NSTAT     = 2
+  parameter int                  NSTAT     = 2,
+  // metal revision of the level, read at REV (0x03); the base layers of a level are revision 0
+  parameter logic [3:0]          REV       = 4'd0
 ) (
   input  logic                ring_clk,
   input  logic                ring_rst_n,
@@ -21,6 +23,7 @@
 );
 
   localparam logic [5:0] StatBase = 6'd8;
+  localparam logic [5:0] RevAddress = 6'd3;
 
   function automatic int bits_for(input int value);
     int bits;
@@ -178,6 +181,9 @@
     read_word = 16'h0000;
     if (address == 6'd0)
       read_word = ID;
+    // read-only: a write to REV matches no setting and changes nothing
+    if (address == RevAddress)
+      read_word = 16'(REV);
     for (int i = 0; i < NCFG; i++) begin
       if (address == 6'(i + 1))
         read_word = cfg_ring[i*16+:16];
diff -ru a/rtl/pol/ulc_pol.sv b/rtl/pol/ulc_pol.sv
--- a/rtl/pol/ulc_pol.sv
+++ b/rtl/pol/ulc_pol.sv
@@ -1,5 +1,7 @@
 module ulc_pol #(
-  parameter int N_CMUL = 2
+  parameter int N_CMUL = 2,
+  // the partition's metal revision, which its ring node reads at REV
+  parameter logic [3:0] METAL_REV = 4'd1
 ) (
   input  logic [63:0] fe_data,
   input  logic        fe_valid,
@@ -58,7 +60,8 @@
     .CFG_RESET({16'h8000, 16'd5}),
     .CFG_MIN  ({16'h0000, 16'd1}),
     .CFG_MAX  ({16'hFFFF, 16'd10}),
-    .NSTAT    (2)
+    .NSTAT    (2),
+    .REV      (METAL_REV)
   ) u_ring (
     .ring_clk    (ring_clk),
     .ring_rst_n  (ring_rst_n),
diff -ru a/rtl/top/ulc_top.sv b/rtl/top/ulc_top.sv
--- a/rtl/top/ulc_top.sv
+++ b/rtl/top/ulc_top.sv
@@ -1,4 +1,7 @@
-module ulc_top (
+module ulc_top #(
+  // the top level's metal revision, which its own ring node reads at REV; each partition reads its own
+  parameter logic [3:0] METAL_REV = 4'd1
+) (
   input  logic [63:0] fe0_data,
   input  logic        fe0_valid,
   output logic        fe0_ready,
@@ -81,7 +84,8 @@
     .CFG_RESET(16'd3277),
     .CFG_MIN  (16'd128),
     .CFG_MAX  (16'd32767),
-    .NSTAT    (3)
+    .NSTAT    (3),
+    .REV      (METAL_REV)
   ) u_ring (
     .ring_clk    (ring_clk),
     .ring_rst_n  (ring_rst_n),
