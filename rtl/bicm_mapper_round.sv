// Round to 14 bits

module bicm_mapper_round (
  input  logic signed [19:0] sum,
  output logic signed [13:0] rounded
);

  logic signed [19:0] upper;
  logic signed [19:0] shifted;

  // Add the round-up bit to the sum's upper bits
  assign upper   = sum >>> 1;
  assign shifted = upper + signed'({19'd0, sum[0]});

  // Saturate to the 14-bit range
  always_comb begin
    if (shifted > 20'sd8191) begin
      rounded = 14'sd8191;
    end else if (shifted < -20'sd8192) begin
      rounded = -14'sd8192;
    end else begin
      rounded = shifted[13:0];
    end
  end

endmodule
