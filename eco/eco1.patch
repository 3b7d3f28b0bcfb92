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
diff --git a/design.json b/design.json
index 80594e6..4336df6 100644
--- a/design.json
+++ b/design.json
@@ -90,7 +90,8 @@
    "+test=passthrough",
    "+test=qpsk",
    "+test=switchover",
-   "+test=hopping"
+   "+test=hopping",
+   "+test=dropped"
   ]
  },
  "spec": "doc/specification.rst",
diff --git a/tb/bicm_tb.sv b/tb/bicm_tb.sv
index 250c529..9671451 100644
--- a/tb/bicm_tb.sv
+++ b/tb/bicm_tb.sv
@@ -185,6 +185,9 @@ module bicm_tb;
   int          next_frame = 0;
   logic [31:0] seed = 1;
   revision_t   revision;
+  logic [31:0] id_value;
+  dropped_rule_t dropped_rule;
+  int          dropped_value = 0;
   coef_set_t   shadow[4];
   logic [31:0] ch_en[4];
   logic [31:0] ph_en[4];
@@ -376,9 +379,39 @@ module bicm_tb;
     end
   endtask
 
+  // One read of DROPPED in one packet, judged by the scoreboard if accepted
+  task automatic read_dropped(output logic [7:0] status, output logic [31:0] value, input int gap = 0);
+    int id;
+    id = u_ring.send_packet(0, REG_DROPPED, 32'h5a5a5a5a, 0, 0, gap);
+    u_ring.wait_packet(id, status, value);
+    if (status == STATUS_ACCEPTED) begin
+      void'(u_scoreboard.dropped_fetched(u_ring.packet_in_time[id][1], u_ring.packet_out_time[id][8],
+                                         int'(value)));
+    end
+  endtask
+
+  // read DROPPED in a quiet period, repeated while refused
   task automatic check_dropped();
-    reg_check(REG_DROPPED, 32'(u_scoreboard.dropped));
-    $display("[%0d] DROPPED reads %0d", cycle, u_scoreboard.dropped);
+    logic [7:0]  status;
+    logic [31:0] value;
+    int          expected;
+    bit          exact;
+    expected = u_scoreboard.dropped_pending();
+    exact = u_scoreboard.dropped_exact();
+    status = '0;
+    for (int attempt = 0; attempt < 6 && status != STATUS_ACCEPTED; attempt++) begin
+      read_dropped(status, value);
+      if (status != STATUS_ACCEPTED) begin
+        wait_ring(12);
+      end
+    end
+    if (status != STATUS_ACCEPTED) begin
+      fail("ring: read of DROPPED refused on every attempt");
+    end else if (exact && value !== 32'(expected)) begin
+      fail($sformatf("ring: DROPPED reads %0d in a quiet period, expected %0d", value, expected));
+    end
+    dropped_value = int'(value);
+    $display("[%0d] DROPPED reads %0d", cycle, value);
   endtask
 
   // start with both domains in reset, so that the registers take their reset values
@@ -402,15 +435,18 @@ module bicm_tb;
     end
     $display("[%0d] out of reset", cycle);
     reg_read(REG_ID, id);
-    if (id == ID_BASE) begin
+    if (id == ID_BASE || id == (ID_BASE | ID_ECO1)) begin
       revision = REV_BASE;
-    end else if (id == ID_PH) begin
+    end else if (id == ID_PH || id == (ID_PH | ID_ECO1)) begin
       revision = REV_PH;
     end else begin
       fail($sformatf("ring: ID reads %h", id));
     end
+    dropped_rule = (id & ID_ECO1) != 0 ? DROPPED_SINCE_READ : DROPPED_SINCE_RESET;
+    id_value = id;
     u_scoreboard.revision = revision;
-    $display("[%0d] ID %h, revision %s", cycle, id, revision.name());
+    u_scoreboard.set_dropped_rule(dropped_rule);
+    $display("[%0d] ID %h, revision %s, %s", cycle, id, revision.name(), dropped_rule.name());
   endtask
 
   task automatic setup_channels(int first, int count);
@@ -947,10 +983,14 @@ module bicm_tb;
 
   // Drive DROPPED to its limit with one-beat frames, whose early bb_tlast
   // rejects them at the cost of a single beat each.
-  task automatic send_one_beat(int count);
+  task automatic queue_one_beat(int count);
     for (int index = 0; index < count; index++) begin
       send(index % 2, index % 4, 0, index % 4, DEFECT_ONE_BEAT);
     end
+  endtask
+
+  task automatic send_one_beat(int count);
+    queue_one_beat(count);
     wait_drained();
   endtask
 
@@ -959,15 +999,24 @@ module bicm_tb;
     u_source.gap_percent = 0;
     u_scoreboard.quiet_rejects = 1;
     start_cycle = cycle;
-    $display("[%0d] DROPPED at %0d, sending %0d one-beat frames", cycle, u_scoreboard.dropped,
-             65534 - u_scoreboard.dropped);
-    send_one_beat(65534 - u_scoreboard.dropped);
+    $display("[%0d] DROPPED at %0d, sending %0d one-beat frames", cycle, u_scoreboard.dropped_pending(),
+             65534 - u_scoreboard.dropped_pending());
+    send_one_beat(65534 - u_scoreboard.dropped_pending());
     $display("[%0d] one-beat frames taken in %0d cycles", cycle, cycle - start_cycle);
-    check_dropped();
-    send_one_beat(1);
-    check_dropped();
-    send_one_beat(3);
-    check_dropped();
+
+    // A read restarts the count after ECO 1, so the count is read only past the limit there.
+    if (dropped_rule == DROPPED_SINCE_RESET) begin
+      check_dropped();
+      send_one_beat(1);
+      check_dropped();
+      send_one_beat(3);
+      check_dropped();
+    end else begin
+      send_one_beat(1);
+      send_one_beat(3);
+      check_dropped();
+      check_dropped();
+    end
     if (u_scoreboard.dropped != 65535) begin
       fail($sformatf("rejects: the bench counted %0d rejected frames, expected 65535",
                      u_scoreboard.dropped));
@@ -984,6 +1033,423 @@ module bicm_tb;
     check_dropped();
   endtask
 
+  // Reads of DROPPED
+
+  // An uncut read is fetched before its byte 4 leaves, nine ring cycles
+  // after its byte 3 arrives, so a cut read is fetched within that time too.
+  localparam realtime FETCH_LIMIT = 90.0;
+
+  task automatic expect_status(string name, logic [7:0] status, logic [7:0] expected);
+    if (status != expected) begin
+      fail($sformatf("dropped: %s gave status %h, expected %h, so the case was not reached", name, status,
+                     expected));
+    end
+  endtask
+
+  task automatic expect_dropped(string name, int expected);
+    if (dropped_value != expected) begin
+      fail($sformatf("dropped: %s: DROPPED reads %0d, expected %0d", name, dropped_value, expected));
+    end
+  endtask
+
+  // reads back to back during a burst of rejected frames
+  task automatic dropped_burst();
+    logic [7:0]  status;
+    logic [31:0] value;
+    int          first;
+    int          reads;
+    int          sum;
+    int          frames;
+    check_dropped();
+    first = u_scoreboard.reject_first.size();
+    queue_one_beat(3000);
+    reads = 0;
+    sum = 0;
+    while (!u_source.idle()) begin
+      read_dropped(status, value);
+      expect_status("read during a burst", status, STATUS_ACCEPTED);
+      reads++;
+      sum += int'(value);
+    end
+    wait_drained();
+    check_dropped();
+    sum += dropped_value;
+    frames = u_scoreboard.reject_first.size() - first;
+    if (dropped_rule == DROPPED_SINCE_READ) begin
+      $display("[%0d] dropped: burst: %0d reads during %0d rejected frames, the reads and a closing read add up to %0d",
+               cycle, reads, frames, sum);
+    end else begin
+      $display("[%0d] dropped: burst: %0d reads during %0d rejected frames, each within the count since the core reset",
+               cycle, reads, frames);
+    end
+    if (dropped_rule == DROPPED_SINCE_READ && sum != frames) begin
+      fail($sformatf("dropped: burst: reads add up to %0d, %0d frames rejected", sum, frames));
+    end
+    if (reads < 10) begin
+      fail($sformatf("dropped: burst: only %0d reads during the burst", reads));
+    end
+  endtask
+
+  // one rejected frame per read, swept across the read's fetch cycle
+  task automatic dropped_fetch_sweep();
+    logic [7:0]  status;
+    logic [31:0] value;
+    int          read;
+    int          counted_now;
+    int          counted_next;
+    int          unreturned;
+    int          first;
+    int          sum;
+    int          frames;
+    check_dropped();
+    first = u_scoreboard.reject_first.size();
+    counted_now = 0;
+    counted_next = 0;
+    unreturned = 0;
+    sum = 0;
+    for (int offset = 20; offset < 100; offset++) begin
+      @(posedge clk_ring);
+      read = u_ring.send_packet(0, REG_DROPPED, 32'h5a5a5a5a);
+      wait_cycles(offset);
+      queue_one_beat(1);
+      u_ring.wait_packet(read, status, value);
+      expect_status("read with a frame near its fetch", status, STATUS_ACCEPTED);
+      void'(u_scoreboard.dropped_fetched(u_ring.packet_in_time[read][1], u_ring.packet_out_time[read][8],
+                                         int'(value)));
+      wait_drained();
+      sum += int'(value);
+      unreturned += 1 - int'(value);
+      if (unreturned == 0) begin
+        counted_now++;
+      end else begin
+        counted_next++;
+      end
+    end
+    check_dropped();
+    sum += dropped_value;
+    frames = u_scoreboard.reject_first.size() - first;
+    if (dropped_rule == DROPPED_SINCE_READ) begin
+      $display("[%0d] dropped: fetch sweep: a frame 20 to 99 cycles after the read was queued, before its fetch %0d times, after it %0d times, reads add up to %0d of %0d frames",
+               cycle, counted_now, counted_next, sum, frames);
+      if (sum != frames) begin
+        fail($sformatf("dropped: fetch sweep: reads add up to %0d, %0d frames rejected", sum, frames));
+      end
+      if (counted_now == 0 || counted_next == 0) begin
+        fail("dropped: fetch sweep: the frames never crossed the fetch cycle");
+      end
+    end
+  endtask
+
+  // reads refused at byte 1 for a pending write and for a core reset
+  task automatic dropped_refused();
+    logic [7:0]  status;
+    logic [31:0] value;
+    int          write;
+    int          read;
+    int          expected;
+    realtime     last_reject;
+
+    // a write to DROPPED is accepted and changes nothing
+    send_one_beat(3);
+    expected = u_scoreboard.dropped_pending();
+    u_ring.access(1, REG_DROPPED, 32'h00000000, status, value);
+    expect_status("write to DROPPED", status, STATUS_ACCEPTED);
+    check_dropped();
+    expect_dropped("after a write to DROPPED", expected);
+    $display("[%0d] dropped: write to DROPPED accepted, count kept at %0d", cycle, dropped_value);
+
+    // a write still pending when the read's byte 1 arrives
+    send_one_beat(5);
+    expected = u_scoreboard.dropped_pending();
+    write = u_ring.send_packet(1, REG_ROT_C, 32'(shadow[0].rot_c));
+    read = u_ring.send_packet(0, REG_DROPPED, 32'h5a5a5a5a);
+    u_ring.wait_packet(write, status, value);
+    expect_status("write before a read", status, STATUS_ACCEPTED);
+    u_ring.wait_packet(read, status, value);
+    expect_status("read behind a pending write", status, STATUS_REFUSED);
+    check_dropped();
+    expect_dropped("after a read refused behind a write", expected);
+    $display("[%0d] dropped: read refused behind a pending write, count kept at %0d", cycle, dropped_value);
+
+    // Hold the core in reset at byte 1 and release it before byte 3, with
+    // frames rejected in between that a late fetch would clear.
+    send_one_beat(4);
+    @(posedge clk_core);
+    rst_core_n <= 1'b0;
+    wait_cycles(40);
+    read = u_ring.send_packet(0, REG_DROPPED, 32'h5a5a5a5a, 0, 0, 10);
+    while (u_ring.packet_in_time[read][1] < 0.0) begin
+      @(posedge clk_ring);
+    end
+    wait_ring(2);
+    @(posedge clk_core);
+    rst_core_n <= 1'b1;
+    epoch++;
+    u_scoreboard.core_reset();
+    while (cl_up !== 1'b1) begin
+      @(posedge clk_core);
+    end
+    send_one_beat(6);
+    last_reject = $realtime;
+    u_ring.wait_packet(read, status, value);
+    expect_status("read with byte 1 in a core reset", status, STATUS_REFUSED);
+    if (!(u_ring.packet_in_time[read][3] > last_reject)) begin
+      fail("dropped: the frames after the core reset came after byte 3 of the refused read");
+    end
+    check_dropped();
+    expect_dropped("after a read refused in a core reset", 6);
+    $display("[%0d] dropped: read refused in a core reset, the 6 frames after the reset kept", cycle);
+  endtask
+
+  // reads cut by a new start byte after and before byte 3
+  task automatic dropped_cut();
+    logic [7:0]  status;
+    logic [31:0] value;
+    int          cut;
+    int          next;
+    int          kept;
+
+    // cut after byte 3: the fetch completes and its value is lost
+    send_one_beat(7);
+    kept = u_scoreboard.dropped_pending();
+    cut = u_ring.send_packet(0, REG_DROPPED, 32'h5a5a5a5a, 0, 0, 0, 4);
+    next = u_ring.send_packet(0, REG_ID, 32'h5a5a5a5a);
+    u_ring.wait_packet(cut, status, value);
+    u_ring.wait_packet(next, status, value);
+    if (status == STATUS_ACCEPTED && value !== id_value) begin
+      fail($sformatf("dropped: ID read after a cut read returned %h", value));
+    end
+    u_scoreboard.dropped_fetch_lost(u_ring.packet_in_time[cut][3], u_ring.packet_in_time[cut][3] + FETCH_LIMIT);
+    send_one_beat(3);
+    check_dropped();
+    expect_dropped("after a read cut after byte 3", dropped_rule == DROPPED_SINCE_READ ? 3 : kept + 3);
+    $display("[%0d] dropped: read cut after byte 3, the next read returns %0d of %0d frames", cycle,
+             dropped_value, kept + 3);
+
+    // cut before byte 3: not executed
+    send_one_beat(5);
+    kept = u_scoreboard.dropped_pending();
+    cut = u_ring.send_packet(0, REG_DROPPED, 32'h5a5a5a5a, 0, 0, 0, 3);
+    next = u_ring.send_packet(0, REG_ID, 32'h5a5a5a5a);
+    u_ring.wait_packet(cut, status, value);
+    u_ring.wait_packet(next, status, value);
+    expect_status("ID read after a read cut before byte 3", status, STATUS_ACCEPTED);
+    check_dropped();
+    expect_dropped("after a read cut before byte 3", kept);
+    $display("[%0d] dropped: read cut before byte 3, count kept at %0d", cycle, dropped_value);
+  endtask
+
+  // A read right behind a cut read, with idle cycles and the clock phase
+  // swept so that it is sometimes started in time and sometimes refused.
+  task automatic dropped_after_cut();
+    logic [7:0]  status;
+    logic [31:0] value;
+    int          cut;
+    int          read;
+    int          first;
+    int          frames;
+    int          accepted;
+    int          refused;
+    int          read_value;
+    bit          cut_dropped;
+    accepted = 0;
+    refused = 0;
+    check_dropped();
+    for (int trial = 0; trial < 32; trial++) begin
+      cut_dropped = trial % 8 >= 4;
+      first = u_scoreboard.reject_first.size();
+      @(posedge clk_ring);
+      queue_one_beat(200);
+      cut = u_ring.send_packet(0, cut_dropped ? REG_DROPPED : REG_ID, 32'h5a5a5a5a, 0, 0, 0, 4);
+      u_ring.send_idle(trial % 4);
+      read = u_ring.send_packet(0, REG_DROPPED, 32'h5a5a5a5a);
+      u_ring.wait_packet(cut, status, value);
+      u_ring.wait_packet(read, status, value);
+      if (cut_dropped) begin
+        u_scoreboard.dropped_fetch_lost(u_ring.packet_in_time[cut][3],
+                                        u_ring.packet_in_time[cut][3] + FETCH_LIMIT);
+      end
+      read_value = 0;
+      if (status == STATUS_ACCEPTED) begin
+        void'(u_scoreboard.dropped_fetched(u_ring.packet_in_time[read][1], u_ring.packet_out_time[read][8],
+                                           int'(value)));
+        read_value = int'(value);
+        accepted++;
+      end else begin
+        expect_status("read behind a cut read", status, STATUS_REFUSED);
+        refused++;
+      end
+      wait_drained();
+      check_dropped();
+      frames = u_scoreboard.reject_first.size() - first;
+      $display("[%0d] dropped: read %0d idle cycles behind a cut read of %s: %s, reads %0d then %0d, %0d frames rejected",
+               cycle, trial % 4, cut_dropped ? "DROPPED" : "ID", status == STATUS_ACCEPTED ? "accepted" : "refused",
+               read_value, dropped_value, frames);
+      if (dropped_rule == DROPPED_SINCE_READ && !cut_dropped && read_value + dropped_value != frames) begin
+        fail($sformatf("dropped: read behind a cut read %s: %0d and %0d do not add up to %0d frames",
+                       status == STATUS_ACCEPTED ? "accepted" : "refused", read_value, dropped_value, frames));
+      end
+    end
+    $display("[%0d] dropped: read behind a cut read accepted %0d times, refused %0d times", cycle, accepted,
+             refused);
+
+    // Only ECO 1 refuses a read not started by its byte 4, so only there must the sweep reach both outcomes.
+    if (dropped_rule == DROPPED_SINCE_READ && (accepted == 0 || refused == 0)) begin
+      fail("dropped: the read behind a cut read did not reach both outcomes");
+    end
+  endtask
+
+  // a read in flight when the core is reset
+  task automatic dropped_core_reset();
+    logic [7:0]  status;
+    logic [31:0] value;
+    int          read;
+    int          expected;
+    int          accepted;
+    int          refused;
+    realtime     reset_time;
+    accepted = 0;
+    refused = 0;
+    for (int delay = 2; delay < 10; delay++) begin
+      send_one_beat(4);
+      expected = u_scoreboard.dropped_pending();
+      @(posedge clk_ring);
+      read = u_ring.send_packet(0, REG_DROPPED, 32'h5a5a5a5a);
+      wait_ring(delay);
+      reset_time = $realtime;
+      fork
+        core_reset(300);
+        u_ring.wait_packet(read, status, value);
+      join
+      if (!(u_ring.packet_out_time[read][8] > reset_time)) begin
+        fail("dropped: the read left the node before the core reset");
+      end
+      if (status == STATUS_ACCEPTED) begin
+        accepted++;
+        if (value !== 32'(expected)) begin
+          fail($sformatf("dropped: read across a core reset returned %0d, expected %0d", value, expected));
+        end
+      end else begin
+        expect_status("read across a core reset", status, STATUS_REFUSED);
+        refused++;
+      end
+      send_one_beat(3);
+      check_dropped();
+      expect_dropped("after a core reset", 3);
+      $display("[%0d] dropped: core reset %0d ring cycles after a read was queued: %s, then 3 frames counted",
+               cycle, delay, status == STATUS_ACCEPTED ? "accepted" : "refused");
+    end
+    $display("[%0d] dropped: read across a core reset accepted %0d times, refused %0d times", cycle, accepted,
+             refused);
+    if (accepted == 0 || refused == 0) begin
+      fail("dropped: the read across a core reset did not reach both outcomes");
+    end
+  endtask
+
+  // a ring reset before and after the read's fetch
+  task automatic dropped_ring_reset();
+    logic [7:0]  status;
+    logic [31:0] value;
+    int          read;
+    int          kept;
+
+    // before byte 3, so the read never starts
+    send_one_beat(5);
+    kept = u_scoreboard.dropped_pending();
+    read = u_ring.send_packet(0, REG_DROPPED, 32'h5a5a5a5a, 0, 0, 3);
+    while (u_ring.packet_in_time[read][1] < 0.0) begin
+      @(posedge clk_ring);
+    end
+    u_ring.reset_ring(4, 0);
+    u_ring.wait_packet(read, status, value);
+    if (u_ring.packet_in_time[read][3] >= 0.0) begin
+      fail("dropped: byte 3 reached the node before the ring reset");
+    end
+    check_dropped();
+    expect_dropped("after a ring reset before byte 3", kept);
+    $display("[%0d] dropped: ring reset before byte 3, count kept at %0d", cycle, dropped_value);
+
+    // after byte 4 has left with the value, so the fetch is done
+    send_one_beat(5);
+    kept = u_scoreboard.dropped_pending();
+    read = u_ring.send_packet(0, REG_DROPPED, 32'h5a5a5a5a);
+    while (u_ring.packet_left[read] < 5) begin
+      @(posedge clk_ring);
+    end
+    u_ring.reset_ring(4, 0);
+    u_ring.wait_packet(read, status, value);
+    if (u_ring.packet_out[read][4] !== 8'h00) begin
+      fail($sformatf("dropped: byte 4 of a read left as %h before the ring reset", u_ring.packet_out[read][4]));
+    end
+    u_scoreboard.dropped_fetch_lost(u_ring.packet_in_time[read][1], u_ring.packet_out_time[read][4]);
+    send_one_beat(2);
+    check_dropped();
+    expect_dropped("after a ring reset behind a fetched read", dropped_rule == DROPPED_SINCE_READ ? 2 : kept + 2);
+    $display("[%0d] dropped: ring reset after the fetch, the next read returns %0d of %0d frames", cycle,
+             dropped_value, kept + 2);
+
+    // Drive the reset one or two ring cycles after byte 3, which lands
+    // between the request and the fetch or after the fetch. Either outcome
+    // is legal, since the fetch cycle is not seen at the ports.
+    for (int trial = 0; trial < 8; trial++) begin
+      send_one_beat(5);
+      kept = u_scoreboard.dropped_pending();
+      read = u_ring.send_packet(0, REG_DROPPED, 32'h5a5a5a5a);
+      u_ring.reset_after_byte(read, 3, 1 + trial % 2, 4);
+      u_ring.wait_packet(read, status, value);
+      if (u_ring.packet_in_time[read][3] < 0.0) begin
+        fail("dropped: byte 3 of the read did not reach the node before the ring reset");
+      end
+      u_scoreboard.dropped_fetch_maybe(u_ring.packet_in_time[read][3] + FETCH_LIMIT);
+      wait_ring(6);
+      send_one_beat(2);
+      check_dropped();
+      $display("[%0d] dropped: ring reset driven %0d ring cycles after byte 3 of a read, the next read returns %0d of %0d frames (%s)",
+               cycle, 1 + trial % 2, dropped_value, kept + 2,
+               dropped_value == kept + 2 ? "count kept" : "count restarted");
+    end
+  endtask
+
+  // a read past the limit returns 65,535 and restarts the count
+  task automatic dropped_saturation();
+    int start_cycle;
+    check_dropped();
+    start_cycle = cycle;
+    send_one_beat(DROPPED_MAX + 2 - u_scoreboard.dropped_pending());
+    $display("[%0d] dropped: %0d one-beat frames taken in %0d cycles", cycle, DROPPED_MAX + 2,
+             cycle - start_cycle);
+    check_dropped();
+    expect_dropped("past the limit", DROPPED_MAX);
+    send_one_beat(3);
+    check_dropped();
+    expect_dropped("after a read at the limit", dropped_rule == DROPPED_SINCE_READ ? 3 : DROPPED_MAX);
+    $display("[%0d] dropped: read at the limit returned 65535, the next read %0d", cycle, dropped_value);
+  endtask
+
+  task automatic test_dropped();
+    watchdog_cycles = 400000;
+    start();
+    setup_channels(0, 1);
+    set_ch_en(0, 32'h00000001);
+    if (dropped_rule == DROPPED_SINCE_READ) begin
+      $display("[%0d] dropped: a fetched read restarts DROPPED (ECO 1)", cycle);
+    end else begin
+      $display("[%0d] dropped: DROPPED counts since the core reset, so the cases check that reads keep it", cycle);
+    end
+    u_scoreboard.quiet_rejects = 1;
+    send(0, MOD_256QAM, 0, 0);
+    dropped_burst();
+    dropped_fetch_sweep();
+    dropped_refused();
+    dropped_cut();
+    dropped_after_cut();
+    dropped_core_reset();
+    dropped_ring_reset();
+    dropped_saturation();
+    u_scoreboard.quiet_rejects = 0;
+    finish();
+  endtask
+
   // QPSK at every code rate, each directly after a 256QAM block, with credit never short
   task automatic test_qpsk();
     int codes[$];
@@ -1374,6 +1840,7 @@ module bicm_tb;
       "qpsk":        test_qpsk();
       "switchover":  test_switchover();
       "hopping":     test_hopping();
+      "dropped":     test_dropped();
       default: begin
         $error("unknown test %s", test_name);
         $display("BENCH FAIL (unknown test)");
diff --git a/tb/bicm_tb_pkg.sv b/tb/bicm_tb_pkg.sv
index 05bcf5d..940a2f1 100644
--- a/tb/bicm_tb_pkg.sv
+++ b/tb/bicm_tb_pkg.sv
@@ -37,6 +37,7 @@ package bicm_tb_pkg;
 
   localparam logic [31:0] ID_BASE = 32'h42490001;
   localparam logic [31:0] ID_PH   = 32'h42490002;
+  localparam logic [31:0] ID_ECO1 = 32'h00000010;
 
   // ring status bits
   localparam logic [7:0] STATUS_ACCEPTED = 8'h01;
diff --git a/tb/bicm_tb_ring.sv b/tb/bicm_tb_ring.sv
index 7d71612..678c452 100644
--- a/tb/bicm_tb_ring.sv
+++ b/tb/bicm_tb_ring.sv
@@ -36,6 +36,11 @@ module bicm_tb_ring
   int          ring_cycle = 0;
   int          reset_cycles = 6;
   bit          hold_during_reset = 0;
+  int          reset_packet = -1;
+  int          reset_index = 0;
+  int          reset_delay = 0;
+  int          reset_length = 0;
+  int          reset_countdown = -1;
   int          errors = 0;
 
   // packets
@@ -48,6 +53,9 @@ module bicm_tb_ring
   logic [7:0]  packet_status[MAX_PACKETS];
   logic [31:0] packet_rdata[MAX_PACKETS];
   int          packet_tag[MAX_PACKETS];
+  realtime     packet_in_time[MAX_PACKETS][9];
+  realtime     packet_out_time[MAX_PACKETS][9];
+  int          packet_left[MAX_PACKETS];
 
   initial begin
     rst_ring_n = 1'b0;
@@ -86,6 +94,11 @@ module bicm_tb_ring
     packet_status[id] = 8'h00;
     packet_rdata[id] = '0;
     packet_tag[id] = tag;
+    packet_left[id] = 0;
+    for (int index = 0; index < 9; index++) begin
+      packet_in_time[id][index] = -1.0;
+      packet_out_time[id][index] = -1.0;
+    end
     for (int index = 0; index < length; index++) begin
       ring_byte_t item;
       if (index > 0) begin
@@ -103,6 +116,13 @@ module bicm_tb_ring
     return id;
   endfunction
 
+  // idle ring cycles before the next packet
+  function automatic void send_idle(int cycles);
+    for (int idle = 0; idle < cycles; idle++) begin
+      outgoing.push_back('0);
+    end
+  endfunction
+
   task automatic wait_packet(int id, output logic [7:0] status, output logic [31:0] rdata);
     while (!packet_done[id]) begin
       @(posedge clk_ring);
@@ -138,6 +158,15 @@ module bicm_tb_ring
     hold_during_reset = 0;
   endtask
 
+  // Drive rst_ring_n low a set number of ring cycles (at least 1) after a
+  // byte of a packet is driven, which the task above cannot time exactly.
+  function automatic void reset_after_byte(int id, int index, int delay, int cycles);
+    reset_packet = id;
+    reset_index = index;
+    reset_delay = delay;
+    reset_length = cycles;
+  endfunction
+
   task automatic wait_idle();
     while (outgoing.size() != 0) begin
       @(posedge clk_ring);
@@ -159,6 +188,8 @@ module bicm_tb_ring
       return;
     end
     packet_out[id][index] = ring_tx_data;
+    packet_out_time[id][index] = $realtime;
+    packet_left[id] = index + 1;
     want = packet_bytes[id][index];
     if (index == 0 && want != 0) begin
       want = want - 1;
@@ -230,6 +261,9 @@ module bicm_tb_ring
     slot = ring_cycle % HISTORY;
     sent[slot] = driven;
     sent_live[slot] = rst_ring_n;
+    if (rst_ring_n && driven.valid) begin
+      packet_in_time[driven.packet][driven.index] = $realtime;
+    end
     if (rst_ring_n && driven.valid && driven.index == 1) begin
       byte1_tag = packet_tag[driven.packet];
     end
@@ -259,6 +293,21 @@ module bicm_tb_ring
       end
     end
 
+    // start a reset timed against a byte
+    if (reset_countdown > 0) begin
+      reset_countdown--;
+    end
+    if (reset_countdown == 0) begin
+      foreach (outgoing[index]) begin
+        if (outgoing[index].valid) begin
+          lose_packet(outgoing[index].packet);
+        end
+      end
+      outgoing.delete();
+      reset_cycles = reset_length;
+      reset_countdown = -1;
+    end
+
     // drive the next byte and the reset
     in_reset = reset_cycles > 0;
     if (in_reset) begin
@@ -272,6 +321,10 @@ module bicm_tb_ring
     end else begin
       driven = outgoing.pop_front();
     end
+    if (reset_packet >= 0 && driven.valid && driven.packet == 16'(reset_packet) && driven.index == 4'(reset_index)) begin
+      reset_countdown = reset_delay;
+      reset_packet = -1;
+    end
     ring_rx_valid <= driven.valid;
     ring_rx_start <= driven.start;
     ring_rx_data <= driven.data;
diff --git a/tb/bicm_tb_scoreboard.sv b/tb/bicm_tb_scoreboard.sv
index e2705fe..9a9fa8b 100644
--- a/tb/bicm_tb_scoreboard.sv
+++ b/tb/bicm_tb_scoreboard.sv
@@ -60,6 +60,12 @@ module bicm_tb_scoreboard
   bit          quiet_rejects = 0;
   int          phase[CHANNELS];
   int          dropped = 0;
+
+  // rejected frames since the core reset, for the DROPPED model
+  dropped_tally_t dropped_tally;
+  realtime     reject_first[$];
+  realtime     reject_report[$];
+  realtime     core_reset_time = -1.0;
   int          errors = 0;
   int          blocks_started = 0;
   int          blocks_done = 0;
@@ -110,6 +116,7 @@ module bicm_tb_scoreboard
     enable_status[0] = 0;
     enable_tag[0] = -1;
     enable_cancelled[0] = 0;
+    dropped_tally = dropped_tally_reset(DROPPED_SINCE_RESET);
   end
 
   // new CH_EN word, dated by the ring events of its tag
@@ -157,10 +164,78 @@ module bicm_tb_scoreboard
     either = old_value != new_value;
   endfunction
 
-  function automatic void count_drop();
+  function automatic void count_drop(realtime first_time);
     if (dropped < 65535) begin
       dropped++;
     end
+    reject_first.push_back(first_time);
+    reject_report.push_back($realtime);
+  endfunction
+
+  function automatic void set_dropped_rule(dropped_rule_t rule);
+    dropped_tally = dropped_tally_reset(rule);
+  endfunction
+
+  // Frames whose rejection certainly came before a time (reported by then)
+  // or possibly did (first beat by then). The intake rejects a frame well
+  // within the two ring cycles from a read's byte 1 to its byte 3.
+  function automatic int rejects_before(realtime limit, bit certain);
+    int count;
+    count = 0;
+    foreach (reject_first[index]) begin
+      if (certain ? reject_report[index] < limit : reject_first[index] < limit) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // whether the frames taken by the latest fetch are known exactly
+  function automatic bit dropped_exact();
+    return dropped_tally.taken_low == dropped_tally.taken_high;
+  endfunction
+
+  // frames that the next read in a quiet period returns, when exact
+  function automatic int dropped_pending();
+    int pending;
+    pending = reject_first.size();
+    if (dropped_tally.rule == DROPPED_SINCE_READ) begin
+      pending -= dropped_tally.taken_low;
+    end
+    return dropped_saturate(pending);
+  endfunction
+
+  // Judge a read of DROPPED fetched between fetch_low and fetch_high. A read
+  // that crossed a core reset is left to its run.
+  function automatic bit dropped_fetched(realtime fetch_low, realtime fetch_high, int value);
+    int before_low;
+    int before_high;
+    int low;
+    int high;
+    if (core_reset_time >= fetch_low) begin
+      $display("[%0d] scoreboard: DROPPED read across a core reset returned %0d", cycle, value);
+      return 1;
+    end
+    before_low = rejects_before(fetch_low, 1);
+    before_high = rejects_before(fetch_high, 0);
+    dropped_read_range(dropped_tally, before_low, before_high, low, high);
+    if (!dropped_read(dropped_tally, before_low, before_high, value)) begin
+      $error("scoreboard: DROPPED read returned %0d, expected %0d to %0d (%0d frames rejected since the core reset)",
+             value, low, high, reject_first.size());
+      errors++;
+      return 0;
+    end
+    return 1;
+  endfunction
+
+  // a read fetched between the two times whose value was lost
+  function automatic void dropped_fetch_lost(realtime fetch_low, realtime fetch_high);
+    dropped_lost(dropped_tally, rejects_before(fetch_low, 1), rejects_before(fetch_high, 0));
+  endfunction
+
+  // a read that may have been fetched before fetch_high
+  function automatic void dropped_fetch_maybe(realtime fetch_high);
+    dropped_maybe(dropped_tally, rejects_before(fetch_high, 0));
   endfunction
 
   // new configuration version, dated by the ring events of its tag
@@ -262,6 +337,10 @@ module bicm_tb_scoreboard
     expected_optional.delete();
     in_block = 0;
     dropped = 0;
+    reject_first.delete();
+    reject_report.delete();
+    dropped_tally = dropped_tally_reset(dropped_tally.rule);
+    core_reset_time = $realtime;
     last_start_measured = 0;
     last_pair_measured = 0;
     for (int c = 0; c < CHANNELS; c++) begin
@@ -456,7 +535,7 @@ module bicm_tb_scoreboard
       while (expected.size() > 0 && expected_optional[0] && expected[0].tuser[6:0] != cl_chan) begin
         $display("[%0d] frame %0d was rejected inside the CH_EN window", cycle, expected[0].id);
         frame_accepted[expected[0].id] = 0;
-        count_drop();
+        count_drop(frame_first_time[expected[0].id]);
         void'(expected.pop_front());
         void'(expected_optional.pop_front());
       end
@@ -545,14 +624,14 @@ module bicm_tb_scoreboard
       channel_enable(int'(taken_frame.tuser[6:0]), taken_start, enabled, either);
       frame_first_time[taken_frame.id] = taken_start;
       if (taken_cut || taken_frame.defect != DEFECT_NONE) begin
-        count_drop();
+        count_drop(taken_start);
         frame_accepted[taken_frame.id] = 0;
         if (!quiet_rejects) begin
           $display("[%0d] frame %0d taken, to be rejected (%s)", cycle, taken_frame.id,
                    taken_cut ? "cut by core reset" : taken_frame.defect.name());
         end
       end else if (!enabled && !either) begin
-        count_drop();
+        count_drop(taken_start);
         frame_accepted[taken_frame.id] = 0;
         $display("[%0d] frame %0d taken, to be rejected (channel %0d disabled at its first beat)",
                  cycle, taken_frame.id, taken_frame.tuser[6:0]);
diff --git a/tb/model/bicm_model_pkg.sv b/tb/model/bicm_model_pkg.sv
index 2f2deb5..59cc006 100644
--- a/tb/model/bicm_model_pkg.sv
+++ b/tb/model/bicm_model_pkg.sv
@@ -26,6 +26,23 @@ package bicm_model_pkg;
     REV_PH   = 1
   } revision_t;
 
+  // DROPPED counts since a core reset in 1.0, and since the last fetched read after ECO 1
+  typedef enum int {
+    DROPPED_SINCE_RESET = 0,
+    DROPPED_SINCE_READ  = 1
+  } dropped_rule_t;
+
+  localparam int DROPPED_MAX = 65535;
+
+  // Rejected frames are numbered in the order the intake rejects them. The
+  // frames that an earlier fetch took (returned or lost) lie in the range
+  // taken_low to taken_high, which is exact unless a fetch was not seen.
+  typedef struct {
+    dropped_rule_t rule;
+    int            taken_low;
+    int            taken_high;
+  } dropped_tally_t;
+
   typedef struct {
     shortint rot_c;
     shortint rot_s;
@@ -649,4 +666,76 @@ package bicm_model_pkg;
     return block;
   endfunction
 
+  // Saturate a count of rejected frames at the register's limit
+  function automatic int dropped_saturate(int count);
+    return count > DROPPED_MAX ? DROPPED_MAX : count;
+  endfunction
+
+  // Rejected frame counter read through the ring
+  // The fetch cycle of a read is seen only as a window. Of the frames
+  // rejected since the core reset, before_low came before the window and
+  // before_high before its end. A frame rejected in the fetch cycle counts
+  // after the fetch, in the interval of the next read.
+  function automatic dropped_tally_t dropped_tally_reset(dropped_rule_t rule);
+    dropped_tally_t tally;
+    tally.rule = rule;
+    tally.taken_low = 0;
+    tally.taken_high = 0;
+    return tally;
+  endfunction
+
+  function automatic void dropped_read_range(dropped_tally_t tally, int before_low, int before_high,
+                                             output int low, output int high);
+    if (tally.rule == DROPPED_SINCE_RESET) begin
+      low = dropped_saturate(before_low);
+      high = dropped_saturate(before_high);
+    end else begin
+      low = dropped_saturate(before_low > tally.taken_high ? before_low - tally.taken_high : 0);
+      high = dropped_saturate(before_high > tally.taken_low ? before_high - tally.taken_low : 0);
+    end
+  endfunction
+
+  // Judge the value of a fetched read and restart the count at its fetch
+  function automatic bit dropped_read(inout dropped_tally_t tally, input int before_low,
+                                      input int before_high, input int value);
+    int low;
+    int high;
+    int fetch_low;
+    int fetch_high;
+    dropped_read_range(tally, before_low, before_high, low, high);
+    if (value < low || value > high) begin
+      return 0;
+    end
+    if (tally.rule == DROPPED_SINCE_READ) begin
+      if (value < DROPPED_MAX) begin
+        fetch_low = value + tally.taken_low;
+        fetch_high = value + tally.taken_high;
+      end else begin
+        fetch_low = DROPPED_MAX + tally.taken_low;
+        fetch_high = before_high;
+      end
+      tally.taken_low = fetch_low > before_low ? fetch_low : before_low;
+      tally.taken_high = fetch_high < before_high ? fetch_high : before_high;
+    end
+    return 1;
+  endfunction
+
+  // A fetch whose value was lost with its packet
+  function automatic void dropped_lost(inout dropped_tally_t tally, input int before_low,
+                                       input int before_high);
+    if (tally.rule == DROPPED_SINCE_READ) begin
+      if (before_low > tally.taken_low) begin
+        tally.taken_low = before_low;
+      end
+      tally.taken_high = before_high > tally.taken_low ? before_high : tally.taken_low;
+    end
+  endfunction
+
+  // A read that may or may not have been fetched
+  function automatic void dropped_maybe(inout dropped_tally_t tally, input int before_high);
+    if (tally.rule == DROPPED_SINCE_READ && before_high > tally.taken_high) begin
+      tally.taken_high = before_high;
+    end
+  endfunction
+
 endpackage
