module acx_xform
  import acx_pkg::*;
#(
  parameter int CM_READ_LATENCY = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // sequencer
  input  logic        xform_start,
  input  logic        xform_channel,
  output logic        xform_busy,
  output logic        xform_done,
  output logic [4:0]  xform_exponent,
  output logic        xform_pretwiddle_done,
  input  logic        last_block_parity,

  // vector butterfly
  input  logic        vb_valid,
  input  logic [31:0] vb_a,
  input  logic [31:0] vb_b,
  input  logic [31:0] vb_w,
  input  logic        vb_scale,
  output logic        vb_out_valid,
  output logic [31:0] vb_x,
  output logic [31:0] vb_y,
  output logic [1:0]  vb_flags,

  // frame buffer
  output logic        xf_rd0_en,
  output logic [10:0] xf_rd0_addr,
  output logic [1:0]  xf_rd0_bank,
  output logic        xf_rd1_en,
  output logic [10:0] xf_rd1_addr,
  output logic [1:0]  xf_rd1_bank,
  output logic        xf_wr0_en,
  output logic [10:0] xf_wr0_addr,
  output logic [1:0]  xf_wr0_bank,
  output logic [31:0] xf_wr0_data,
  output logic        xf_wr1_en,
  output logic [10:0] xf_wr1_addr,
  output logic [1:0]  xf_wr1_bank,
  output logic [31:0] xf_wr1_data,
  input  logic [31:0] xf_rdata0,
  input  logic [31:0] xf_rdata1,

  // coefficient memory
  output logic        xf_cm_req,
  output logic [7:0]  xf_cm_addr,
  input  logic        xf_cm_rvalid,
  input  logic [31:0] xf_cm_rdata
);

  logic        pass_enable;
  logic        pass_clk;
  logic        datapath_enable;
  logic        datapath_clk;
  logic        butterfly_busy;

  logic        op_valid;
  logic        op_twiddle;
  logic        op_fold;
  logic        op_fold_previous;
  logic        op_exchange;
  logic        op_reverse;
  logic        result_valid;
  logic        result_ends_group;

  logic        operand_valid;
  logic        operand_vector;
  logic        operand_twiddle;
  logic        operand_reverse;
  logic        operand_scale;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_w;

  logic        out_valid;
  logic        out_vector;
  logic [31:0] out_x;
  logic [31:0] out_y;
  logic        out_large;
  logic        out_saturated;

  logic        large_seen_q;
  logic        stage_scale_q;
  logic [4:0]  exponent_q;
  logic        decision;

  // clock gates
  // Each gate is also open while reset is asserted, so the reset flops behind it see clock edges as
  // ungated ones do. A simulation that starts with reset already low gives them no falling edge.
  assign pass_enable = !rst_n | xform_start | xform_busy | xform_done;

  acx_clock_gate u_pass_gate (
    .clk      (clk),
    .enable   (pass_enable),
    .scan_en  (scan_en),
    .gated_clk(pass_clk)
  );

  // outside a pass the datapath stays open from vb_valid until the result's
  // valid flag has left the result register
  assign datapath_enable = !rst_n | xform_busy | vb_valid | operand_valid | butterfly_busy;

  acx_clock_gate u_datapath_gate (
    .clk      (clk),
    .enable   (datapath_enable),
    .scan_en  (scan_en),
    .gated_clk(datapath_clk)
  );

  acx_xform_agu #(
    .CM_READ_LATENCY(CM_READ_LATENCY)
  ) u_agu (
    .clk              (pass_clk),
    .rst_n            (rst_n),
    .start            (xform_start),
    .channel          (xform_channel),
    .last_block_parity(last_block_parity),
    .busy             (xform_busy),
    .done             (xform_done),
    .pretwiddle_done  (xform_pretwiddle_done),
    .xf_rd0_en        (xf_rd0_en),
    .xf_rd0_addr      (xf_rd0_addr),
    .xf_rd0_bank      (xf_rd0_bank),
    .xf_rd1_en        (xf_rd1_en),
    .xf_rd1_addr      (xf_rd1_addr),
    .xf_rd1_bank      (xf_rd1_bank),
    .xf_wr0_en        (xf_wr0_en),
    .xf_wr0_addr      (xf_wr0_addr),
    .xf_wr0_bank      (xf_wr0_bank),
    .xf_wr1_en        (xf_wr1_en),
    .xf_wr1_addr      (xf_wr1_addr),
    .xf_wr1_bank      (xf_wr1_bank),
    .xf_cm_req        (xf_cm_req),
    .xf_cm_addr       (xf_cm_addr),
    .op_valid         (op_valid),
    .op_twiddle       (op_twiddle),
    .op_fold          (op_fold),
    .op_fold_previous (op_fold_previous),
    .op_exchange      (op_exchange),
    .op_reverse       (op_reverse),
    .result_valid     (result_valid),
    .result_ends_group(result_ends_group)
  );

  acx_xform_operand u_operand (
    .clk             (datapath_clk),
    .rst_n           (rst_n),
    .fb_rdata0       (xf_rdata0),
    .fb_rdata1       (xf_rdata1),
    .cm_rdata        (xf_cm_rdata),
    .vb_valid        (vb_valid),
    .vb_a            (vb_a),
    .vb_b            (vb_b),
    .vb_w            (vb_w),
    .vb_scale        (vb_scale),
    .op_valid        (op_valid),
    .op_twiddle      (op_twiddle),
    .op_fold         (op_fold),
    .op_fold_previous(op_fold_previous),
    .op_exchange     (op_exchange),
    .op_reverse      (op_reverse),
    .operand_valid   (operand_valid),
    .operand_vector  (operand_vector),
    .operand_twiddle (operand_twiddle),
    .operand_reverse (operand_reverse),
    .operand_scale   (operand_scale),
    .operand_a       (operand_a),
    .operand_b       (operand_b),
    .operand_w       (operand_w)
  );

  acx_bfly u_bfly (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .in_valid     (operand_valid),
    .in_vector    (operand_vector),
    .in_twiddle   (operand_twiddle),
    .in_reverse   (operand_reverse),
    .in_scale     (operand_scale),
    .in_a         (operand_a),
    .in_b         (operand_b),
    .in_w         (operand_w),
    .stage_scale  (stage_scale_q),
    .out_valid    (out_valid),
    .out_vector   (out_vector),
    .out_x        (out_x),
    .out_y        (out_y),
    .out_large    (out_large),
    .out_saturated(out_saturated),
    .busy         (butterfly_busy)
  );

  assign xf_wr0_data = out_x;
  assign xf_wr1_data = out_y;

  // stage scale and block exponent
  assign decision = large_seen_q | out_large;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      large_seen_q <= 1'b0;
      stage_scale_q <= 1'b0;
      exponent_q <= 5'd1;
    end else if (xform_start) begin
      large_seen_q <= 1'b0;
      stage_scale_q <= 1'b0;
      exponent_q <= 5'd1;
    end else if (result_ends_group) begin
      large_seen_q <= 1'b0;
      stage_scale_q <= decision;
      exponent_q <= exponent_q + {4'b0, decision};
    end else if (result_valid) begin
      large_seen_q <= decision;
    end
  end

  assign xform_exponent = exponent_q;

  // vector butterfly results
  assign vb_out_valid = out_valid & out_vector;
  assign vb_x = out_x;
  assign vb_y = out_y;
  assign vb_flags = {out_saturated, out_large};

  // flops are unknown before the first reset, so the checks start at its release
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      assert (!(op_valid && !xf_cm_rvalid))
        else $error("coefficient word missing when the operand register takes it");
      assert (!(op_valid && vb_valid))
        else $error("vector butterfly during a transform");
      assert (!(result_valid && !out_valid))
        else $error("butterfly result out of step with the address generator");
      assert (pass_enable || !(op_valid || result_valid || xf_rd0_en || xf_rd1_en || xf_wr0_en || xf_wr1_en
                               || xf_cm_req || xform_pretwiddle_done || xform_done))
        else $error("transform step in flight while its clock gate is closed");
      assert (datapath_enable || !(op_valid || vb_valid || operand_valid || butterfly_busy))
        else $error("butterfly operand or result in flight while its clock gate is closed");
    end
  end

endmodule
