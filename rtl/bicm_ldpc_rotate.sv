// Group rotator

module bicm_ldpc_rotate #(
  parameter int OUT_WIDTH = 360
) (
  input  logic [359:0]           group_bits,
  input  logic [8:0]             shift,
  output logic [OUT_WIDTH-1:0]   rotated
);

  logic [359:0] stage [0:9];

  assign stage[9] = group_bits;

  // rotate by the large amounts first so that narrow outputs prune the last stages
  for (genvar level = 8; level >= 0; level--) begin : g_level
    localparam int AMOUNT = (1 << level) % 360;
    for (genvar bit_index = 0; bit_index < 360; bit_index++) begin : g_bit
      assign stage[level][bit_index] = shift[level] ? stage[level + 1][(bit_index + AMOUNT) % 360] : stage[level + 1][bit_index];
    end
  end

  assign rotated = stage[0][OUT_WIDTH-1:0];

endmodule
