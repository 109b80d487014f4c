module acx_lockstep_fast
  import acx_pkg::*;
(
  input logic                   core_clk,
  input logic                   core_rst_n,
  input logic                   ring_clk,
  input logic                   ring_rst_n,
  input logic                   host_req_valid,
  input logic                   host_req_ready,
  input logic [5:0]             host_req_func,
  input logic [31:0]            host_req_op_a,
  input logic [31:0]            host_req_op_b,
  input logic [4:0]             host_req_tag,
  input logic                   host_rsp_valid,
  input logic                   host_rsp_ready,
  input logic [31:0]            host_rsp_data,
  input logic [4:0]             host_rsp_tag,
  input logic [31:0]            s_axis_tdata,
  input logic                   s_axis_tvalid,
  input logic                   s_axis_tready,
  input logic                   s_axis_tlast,
  input logic [31:0]            m_axis_tdata,
  input logic                   m_axis_tvalid,
  input logic                   m_axis_tready,
  input logic                   m_axis_tlast,
  input logic [1:0]             m_axis_tuser,
  input logic                   ring_in_valid,
  input logic [7:0]             ring_in_data,
  input logic                   ring_out_valid,
  input logic [7:0]             ring_out_data,
  input logic                   bist_en,
  input logic                   bist_ready,
  input logic [3:0]             bist_sel,
  input logic [8:0]             bist_addr,
  input logic [63:0]            bist_din,
  input logic [63:0]            bist_bm,
  input logic                   bist_men,
  input logic                   bist_wen,
  input logic                   bist_ren,
  input logic [63:0]            bist_dout,
  input logic                   scan_en,
  input logic                   test_mode,
  input logic [SCAN_CHAINS-1:0] scan_in,
  input logic [SCAN_CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRINT_LIMIT = 20;

  logic                   release_host_req_ready;
  logic                   release_host_rsp_valid;
  logic [31:0]            release_host_rsp_data;
  logic [4:0]             release_host_rsp_tag;
  logic                   release_s_axis_tready;
  logic [31:0]            release_m_axis_tdata;
  logic                   release_m_axis_tvalid;
  logic                   release_m_axis_tlast;
  logic [1:0]             release_m_axis_tuser;
  logic                   release_ring_out_valid;
  logic [7:0]             release_ring_out_data;
  logic                   release_bist_ready;
  logic [63:0]            release_bist_dout;
  logic [SCAN_CHAINS-1:0] release_scan_out;

  // release 1.3 on the same input nets
  release13_acx u_release13 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .host_req_valid(host_req_valid),
    .host_req_ready(release_host_req_ready),
    .host_req_func (host_req_func),
    .host_req_op_a (host_req_op_a),
    .host_req_op_b (host_req_op_b),
    .host_req_tag  (host_req_tag),
    .host_rsp_valid(release_host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_data (release_host_rsp_data),
    .host_rsp_tag  (release_host_rsp_tag),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (release_s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (release_m_axis_tdata),
    .m_axis_tvalid (release_m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (release_m_axis_tlast),
    .m_axis_tuser  (release_m_axis_tuser),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(release_ring_out_valid),
    .ring_out_data (release_ring_out_data),
    .bist_en       (bist_en),
    .bist_ready    (release_bist_ready),
    .bist_sel      (bist_sel),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_dout     (release_bist_dout),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (release_scan_out)
  );

  // comparison in a domain starts once its reset has been asserted, because both copies power up with
  // values that need not agree
  bit core_reset_seen;
  bit ring_reset_seen;

  always @(negedge core_rst_n) core_reset_seen <= 1'b1;
  always @(negedge ring_rst_n) ring_reset_seen <= 1'b1;

  longint core_edges;
  longint ring_edges;
  longint differences;
  longint port_differences [string];
  realtime port_first [string];
  realtime port_last [string];
  int     bist_rises;

  function automatic string hex(int width, logic [63:0] value);
    string digits;
    digits = $sformatf("%h", value);
    return $sformatf("%0d'h%s", width, digits.substr(16 - (width + 3) / 4, 15));
  endfunction

  function automatic void compare(string clock_edge, string port, int width, logic [63:0] block_value,
                                  logic [63:0] release_value);
    if (block_value === release_value) return;
    differences++;
    if (!port_differences.exists(port)) begin
      port_differences[port] = 0;
      port_first[port] = $realtime;
    end
    port_differences[port]++;
    port_last[port] = $realtime;
    if (differences == 1) $error("lockstep: the speed grade and release 1.3 differ at the ports");
    if (differences <= PRINT_LIMIT) begin
      $display("lockstep: difference at %0.3f ns (%s) on %s: 1.5 %s, 1.3 %s", $realtime, clock_edge, port,
               hex(width, block_value), hex(width, release_value));
    end
  endfunction

  function automatic void compare_core(string clock_edge);
    compare(clock_edge, "host_req_ready", 1, $sampled(host_req_ready), $sampled(release_host_req_ready));
    compare(clock_edge, "host_rsp_valid", 1, $sampled(host_rsp_valid), $sampled(release_host_rsp_valid));
    compare(clock_edge, "host_rsp_data", 32, $sampled(host_rsp_data), $sampled(release_host_rsp_data));
    compare(clock_edge, "host_rsp_tag", 5, $sampled(host_rsp_tag), $sampled(release_host_rsp_tag));
    compare(clock_edge, "s_axis_tready", 1, $sampled(s_axis_tready), $sampled(release_s_axis_tready));
    compare(clock_edge, "m_axis_tdata", 32, $sampled(m_axis_tdata), $sampled(release_m_axis_tdata));
    compare(clock_edge, "m_axis_tvalid", 1, $sampled(m_axis_tvalid), $sampled(release_m_axis_tvalid));
    compare(clock_edge, "m_axis_tlast", 1, $sampled(m_axis_tlast), $sampled(release_m_axis_tlast));
    compare(clock_edge, "m_axis_tuser", 2, $sampled(m_axis_tuser), $sampled(release_m_axis_tuser));
    compare(clock_edge, "bist_ready", 1, $sampled(bist_ready), $sampled(release_bist_ready));
    compare(clock_edge, "bist_dout", 64, $sampled(bist_dout), $sampled(release_bist_dout));
    compare(clock_edge, "scan_out", SCAN_CHAINS, $sampled(scan_out), $sampled(release_scan_out));
  endfunction

  function automatic void compare_ring(string clock_edge);
    compare(clock_edge, "ring_out_valid", 1, $sampled(ring_out_valid), $sampled(release_ring_out_valid));
    compare(clock_edge, "ring_out_data", 8, $sampled(ring_out_data), $sampled(release_ring_out_data));
  endfunction

  function automatic void compare_edge(bit core, string clock_edge);
    if ($sampled(core_reset_seen || ring_reset_seen)) begin
      if (core) core_edges++;
      else ring_edges++;
    end
    if ($sampled(core_reset_seen)) compare_core(clock_edge);
    if ($sampled(ring_reset_seen)) compare_ring(clock_edge);
  endfunction

  // values as sampled at the edge, so the order of processes in the time step does not matter
  always @(edge core_clk) compare_edge(1'b1, core_clk ? "core_clk rise" : "core_clk fall");
  always @(edge ring_clk) compare_edge(1'b0, ring_clk ? "ring_clk rise" : "ring_clk fall");

  // rises of bist_en seen by the core after reset, to show which runs enter BIST
  logic bist_en_last;

  always @(posedge core_clk) begin
    if ($sampled(core_reset_seen) && $sampled(bist_en) === 1'b1 && bist_en_last !== 1'b1) bist_rises++;
    bist_en_last <= $sampled(bist_en);
  end

  final begin
    foreach (port_differences[port]) begin
      $display("lockstep: %s differs at %0d edges, from %0.3f ns to %0.3f ns", port, port_differences[port],
               port_first[port], port_last[port]);
    end
    $display("lockstep: %0d rises of bist_en", bist_rises);
    $display("lockstep: %0d core_clk edges and %0d ring_clk edges compared, %0d differences", core_edges,
             ring_edges, differences);
  end

endmodule

// beside every instance of the speed grade
bind acx acx_lockstep_fast lockstep (.*);
