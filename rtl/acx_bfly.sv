module acx_bfly (
  input  logic        clk,
  input  logic        rst_n,

  // operand register
  input  logic        in_valid,
  input  logic        in_vector,
  input  logic        in_twiddle,
  input  logic        in_reverse,
  input  logic        in_scale,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_w,

  // scale of the running fft stage
  input  logic        stage_scale,

  // result registers
  output logic        out_valid,
  output logic        out_vector,
  output logic [31:0] out_x,
  output logic [31:0] out_y,
  output logic        out_large,
  output logic        out_saturated,

  // results in flight
  output logic        busy
);

  localparam logic signed [18:0] LARGE_THRESHOLD = 19'sd11264;

  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;

  logic               product_valid_q;
  logic               product_vector_q;
  logic               product_twiddle_q;
  logic               product_reverse_q;
  logic               product_scale_q;
  logic [31:0]        product_a_q;
  logic signed [31:0] p1_q;
  logic signed [31:0] p2_q;
  logic signed [31:0] p3_q;
  logic signed [31:0] p4_q;

  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic               round_valid_q;
  logic               round_vector_q;
  logic               round_twiddle_q;
  logic               round_scale_q;
  logic [31:0]        round_a_q;
  logic signed [17:0] t_re_q;
  logic signed [17:0] t_im_q;

  logic               scale;
  logic [15:0]        x_re;
  logic [15:0]        x_im;
  logic [15:0]        y_re;
  logic [15:0]        y_im;
  logic [3:0]         above;
  logic [3:0]         saturated;

  function automatic logic [17:0] finish(logic signed [18:0] value, logic scale_down);
    logic signed [18:0] shifted;
    logic               high;
    logic               low;
    logic [15:0]        limited;
    shifted = value >>> scale_down;
    high = shifted > 19'sd32767;
    low = shifted < -19'sd32768;
    if (high) begin
      limited = 16'h7FFF;
    end else if (low) begin
      limited = 16'h8000;
    end else begin
      limited = shifted[15:0];
    end
    return {high | low, shifted >= LARGE_THRESHOLD || shifted <= -LARGE_THRESHOLD, limited};
  endfunction

  // multiply
  assign b_re = in_b[15:0];
  assign b_im = in_b[31:16];
  assign w_re = in_w[15:0];
  assign w_im = in_w[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      round_valid_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid_q <= in_valid;
      round_valid_q <= product_valid_q;
      out_valid <= round_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      product_vector_q <= in_vector;
      product_twiddle_q <= in_twiddle;
      product_reverse_q <= in_reverse;
      product_scale_q <= in_scale;
      product_a_q <= in_a;
      p1_q <= b_re * w_re;
      p2_q <= b_im * w_im;
      p3_q <= b_re * w_im;
      p4_q <= b_im * w_re;
    end
  end

  assign busy = product_valid_q | round_valid_q | out_valid;

  // sum of products, rounded to q15
  always_comb begin
    if (product_twiddle_q) begin
      sum_re = 33'(p1_q) + 33'(p2_q);
      sum_im = product_reverse_q ? 33'(p4_q) - 33'(p3_q) : 33'(p3_q) - 33'(p4_q);
    end else begin
      sum_re = 33'(p1_q) - 33'(p2_q);
      sum_im = 33'(p3_q) + 33'(p4_q);
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid_q) begin
      round_vector_q <= product_vector_q;
      round_twiddle_q <= product_twiddle_q;
      round_scale_q <= product_scale_q;
      round_a_q <= product_a_q;
      t_re_q <= 18'((sum_re + 33'sd16384) >>> 15);
      t_im_q <= 18'((sum_im + 33'sd16384) >>> 15);
    end
  end

  // add, scale, saturate and detect
  assign scale = (round_vector_q | round_twiddle_q) ? round_scale_q : stage_scale;

  always_comb begin
    logic signed [18:0] a_re;
    logic signed [18:0] a_im;
    logic signed [18:0] t_re;
    logic signed [18:0] t_im;
    logic signed [18:0] carry;
    a_re = 19'(signed'(round_a_q[15:0]));
    a_im = 19'(signed'(round_a_q[31:16]));
    t_re = 19'(t_re_q);
    t_im = 19'(t_im_q);
    carry = {18'b0, scale};
    {saturated[0], above[0], x_re} = finish(a_re + t_re + carry, scale);
    {saturated[1], above[1], x_im} = finish(a_im + t_im + carry, scale);
    {saturated[2], above[2], y_re} = finish(a_re - t_re + carry, scale);
    {saturated[3], above[3], y_im} = finish(a_im - t_im + carry, scale);
  end

  always_ff @(posedge clk) begin
    if (round_valid_q) begin
      out_vector <= round_vector_q;
      out_x <= {x_im, x_re};
      out_y <= {y_im, y_re};
      out_large <= round_twiddle_q ? |above[1:0] : |above;
      out_saturated <= round_twiddle_q ? |saturated[1:0] : |saturated;
    end
  end

endmodule
