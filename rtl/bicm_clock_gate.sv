// Clock gate

module bicm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Instantiate the kit cell
  // The latch is the cell's own, so gate-level and RTL simulation see the
  // same glitch-free gating and the flow times it as a clock gate.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
