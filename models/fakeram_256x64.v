// Single-port SRAM model, 256 x 64

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // Read or write at the rising edge
  // A write drives unknowns onto the read data, so that logic which uses
  // the read data after a write fails in simulation.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= {64{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
