// BCH output skid buffer

module bicm_bch_skid #(
  parameter int WIDTH = 81
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             send,
  input  logic [WIDTH-1:0] send_word,
  output logic             full,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_word
);

  logic             out_free;
  logic [WIDTH-1:0] spare_word;

  assign out_free = ~out_valid | out_ready;

  // Track both slots
  // A word is sent only while the spare slot is empty, so out_ready reaches
  // no more than the two slots and never the logic that feeds them.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      out_valid <= ~out_free | send | full;
      full <= (full | send) & ~out_free;
    end
  end

  // Load the output slot
  always_ff @(posedge clk) begin
    if (out_free & full) begin
      out_word <= spare_word;
    end else if (out_free & send) begin
      out_word <= send_word;
    end
  end

  // Park a word that the output slot cannot take
  always_ff @(posedge clk) begin
    if (send & ~out_free) begin
      spare_word <= send_word;
    end
  end

endmodule
