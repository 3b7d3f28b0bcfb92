--- a/rtl/bicm_cfg.sv
+++ b/rtl/bicm_cfg.sv
@@ -43,6 +43,9 @@
   localparam int MODS = 4;
   localparam int COEFS = 6;
 
+  // ECO 1 sets bit 4 of ID in every revision
+  localparam logic [31:0] ID_ECO = 32'h0000_0010;
+
   // coefficient slots within a modulation
   localparam int SLOT_ROT_C = 0;
   localparam int SLOT_ROT_S = 1;
@@ -334,11 +337,19 @@
   end
 
   // Count rejected frames
+  // A read of DROPPED restarts the count in the cycle in which it is fetched
+  // and acknowledged. A frame rejected in that cycle counts in the new
+  // interval, so successive reads add up to every rejected frame.
   logic [15:0] dropped_count;
+  logic        dropped_fetch;
+
+  assign dropped_fetch = register_done && !access_we && hit_dropped && !access_abandoned && !ring_rst_sync;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       dropped_count <= '0;
+    end else if (dropped_fetch) begin
+      dropped_count <= {15'h0000, drop};
     end else if (drop && dropped_count != 16'hffff) begin
       dropped_count <= dropped_count + 16'd1;
     end
@@ -365,7 +376,7 @@
   always_comb begin
     register_rdata = '0;
     if (hit_id) begin
-      register_rdata = ID_VALUE;
+      register_rdata = ID_VALUE | ID_ECO;
     end
     if (hit_dropped) begin
       register_rdata = {16'h0000, dropped_count};
--- a/rtl/bicm_ring.sv
+++ b/rtl/bicm_ring.sv
@@ -95,6 +95,7 @@
   logic at_byte1;
   logic at_byte2;
   logic at_byte3;
+  logic at_byte4;
   logic at_data;
   logic at_byte8;
 
@@ -102,6 +103,7 @@
   assign at_byte1 = rx_packet_byte && rx_index == 4'd1;
   assign at_byte2 = rx_packet_byte && rx_index == 4'd2;
   assign at_byte3 = rx_packet_byte && rx_index == 4'd3;
+  assign at_byte4 = rx_packet_byte && rx_index == 4'd4;
   assign at_data = rx_packet_byte && rx_index >= 4'd4 && rx_index <= 4'd7;
   assign at_byte8 = rx_packet_byte && rx_index == 4'd8;
 
@@ -281,6 +283,13 @@
         request_write <= 1'b1;
       end
 
+      // Refuse a waiting read that has not started by its byte 4
+      // Started later, it could be fetched after its byte 4 has left, and a
+      // read of DROPPED would then clear the count of a refused read.
+      if (request_wait && !request_write && at_byte4) begin
+        request_wait <= 1'b0;
+      end
+
       if (start_waiting) begin
         cfg_req <= 1'b1;
         cfg_we <= request_write;
