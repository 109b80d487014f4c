module acx
  import acx_pkg::*;
(
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // host request
  input  logic        host_req_valid,
  output logic        host_req_ready,
  input  logic [5:0]  host_req_func,
  input  logic [31:0] host_req_op_a,
  input  logic [31:0] host_req_op_b,
  input  logic [4:0]  host_req_tag,

  // host result
  output logic        host_rsp_valid,
  input  logic        host_rsp_ready,
  output logic [31:0] host_rsp_data,
  output logic [4:0]  host_rsp_tag,

  // pcm in
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  // coefficients out
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,

  // register ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // memory bist
  input  logic        bist_en,
  output logic        bist_ready,
  input  logic [3:0]  bist_sel,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [63:0] bist_dout,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic                      rst_n;
  logic                      ring_reset_n;

  // host interface to sequencer
  logic                      op_valid;
  logic                      op_ready;
  logic [5:0]                op_func;
  logic [31:0]               op_a;
  logic [31:0]               op_b;
  logic [4:0]                op_tag;
  logic                      res_valid;
  logic [31:0]               res_data;
  logic [4:0]                res_tag;
  logic                      op_count_inc;

  // memory request ports
  logic                      fb_seq_req;
  logic                      fb_seq_gnt;
  logic                      fb_seq_we;
  logic [10:0]               fb_seq_addr;
  logic [31:0]               fb_seq_wdata;
  logic                      fb_seq_rvalid;
  logic [31:0]               fb_seq_rdata;
  logic                      fb_in_req;
  logic                      fb_in_gnt;
  logic                      fb_in_we;
  logic [10:0]               fb_in_addr;
  logic [31:0]               fb_in_wdata;
  logic                      fb_in_rvalid;
  logic [31:0]               fb_in_rdata;
  logic                      cm_seq_req;
  logic                      cm_seq_gnt;
  logic                      cm_seq_we;
  logic [7:0]                cm_seq_addr;
  logic [31:0]               cm_seq_wdata;
  logic                      cm_seq_rvalid;
  logic [31:0]               cm_seq_rdata;
  logic                      cm_in_req;
  logic                      cm_in_gnt;
  logic [7:0]                cm_in_addr;
  logic                      cm_in_rvalid;
  logic [31:0]               cm_in_rdata;
  logic                      cb_seq_req;
  logic                      cb_seq_gnt;
  logic                      cb_seq_we;
  logic [9:0]                cb_seq_addr;
  logic                      cb_seq_half;
  logic [31:0]               cb_seq_wdata;
  logic                      cb_seq_rvalid;
  logic [31:0]               cb_seq_rdata;

  // register file and normalizer
  logic [2:0]                vrf_rd0_addr;
  logic [127:0]              vrf_rd0_data;
  logic [2:0]                vrf_rd1_addr;
  logic [127:0]              vrf_rd1_data;
  logic [2:0]                vrf_rd2_addr;
  logic [127:0]              vrf_rd2_data;
  logic [3:0]                vrf_wr0_pairs;
  logic [2:0]                vrf_wr0_addr;
  logic [127:0]              vrf_wr0_data;
  logic [3:0]                vrf_wr1_pairs;
  logic [2:0]                vrf_wr1_addr;
  logic [127:0]              vrf_wr1_data;
  logic                      norm_in_valid;
  logic                      norm_out_valid;
  logic [127:0]              norm_out_data;
  logic [3:0]                norm_out_shift;

  // transform engine
  logic                      xform_start;
  logic                      xform_channel;
  logic                      xform_busy;
  logic                      xform_done;
  logic [4:0]                xform_exponent;
  logic                      xform_pretwiddle_done;
  logic                      last_block_parity;
  logic                      vb_valid;
  logic [31:0]               vb_a;
  logic [31:0]               vb_b;
  logic [31:0]               vb_w;
  logic                      vb_scale;
  logic                      vb_out_valid;
  logic [31:0]               vb_x;
  logic [31:0]               vb_y;
  logic [1:0]                vb_flags;
  logic                      xf_rd0_en;
  logic [10:0]               xf_rd0_addr;
  logic [1:0]                xf_rd0_bank;
  logic                      xf_rd1_en;
  logic [10:0]               xf_rd1_addr;
  logic [1:0]                xf_rd1_bank;
  logic                      xf_wr0_en;
  logic [10:0]               xf_wr0_addr;
  logic [1:0]                xf_wr0_bank;
  logic [31:0]               xf_wr0_data;
  logic                      xf_wr1_en;
  logic [10:0]               xf_wr1_addr;
  logic [1:0]                xf_wr1_bank;
  logic [31:0]               xf_wr1_data;
  logic [31:0]               xf_rdata0;
  logic [31:0]               xf_rdata1;
  logic                      xf_cm_req;
  logic [7:0]                xf_cm_addr;
  logic                      xf_cm_rvalid;
  logic [31:0]               xf_cm_rdata;

  // search unit
  logic                      vq_start;
  logic                      vq_start_ready;
  logic [63:0]               vq_target;
  logic                      vq_result_valid;
  logic                      vq_result_ready;
  logic [9:0]                vq_result_index;
  logic [19:0]               vq_result_distance;
  logic                      vq_busy;
  logic                      abort_enable;

  // streams
  logic                      out_valid;
  logic                      out_ready;
  logic [31:0]               out_data;
  logic                      out_first;
  logic                      out_last;
  logic                      out_kind;
  logic                      stream_enable;
  logic                      stream_restart;
  logic                      stream_clear_error;
  logic                      frame_done;
  logic [1:0]                pending_clear;
  logic [31:0]               stream_status;
  logic [31:0]               status;

  // ring handshake
  logic                      regs_req;
  logic [2:0]                regs_address;
  logic                      regs_write;
  logic                      regs_write_data;
  logic                      regs_ack;
  logic [31:0]               regs_read_data;
  logic                      core_running;

  // bist
  logic                      mem_hold;
  logic                      mem_idle_seq;
  logic                      mem_idle_stream_in;
  logic                      mem_idle_xform;
  logic                      mem_idle_fbuf;
  logic                      mem_idle_coefmem;
  logic                      mem_idle_vq;
  logic                      bist_mode;
  logic [4+VQ_LANES:0]       bist_macro_men;
  logic                      bist_bus_wen;
  logic                      bist_bus_ren;
  logic [8:0]                bist_bus_addr;
  logic [63:0]               bist_bus_din;
  logic [63:0]               bist_bus_bm;
  logic [3:0][31:0]          rdata_fb;
  logic [VQ_LANES-1:0][63:0] rdata_cb;
  logic [31:0]               rdata_cm;

  acx_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  acx_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_reset_n)
  );

  acx_host_if u_host_if (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_func (host_req_func),
    .host_req_op_a (host_req_op_a),
    .host_req_op_b (host_req_op_b),
    .host_req_tag  (host_req_tag),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_data (host_rsp_data),
    .host_rsp_tag  (host_rsp_tag),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_func       (op_func),
    .op_a          (op_a),
    .op_b          (op_b),
    .op_tag        (op_tag),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_tag       (res_tag)
  );

  acx_seq u_seq (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .op_valid             (op_valid),
    .op_ready             (op_ready),
    .op_func              (op_func),
    .op_a                 (op_a),
    .op_b                 (op_b),
    .op_tag               (op_tag),
    .res_valid            (res_valid),
    .res_data             (res_data),
    .res_tag              (res_tag),
    .op_count_inc         (op_count_inc),
    .fb_seq_req           (fb_seq_req),
    .fb_seq_gnt           (fb_seq_gnt),
    .fb_seq_we            (fb_seq_we),
    .fb_seq_addr          (fb_seq_addr),
    .fb_seq_wdata         (fb_seq_wdata),
    .fb_seq_rvalid        (fb_seq_rvalid),
    .fb_seq_rdata         (fb_seq_rdata),
    .cm_seq_req           (cm_seq_req),
    .cm_seq_gnt           (cm_seq_gnt),
    .cm_seq_we            (cm_seq_we),
    .cm_seq_addr          (cm_seq_addr),
    .cm_seq_wdata         (cm_seq_wdata),
    .cm_seq_rvalid        (cm_seq_rvalid),
    .cm_seq_rdata         (cm_seq_rdata),
    .cb_seq_req           (cb_seq_req),
    .cb_seq_gnt           (cb_seq_gnt),
    .cb_seq_we            (cb_seq_we),
    .cb_seq_addr          (cb_seq_addr),
    .cb_seq_half          (cb_seq_half),
    .cb_seq_wdata         (cb_seq_wdata),
    .cb_seq_rvalid        (cb_seq_rvalid),
    .cb_seq_rdata         (cb_seq_rdata),
    .vrf_rd0_addr         (vrf_rd0_addr),
    .vrf_rd0_data         (vrf_rd0_data),
    .vrf_rd1_addr         (vrf_rd1_addr),
    .vrf_rd1_data         (vrf_rd1_data),
    .vrf_rd2_addr         (vrf_rd2_addr),
    .vrf_rd2_data         (vrf_rd2_data),
    .vrf_wr0_pairs        (vrf_wr0_pairs),
    .vrf_wr0_addr         (vrf_wr0_addr),
    .vrf_wr0_data         (vrf_wr0_data),
    .vrf_wr1_pairs        (vrf_wr1_pairs),
    .vrf_wr1_addr         (vrf_wr1_addr),
    .vrf_wr1_data         (vrf_wr1_data),
    .norm_in_valid        (norm_in_valid),
    .norm_out_valid       (norm_out_valid),
    .norm_out_data        (norm_out_data),
    .norm_out_shift       (norm_out_shift),
    .xform_start          (xform_start),
    .xform_channel        (xform_channel),
    .xform_busy           (xform_busy),
    .xform_done           (xform_done),
    .xform_exponent       (xform_exponent),
    .xform_pretwiddle_done(xform_pretwiddle_done),
    .vb_valid             (vb_valid),
    .vb_a                 (vb_a),
    .vb_b                 (vb_b),
    .vb_w                 (vb_w),
    .vb_scale             (vb_scale),
    .vb_out_valid         (vb_out_valid),
    .vb_x                 (vb_x),
    .vb_y                 (vb_y),
    .vb_flags             (vb_flags),
    .vq_start             (vq_start),
    .vq_start_ready       (vq_start_ready),
    .vq_target            (vq_target),
    .vq_result_valid      (vq_result_valid),
    .vq_result_ready      (vq_result_ready),
    .vq_result_index      (vq_result_index),
    .vq_result_distance   (vq_result_distance),
    .vq_busy              (vq_busy),
    .out_valid            (out_valid),
    .out_ready            (out_ready),
    .out_data             (out_data),
    .out_first            (out_first),
    .out_last             (out_last),
    .out_kind             (out_kind),
    .stream_enable        (stream_enable),
    .stream_restart       (stream_restart),
    .stream_clear_error   (stream_clear_error),
    .frame_done           (frame_done),
    .pending_clear        (pending_clear),
    .stream_status        (stream_status),
    .status               (status),
    .mem_hold             (mem_hold),
    .mem_idle             (mem_idle_seq)
  );

  acx_vrf u_vrf (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .rd0_addr (vrf_rd0_addr),
    .rd0_data (vrf_rd0_data),
    .rd1_addr (vrf_rd1_addr),
    .rd1_data (vrf_rd1_data),
    .rd2_addr (vrf_rd2_addr),
    .rd2_data (vrf_rd2_data),
    .wr0_pairs(vrf_wr0_pairs),
    .wr0_addr (vrf_wr0_addr),
    .wr0_data (vrf_wr0_data),
    .wr1_pairs(vrf_wr1_pairs),
    .wr1_addr (vrf_wr1_addr),
    .wr1_data (vrf_wr1_data)
  );

  acx_norm u_norm (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (norm_in_valid),
    .in_data  (vrf_rd0_data),
    .out_valid(norm_out_valid),
    .out_data (norm_out_data),
    .out_shift(norm_out_shift)
  );

  acx_xform u_xform (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .xform_start          (xform_start),
    .xform_channel        (xform_channel),
    .xform_busy           (xform_busy),
    .xform_done           (xform_done),
    .xform_exponent       (xform_exponent),
    .xform_pretwiddle_done(xform_pretwiddle_done),
    .last_block_parity    (last_block_parity),
    .vb_valid             (vb_valid),
    .vb_a                 (vb_a),
    .vb_b                 (vb_b),
    .vb_w                 (vb_w),
    .vb_scale             (vb_scale),
    .vb_out_valid         (vb_out_valid),
    .vb_x                 (vb_x),
    .vb_y                 (vb_y),
    .vb_flags             (vb_flags),
    .xf_rd0_en            (xf_rd0_en),
    .xf_rd0_addr          (xf_rd0_addr),
    .xf_rd0_bank          (xf_rd0_bank),
    .xf_rd1_en            (xf_rd1_en),
    .xf_rd1_addr          (xf_rd1_addr),
    .xf_rd1_bank          (xf_rd1_bank),
    .xf_wr0_en            (xf_wr0_en),
    .xf_wr0_addr          (xf_wr0_addr),
    .xf_wr0_bank          (xf_wr0_bank),
    .xf_wr0_data          (xf_wr0_data),
    .xf_wr1_en            (xf_wr1_en),
    .xf_wr1_addr          (xf_wr1_addr),
    .xf_wr1_bank          (xf_wr1_bank),
    .xf_wr1_data          (xf_wr1_data),
    .xf_rdata0            (xf_rdata0),
    .xf_rdata1            (xf_rdata1),
    .xf_cm_req            (xf_cm_req),
    .xf_cm_addr           (xf_cm_addr),
    .xf_cm_rvalid         (xf_cm_rvalid),
    .xf_cm_rdata          (xf_cm_rdata)
  );

  // the sequencer's idle flag stays low while a transform runs
  assign mem_idle_xform = 1'b1;

  acx_fbuf u_fbuf (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .xf_rd0_en     (xf_rd0_en),
    .xf_rd0_addr   (xf_rd0_addr),
    .xf_rd0_bank   (xf_rd0_bank),
    .xf_rd1_en     (xf_rd1_en),
    .xf_rd1_addr   (xf_rd1_addr),
    .xf_rd1_bank   (xf_rd1_bank),
    .xf_wr0_en     (xf_wr0_en),
    .xf_wr0_addr   (xf_wr0_addr),
    .xf_wr0_bank   (xf_wr0_bank),
    .xf_wr0_data   (xf_wr0_data),
    .xf_wr1_en     (xf_wr1_en),
    .xf_wr1_addr   (xf_wr1_addr),
    .xf_wr1_bank   (xf_wr1_bank),
    .xf_wr1_data   (xf_wr1_data),
    .xf_rdata0     (xf_rdata0),
    .xf_rdata1     (xf_rdata1),
    .fb_in_req     (fb_in_req),
    .fb_in_we      (fb_in_we),
    .fb_in_addr    (fb_in_addr),
    .fb_in_wdata   (fb_in_wdata),
    .fb_in_gnt     (fb_in_gnt),
    .fb_in_rvalid  (fb_in_rvalid),
    .fb_in_rdata   (fb_in_rdata),
    .fb_seq_req    (fb_seq_req),
    .fb_seq_we     (fb_seq_we),
    .fb_seq_addr   (fb_seq_addr),
    .fb_seq_wdata  (fb_seq_wdata),
    .fb_seq_gnt    (fb_seq_gnt),
    .fb_seq_rvalid (fb_seq_rvalid),
    .fb_seq_rdata  (fb_seq_rdata),
    .xform_busy    (xform_busy),
    .mem_hold      (mem_hold),
    .mem_idle_fb   (mem_idle_fbuf),
    .bist_mode     (bist_mode),
    .bist_macro_men(bist_macro_men[3:0]),
    .bist_bus_wen  (bist_bus_wen),
    .bist_bus_ren  (bist_bus_ren),
    .bist_bus_addr (bist_bus_addr),
    .bist_bus_din  (bist_bus_din[31:0]),
    .bist_bus_bm   (bist_bus_bm[31:0]),
    .rdata_fb      (rdata_fb)
  );

  acx_coefmem u_coefmem (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .xform_busy    (xform_busy),
    .xf_cm_req     (xf_cm_req),
    .xf_cm_addr    (xf_cm_addr),
    .xf_cm_rvalid  (xf_cm_rvalid),
    .xf_cm_rdata   (xf_cm_rdata),
    .cm_in_req     (cm_in_req),
    .cm_in_addr    (cm_in_addr),
    .cm_in_gnt     (cm_in_gnt),
    .cm_in_rvalid  (cm_in_rvalid),
    .cm_in_rdata   (cm_in_rdata),
    .cm_seq_req    (cm_seq_req),
    .cm_seq_we     (cm_seq_we),
    .cm_seq_addr   (cm_seq_addr),
    .cm_seq_wdata  (cm_seq_wdata),
    .cm_seq_gnt    (cm_seq_gnt),
    .cm_seq_rvalid (cm_seq_rvalid),
    .cm_seq_rdata  (cm_seq_rdata),
    .mem_hold      (mem_hold),
    .mem_idle      (mem_idle_coefmem),
    .bist_mode     (bist_mode),
    .bist_macro_men(bist_macro_men[4+VQ_LANES]),
    .bist_bus_wen  (bist_bus_wen),
    .bist_bus_ren  (bist_bus_ren),
    .bist_bus_addr (bist_bus_addr[7:0]),
    .bist_bus_din  (bist_bus_din[31:0]),
    .bist_bus_bm   (bist_bus_bm[31:0]),
    .rdata_cm      (rdata_cm)
  );

  acx_stream_in u_stream_in (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .stream_enable     (stream_enable),
    .stream_restart    (stream_restart),
    .stream_clear_error(stream_clear_error),
    .frame_done        (frame_done),
    .pending_clear     (pending_clear),
    .stream_status     (stream_status),
    .last_block_parity (last_block_parity),
    .fb_in_req         (fb_in_req),
    .fb_in_we          (fb_in_we),
    .fb_in_addr        (fb_in_addr),
    .fb_in_wdata       (fb_in_wdata),
    .fb_in_gnt         (fb_in_gnt),
    .fb_in_rvalid      (fb_in_rvalid),
    .fb_in_rdata       (fb_in_rdata),
    .cm_in_req         (cm_in_req),
    .cm_in_addr        (cm_in_addr),
    .cm_in_gnt         (cm_in_gnt),
    .cm_in_rvalid      (cm_in_rvalid),
    .cm_in_rdata       (cm_in_rdata),
    .mem_hold          (mem_hold),
    .mem_idle          (mem_idle_stream_in)
  );

  acx_stream_out u_stream_out (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_first    (out_first),
    .out_last     (out_last),
    .out_kind     (out_kind),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser)
  );

  acx_vq u_vq (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .vq_start          (vq_start),
    .vq_start_ready    (vq_start_ready),
    .vq_target         (vq_target),
    .vq_result_valid   (vq_result_valid),
    .vq_result_ready   (vq_result_ready),
    .vq_result_index   (vq_result_index),
    .vq_result_distance(vq_result_distance),
    .vq_busy           (vq_busy),
    .abort_enable      (abort_enable),
    .cb_seq_req        (cb_seq_req),
    .cb_seq_gnt        (cb_seq_gnt),
    .cb_seq_we         (cb_seq_we),
    .cb_seq_addr       (cb_seq_addr),
    .cb_seq_half       (cb_seq_half),
    .cb_seq_wdata      (cb_seq_wdata),
    .cb_seq_rvalid     (cb_seq_rvalid),
    .cb_seq_rdata      (cb_seq_rdata),
    .mem_hold          (mem_hold),
    .mem_idle          (mem_idle_vq),
    .bist_mode         (bist_mode),
    .bist_macro_men    (bist_macro_men[4 +: VQ_LANES]),
    .bist_bus_wen      (bist_bus_wen),
    .bist_bus_ren      (bist_bus_ren),
    .bist_bus_addr     (bist_bus_addr),
    .bist_bus_din      (bist_bus_din),
    .bist_bus_bm       (bist_bus_bm),
    .rdata_cb          (rdata_cb)
  );

  acx_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .regs_req       (regs_req),
    .regs_address   (regs_address),
    .regs_write     (regs_write),
    .regs_write_data(regs_write_data),
    .regs_ack       (regs_ack),
    .regs_read_data (regs_read_data),
    .core_running   (core_running)
  );

  acx_core_regs u_core_regs (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .regs_req       (regs_req),
    .regs_address   (regs_address),
    .regs_write     (regs_write),
    .regs_write_data(regs_write_data),
    .regs_ack       (regs_ack),
    .regs_read_data (regs_read_data),
    .core_running   (core_running),
    .status         (status),
    .op_count_inc   (op_count_inc),
    .abort_enable   (abort_enable)
  );

  acx_bist_ctrl u_bist_ctrl (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .bist_en           (bist_en),
    .bist_ready        (bist_ready),
    .bist_sel          (bist_sel),
    .bist_addr         (bist_addr),
    .bist_din          (bist_din),
    .bist_bm           (bist_bm),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_dout         (bist_dout),
    .mem_hold          (mem_hold),
    .mem_idle_seq      (mem_idle_seq),
    .mem_idle_stream_in(mem_idle_stream_in),
    .mem_idle_xform    (mem_idle_xform),
    .mem_idle_fbuf     (mem_idle_fbuf),
    .mem_idle_coefmem  (mem_idle_coefmem),
    .mem_idle_vq       (mem_idle_vq),
    .bist_mode         (bist_mode),
    .bist_macro_men    (bist_macro_men),
    .bist_bus_wen      (bist_bus_wen),
    .bist_bus_ren      (bist_bus_ren),
    .bist_bus_addr     (bist_bus_addr),
    .bist_bus_din      (bist_bus_din),
    .bist_bus_bm       (bist_bus_bm),
    .rdata_fb          (rdata_fb),
    .rdata_cb          (rdata_cb),
    .rdata_cm          (rdata_cm)
  );

  // chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
