// Pair demultiplexer

module bicm_bil_demux
  import bicm_pkg::*;
  import bicm_demux_pkg::*;
(
  input  logic [1:0]  modulation,
  input  logic [1:0]  table_code,
  input  logic        odd_pair,
  input  logic        half,
  input  logic [11:0] row_even,
  input  logic [7:0]  row_odd,
  output logic [15:0] pair_bits,
  output logic [7:0]  last_cell
);

  logic [11:0] word_even;
  logic [7:0]  word_odd;

  assign word_even = demux_row(modulation, table_code, row_even);
  assign word_odd  = demux_256qam(table_code, row_odd);

  // Cut the pair and the row's last cell from the output words
  always_comb begin
    case (modulation)
      MOD_QPSK: begin
        pair_bits = odd_pair ? {6'd0, word_even[7:6], 6'd0, word_even[5:4]}
                             : {6'd0, word_even[3:2], 6'd0, word_even[1:0]};
        last_cell = {6'd0, word_even[7:6]};
      end
      MOD_16QAM: begin
        pair_bits = {4'd0, word_even[7:4], 4'd0, word_even[3:0]};
        last_cell = {4'd0, word_even[7:4]};
      end
      MOD_64QAM: begin
        pair_bits = {2'd0, word_even[11:6], 2'd0, word_even[5:0]};
        last_cell = {2'd0, word_even[11:6]};
      end
      default: begin
        pair_bits = {half ? 8'd0 : word_odd[7:0], word_even[7:0]};
        last_cell = word_even[7:0];
      end
    endcase
  end

endmodule
