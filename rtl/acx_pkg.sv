package acx_pkg;

  // search lanes, one codebook bank each, 3 to 5
`ifdef ACX_VQ_LANES
  parameter int VQ_LANES = `ACX_VQ_LANES;
`else
  parameter int VQ_LANES = 4;
`endif
  parameter int CB_ROWS = (VQ_LANES == 3) ? 512 : 256;
  parameter int CB_ROW_BITS = (VQ_LANES == 3) ? 9 : 8;
  parameter int LANE_CODEWORDS = (1024 + VQ_LANES - 1) / VQ_LANES;

  // scan chains: chains 0 to 6 on core_clk, chain 7 on ring_clk
  parameter int SCAN_CHAINS = 8;

  // fixed write distance of the in-place FFT
  parameter int FFT_WRITE_DISTANCE = 7;

  // host function codes
  typedef enum logic [5:0] {
    FN_NOP         = 6'h00,
    FN_ID          = 6'h01,
    FN_FB_WRITE    = 6'h02,
    FN_FB_READ     = 6'h03,
    FN_CM_WRITE    = 6'h04,
    FN_CM_READ     = 6'h05,
    FN_CB_WRITE    = 6'h06,
    FN_CB_READ     = 6'h07,
    FN_VR_WRITE    = 6'h08,
    FN_VR_READ     = 6'h09,
    FN_VLOAD       = 6'h0A,
    FN_VSTORE      = 6'h0B,
    FN_VNORM       = 6'h0C,
    FN_VBFLY       = 6'h0D,
    FN_MDCT        = 6'h10,
    FN_VQ_SEARCH   = 6'h11,
    FN_SEND_FB     = 6'h12,
    FN_SEND_WORD   = 6'h13,
    FN_STREAM_CTRL = 6'h14,
    FN_FRAME_DONE  = 6'h15,
    FN_STATUS      = 6'h16
  } func_t;

  // frame-buffer map, word addresses
  parameter logic [10:0] FB_FOLD_BASE = 11'h000;
  parameter logic [10:0] FB_RAW_BASE = 11'h200;
  parameter logic [10:0] FB_WORK_BASE = 11'h400;
  parameter logic [10:0] FB_OUT_BASE = 11'h600;

  // coefficient-memory map
  parameter logic [7:0] CM_WINDOW_BASE = 8'h00;
  parameter logic [7:0] CM_TWIDDLE_BASE = 8'h80;

  // identification
  parameter logic [15:0] ACX_ID_CODE = 16'hAC58;
  parameter logic [7:0] ACX_VERSION = 8'h01;

endpackage
