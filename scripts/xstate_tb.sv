// Four-state reset testbench

`timescale 1ns/1ps

module xstate_tb;

  localparam realtime CORE_PERIOD = 0.943ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam int RESET_RING_CYCLES = 4;
  localparam int CHECK_RING_CYCLES = 30;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  wire bb_tready;
  wire cl_valid;
  wire cl_up;
  wire ring_tx_valid;
  wire ring_tx_start;
  wire pt_out_valid;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  // Every input other than the resets is idle from the start
  bicm dut (
    .clk_core     (clk_core),
    .clk_ring     (clk_ring),
    .rst_core_n   (rst_core_n),
    .rst_ring_n   (rst_ring_n),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (),
    .bb_tdata     (64'd0),
    .bb_tvalid    (1'b0),
    .bb_tlast     (1'b0),
    .bb_tuser     (16'd0),
    .bb_tready    (bb_tready),
    .ring_rx_data (8'd0),
    .ring_rx_valid(1'b0),
    .ring_rx_start(1'b0),
    .ring_tx_data (),
    .ring_tx_valid(ring_tx_valid),
    .ring_tx_start(ring_tx_start),
    .pt_in_data   (256'd0),
    .pt_in_valid  (1'b0),
    .pt_out_data  (),
    .pt_out_valid (pt_out_valid),
    .cl_valid     (cl_valid),
    .cl_data      (),
    .cl_addr      (),
    .cl_chan      (),
    .cl_up        (cl_up),
    .cl_credit    (1'b0)
  );

  bit resets_done = 1'b0;
  int core_checks = 0;
  int ring_checks = 0;
  int unknowns = 0;

  task automatic judge(string name, logic value, bit counted);
    if (!counted) return;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) $display("xstate: %s is %b at %.3f ns", name, value, $realtime);
    end
  endtask

  // Sample the core outputs between edges; pt_out_valid counts from the second clock on
  int core_edges = 0;
  always @(posedge clk_core) core_edges++;
  always @(negedge clk_core) begin
    judge("pt_out_valid", pt_out_valid, core_edges >= 2);
    judge("bb_tready", bb_tready, resets_done);
    judge("cl_valid", cl_valid, resets_done);
    judge("cl_up", cl_up, resets_done);
    if (resets_done) core_checks++;
  end

  always @(negedge clk_ring) begin
    judge("ring_tx_valid", ring_tx_valid, resets_done);
    judge("ring_tx_start", ring_tx_start, resets_done);
    if (resets_done) ring_checks++;
  end

  initial begin
    $display("xstate: both resets held for %0d ring cycles from an unknown start", RESET_RING_CYCLES);

    // End both resets on a falling ring edge, as the ring master drives rst_ring_n on clk_ring
    repeat (RESET_RING_CYCLES) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    resets_done = 1'b1;
    $display("xstate: resets end at %.3f ns", $realtime);

    repeat (CHECK_RING_CYCLES) begin
      repeat (10) @(posedge clk_ring);
      $display("xstate: %.0f ns, %0d core and %0d ring samples, %0d unknown", $realtime, core_checks, ring_checks, unknowns);
    end

    $display("xstate: bb_tready=%b cl_valid=%b cl_up=%b ring_tx_valid=%b ring_tx_start=%b pt_out_valid=%b",
             bb_tready, cl_valid, cl_up, ring_tx_valid, ring_tx_start, pt_out_valid);
    if (unknowns != 0 || core_checks == 0 || ring_checks == 0) begin
      $error("xstate: %0d unknown samples of control outputs after reset", unknowns);
      $display("XSTATE FAIL");
    end else begin
      $display("XSTATE PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(RING_PERIOD * (RESET_RING_CYCLES + 10 * CHECK_RING_CYCLES + 20));
    $error("xstate: watchdog expired");
    $display("XSTATE FAIL");
    $finish;
  end

endmodule
