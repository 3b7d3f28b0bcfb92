--- a/rtl/bicm.sv
+++ b/rtl/bicm.sv
@@ -71,15 +71,27 @@
   );
 
   // core reset into the ring domain
+  // The configuration registers hold it until the ring's copy comes back, so
+  // the ring node sees a core reset of a single cycle too.
   logic core_rst_ring;
+  logic reset_to_ring;
+  logic reset_seen;
 
   bicm_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) u_core_reset_ring_sync (
     .clk (clk_ring),
     .rst (1'b0),
-    .d   (core_rst),
+    .d   (reset_to_ring),
     .q   (core_rst_ring)
   );
 
+  // ring's copy of the core reset back into the core domain
+  bicm_sync #(.WIDTH(1), .STAGES(2)) u_reset_seen_sync (
+    .clk (clk_core),
+    .rst (1'b0),
+    .d   (core_rst_ring),
+    .q   (reset_seen)
+  );
+
   // pass-through stage 1
   logic         pt_clk1;
   logic [255:0] pt_data1;
@@ -407,6 +419,8 @@
     .rst           (core_rst),
     .ring_rst_sync (ring_rst_sync),
     .scan_en       (scan_en),
+    .reset_to_ring (reset_to_ring),
+    .reset_seen    (reset_seen),
     .cfg_req       (cfg_req),
     .cfg_we        (cfg_we),
     .cfg_addr      (cfg_addr),
--- a/rtl/bicm_cfg.sv
+++ b/rtl/bicm_cfg.sv
@@ -6,6 +6,10 @@
   input  logic         ring_rst_sync,
   input  logic         scan_en,
 
+  // core reset towards the ring node
+  output logic         reset_to_ring,
+  input  logic         reset_seen,
+
   // ring handshake
   input  logic         cfg_req,
   input  logic         cfg_we,
@@ -85,6 +89,42 @@
     .q   (req_seen)
   );
 
+  // Show every core reset to the ring node
+  // The node sees the core reset only through a synchronizer on its own clock,
+  // which misses a pulse shorter than a ring cycle. reset_to_ring is therefore
+  // a four-phase request: it rises only while the node's copy, seen back here,
+  // is low, and falls only once that copy is high, so a reset counts as seen
+  // only after the node has held it. Both resets together start it high.
+  logic reset_unseen;
+  logic reset_unseen_next;
+
+  assign reset_unseen_next = rst || (reset_unseen && !(reset_to_ring && reset_seen));
+
+  always_ff @(posedge clk) begin
+    reset_unseen <= reset_unseen_next;
+    if (rst && ring_rst_sync) begin
+      reset_to_ring <= 1'b1;
+    end else if (reset_to_ring) begin
+      reset_to_ring <= !reset_seen || reset_unseen_next;
+    end else begin
+      reset_to_ring <= reset_unseen_next && !reset_seen;
+    end
+  end
+
+  // Hold back reads that a core reset may have cut
+  // A read whose request is up during a core reset, or before the node has
+  // seen that reset, is never fetched. The node drops such a request when it
+  // sees the reset and ends the read REFUSED. A fetch after the reset would
+  // answer it as if no reset had happened, with a DROPPED count just cleared.
+  logic request_cut;
+  logic read_held;
+
+  always_ff @(posedge clk) begin
+    request_cut <= req_seen && (request_cut || rst || reset_unseen);
+  end
+
+  assign read_held = request_cut || reset_unseen;
+
   // Capture the held access
   // cfg_addr, cfg_we and cfg_wdata are stable while cfg_req is high, and the
   // crossing delay is bounded below one core period, so the capture two
@@ -147,9 +187,13 @@
   logic setup_done;
   logic register_write;
   logic access_abandoned;
+  logic read_waiting;
 
-  assign register_done = access_busy && !hit_setup;
-  assign setup_done = st_req && st_ack;
+  // An access finishes only outside a core reset, so one that a reset cuts
+  // off runs once, after the reset.
+  assign read_waiting = access_busy && !access_we && read_held;
+  assign register_done = access_busy && !hit_setup && !reset && !read_waiting;
+  assign setup_done = st_req && st_ack && !reset;
   assign register_write = register_done && access_we;
 
   // An access still running when the ring is reset finishes without an
@@ -160,7 +204,6 @@
       access_busy <= 1'b0;
       access_abandoned <= 1'b0;
       st_req <= 1'b0;
-      cfg_ack <= 1'b0;
     end else begin
       if (access_start) begin
         access_busy <= 1'b1;
@@ -171,19 +214,33 @@
         access_abandoned <= 1'b1;
       end
 
-      if (access_busy && hit_setup && !st_req) begin
+      if (access_busy && hit_setup && !st_req && !read_waiting) begin
         st_req <= 1'b1;
       end
 
+      // Give up a held read once the node has dropped its request
+      if (read_waiting && !req_seen) begin
+        access_busy <= 1'b0;
+      end
+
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
 
