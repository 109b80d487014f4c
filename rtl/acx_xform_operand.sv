module acx_xform_operand (
  input  logic        clk,
  input  logic        rst_n,

  // sources
  input  logic [31:0] fb_rdata0,
  input  logic [31:0] fb_rdata1,
  input  logic [31:0] cm_rdata,
  input  logic        vb_valid,
  input  logic [31:0] vb_a,
  input  logic [31:0] vb_b,
  input  logic [31:0] vb_w,
  input  logic        vb_scale,

  // transform step, registered
  input  logic        op_valid,
  input  logic        op_twiddle,
  input  logic        op_fold,
  input  logic        op_fold_previous,
  input  logic        op_exchange,
  input  logic        op_reverse,

  // operand register
  output logic        operand_valid,
  output logic        operand_vector,
  output logic        operand_twiddle,
  output logic        operand_reverse,
  output logic        operand_scale,
  output logic [31:0] operand_a,
  output logic [31:0] operand_b,
  output logic [31:0] operand_w
);

  logic [31:0] transform_b;
  logic [31:0] twiddle;

  // fold words: real part from one block, imaginary part from the other
  always_comb begin
    if (op_fold) begin
      transform_b = op_fold_previous ? {fb_rdata0[15:0], fb_rdata1[31:16]} : {fb_rdata1[31:16], fb_rdata0[15:0]};
    end else begin
      transform_b = op_twiddle ? fb_rdata0 : fb_rdata1;
    end
  end

  assign twiddle = op_exchange ? {cm_rdata[15:0], cm_rdata[31:16]} : cm_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= op_valid | vb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      operand_vector <= 1'b0;
      operand_twiddle <= op_twiddle;
      operand_reverse <= op_reverse;
      operand_scale <= 1'b0;
      operand_a <= op_twiddle ? 32'b0 : fb_rdata0;
      operand_b <= transform_b;
      operand_w <= twiddle;
    end else if (vb_valid) begin
      operand_vector <= 1'b1;
      operand_twiddle <= 1'b0;
      operand_reverse <= 1'b0;
      operand_scale <= vb_scale;
      operand_a <= vb_a;
      operand_b <= vb_b;
      operand_w <= vb_w;
    end
  end

endmodule
