--- a/tb/bicm_tb.sv
+++ b/tb/bicm_tb.sv
@@ -585,6 +585,129 @@
     finish();
   endtask
 
+  // Falling-edge port checks
+  // These sample each cycle's port values at the falling edge, so that a
+  // failure is reported before the scoreboard and the receiver judge the
+  // same cycle at the next rising edge. They wake only while a check is
+  // armed, to keep the long runs at their speed.
+
+  // pairs of one channel
+  int    watch_channel = -1;
+  bit    watch_forbidden = 0;
+  int    watch_pairs = 0;
+  string watch_case = "";
+
+  function automatic void check_channel_pairs();
+    if (watch_channel >= 0 && cl_valid === 1'b1 && cl_chan == 7'(watch_channel)) begin
+      watch_pairs++;
+      if (watch_forbidden && watch_pairs == 1) begin
+        fail($sformatf("resets: first frame after a core reset was accepted (pair in cycle %0d on channel %0d), but %s",
+                       cycle, watch_channel, watch_case));
+      end
+    end
+  endfunction
+
+  // credits and pairs around a drop of cl_up
+  bit credit_watch = 0;
+  bit credit_overrun = 0;
+  bit credit_last_up = 1;
+  bit credit_last_sent = 0;
+  bit credit_before_fall = 0;
+  int credit_low_stretches = 0;
+  int credit_low_cycles = 0;
+  int credit_rise_cycle = 0;
+  int credits_since_up = 0;
+  int pairs_since_up = 0;
+
+  function automatic void check_credits();
+    if (!credit_watch) begin
+      return;
+    end
+    if (cl_up !== 1'b1) begin
+      if (credit_last_up) begin
+        credit_low_stretches++;
+        credit_low_cycles = 0;
+        credit_before_fall = credit_last_sent;
+      end
+      credit_low_cycles++;
+      credits_since_up = 0;
+      pairs_since_up = 0;
+    end else begin
+      if (!credit_last_up) begin
+        credit_rise_cycle = cycle;
+      end
+      if (cl_credit === 1'b1) begin
+        credits_since_up++;
+      end
+      if (cl_valid === 1'b1) begin
+        pairs_since_up++;
+      end
+      if (credit_low_stretches > 0 && pairs_since_up > credits_since_up && !credit_overrun) begin
+        credit_overrun = 1;
+        fail($sformatf("credits: pair %0d since cl_up rose in cycle %0d left in cycle %0d with only %0d credits sent while cl_up was high, so the credit count kept a credit through the core reset",
+                       pairs_since_up, credit_rise_cycle, cycle, credits_since_up));
+      end
+    end
+    credit_last_up = cl_up === 1'b1;
+    credit_last_sent = cl_up === 1'b1 && cl_credit === 1'b1;
+  endfunction
+
+  // time-interleaver area of each watched channel, under its previous and latest setup
+  bit          area_active = 0;
+  bit          area_watch[CHANNELS] = '{default: 0};
+  logic [31:0] area_setup[CHANNELS] = '{default: '0};
+  logic [31:0] area_previous[CHANNELS] = '{default: '0};
+  int          area_pairs[CHANNELS] = '{default: 0};
+  int          area_reported[CHANNELS] = '{default: -1};
+
+  function automatic bit in_area(logic [31:0] setup, logic [27:0] address);
+    logic [27:0] offset;
+    offset = address - setup[27:0];
+    return int'(offset) < interleaver_depth(setup) * 4096;
+  endfunction
+
+  function automatic void watch_area(int channel, logic [31:0] setup);
+    area_previous[channel] = area_watch[channel] ? area_setup[channel] : setup;
+    area_setup[channel] = setup;
+    area_watch[channel] = 1;
+    area_active = 1;
+  endfunction
+
+  function automatic void check_area();
+    int channel;
+    int block;
+    int pair;
+    if (cl_valid !== 1'b1 || !area_watch[cl_chan]) begin
+      return;
+    end
+    channel = int'(cl_chan);
+
+    // The watched channels carry 256QAM blocks alone, which gives each pair's index.
+    block = area_pairs[channel] / pairs_per_block(MOD_256QAM);
+    pair = area_pairs[channel] % pairs_per_block(MOD_256QAM);
+    area_pairs[channel]++;
+
+    // report the first stray pair of each block
+    if (!in_area(area_setup[channel], cl_addr) && !in_area(area_previous[channel], cl_addr)
+        && area_reported[channel] != block) begin
+      area_reported[channel] = block;
+      fail($sformatf("ring: pair %0d of channel %0d in cycle %0d at address %h lies outside the channel's area (BASE %h, D %0d, so %h to %h)",
+                     pair, channel, cycle, cl_addr, area_setup[channel][27:0],
+                     interleaver_depth(area_setup[channel]), area_setup[channel][27:0],
+                     28'(area_setup[channel][27:0] + 28'(interleaver_depth(area_setup[channel]) * 4096 - 1))));
+    end
+  endfunction
+
+  initial begin
+    forever begin
+      wait (watch_channel >= 0 || credit_watch || area_active);
+      @(negedge clk_core);
+      check_channel_pairs();
+      check_credits();
+      check_area();
+    end
+  end
+
   // each reset alone in mid-traffic, and the first access after it
   task automatic test_resets();
     logic [7:0]  status;
@@ -655,9 +778,125 @@
     wait_drained();
     check_dropped();
     reg_check(REG_ROT_C, 32'(shadow[0].rot_c));
+
+    // CH_EN writes held through a core reset
+    enables_through_reset();
     finish();
   endtask
 
+  // A CH_EN write accepted just before a core reset, whose status byte leaves
+  // during the reset, with a frame of the channel offered in the first or the
+  // second cycle of bb_tready after it. The new value must decide the frame.
+  task automatic enable_through_reset(logic [31:0] value, bit late);
+    int          packet;
+    int          id;
+    bit          enabled;
+    realtime     fall_time;
+    realtime     ready_time;
+    realtime     distance;
+    realtime     expected_distance;
+    logic [7:0]  status;
+    logic [31:0] rdata;
+    string       offer;
+
+    enabled = value[17];
+    offer = late ? "second cycle" : "first cycle";
+    $display("[%0d] resets: CH_EN[1] = %h written before a core reset, frame of channel 49 offered for the %s of bb_tready",
+             cycle, value, offer);
+    next_tag++;
+    u_scoreboard.stage_enable(next_tag, 1, value);
+    ch_en[1] = value;
+    packet = u_ring.send_packet(1, REG_CH_EN + 16'd1, value, 0, 0, 0, 9, next_tag);
+
+    // reset the core two ring cycles after byte 1 reaches the node
+    while (u_ring.packet_in_time[packet][1] < 0.0) begin
+      @(posedge clk_ring);
+    end
+    wait_ring(2);
+    @(posedge clk_core);
+    rst_core_n <= 1'b0;
+    fall_time = $realtime;
+    u_ring.wait_packet(packet, status, rdata);
+    if (status != STATUS_ACCEPTED || !(u_ring.packet_out_time[packet][8] > fall_time)) begin
+      fail($sformatf("resets: CH_EN write before the core reset gave status %h, %0.1f ns after the reset fell, so the case was not reached",
+                     status, u_ring.packet_out_time[packet][8] - fall_time));
+    end
+
+    // offer the frame while bb_tready is low, unless it comes one cycle late
+    watch_channel = 49;
+    watch_pairs = 0;
+    watch_forbidden = !enabled;
+    watch_case = $sformatf("CH_EN[1] = %h, written before the reset with its status byte leaving during it, disables channel 49",
+                           value);
+    id = next_frame;
+    if (!late) begin
+      if (bb_tready !== 1'b0) begin
+        fail("resets: bb_tready high during the core reset");
+      end
+      send(49, MOD_256QAM, 0, 1);
+    end
+    wait_cycles(10);
+    @(posedge clk_core);
+    rst_core_n <= 1'b1;
+    epoch++;
+    u_scoreboard.core_reset();
+
+    // find the first cycle of bb_tready
+    do begin
+      @(negedge clk_core);
+    end while (bb_tready !== 1'b1);
+    if (late) begin
+      send(49, MOD_256QAM, 0, 1);
+    end
+    @(posedge clk_core);
+    ready_time = $realtime;
+    while (!u_scoreboard.frame_first_time.exists(id)) begin
+      @(posedge clk_core);
+    end
+    distance = u_scoreboard.frame_first_time[id] - ready_time;
+    expected_distance = late ? 0.001 * period_ps : 0.0;
+    $display("[%0d] resets: first beat of frame %0d taken %0.3f ns after the end of the first cycle of bb_tready",
+             cycle, id, distance);
+    if (distance < expected_distance - 0.01 || distance > expected_distance + 0.01) begin
+      fail($sformatf("resets: first beat of frame %0d taken %0.3f ns after the end of the first cycle of bb_tready, expected in the %s of bb_tready",
+                     id, distance, offer));
+    end
+
+    // An accepted frame leaves within a few blocks' time. A frame of channel
+    // 0 behind a rejected one shows by its block that no earlier block is due.
+    if (enabled) begin
+      repeat (6000) begin
+        if (watch_pairs > 0) begin
+          break;
+        end
+        @(posedge clk_core);
+      end
+      if (watch_pairs == 0) begin
+        fail($sformatf("resets: first frame after a core reset was rejected (frame %0d, channel 49, first beat in the %s of bb_tready), but CH_EN[1] = %h, written before the reset with its status byte leaving during it, enables channel 49",
+                       id, offer, value));
+        u_scoreboard.withdraw(id);
+      end
+    end else begin
+      send(0, MOD_256QAM, 0, 2);
+    end
+    wait_drained();
+    watch_channel = -1;
+    if (enabled) begin
+      $display("[%0d] resets: frame %0d of channel 49 encoded and sent, by the new CH_EN value", cycle, id);
+    end else begin
+      $display("[%0d] resets: frame %0d of channel 49 rejected, by the new CH_EN value", cycle, id);
+    end
+  endtask
+
+  task automatic enables_through_reset();
+    set_setup(49, 5, 28'h3100000);
+    enable_through_reset(32'h00020000, 0);
+    enable_through_reset(32'h00000000, 0);
+    enable_through_reset(32'h00020000, 1);
+    enable_through_reset(32'h00000000, 1);
+    check_dropped();
+  endtask
+
   // ring reset with a packet in its first ring cycle
   task automatic ring_reset_with_start(bit cut_read);
     logic [7:0]  status;
@@ -737,9 +976,80 @@
     wait_blocks(6);
     u_receiver.drain_percent = 100;
     wait_drained();
+
+    // one-cycle core reset
+    credit_across_short_reset();
     finish();
   endtask
 
+  // Core reset for one cycle
+  // rst_core_n is low for 250 ps across a single rising edge, so the
+  // synchronizer takes it at that edge alone and cl_up drops for one cycle.
+  task automatic core_reset_pulse();
+    @(posedge clk_core);
+    #(0.001 * (period_ps - 100));
+    rst_core_n = 1'b0;
+    #0.25;
+    rst_core_n = 1'b1;
+    epoch++;
+  endtask
+
+  // A one-cycle core reset in mid-block, with a credit sent in the cycle
+  // before cl_up falls. The count restarts from 0, so the pairs after cl_up
+  // rises must match the credits sent from then on.
+  task automatic credit_across_short_reset();
+    $display("[%0d] credits: one-cycle core reset in mid-block", cycle);
+    send(1, MOD_16QAM, 0, 1);
+    send(2, MOD_16QAM, 0, 2);
+    while (!(u_source.idle() && u_scoreboard.in_block && u_scoreboard.block_index > 200
+             && u_scoreboard.block_pairs - u_scoreboard.block_index > 200)) begin
+      @(posedge clk_core);
+    end
+    // A count of 255 and one kept credit would wrap to 0, so the receiver shrinks to 64 entries.
+    u_receiver.depth = 64;
+    credit_low_stretches = 0;
+    credit_last_up = 1;
+    credit_last_sent = 0;
+    credit_watch = 1;
+    core_reset_pulse();
+    while (cl_up !== 1'b1 || credit_low_stretches == 0) begin
+      @(posedge clk_core);
+    end
+    wait_cycles(4);
+    $display("[%0d] credits: cl_up low for %0d cycle(s), credit in the cycle before it fell: %0d", cycle,
+             credit_low_cycles, credit_before_fall);
+    if (credit_low_stretches != 1 || credit_low_cycles != 1 || !credit_before_fall) begin
+      fail($sformatf("credits: core reset pulse gave %0d drops of cl_up, the last for %0d cycles, credit before it %0d, so the case was not reached",
+                     credit_low_stretches, credit_low_cycles, credit_before_fall));
+    end
+
+    // Hold the credits in mid-block, so that the block spends its whole count.
+    send(0, MOD_16QAM, 0, 1);
+    send(1, MOD_16QAM, 0, 2);
+    repeat (10000) begin
+      if (u_scoreboard.in_block && u_scoreboard.block_index > 100
+          && u_scoreboard.block_pairs - u_scoreboard.block_index > 300) begin
+        break;
+      end
+      @(posedge clk_core);
+    end
+    if (!u_scoreboard.in_block) begin
+      fail($sformatf("credits: no block left within 10000 cycles after the one-cycle core reset, with %0d credits sent since cl_up rose",
+                     credits_since_up));
+    end
+    u_receiver.hold = 1;
+    wait_cycles(u_receiver.depth + 40);
+    $display("[%0d] credits: %0d pairs for %0d credits since cl_up rose", cycle, pairs_since_up,
+             credits_since_up);
+    if (pairs_since_up != credits_since_up) begin
+      fail($sformatf("credits: %0d pairs since cl_up rose, for %0d credits sent while cl_up was high",
+                     pairs_since_up, credits_since_up));
+    end
+    u_receiver.hold = 0;
+    wait_drained();
+    credit_watch = 0;
+  endtask
+
   // configuration over the ring while frames run
   task automatic test_ring();
     logic [7:0]  status;
@@ -858,9 +1168,44 @@
     write_held_through_reset();
     wait_drained();
     check_dropped();
+
+    // D lowered below the block phase
+    depth_below_phase();
     finish();
   endtask
 
+  // CH_SETUP of a running channel lowers D below its block phase, to 1 on
+  // channel 118 and to 3 on channel 119, on an idle link after five blocks
+  // of each at D = 8. Every pair must stay inside its channel's area.
+  task automatic depth_below_phase();
+    $display("[%0d] ring: channels 118 and 119 at D = 8 for five blocks", cycle);
+    set_setup(118, 8, 28'h2565dfb);
+    set_setup(119, 8, 28'h4a0c130);
+    watch_area(118, {4'd7, 28'h2565dfb});
+    watch_area(119, {4'd7, 28'h4a0c130});
+    set_ch_en(3, ch_en[3] | 32'h00c00000);
+    for (int index = 0; index < 10; index++) begin
+      send(118 + index % 2, MOD_256QAM, 0, index % 4);
+    end
+    wait_drained();
+
+    // lower D with the channels still enabled
+    set_setup(118, 1, 28'h195325a);
+    watch_area(118, {4'd0, 28'h195325a});
+    set_setup(119, 3, 28'h61d2e40);
+    watch_area(119, {4'd2, 28'h61d2e40});
+    reg_check(REG_CH_SETUP + 16'd118, 32'h0195325a);
+    reg_check(REG_CH_SETUP + 16'd119, 32'h261d2e40);
+    $display("[%0d] ring: D lowered to 1 and 3 at block phases %0d and %0d", cycle, u_scoreboard.phase[118],
+             u_scoreboard.phase[119]);
+    for (int index = 0; index < 4; index++) begin
+      send(118 + index % 2, MOD_256QAM, 0, index % 4);
+    end
+    wait_drained();
+    $display("[%0d] ring: %0d pairs of channel 118 and %0d of channel 119 inside their areas", cycle,
+             area_pairs[118], area_pairs[119]);
+  endtask
+
   task automatic write_held_through_reset();
     logic [7:0]  status;
     logic [31:0] rdata;
@@ -1768,6 +2113,115 @@
     overflow_core_reset();
   endtask
 
+  // Reads of DROPPED across a short core reset
+
+  // A reset pulse driven 12 to 34 core cycles after byte 3 of a read reaches
+  // the node acts after the core has acknowledged the read and before the node
+  // drops its request, at a core period of 0.943 ns. The offsets stay four
+  // cycles clear of either end.
+  localparam int SHORT_RESET_OFFSETS[5] = '{16, 19, 22, 25, 28};
+
+  // Pull rst_core_n low for some cycles and count the cycles that cl_up is low
+  task automatic short_core_reset(int cycles, output int down_cycles);
+    @(posedge clk_core);
+    rst_core_n <= 1'b0;
+    wait_cycles(cycles);
+    rst_core_n <= 1'b1;
+    epoch++;
+    for (int count = 0; count < 8 && cl_up === 1'b1; count++) begin
+      @(posedge clk_core);
+    end
+    down_cycles = 0;
+    while (cl_up !== 1'b1) begin
+      down_cycles++;
+      @(posedge clk_core);
+    end
+  endtask
+
+  // one read of five rejected frames, with the reset some core cycles after its byte 3
+  task automatic short_reset_read(int offset, int cycles, output bit accepted);
+    logic [7:0]  status;
+    logic [31:0] value;
+    int          read;
+    int          expected;
+    int          down_cycles;
+    realtime     reset_time;
+    string       outcome;
+    check_dropped();
+    send_one_beat(5);
+    expected = u_scoreboard.dropped_pending();
+    @(posedge clk_ring);
+    read = u_ring.send_packet(0, REG_DROPPED, 32'h5a5a5a5a);
+    while (u_ring.packet_in_time[read][3] < 0.0) begin
+      @(posedge clk_core);
+    end
+    wait_cycles(offset);
+    reset_time = $realtime;
+    fork
+      short_core_reset(cycles, down_cycles);
+      u_ring.wait_packet(read, status, value);
+    join
+    if (down_cycles != cycles) begin
+      fail($sformatf("dropped: cl_up low for %0d cycles after rst_core_n was low for %0d, so the reset was not short",
+                     down_cycles, cycles));
+    end
+    if (!(u_ring.packet_out_time[read][4] > reset_time)) begin
+      fail("dropped: byte 4 of the read left the node before the short core reset");
+    end
+
+    // judge the read
+    accepted = status == STATUS_ACCEPTED;
+    outcome = accepted ? $sformatf("accepted with %0d", value) : "refused";
+    if (accepted && value !== 32'(expected)) begin
+      fail($sformatf("dropped: read of DROPPED across a short core reset %0d cycles after byte 3 ended ACCEPTED with %0d, expected %0d fetched before the reset or REFUSED",
+                     offset, value, expected));
+    end else if (!accepted) begin
+      expect_status("read across a short core reset", status, STATUS_REFUSED);
+    end
+
+    // the reset cleared the count
+    send_one_beat(3);
+    check_dropped();
+    expect_dropped("after a short core reset", 3);
+    $display("[%0d] dropped: %0d-cycle core reset %0d cycles after byte 3 of a read of %0d frames: %s, then 3 frames counted",
+             cycle, cycles, offset, expected, outcome);
+  endtask
+
+  task automatic dropped_short_reset();
+    bit accepted;
+    int accepted_count;
+    accepted_count = 0;
+    foreach (SHORT_RESET_OFFSETS[trial]) begin
+      short_reset_read(SHORT_RESET_OFFSETS[trial], 1 + trial % 2, accepted);
+      accepted_count += int'(accepted);
+    end
+    $display("[%0d] dropped: read across a short core reset accepted %0d times of %0d", cycle, accepted_count,
+             $size(SHORT_RESET_OFFSETS));
+    if (accepted_count == 0) begin
+      fail("dropped: no read across a short core reset was accepted, so no reset came after the acknowledge");
+    end
+  endtask
+
+  // Reset pulses from the arrival of byte 3 to a few cycles past the
+  // acknowledge, so that the reset also falls before and during the fetch.
+  task automatic dropped_early_short_reset();
+    bit accepted;
+    int accepted_count;
+    int refused_count;
+    accepted_count = 0;
+    refused_count = 0;
+    $display("[%0d] dropped: short core resets 0 to 15 cycles after byte 3 of a read", cycle);
+    for (int offset = 0; offset <= 15; offset++) begin
+      for (int cycles = 1; cycles <= 2; cycles++) begin
+        short_reset_read(offset, cycles, accepted);
+        accepted_count += int'(accepted);
+        refused_count += int'(!accepted);
+      end
+    end
+    $display("[%0d] dropped: read with a short core reset 0 to 15 cycles after byte 3 accepted %0d times, refused %0d times",
+             cycle, accepted_count, refused_count);
+  endtask
+
   task automatic test_dropped();
     watchdog_cycles = 400000;
     start();
@@ -1799,6 +2253,8 @@
     end else begin
       dropped_saturation();
     end
+    dropped_short_reset();
+    dropped_early_short_reset();
     u_scoreboard.quiet_rejects = 0;
     finish();
   endtask
@@ -2090,6 +2546,165 @@
     end
   endfunction
 
+  // COMMIT answered just before a short core reset
+
+  // On an idle link a block takes its set some 20 cycles before its pair 0
+  // leaves, and the node drops a write's request about two ring cycles after
+  // the acknowledge. Each trial therefore places pair 0 a set time after byte
+  // 8 of a COMMIT reaches the node and resets the core for one or two cycles
+  // right behind it. The distances suit a core period of 0.943 ns.
+  localparam int  COMMIT_TRIALS = 7;
+  localparam real COMMIT_FIRST_DISTANCE = 35.0;
+
+  realtime idle_latency;
+
+  task automatic commit_reset_trial(realtime distance, int cycles, ref int reached);
+    int          write;
+    int          packet;
+    int          version;
+    int          id;
+    int          ring_cycles;
+    int          down_cycles;
+    int          pairs_out;
+    bit          zero_target;
+    bit          zero_seen;
+    realtime     ring_edge;
+    realtime     pair_due;
+    logic [7:0]  status;
+    logic [31:0] rdata;
+    logic [31:0] value;
+    string       outcome;
+
+    // Toggle P11 of 256QAM between 0 and 16000. With P12 at 0, antenna 1
+    // cells of the new set are zero or not, which tells the sets apart.
+    zero_target = shadow[3].pre[0] != 0;
+    shadow[3].pre[0] = zero_target ? 16'sd0 : 16'sd16000;
+    @(negedge clk_ring);
+    ring_edge = $realtime + 0.5 * RING_PERIOD;
+    write = u_ring.send_packet(1, REG_PRE + 16'd12, 32'(shadow[3].pre[0]));
+
+    // plan byte 8 of the COMMIT, leaving time to offer the frame
+    ring_cycles = int'($ceil((idle_latency + 2.0 * period_ns - distance) / RING_PERIOD)) - 9;
+    pair_due = ring_edge + (ring_cycles + 9) * RING_PERIOD + distance;
+
+    // offer the frame, whose first beat is taken 1.5 cycles later
+    while ($realtime + 1.5 * period_ns + idle_latency < pair_due - 0.5 * period_ns) begin
+      @(negedge clk_core);
+    end
+    id = next_frame;
+    send(0, MOD_256QAM, 0, 0);
+
+    // COMMIT
+    while ($realtime < ring_edge + (ring_cycles - 1) * RING_PERIOD) begin
+      @(negedge clk_ring);
+    end
+    next_tag++;
+    version = u_scoreboard.stage_version(next_tag);
+    for (int m = 0; m < 4; m++) begin
+      u_scoreboard.set_coefs(version, m, shadow[m]);
+    end
+    packet = u_ring.send_packet(1, REG_COMMIT, 32'h1, 0, 0, 0, 9, next_tag);
+    while (!u_scoreboard.frame_first_time.exists(id)) begin
+      @(posedge clk_core);
+    end
+    pair_due = u_scoreboard.frame_first_time[id] + idle_latency;
+
+    // reset the core so that pair 0 is the only pair out
+    pairs_out = 0;
+    zero_seen = 0;
+    fork
+      begin
+        while (cl_up === 1'b1) begin
+          @(negedge clk_core);
+          if (cl_valid === 1'b1 && cl_up === 1'b1) begin
+            if (pairs_out == 0) begin
+              zero_seen = cl_data[23:0] == 24'h0;
+            end
+            pairs_out++;
+          end
+        end
+      end
+      begin
+        while ($realtime < pair_due - 3.5 * period_ns) begin
+          @(negedge clk_core);
+        end
+        short_core_reset(cycles, down_cycles);
+      end
+    join
+    u_ring.wait_packet(write, status, rdata);
+    if (status != STATUS_ACCEPTED) begin
+      fail($sformatf("switchover: PRE write before a COMMIT gave status %h", status));
+    end
+    u_ring.wait_packet(packet, status, rdata);
+    if (status != STATUS_ACCEPTED) begin
+      fail($sformatf("switchover: COMMIT before a short core reset gave status %h", status));
+    end
+    last_version = version;
+    if (down_cycles != cycles) begin
+      fail($sformatf("switchover: cl_up low for %0d cycles after rst_core_n was low for %0d, so the reset was not short",
+                     down_cycles, cycles));
+    end
+    reg_read(REG_COMMIT, value);
+
+    // judge by the set of pair 0
+    if (pairs_out == 0) begin
+      outcome = "no pair before the reset";
+    end else if (zero_seen == zero_target) begin
+      outcome = "new set";
+    end else begin
+      outcome = "old set";
+    end
+    $display("[%0d] switchover: pair 0 %0.1f ns after byte 8 of COMMIT %0d, %0d pair(s) out (%s), %0d-cycle core reset, COMMIT reads %0d",
+             cycle, pair_due - u_ring.packet_in_time[packet][8], version, pairs_out, outcome, cycles, value[0]);
+    if (pairs_out > 0 && zero_seen == zero_target) begin
+      reached++;
+      if (value[0]) begin
+        fail("switchover: COMMIT reads 1 after a short core reset that followed its move");
+      end
+    end else begin
+      if (pairs_out > 0 && !value[0]) begin
+        fail("switchover: COMMIT reads 0 after a short core reset that came before its move");
+      end
+      send(0, MOD_256QAM, 0, 0);
+      wait_commit();
+    end
+    wait_drained();
+  endtask
+
+  task automatic commit_across_short_reset();
+    int reached;
+    int id;
+    $display("[%0d] switchover: COMMIT answered just before a short core reset", cycle);
+    shadow[3].pre[1] = 0;
+    reg_write(REG_PRE + 16'd13, 32'(shadow[3].pre[1]));
+    commit();
+    id = next_frame;
+    send(0, MOD_256QAM, 0, 0);
+    wait_commit();
+    wait_drained();
+    idle_latency = u_scoreboard.frame_start_time[id] - u_scoreboard.frame_first_time[id];
+    $display("[%0d] switchover: pair 0 %0.1f ns after the first beat on an idle link", cycle, idle_latency);
+
+    // sweep pair 0 in steps of one core cycle
+    reached = 0;
+    for (int trial = 0; trial < COMMIT_TRIALS; trial++) begin
+      commit_reset_trial(COMMIT_FIRST_DISTANCE + trial * period_ns, 1 + trial % 2, reached);
+    end
+    $display("[%0d] switchover: block took the new set before a short core reset in %0d of %0d trials", cycle,
+             reached, COMMIT_TRIALS);
+    if (reached == 0) begin
+      fail("switchover: no block took the new set before a short core reset, so the case was not reached");
+    end
+
+    // a shadow write after the reset waits for the next COMMIT
+    shadow[3].pre[0] = shadow[3].pre[0] != 0 ? 16'sd0 : 16'sd16000;
+    reg_write(REG_PRE + 16'd12, 32'(shadow[3].pre[0]));
+    id = next_frame;
+    send(0, MOD_256QAM, 0, 0);
+    wait_drained();
+    expect_version(id, last_version, "after a shadow write that followed the reset");
+  endtask
+
   // the block at which a COMMIT applies, and frames next to a CH_EN write
   task automatic test_switchover();
     watchdog_cycles = 60000;
@@ -2099,6 +2714,9 @@
     commit_edges();
     enable_edges();
     commit_pending_write();
+
+    // COMMIT across a short core reset
+    commit_across_short_reset();
     finish();
   endtask
 
--- a/tb/bicm_tb_scoreboard.sv
+++ b/tb/bicm_tb_scoreboard.sv
@@ -346,6 +346,23 @@
     end
   endfunction
 
+  // take back an expected frame that the design rejected, so that the run can end
+  function automatic void withdraw(int id);
+    int found;
+    found = -1;
+    foreach (expected[index]) begin
+      if (found < 0 && expected[index].id == 16'(id)) begin
+        found = index;
+      end
+    end
+    if (found >= 0) begin
+      expected.delete(found);
+      expected_optional.delete(found);
+      frame_accepted[id] = 0;
+      count_drop(frame_first_time[id]);
+    end
+  endfunction
+
   function automatic bit same_config(int first, int second, logic [1:0] modulation, int channel);
     return version_coefs[first][modulation] == version_coefs[second][modulation]
         && version_ph_en[first][channel] == version_ph_en[second][channel]
