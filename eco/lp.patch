--- a/rtl/bicm.sv
+++ b/rtl/bicm.sv
@@ -187,6 +187,7 @@
   frame_desc_t  cw_desc;
 
   bicm_ldpc #(.PARITY_WIDTH(PARITY_WIDTH)) u_ldpc (
+    .scan_en   (scan_en),
     .clk       (clk_core),
     .rst       (core_rst),
     .bch_valid (bch_valid),
@@ -225,6 +226,7 @@
   logic [1:0]  blk_next_mod;
 
   bicm_bil u_bil (
+    .scan_en        (scan_en),
     .clk            (clk_core),
     .rst            (core_rst),
     .cw_valid       (cw_valid),
@@ -335,6 +337,7 @@
   logic [27:0]  ta_addr;
 
   bicm_ti_addr u_ti_addr (
+    .scan_en        (scan_en),
     .clk            (clk_core),
     .rst            (core_rst),
     .blk_next_valid (blk_next_valid),
--- a/rtl/bicm_bil.sv
+++ b/rtl/bicm_bil.sv
@@ -3,6 +3,7 @@
 module bicm_bil
   import bicm_pkg::*;
 (
+  input  logic         scan_en,
   input  logic         clk,
   input  logic         rst,
 
@@ -179,6 +180,7 @@
 
   for (genvar bank = 0; bank < 6; bank++) begin : store
     bicm_rf128x64 u_bank (
+      .scan_en       (scan_en),
       .clk           (clk),
       .read_enable   (read_enable[bank]),
       .read_address  (read_address[bank]),
--- a/rtl/bicm_ldpc.sv
+++ b/rtl/bicm_ldpc.sv
@@ -6,6 +6,7 @@
 #(
   parameter int PARITY_WIDTH = 360
 ) (
+  input  logic          scan_en,
   input  logic          clk,
   input  logic          rst,
 
@@ -422,6 +423,7 @@
   // parity macros P0 to P5
   for (genvar macro = 0; macro < 6; macro++) begin : g_macro
     bicm_rf64x64 u_parity (
+      .scan_en       (scan_en),
       .clk           (clk),
       .read_enable   (read_enable[macro]),
       .read_address  (transpose_read ? {1'b1, transpose_address[macro]} : read_row),
--- a/rtl/bicm_rf128x64.sv
+++ b/rtl/bicm_rf128x64.sv
@@ -1,6 +1,7 @@
 // Frame store register file
 
 module bicm_rf128x64 (
+  input  logic        scan_en,
   input  logic        clk,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
@@ -11,13 +12,33 @@
   input  logic [63:0] write_mask
 );
 
-  // Run both ports on the core clock
+  // Gate each port's clock by that port's access enable
+  // A port acts on a clock edge only while its enable is high, so a gated edge
+  // changes nothing. Scan enable opens both gates in shift, as the block's
+  // other clock gates do.
+  logic read_clk;
+  logic write_clk;
+
+  bicm_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
+  bicm_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write_enable),
+    .scan_en   (scan_en),
+    .gated_clk (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
--- a/rtl/bicm_rf64x64.sv
+++ b/rtl/bicm_rf64x64.sv
@@ -1,6 +1,7 @@
 // Parity store macro wrapper
 
 module bicm_rf64x64 (
+  input  logic        scan_en,
   input  logic        clk,
   input  logic        read_enable,
   input  logic [5:0]  read_address,
@@ -11,12 +12,33 @@
   input  logic [63:0] write_mask
 );
 
+  // Gate each port's clock by that port's access enable
+  // A port acts on a clock edge only while its enable is high, so a gated edge
+  // changes nothing. Scan enable opens both gates in shift, as the block's
+  // other clock gates do.
+  logic read_clk;
+  logic write_clk;
+
+  bicm_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
+  bicm_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write_enable),
+    .scan_en   (scan_en),
+    .gated_clk (write_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
--- a/rtl/bicm_sp256x64.sv
+++ b/rtl/bicm_sp256x64.sv
@@ -1,6 +1,7 @@
 // State memory wrapper
 
 module bicm_sp256x64 (
+  input  logic        scan_en,
   input  logic        clk,
   input  logic        ce,
   input  logic        we,
@@ -9,8 +10,21 @@
   output logic [63:0] rdata
 );
 
+  // Gate the clock by the chip enable
+  // The memory acts on a clock edge only while its chip enable is high, so a
+  // gated edge changes nothing. Scan enable opens the gate in shift, as the
+  // block's other clock gates do.
+  logic gated_clk;
+
+  bicm_clock_gate u_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .scan_en   (scan_en),
+    .gated_clk (gated_clk)
+  );
+
   fakeram_256x64 u_ram (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/bicm_ti_addr.sv
+++ b/rtl/bicm_ti_addr.sv
@@ -1,6 +1,7 @@
 // Time-interleaver address generator
 
 module bicm_ti_addr (
+  input  logic         scan_en,
   input  logic         clk,
   input  logic         rst,
 
@@ -155,6 +156,7 @@
   end
 
   bicm_sp256x64 u_state (
+    .scan_en (scan_en),
     .clk   (clk),
     .ce    (mem_ce),
     .we    (mem_we),
