// Time-interleaver address generator

module bicm_ti_addr (
  input  logic         clk,
  input  logic         rst,

  // next block from the frame store
  input  logic         blk_next_valid,
  input  logic [6:0]   blk_next_chan,

  // pairs read from the frame store
  input  logic         pr_valid,
  input  logic         pr_first,
  input  logic         pr_last,

  // setup access from the configuration
  input  logic         st_req,
  input  logic         st_we,
  input  logic [6:0]   st_chan,
  input  logic [31:0]  st_wdata,
  output logic         st_ack,
  output logic [31:0]  st_rdata,
  input  logic [127:0] chan_restart,

  // address beside the precoded pair
  output logic [27:0]  ta_addr
);

  logic         rst_q;

  logic [5:0]   pair_valid;
  logic [5:0]   pair_first;
  logic [5:0]   pair_last;
  logic         count_valid;
  logic         count_first;
  logic         count_last;

  logic [6:0]   pending_chan;
  logic [27:0]  pending_base;
  logic [3:0]   pending_depth_m1;
  logic [3:0]   pending_phase;
  logic         setup_req;
  logic         state_req;

  logic         active_valid;
  logic         active_live;
  logic [6:0]   active_chan;
  logic [27:0]  active_base;
  logic [3:0]   active_depth_m1;
  logic [3:0]   active_next_phase;

  logic [127:0] started;
  logic         continue_live;
  logic [3:0]   start_phase;
  logic [3:0]   start_step;
  logic [3:0]   branch;
  logic [3:0]   branch_step;
  logic [11:0]  pair_index;
  logic [15:0]  offset;

  logic         wb_req;
  logic [6:0]   wb_chan;
  logic [3:0]   wb_phase;
  logic         st_busy;

  logic         grant_wb;
  logic         grant_setup;
  logic         grant_state;
  logic         grant_st;

  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [31:0]  mem_wdata;
  logic [63:0]  mem_rdata;
  logic [1:0]   tag_setup;
  logic [1:0]   tag_state;
  logic [1:0]   tag_st;

  // Register the reset
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Delay the pair controls to the counting stage
  // Counting runs six cycles behind pr_valid, so that only these three
  // bits are delayed instead of the 28-bit address.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      pair_valid <= '0;
    end else begin
      pair_valid <= {pair_valid[4:0], pr_valid};
    end
  end

  always_ff @(posedge clk) begin
    pair_first <= {pair_first[4:0], pr_first};
    pair_last <= {pair_last[4:0], pr_last};
  end

  assign count_valid = pair_valid[5];
  assign count_first = count_valid & pair_first[5];
  assign count_last = count_valid & pair_last[5];

  // Take the next block's channel and ask for its two words
  // The pending block is taken over six cycles after its first pr_valid.
  // This relies on the frame store announcing the following block no
  // earlier than 16 cycles after that pr_valid.
  always_ff @(posedge clk) begin
    if (blk_next_valid) begin
      pending_chan <= blk_next_chan;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      setup_req <= 1'b0;
      state_req <= 1'b0;
    end else if (blk_next_valid) begin
      setup_req <= 1'b1;
      state_req <= 1'b1;
    end else begin
      setup_req <= setup_req & ~grant_setup;
      state_req <= state_req & ~grant_state;
    end
  end

  // Arbitrate the memory port, pipeline first
  assign grant_wb = wb_req;
  assign grant_setup = ~wb_req & setup_req;
  assign grant_state = ~wb_req & ~setup_req & state_req;
  assign grant_st = ~wb_req & ~setup_req & ~state_req & st_req & ~st_busy & ~rst_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      mem_ce <= 1'b0;
    end else begin
      mem_ce <= grant_wb | grant_setup | grant_state | grant_st;
    end
  end

  always_ff @(posedge clk) begin
    mem_we <= grant_wb | (grant_st & st_we);
    if (grant_wb) begin
      mem_addr <= {wb_chan, 1'b1};
      mem_wdata <= {28'd0, wb_phase};
    end else if (grant_setup) begin
      mem_addr <= {pending_chan, 1'b0};
    end else if (grant_state) begin
      mem_addr <= {pending_chan, 1'b1};
    end else begin
      mem_addr <= {st_chan, 1'b0};
      mem_wdata <= st_wdata;
    end
  end

  bicm_sp256x64 u_state (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata ({32'd0, mem_wdata}),
    .rdata (mem_rdata)
  );

  // Track reads through the macro
  always_ff @(posedge clk) begin
    if (rst_q) begin
      tag_setup <= '0;
      tag_state <= '0;
      tag_st <= '0;
    end else begin
      tag_setup <= {tag_setup[0], grant_setup};
      tag_state <= {tag_state[0], grant_state};
      tag_st <= {tag_st[0], grant_st};
    end
  end

  // Capture the read data in its destination
  always_ff @(posedge clk) begin
    if (tag_setup[1]) begin
      pending_base <= mem_rdata[27:0];
      pending_depth_m1 <= mem_rdata[31:28];
    end
    if (tag_state[1]) begin
      pending_phase <= mem_rdata[3:0];
    end
    if (tag_st[1] & ~st_we) begin
      st_rdata <= mem_rdata[31:0];
    end
  end

  // Answer the configuration access
  always_ff @(posedge clk) begin
    if (rst_q) begin
      st_ack <= 1'b0;
      st_busy <= 1'b0;
    end else begin
      st_ack <= tag_st[1];
      st_busy <= grant_st | (st_busy & ~st_ack);
    end
  end

  // Choose the first phase of a block
  // A block that follows a live block of its own channel continues from
  // that block's phase, because its state word was read before the
  // write-back.
  assign continue_live = active_valid & active_live & (pending_chan == active_chan);

  always_comb begin
    if (continue_live) begin
      start_phase = active_next_phase;
    end else if (started[pending_chan]) begin
      start_phase = pending_phase;
    end else begin
      start_phase = 4'd0;
    end
  end

  assign start_step = (start_phase == pending_depth_m1) ? 4'd0 : start_phase + 4'd1;
  assign branch_step = (branch == active_depth_m1) ? 4'd0 : branch + 4'd1;

  // Load the active block at its first pair
  always_ff @(posedge clk) begin
    if (rst_q) begin
      active_valid <= 1'b0;
      active_live <= 1'b0;
    end else if (count_first) begin
      active_valid <= 1'b1;
      active_live <= ~chan_restart[pending_chan];
    end else if (chan_restart[active_chan]) begin
      active_live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (count_first) begin
      active_chan <= pending_chan;
      active_base <= pending_base;
      active_depth_m1 <= pending_depth_m1;
      active_next_phase <= start_step;
    end
  end

  // Count pairs and branches
  always_ff @(posedge clk) begin
    if (count_first) begin
      offset <= {start_phase, 12'd0};
      branch <= start_step;
      pair_index <= 12'd1;
    end else if (count_valid) begin
      offset <= {branch, pair_index};
      branch <= branch_step;
      pair_index <= pair_index + 12'd1;
    end
  end

  // Add the base
  always_ff @(posedge clk) begin
    ta_addr <= active_base + {12'd0, offset};
  end

  // Write the phase back after the last pair
  always_ff @(posedge clk) begin
    if (rst_q) begin
      wb_req <= 1'b0;
    end else begin
      wb_req <= (count_last & active_live & ~chan_restart[active_chan]) | (wb_req & ~grant_wb);
    end
  end

  always_ff @(posedge clk) begin
    if (count_last) begin
      wb_chan <= active_chan;
      wb_phase <= active_next_phase;
    end
  end

  // Keep a started flag per channel
  // A restart wins over a write-back of the same channel in one cycle.
  always_ff @(posedge clk) begin
    for (int chan = 0; chan < 128; chan++) begin
      if (rst_q | chan_restart[chan]) begin
        started[chan] <= 1'b0;
      end else if (count_last & active_live & (active_chan == 7'(chan))) begin
        started[chan] <= 1'b1;
      end
    end
  end

endmodule
