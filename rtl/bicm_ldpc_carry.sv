// Parity carry prefix

module bicm_ldpc_carry (
  input  logic [359:0] column,
  output logic [359:0] carry
);

  logic [359:0] level [0:9];

  assign level[0] = column;

  // fold in the bits above at doubling distances
  for (genvar step = 0; step < 9; step++) begin : g_step
    localparam int DISTANCE = 1 << step;
    for (genvar bit_index = 0; bit_index < 360; bit_index++) begin : g_bit
      if (bit_index + DISTANCE < 360) begin : g_fold
        assign level[step + 1][bit_index] = level[step][bit_index] ^ level[step][bit_index + DISTANCE];
      end else begin : g_pass
        assign level[step + 1][bit_index] = level[step][bit_index];
      end
    end
  end

  // exclude each position's own column
  assign carry = {1'b0, level[9][359:1]};

endmodule
