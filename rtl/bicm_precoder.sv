// eSM precoder

module bicm_precoder (
  input  logic               clk,
  input  logic               rst,

  // pairs from the mapper
  input  logic               mp_valid,
  input  logic               mp_first,
  input  logic               mp_last,
  input  logic [6:0]         mp_chan,
  input  logic signed [13:0] mp_s1_i,
  input  logic signed [13:0] mp_s1_q,
  input  logic signed [13:0] mp_s2_i,
  input  logic signed [13:0] mp_s2_q,

  // coefficient set of the next block
  input  logic               coef_valid,
  input  logic [15:0]        coef_pre [0:3],

  // precoded pairs to the link
  output logic               pc_valid,
  output logic [47:0]        pc_data,
  output logic [6:0]         pc_chan
);

  logic               rst_q;
  logic [15:0]        next_pre [0:3];
  logic [15:0]        active_pre [0:3];
  logic [15:0]        use_pre [0:3];
  logic               in_flight;
  logic               block_end;
  logic               multiply_valid;
  logic               sum_valid;
  logic [6:0]         multiply_chan;
  logic [6:0]         sum_chan;
  logic signed [11:0] x1_i;
  logic signed [11:0] x1_q;
  logic signed [11:0] x2_i;
  logic signed [11:0] x2_q;

  // Register the reset
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Hold the next block's set
  always_ff @(posedge clk) begin
    if (coef_valid) begin
      next_pre <= coef_pre;
    end
  end

  // Switch sets between blocks
  // The active set follows the next one while no block is in flight and is
  // loaded again with the last pair of a block, so the multipliers see a
  // register at every first pair. The next block's set always arrives after
  // the last pair of the block ahead has passed this stage.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      in_flight <= 1'b0;
    end else if (mp_valid & mp_last) begin
      in_flight <= 1'b0;
    end else if (mp_valid & mp_first) begin
      in_flight <= 1'b1;
    end
  end

  assign block_end = mp_valid & mp_last;

  always_ff @(posedge clk) begin
    if (block_end | ~in_flight) begin
      active_pre <= next_pre;
    end
  end

  assign use_pre = active_pre;

  // Precode I and Q of both antennas
  bicm_precoder_dot u_x1_i (
    .clk    (clk),
    .coef_a (use_pre[0]),
    .coef_b (use_pre[1]),
    .cell_a (mp_s1_i),
    .cell_b (mp_s2_i),
    .result (x1_i)
  );

  bicm_precoder_dot u_x1_q (
    .clk    (clk),
    .coef_a (use_pre[0]),
    .coef_b (use_pre[1]),
    .cell_a (mp_s1_q),
    .cell_b (mp_s2_q),
    .result (x1_q)
  );

  bicm_precoder_dot u_x2_i (
    .clk    (clk),
    .coef_a (use_pre[2]),
    .coef_b (use_pre[3]),
    .cell_a (mp_s1_i),
    .cell_b (mp_s2_i),
    .result (x2_i)
  );

  bicm_precoder_dot u_x2_q (
    .clk    (clk),
    .coef_a (use_pre[2]),
    .coef_b (use_pre[3]),
    .cell_a (mp_s1_q),
    .cell_b (mp_s2_q),
    .result (x2_q)
  );

  // Carry valid and channel beside the two precoding stages
  always_ff @(posedge clk) begin
    if (rst_q) begin
      multiply_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      multiply_valid <= mp_valid;
      sum_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_chan <= mp_chan;
    sum_chan <= multiply_chan;
  end

  // Pass through the phase-hopping stages
  bicm_precoder_hop u_hop (
    .clk       (clk),
    .rst       (rst_q),
    .in_valid  (sum_valid),
    .in_chan   (sum_chan),
    .in_x1     ({x1_i, x1_q}),
    .in_x2     ({x2_i, x2_q}),
    .out_valid (pc_valid),
    .out_chan  (pc_chan),
    .out_data  (pc_data)
  );

endmodule
