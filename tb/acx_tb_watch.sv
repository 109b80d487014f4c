`timescale 1ns/1ps

module acx_tb_watch
  import acx_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        host_req_ready,
  input  logic        host_rsp_valid,
  input  logic [31:0] host_rsp_data,
  input  logic        s_axis_tready,
  input  logic [31:0] m_axis_tdata,
  input  logic        m_axis_tvalid,
  input  logic        ring_out_valid,
  input  logic [7:0]  ring_out_data,
  input  logic [63:0] bist_dout
);

  localparam int HOLD_CYCLES = 2;

  realtime core_period = 8.695;
  realtime ring_period = 40.0;
  bit      core_checks_on = 0;
  bit      ring_checks_on = 0;
  int      cycles_since_release = 100;
  realtime core_reset_change = 0.0;
  realtime ring_reset_change = 0.0;
  int      core_resets = 0;
  int      ring_resets = 0;
  logic [67:0] core_outputs_early = '0;
  logic [8:0]  ring_outputs_early = '0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    if (!$value$plusargs("ring_ns=%f", ring_period)) ring_period = 40.0;
  end

  always @(negedge core_rst_n) begin
    core_reset_change = $realtime;
    core_resets++;
  end

  always @(posedge core_rst_n) begin
    core_reset_change = $realtime;
  end

  always @(negedge ring_rst_n) begin
    ring_reset_change = $realtime;
    ring_resets++;
  end

  always @(posedge ring_rst_n) begin
    ring_reset_change = $realtime;
  end

  // ready and valid low in reset and for two cycles after it
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cycles_since_release <= 0;
    end else if (cycles_since_release <= HOLD_CYCLES) begin
      cycles_since_release <= cycles_since_release + 1;
    end
  end

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      core_checks_on = 1;
    end
    if (core_checks_on && (!core_rst_n || cycles_since_release <= HOLD_CYCLES)) begin
      check({host_req_ready, host_rsp_valid, s_axis_tready, m_axis_tvalid} === 4'b0000,
            $sformatf("watch: ready or valid high %0s (req_ready %b rsp_valid %b s_tready %b m_tvalid %b)",
                      core_rst_n ? $sformatf("in cycle %0d after the core reset", cycles_since_release) : $sformatf("during the core reset from %0.3f ns", core_reset_change),
                      host_req_ready, host_rsp_valid, s_axis_tready, m_axis_tvalid));
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_checks_on = 1;
      check(ring_out_valid === 1'b0, "watch: ring_out_valid high during ring reset");
    end
  end

  // registered outputs hold between edges
  always @(posedge core_clk) begin
    #(core_period / 16.0);
    core_outputs_early = {host_req_ready, host_rsp_valid, host_rsp_data, s_axis_tready, m_axis_tvalid, m_axis_tdata[31:0]};
    #(core_period * 14.0 / 16.0);
    if (core_checks_on && $realtime - core_reset_change > core_period) begin
      check({host_req_ready, host_rsp_valid, host_rsp_data, s_axis_tready, m_axis_tvalid, m_axis_tdata[31:0]}
            === core_outputs_early, "watch: a registered core output changed between clock edges");
    end
  end

  always @(posedge core_clk) begin
    logic [63:0] early;
    #(core_period / 16.0);
    early = bist_dout;
    #(core_period * 14.0 / 16.0);
    if (core_checks_on && $realtime - core_reset_change > core_period) begin
      check(bist_dout === early, "watch: bist_dout changed between clock edges");
    end
  end

  always @(posedge ring_clk) begin
    #(ring_period / 16.0);
    ring_outputs_early = {ring_out_valid, ring_out_data};
    #(ring_period * 14.0 / 16.0);
    if (ring_checks_on && $realtime - ring_reset_change > ring_period) begin
      check({ring_out_valid, ring_out_data} === ring_outputs_early,
            "watch: a registered ring output changed between clock edges");
    end
  end

endmodule
