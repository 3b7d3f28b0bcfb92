// BCH byte funnel

module bicm_bch_funnel (
  input  logic [119:0] bits,
  input  logic [2:0]   offset,
  output logic [63:0]  window
);

  assign window = bits[8 * offset +: 64];

endmodule
