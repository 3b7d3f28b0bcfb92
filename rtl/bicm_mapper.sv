// Constellation mapper

module bicm_mapper (
  input  logic        clk,
  input  logic        rst,

  input  logic        pr_valid,
  input  logic [15:0] pr_bits,
  input  logic        pr_first,
  input  logic        pr_last,
  input  logic        pr_half,
  input  logic [1:0]  pr_mod,
  input  logic [6:0]  pr_chan,

  input  logic        set_latch,
  input  logic [1:0]  set_mod,
  input  logic        la_valid,
  input  logic [7:0]  la_bits,

  input  logic        coef_valid,
  input  logic [15:0] coef_rot_c,
  input  logic [15:0] coef_rot_s,

  output logic        mp_valid,
  output logic        mp_first,
  output logic        mp_last,
  output logic        mp_half,
  output logic [1:0]  mp_mod,
  output logic [6:0]  mp_chan,
  output logic [13:0] mp_s1_i,
  output logic [13:0] mp_s1_q,
  output logic [13:0] mp_s2_i,
  output logic [13:0] mp_s2_q
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Coefficient sets

  logic        [1:0]  next_mod;
  logic signed [15:0] next_c;
  logic signed [15:0] next_s;
  logic signed [17:0] next_c3;
  logic signed [17:0] next_s3;
  logic signed [15:0] active_c;
  logic signed [15:0] active_s;
  logic signed [17:0] active_c3;
  logic signed [17:0] active_s3;

  logic               triple_load;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      triple_load <= 1'b0;
    end else begin
      triple_load <= coef_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (set_latch) begin
      next_mod <= set_mod;
    end
    if (coef_valid) begin
      next_c <= coef_rot_c;
      next_s <= coef_rot_s;
    end
  end

  // Form three times each coefficient for the radix-4 products
  // This takes the cycle after coef_valid, which the look-ahead cell reaches
  // its product stage no earlier than.
  always_ff @(posedge clk) begin
    if (triple_load) begin
      next_c3 <= 18'(next_c) + (18'(next_c) <<< 1);
      next_s3 <= 18'(next_s) + (18'(next_s) <<< 1);
    end
  end

  // Switch sets with the first pair, one cycle ahead of the products
  always_ff @(posedge clk) begin
    if (pr_valid && pr_first) begin
      active_c  <= next_c;
      active_s  <= next_s;
      active_c3 <= next_c3;
      active_s3 <= next_s3;
    end
  end

  // Decode an axis point into digit selects for the product stage
  // The magnitude 2 level + 1 is split into a high radix-4 digit (0 to 3) and
  // a low digit of 1 or 3. The high digit is kept one-hot so that the product
  // stage starts at its multiplexer. Bits: {sign, high 3, high 2, high 1, low 3}.
  function automatic logic [4:0] digits(input logic [3:0] point);
    return {point[3], point[2:1] == 2'd3, point[2:1] == 2'd2, point[2:1] == 2'd1, point[0]};
  endfunction

  // Form the product in ones' complement when its term is subtracted
  // The +1 of the two's complement joins the rounding constant in the sum stage.
  function automatic logic signed [20:0] scaled(input logic [3:0] select, input logic negate, input logic signed [15:0] coefficient, input logic signed [17:0] triple);
    logic signed [20:0] high;
    logic signed [20:0] low;
    logic signed [20:0] product;
    high    = (select[3] ? 21'(triple) : '0) | (select[2] ? 21'(coefficient) <<< 1 : '0) | (select[1] ? 21'(coefficient) : '0);
    low     = select[0] ? 21'(triple) : 21'(coefficient);
    product = (high <<< 2) + low;
    return negate ? ~product : product;
  endfunction

  // Gray mapping

  logic [3:0] pair_a1;
  logic [3:0] pair_b1;
  logic [3:0] pair_a2;
  logic [3:0] pair_b2;
  logic [3:0] ahead_a;
  logic [3:0] ahead_b;

  bicm_mapper_gray u_gray_cell1 (
    .modulation (pr_mod),
    .word       (pr_bits[7:0]),
    .point_i    (pair_a1),
    .point_q    (pair_b1)
  );

  bicm_mapper_gray u_gray_cell2 (
    .modulation (pr_mod),
    .word       (pr_bits[15:8]),
    .point_i    (pair_a2),
    .point_q    (pair_b2)
  );

  bicm_mapper_gray u_gray_ahead (
    .modulation (next_mod),
    .word       (la_bits),
    .point_i    (ahead_a),
    .point_q    (ahead_b)
  );

  logic              map_valid;
  logic              map_first;
  logic              map_last;
  logic              map_half;
  logic [1:0]        map_mod;
  logic [6:0]        map_chan;
  logic [4:0]        map_a1;
  logic [4:0]        map_b1;
  logic [4:0]        map_a2;
  logic [4:0]        map_b2;
  logic              ahead_map_valid;
  logic [4:0]        ahead_map_a;
  logic [4:0]        ahead_map_b;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      map_valid       <= 1'b0;
      ahead_map_valid <= 1'b0;
    end else begin
      map_valid       <= pr_valid;
      ahead_map_valid <= la_valid;
    end
  end

  always_ff @(posedge clk) begin
    map_first   <= pr_first;
    map_last    <= pr_last;
    map_half    <= pr_half;
    map_mod     <= pr_mod;
    map_chan    <= pr_chan;
    map_a1      <= digits(pair_a1);
    map_b1      <= digits(pair_b1);
    map_a2      <= digits(pair_a2);
    map_b2      <= digits(pair_b2);
    ahead_map_a <= digits(ahead_a);
    ahead_map_b <= digits(ahead_b);
  end

  // Rotation products

  logic               prod_valid;
  logic               prod_first;
  logic               prod_last;
  logic               prod_half;
  logic [1:0]         prod_mod;
  logic [6:0]         prod_chan;
  logic signed [20:0] prod_ac1;
  logic signed [20:0] prod_bs1;
  logic signed [20:0] prod_as1;
  logic signed [20:0] prod_bc1;
  logic signed [20:0] prod_ac2;
  logic signed [20:0] prod_bs2;
  logic signed [20:0] prod_as2;
  logic signed [20:0] prod_bc2;
  logic               ahead_prod_valid;
  logic signed [20:0] ahead_prod_as;
  logic signed [20:0] ahead_prod_bc;
  logic [7:0]         prod_carry;
  logic [1:0]         ahead_prod_carry;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      prod_valid       <= 1'b0;
      ahead_prod_valid <= 1'b0;
    end else begin
      prod_valid       <= map_valid;
      ahead_prod_valid <= ahead_map_valid;
    end
  end

  always_ff @(posedge clk) begin
    prod_first    <= map_first;
    prod_last     <= map_last;
    prod_half     <= map_half;
    prod_mod      <= map_mod;
    prod_chan     <= map_chan;
    prod_ac1      <= scaled(map_a1[3:0], map_a1[4], active_c, active_c3);
    prod_bs1      <= scaled(map_b1[3:0], !map_b1[4], active_s, active_s3);
    prod_as1      <= scaled(map_a1[3:0], map_a1[4], active_s, active_s3);
    prod_bc1      <= scaled(map_b1[3:0], map_b1[4], active_c, active_c3);
    prod_ac2      <= scaled(map_a2[3:0], map_a2[4], active_c, active_c3);
    prod_bs2      <= scaled(map_b2[3:0], !map_b2[4], active_s, active_s3);
    prod_as2      <= scaled(map_a2[3:0], map_a2[4], active_s, active_s3);
    prod_bc2      <= scaled(map_b2[3:0], map_b2[4], active_c, active_c3);
    ahead_prod_as <= scaled(ahead_map_a[3:0], ahead_map_a[4], next_s, next_s3);
    ahead_prod_bc <= scaled(ahead_map_b[3:0], ahead_map_b[4], next_c, next_c3);
  end

  // Carry the ones' complement corrections
  always_ff @(posedge clk) begin
    prod_carry       <= {map_b2[4], map_a2[4], !map_b2[4], map_a2[4], map_b1[4], map_a1[4], !map_b1[4], map_a1[4]};
    ahead_prod_carry <= {ahead_map_b[4], ahead_map_a[4]};
  end

  // Rotation sums
  // Each sum is kept as its bits 21:3 and a round-up bit. The products' +1
  // corrections join the rounding constant 4 on the three lowest bits, which
  // the adder settles early, so the long carry chain adds two operands only.

  function automatic logic [19:0] rotated(input logic signed [20:0] first, input logic signed [20:0] second, input logic [1:0] correction);
    logic signed [21:0] total;
    logic               round_up;
    total    = 22'(first) + 22'(second);
    round_up = (4'(total[2:0]) + 4'(correction[0]) + 4'(correction[1])) >= 4'd4;
    return {total[21:3], round_up};
  endfunction

  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;
  logic               sum_half;
  logic [1:0]         sum_mod;
  logic [6:0]         sum_chan;
  logic signed [19:0] sum_i1;
  logic signed [19:0] sum_q1;
  logic signed [19:0] sum_i2;
  logic signed [19:0] sum_q2;
  logic signed [19:0] ahead_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= prod_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= prod_first;
    sum_last  <= prod_last;
    sum_half  <= prod_half;
    sum_mod   <= prod_mod;
    sum_chan  <= prod_chan;
    sum_i1    <= rotated(prod_ac1, prod_bs1, prod_carry[1:0]);
    sum_q1    <= rotated(prod_as1, prod_bc1, prod_carry[3:2]);
    sum_i2    <= rotated(prod_ac2, prod_bs2, prod_carry[5:4]);
    sum_q2    <= rotated(prod_as2, prod_bc2, prod_carry[7:6]);
  end

  // Hold the rotated Q of the next block's last cell
  always_ff @(posedge clk) begin
    if (ahead_prod_valid) begin
      ahead_q <= rotated(ahead_prod_as, ahead_prod_bc, ahead_prod_carry);
    end
  end

  // Cyclic Q delay

  logic signed [19:0] previous_q;
  logic signed [19:0] delayed_q1;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      previous_q <= sum_q2;
    end
  end

  assign delayed_q1 = sum_first ? ahead_q : previous_q;

  // Rounding

  logic signed [13:0] round_i1;
  logic signed [13:0] round_q1;
  logic signed [13:0] round_i2;
  logic signed [13:0] round_q2;

  bicm_mapper_round u_round_i1 (
    .sum     (sum_i1),
    .rounded (round_i1)
  );

  bicm_mapper_round u_round_q1 (
    .sum     (delayed_q1),
    .rounded (round_q1)
  );

  bicm_mapper_round u_round_i2 (
    .sum     (sum_i2),
    .rounded (round_i2)
  );

  bicm_mapper_round u_round_q2 (
    .sum     (sum_q1),
    .rounded (round_q2)
  );

  // Output register

  always_ff @(posedge clk) begin
    if (rst_q) begin
      mp_valid <= 1'b0;
    end else begin
      mp_valid <= sum_valid;
    end
  end

  // Zero the second cell of the half pair
  always_ff @(posedge clk) begin
    mp_first <= sum_first;
    mp_last  <= sum_last;
    mp_half  <= sum_half;
    mp_mod   <= sum_mod;
    mp_chan  <= sum_chan;
    mp_s1_i  <= round_i1;
    mp_s1_q  <= round_q1;
    mp_s2_i  <= sum_half ? 14'd0 : round_i2;
    mp_s2_q  <= sum_half ? 14'd0 : round_q2;
  end

endmodule
