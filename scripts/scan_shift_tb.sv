// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int CHECKED_BITS = 96;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Both clocks at the shift rate, in phase
  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_ring = ~clk_ring;

  // Shift mode: scan_en high, resets and functional inputs held
  bicm dut (
    .clk_core     (clk_core),
    .clk_ring     (clk_ring),
    .rst_core_n   (1'b0),
    .rst_ring_n   (1'b0),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bb_tdata     (64'd0),
    .bb_tvalid    (1'b0),
    .bb_tlast     (1'b0),
    .bb_tuser     (16'd0),
    .bb_tready    (),
    .ring_rx_data (8'd0),
    .ring_rx_valid(1'b0),
    .ring_rx_start(1'b0),
    .ring_tx_data (),
    .ring_tx_valid(),
    .ring_tx_start(),
    .pt_in_data   (256'd0),
    .pt_in_valid  (1'b0),
    .pt_out_data  (),
    .pt_out_valid (),
    .cl_valid     (),
    .cl_data      (),
    .cl_addr      (),
    .cl_chan      (),
    .cl_up        (),
    .cl_credit    (1'b0)
  );

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int CYCLES = longest() + CHECKED_BITS;

  bit pattern [CHAINS][CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failed_chains = 0;

  initial begin
    bit [31:0] state;
    logic expected;

    // Make one pattern per chain: a flush prefix, then a pseudo-random tail
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (chain * 32'h01000193);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = cycle < 8 ? cycle[1] : state[0];
      end
    end
    $display("scan_shift: %0d chains, %0d shift cycles, %0d bits checked on each chain", CHAINS, CYCLES, CHECKED_BITS);

    // Shift in on the falling edge and compare what left the chain on the rising edge before it
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan_shift: chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 100 == 0) $display("scan_shift: cycle %0d", cycle);
    end

    // Judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d  %4d flops  %s  %0d bits checked  %0d wrong", chain, LENGTH[chain],
               INVERTS[chain] ? "inverting" : "true     ", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < CHECKED_BITS) failed_chains++;
    end
    if (failed_chains != 0) begin
      $error("scan_shift: %0d of %0d chains do not shift", failed_chains, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * (CYCLES + 20));
    $error("scan_shift: watchdog expired");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
