// Flop synchronizer

module bicm_sync #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Chain stages
  // Stage 0 is the only flop that may go metastable. Keep the stage names
  // stable, because the crossing constraints find the first stage by name.
  for (genvar stage = 0; stage < STAGES; stage++) begin : sync_stage
    logic [WIDTH-1:0] flop;
    logic [WIDTH-1:0] flop_next;

    if (stage == 0) begin : first
      assign flop_next = d;
    end else begin : later
      assign flop_next = sync_stage[stage - 1].flop;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        flop <= RESET_VALUE;
      end else begin
        flop <= flop_next;
      end
    end
  end

  assign q = sync_stage[STAGES - 1].flop;

endmodule
