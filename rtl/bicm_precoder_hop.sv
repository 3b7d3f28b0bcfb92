// Precoder phase-hopping stages

module bicm_precoder_hop (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [6:0]  in_chan,
  input  logic [23:0] in_x1,
  input  logic [23:0] in_x2,
  output logic        out_valid,
  output logic [6:0]  out_chan,
  output logic [47:0] out_data
);

  logic        hop_valid;
  logic [6:0]  hop_chan;
  logic [23:0] hop_x1;
  logic [23:0] hop_x2;

  // First stage
  always_ff @(posedge clk) begin
    if (rst) begin
      hop_valid <= 1'b0;
    end else begin
      hop_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    hop_chan <= in_chan;
    hop_x1 <= in_x1;
    hop_x2 <= in_x2;
  end

  // Second stage, antenna 2 in the upper half
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= hop_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_chan <= hop_chan;
    out_data <= {hop_x2, hop_x1};
  end

endmodule
