// BICM encoder top

module bicm
  import bicm_pkg::*;
#(
  parameter int PARITY_WIDTH = 360
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  // baseband stream
  input  logic [63:0]  bb_tdata,
  input  logic         bb_tvalid,
  input  logic         bb_tlast,
  input  logic [15:0]  bb_tuser,
  output logic         bb_tready,

  // register ring
  input  logic [7:0]   ring_rx_data,
  input  logic         ring_rx_valid,
  input  logic         ring_rx_start,
  output logic [7:0]   ring_tx_data,
  output logic         ring_tx_valid,
  output logic         ring_tx_start,

  // pass-through
  input  logic [255:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [255:0] pt_out_data,
  output logic         pt_out_valid,

  // cell link
  output logic         cl_valid,
  output logic [47:0]  cl_data,
  output logic [27:0]  cl_addr,
  output logic [6:0]   cl_chan,
  output logic         cl_up,
  input  logic         cl_credit,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // core reset synchronizer
  logic core_rst_n_sync;
  logic core_rst;

  bicm_sync #(.WIDTH(1), .STAGES(2)) u_core_reset_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (rst_core_n),
    .q   (core_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;

  // ring reset into the core domain
  logic ring_rst;
  logic ring_rst_sync;

  bicm_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) u_ring_reset_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (ring_rst),
    .q   (ring_rst_sync)
  );

  // core reset into the ring domain
  logic core_rst_ring;

  bicm_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) u_core_reset_ring_sync (
    .clk (clk_ring),
    .rst (1'b0),
    .d   (core_rst),
    .q   (core_rst_ring)
  );

  // pass-through stage 1
  logic         pt_clk1;
  logic [255:0] pt_data1;
  logic         pt_valid1;

  bicm_clock_gate u_pt_gate1 (
    .clk       (clk_core),
    .enable    (pt_in_valid),
    .scan_en   (scan_en),
    .gated_clk (pt_clk1)
  );

  always_ff @(posedge pt_clk1) begin
    pt_data1 <= pt_in_data;
  end

  always_ff @(posedge clk_core) begin
    pt_valid1 <= pt_in_valid;
  end

  // pass-through stage 2
  logic pt_clk2;

  bicm_clock_gate u_pt_gate2 (
    .clk       (clk_core),
    .enable    (pt_valid1),
    .scan_en   (scan_en),
    .gated_clk (pt_clk2)
  );

  always_ff @(posedge pt_clk2) begin
    pt_out_data <= pt_data1;
  end

  always_ff @(posedge clk_core) begin
    pt_out_valid <= pt_valid1;
  end

  // intake
  logic [127:0] ch_en;
  logic         drop;
  logic         in_valid;
  logic         in_ready;
  logic [63:0]  in_data;
  logic         in_first;
  logic         in_last;
  logic         in_abort;
  frame_desc_t  in_desc;

  bicm_intake u_intake (
    .clk       (clk_core),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .bb_tdata  (bb_tdata),
    .bb_tvalid (bb_tvalid),
    .bb_tlast  (bb_tlast),
    .bb_tuser  (bb_tuser),
    .bb_tready (bb_tready),
    .ch_en     (ch_en),
    .drop      (drop),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_abort  (in_abort),
    .in_desc   (in_desc)
  );

  // BCH
  logic        bch_valid;
  logic        bch_ready;
  logic [63:0] bch_data;
  logic        bch_first;
  logic        bch_last;
  logic        bch_abort;
  frame_desc_t bch_desc;

  bicm_bch u_bch (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_abort  (in_abort),
    .in_desc   (in_desc),
    .bch_valid (bch_valid),
    .bch_ready (bch_ready),
    .bch_data  (bch_data),
    .bch_first (bch_first),
    .bch_last  (bch_last),
    .bch_abort (bch_abort),
    .bch_desc  (bch_desc)
  );

  // LDPC
  logic         cw_valid;
  logic         cw_ready;
  logic [359:0] cw_data;
  logic         cw_first;
  logic         cw_last;
  logic         cw_abort;
  frame_desc_t  cw_desc;

  bicm_ldpc #(.PARITY_WIDTH(PARITY_WIDTH)) u_ldpc (
    .clk       (clk_core),
    .rst       (core_rst),
    .bch_valid (bch_valid),
    .bch_ready (bch_ready),
    .bch_data  (bch_data),
    .bch_first (bch_first),
    .bch_last  (bch_last),
    .bch_abort (bch_abort),
    .bch_desc  (bch_desc),
    .cw_valid  (cw_valid),
    .cw_ready  (cw_ready),
    .cw_data   (cw_data),
    .cw_first  (cw_first),
    .cw_last   (cw_last),
    .cw_abort  (cw_abort),
    .cw_desc   (cw_desc)
  );

  // frame store
  logic        credit_ok;
  logic        issue;
  logic        pr_valid;
  logic [15:0] pr_bits;
  logic        pr_first;
  logic        pr_last;
  logic        pr_half;
  logic [1:0]  pr_mod;
  logic [6:0]  pr_chan;
  logic        set_latch;
  logic [1:0]  set_mod;
  logic [6:0]  set_chan;
  logic        la_valid;
  logic [7:0]  la_bits;
  logic        blk_next_valid;
  logic [6:0]  blk_next_chan;
  logic [1:0]  blk_next_mod;

  bicm_bil u_bil (
    .clk            (clk_core),
    .rst            (core_rst),
    .cw_valid       (cw_valid),
    .cw_ready       (cw_ready),
    .cw_data        (cw_data),
    .cw_first       (cw_first),
    .cw_last        (cw_last),
    .cw_abort       (cw_abort),
    .cw_desc        (cw_desc),
    .credit_ok      (credit_ok),
    .issue          (issue),
    .pr_valid       (pr_valid),
    .pr_bits        (pr_bits),
    .pr_first       (pr_first),
    .pr_last        (pr_last),
    .pr_half        (pr_half),
    .pr_mod         (pr_mod),
    .pr_chan        (pr_chan),
    .set_latch      (set_latch),
    .set_mod        (set_mod),
    .set_chan       (set_chan),
    .la_valid       (la_valid),
    .la_bits        (la_bits),
    .blk_next_valid (blk_next_valid),
    .blk_next_chan  (blk_next_chan),
    .blk_next_mod   (blk_next_mod)
  );

  // configuration set of the next block
  logic        coef_valid;
  logic [15:0] coef_rot_c;
  logic [15:0] coef_rot_s;
  logic [15:0] coef_pre [0:3];
  logic        coef_ph_en;

  // mapper
  logic        mp_valid;
  logic        mp_first;
  logic        mp_last;
  logic        mp_half;
  logic [1:0]  mp_mod;
  logic [6:0]  mp_chan;
  logic [13:0] mp_s1_i;
  logic [13:0] mp_s1_q;
  logic [13:0] mp_s2_i;
  logic [13:0] mp_s2_q;

  bicm_mapper u_mapper (
    .clk        (clk_core),
    .rst        (core_rst),
    .pr_valid   (pr_valid),
    .pr_bits    (pr_bits),
    .pr_first   (pr_first),
    .pr_last    (pr_last),
    .pr_half    (pr_half),
    .pr_mod     (pr_mod),
    .pr_chan    (pr_chan),
    .set_latch  (set_latch),
    .set_mod    (set_mod),
    .la_valid   (la_valid),
    .la_bits    (la_bits),
    .coef_valid (coef_valid),
    .coef_rot_c (coef_rot_c),
    .coef_rot_s (coef_rot_s),
    .mp_valid   (mp_valid),
    .mp_first   (mp_first),
    .mp_last    (mp_last),
    .mp_half    (mp_half),
    .mp_mod     (mp_mod),
    .mp_chan    (mp_chan),
    .mp_s1_i    (mp_s1_i),
    .mp_s1_q    (mp_s1_q),
    .mp_s2_i    (mp_s2_i),
    .mp_s2_q    (mp_s2_q)
  );

  // precoder
  logic        pc_valid;
  logic [47:0] pc_data;
  logic [6:0]  pc_chan;

  bicm_precoder u_precoder (
    .clk        (clk_core),
    .rst        (core_rst),
    .mp_valid   (mp_valid),
    .mp_first   (mp_first),
    .mp_last    (mp_last),
    .mp_chan    (mp_chan),
    .mp_s1_i    (mp_s1_i),
    .mp_s1_q    (mp_s1_q),
    .mp_s2_i    (mp_s2_i),
    .mp_s2_q    (mp_s2_q),
    .coef_valid (coef_valid),
    .coef_pre   (coef_pre),
    .pc_valid   (pc_valid),
    .pc_data    (pc_data),
    .pc_chan    (pc_chan)
  );

  // interleaver addresses
  logic         st_req;
  logic         st_we;
  logic [6:0]   st_chan;
  logic [31:0]  st_wdata;
  logic         st_ack;
  logic [31:0]  st_rdata;
  logic [127:0] chan_restart;
  logic [27:0]  ta_addr;

  bicm_ti_addr u_ti_addr (
    .clk            (clk_core),
    .rst            (core_rst),
    .blk_next_valid (blk_next_valid),
    .blk_next_chan  (blk_next_chan),
    .pr_valid       (pr_valid),
    .pr_first       (pr_first),
    .pr_last        (pr_last),
    .st_req         (st_req),
    .st_we          (st_we),
    .st_chan        (st_chan),
    .st_wdata       (st_wdata),
    .st_ack         (st_ack),
    .st_rdata       (st_rdata),
    .chan_restart   (chan_restart),
    .ta_addr        (ta_addr)
  );

  // cell link
  bicm_link u_link (
    .clk       (clk_core),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .credit_ok (credit_ok),
    .issue     (issue),
    .pc_valid  (pc_valid),
    .pc_data   (pc_data),
    .pc_chan   (pc_chan),
    .ta_addr   (ta_addr),
    .cl_valid  (cl_valid),
    .cl_data   (cl_data),
    .cl_addr   (cl_addr),
    .cl_chan   (cl_chan),
    .cl_up     (cl_up),
    .cl_credit (cl_credit)
  );

  // ring node
  logic        cfg_req;
  logic        cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  bicm_ring u_ring (
    .clk           (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .ring_rst      (ring_rst),
    .ring_rx_data  (ring_rx_data),
    .ring_rx_valid (ring_rx_valid),
    .ring_rx_start (ring_rx_start),
    .ring_tx_data  (ring_tx_data),
    .ring_tx_valid (ring_tx_valid),
    .ring_tx_start (ring_tx_start),
    .core_rst_sync (core_rst_ring),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  // configuration registers
  bicm_cfg u_cfg (
    .clk           (clk_core),
    .rst           (core_rst),
    .ring_rst_sync (ring_rst_sync),
    .scan_en       (scan_en),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .set_latch     (set_latch),
    .set_mod       (set_mod),
    .set_chan      (set_chan),
    .coef_valid    (coef_valid),
    .coef_rot_c    (coef_rot_c),
    .coef_rot_s    (coef_rot_s),
    .coef_pre      (coef_pre),
    .coef_ph_en    (coef_ph_en),
    .ch_en         (ch_en),
    .chan_restart  (chan_restart),
    .drop          (drop),
    .st_req        (st_req),
    .st_we         (st_we),
    .st_chan       (st_chan),
    .st_wdata      (st_wdata),
    .st_ack        (st_ack),
    .st_rdata      (st_rdata)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
