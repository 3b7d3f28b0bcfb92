// Bit interleaver and frame store

module bicm_bil
  import bicm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         cw_valid,
  output logic         cw_ready,
  input  logic [359:0] cw_data,
  input  logic         cw_first,
  input  logic         cw_last,
  input  logic         cw_abort,
  input  frame_desc_t  cw_desc,

  input  logic         credit_ok,
  output logic         issue,

  output logic         pr_valid,
  output logic [15:0]  pr_bits,
  output logic         pr_first,
  output logic         pr_last,
  output logic         pr_half,
  output logic [1:0]   pr_mod,
  output logic [6:0]   pr_chan,

  output logic         set_latch,
  output logic [1:0]   set_mod,
  output logic [6:0]   set_chan,
  output logic         la_valid,
  output logic [7:0]   la_bits,
  output logic         blk_next_valid,
  output logic [6:0]   blk_next_chan,
  output logic [1:0]   blk_next_mod
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Writer

  logic        write_buffer;
  logic        write_free;
  logic        frame_done;
  logic [1:0]  frame_mod;
  logic [1:0]  frame_demux;
  logic [6:0]  frame_chan;
  logic [5:0]  write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  bicm_bil_writer u_writer (
    .clk           (clk),
    .rst           (rst_q),
    .cw_valid      (cw_valid),
    .cw_ready      (cw_ready),
    .cw_data       (cw_data),
    .cw_first      (cw_first),
    .cw_last       (cw_last),
    .cw_abort      (cw_abort),
    .cw_desc       (cw_desc),
    .buffer        (write_buffer),
    .buffer_free   (write_free),
    .frame_done    (frame_done),
    .frame_mod     (frame_mod),
    .frame_demux   (frame_demux),
    .frame_chan    (frame_chan),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // Block sequencer

  logic        pair_first;
  logic        pair_last;
  logic        pair_half;
  logic        pair_odd;
  logic [1:0]  pair_mod;
  logic [1:0]  pair_demux;
  logic [6:0]  pair_chan;
  logic        fetch_start;
  logic        fetch_buffer;
  logic [4:0]  fetch_word;
  logic [11:0] fetch_mask;
  logic        ahead_start;
  logic        ahead_buffer;
  logic [4:0]  ahead_word;
  logic        ahead_short;
  logic [11:0] ahead_mask;
  logic        ahead_done;
  logic        ahead_fire;
  logic [1:0]  ahead_mod;
  logic [1:0]  ahead_demux;
  logic        load;
  logic [5:0]  pointer;
  logic [11:0] next_ready;

  bicm_bil_issue u_issue (
    .clk            (clk),
    .rst            (rst_q),
    .frame_done     (frame_done),
    .frame_mod      (frame_mod),
    .frame_demux    (frame_demux),
    .frame_chan     (frame_chan),
    .write_buffer   (write_buffer),
    .write_free     (write_free),
    .credit_ok      (credit_ok),
    .issue          (issue),
    .pair_first     (pair_first),
    .pair_last      (pair_last),
    .pair_half      (pair_half),
    .pair_odd       (pair_odd),
    .pair_mod       (pair_mod),
    .pair_demux     (pair_demux),
    .pair_chan      (pair_chan),
    .fetch_start    (fetch_start),
    .fetch_buffer   (fetch_buffer),
    .fetch_word     (fetch_word),
    .fetch_mask     (fetch_mask),
    .ahead_start    (ahead_start),
    .ahead_buffer   (ahead_buffer),
    .ahead_word     (ahead_word),
    .ahead_short    (ahead_short),
    .ahead_mask     (ahead_mask),
    .ahead_done     (ahead_done),
    .ahead_fire     (ahead_fire),
    .ahead_mod      (ahead_mod),
    .ahead_demux    (ahead_demux),
    .load           (load),
    .pointer        (pointer),
    .next_ready     (next_ready),
    .set_latch      (set_latch),
    .set_mod        (set_mod),
    .set_chan       (set_chan),
    .blk_next_valid (blk_next_valid),
    .blk_next_chan  (blk_next_chan),
    .blk_next_mod   (blk_next_mod)
  );

  // Reader and macros

  logic [11:0] ahead_row;
  logic [11:0] row_even;
  logic [7:0]  row_odd;
  logic [5:0]  read_enable;
  logic [6:0]  read_address [6];
  logic [63:0] read_data [6];

  bicm_bil_reader u_reader (
    .clk          (clk),
    .rst          (rst_q),
    .fetch_start  (fetch_start),
    .fetch_buffer (fetch_buffer),
    .fetch_word   (fetch_word),
    .fetch_mask   (fetch_mask),
    .ahead_start  (ahead_start),
    .ahead_buffer (ahead_buffer),
    .ahead_word   (ahead_word),
    .ahead_short  (ahead_short),
    .ahead_mask   (ahead_mask),
    .ahead_done   (ahead_done),
    .ahead_row    (ahead_row),
    .load         (load),
    .pointer      (pointer),
    .next_ready   (next_ready),
    .row_even     (row_even),
    .row_odd      (row_odd),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  for (genvar bank = 0; bank < 6; bank++) begin : store
    bicm_rf128x64 u_bank (
      .clk           (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[bank]),
      .read_data     (read_data[bank]),
      .write_enable  (write_enable[bank]),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // Demultiplex the pair and the look-ahead cell

  logic [15:0] pair_bits;
  logic [7:0]  ahead_cell;
  logic [15:0] ahead_unused_pair;
  logic [7:0]  pair_unused_cell;

  bicm_bil_demux u_demux_pair (
    .modulation (pair_mod),
    .table_code (pair_demux),
    .odd_pair   (pair_odd),
    .half       (pair_half),
    .row_even   (row_even),
    .row_odd    (row_odd),
    .pair_bits  (pair_bits),
    .last_cell  (pair_unused_cell)
  );

  bicm_bil_demux u_demux_ahead (
    .modulation (ahead_mod),
    .table_code (ahead_demux),
    .odd_pair   (1'b0),
    .half       (1'b0),
    .row_even   (ahead_row),
    .row_odd    (8'd0),
    .pair_bits  (ahead_unused_pair),
    .last_cell  (ahead_cell)
  );

  // Register the read stage

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pr_valid <= 1'b0;
      la_valid <= 1'b0;
    end else begin
      pr_valid <= issue;
      la_valid <= ahead_fire;
    end
  end

  always_ff @(posedge clk) begin
    pr_bits  <= pair_bits;
    pr_first <= pair_first;
    pr_last  <= pair_last;
    pr_half  <= pair_half;
    pr_mod   <= pair_mod;
    pr_chan  <= pair_chan;
    la_bits  <= ahead_cell;
  end

endmodule
