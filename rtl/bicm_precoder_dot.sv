// Precoder dot product

module bicm_precoder_dot (
  input  logic               clk,
  input  logic signed [15:0] coef_a,
  input  logic signed [15:0] coef_b,
  input  logic signed [13:0] cell_a,
  input  logic signed [13:0] cell_b,
  output logic signed [11:0] result
);

  logic signed [29:0] product_a;
  logic signed [29:0] product_b;
  logic signed [30:0] sum;
  logic signed [14:0] rounded;
  logic signed [11:0] clamped;

  // Multiply
  always_ff @(posedge clk) begin
    product_a <= coef_a * cell_a;
    product_b <= coef_b * cell_b;
  end

  // Add and round half up
  assign sum = product_a + product_b + 31'sd32768;
  assign rounded = 15'(sum >>> 16);

  // Clamp to 12 bits
  always_comb begin
    if (rounded > 15'sd2047) begin
      clamped = 12'sd2047;
    end else if (rounded < -15'sd2048) begin
      clamped = -12'sd2048;
    end else begin
      clamped = rounded[11:0];
    end
  end

  always_ff @(posedge clk) begin
    result <= clamped;
  end

endmodule
