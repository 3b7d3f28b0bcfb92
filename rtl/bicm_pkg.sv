// BICM shared definitions

package bicm_pkg;

  // modulation codes
  localparam logic [1:0] MOD_QPSK   = 2'd0;
  localparam logic [1:0] MOD_16QAM  = 2'd1;
  localparam logic [1:0] MOD_64QAM  = 2'd2;
  localparam logic [1:0] MOD_256QAM = 2'd3;

  // profiles
  localparam logic PROFILE_LITE = 1'b0;
  localparam logic PROFILE_NGH  = 1'b1;

  localparam int CHANNELS      = 128;
  localparam int FRAME_BITS    = 16200;
  localparam int GROUP_BITS    = 360;
  localparam int MAX_ROWS      = 36;
  localparam int BCH_PARITY    = 168;

  // frame descriptor, taken from bb_tuser on the first beat
  typedef struct packed {
    logic [6:0] channel;
    logic       profile;
    logic [3:0] rate;
    logic [1:0] modulation;
  } frame_desc_t;

endpackage
