--- a/rtl/bicm_cfg.sv
+++ b/rtl/bicm_cfg.sv
@@ -148,8 +148,10 @@
   logic register_write;
   logic access_abandoned;
 
-  assign register_done = access_busy && !hit_setup;
-  assign setup_done = st_req && st_ack;
+  // An access finishes only outside a core reset, so one that a reset cuts
+  // off runs once, after the reset.
+  assign register_done = access_busy && !hit_setup && !reset;
+  assign setup_done = st_req && st_ack && !reset;
   assign register_write = register_done && access_we;
 
   // An access still running when the ring is reset finishes without an
@@ -160,7 +162,6 @@
       access_busy <= 1'b0;
       access_abandoned <= 1'b0;
       st_req <= 1'b0;
-      cfg_ack <= 1'b0;
     end else begin
       if (access_start) begin
         access_busy <= 1'b1;
@@ -178,12 +179,21 @@
       if (register_done || setup_done) begin
         access_busy <= 1'b0;
         st_req <= 1'b0;
-        cfg_ack <= !access_abandoned && !ring_rst_sync;
       end
+    end
+  end
 
-      if (cfg_ack && (!req_seen || ring_rst_sync)) begin
-        cfg_ack <= 1'b0;
-      end
+  // Acknowledge the access
+  // The acknowledge is kept through a core reset, like the request that the
+  // synchronizer keeps. Cleared by the reset, it would let a request already
+  // answered start its access again after a short reset.
+  always_ff @(posedge clk) begin
+    if (ring_rst_sync) begin
+      cfg_ack <= 1'b0;
+    end else if (cfg_ack && !req_seen) begin
+      cfg_ack <= 1'b0;
+    end else if ((register_done || setup_done) && !access_abandoned) begin
+      cfg_ack <= 1'b1;
     end
   end
 
--- a/rtl/bicm_intake.sv
+++ b/rtl/bicm_intake.sv
@@ -38,6 +38,7 @@
   } word_t;
 
   logic        rst_q;
+  logic        ready_hold;
   logic        transfer;
   logic        capture_enable;
   logic        capture_clk;
@@ -71,6 +72,7 @@
   // Register the reset
   always_ff @(posedge clk) begin
     rst_q <= rst;
+    ready_hold <= rst_q;
   end
 
   // Gate the capture clock
@@ -103,13 +105,16 @@
   // Mark each beat and drive bb_tready
   // A captured beat toggles a gated bit, so that no free-running register
   // samples bb_tvalid and every port register stays behind this gate.
+  // bb_tready stays low for one more cycle after the reset, because a ring
+  // write held through the reset lands in CH_EN only in the second cycle
+  // after it, and the first beat must already meet the new enables.
   always_ff @(posedge capture_clk) begin
     if (rst_q) begin
       capture_toggle <= 1'b0;
       bb_tready <= 1'b0;
     end else begin
       capture_toggle <= capture_toggle ^ transfer;
-      bb_tready <= ready_next;
+      bb_tready <= ready_next & ~ready_hold;
     end
   end
 
--- a/rtl/bicm_link.sv
+++ b/rtl/bicm_link.sv
@@ -40,8 +40,14 @@
   end
 
   // Take credits only while the link is up
+  // A credit sampled in a reset cycle is cleared with the count, or a
+  // one-cycle reset would add it after the count was cleared.
   always_ff @(posedge clk) begin
-    credit_in <= cl_credit & cl_up;
+    if (rst_q) begin
+      credit_in <= 1'b0;
+    end else begin
+      credit_in <= cl_credit & cl_up;
+    end
   end
 
   // Count credits, one in and one out per cycle
--- a/rtl/bicm_ti_addr.sv
+++ b/rtl/bicm_ti_addr.sv
@@ -52,6 +52,7 @@
 
   logic [127:0] started;
   logic         continue_live;
+  logic [3:0]   left_phase;
   logic [3:0]   start_phase;
   logic [3:0]   start_step;
   logic [3:0]   branch;
@@ -211,11 +212,23 @@
 
   always_comb begin
     if (continue_live) begin
-      start_phase = active_next_phase;
+      left_phase = active_next_phase;
     end else if (started[pending_chan]) begin
-      start_phase = pending_phase;
+      left_phase = pending_phase;
     end else begin
-      start_phase = 4'd0;
+      left_phase = 4'd0;
+    end
+  end
+
+  // Reduce the phase by the block's own branch count
+  // A setup write may lower D below the phase that the channel's last block
+  // left, and the branch counters wrap only on equality.
+  always_comb begin
+    start_phase = left_phase;
+    for (int depth = 1; depth <= 16; depth++) begin
+      if (pending_depth_m1 == 4'(depth - 1)) begin
+        start_phase = 4'(32'(left_phase) % depth);
+      end
     end
   end
 
