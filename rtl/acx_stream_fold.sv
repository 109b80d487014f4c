module acx_stream_fold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        datapath_clk,
  input  logic        start,
  input  logic [31:0] sample_p,
  input  logic [31:0] sample_q,
  input  logic [31:0] window,
  output logic        done,
  output logic        busy,
  output logic [31:0] fold_left,
  output logic [31:0] fold_right
);

  // round half up before the 16-bit shift to half scale
  localparam logic signed [32:0] ROUND = 33'sd32768;

  logic               active;
  logic [2:0]         step;
  logic               second;
  logic               current_term;
  logic [15:0]        x_p;
  logic [15:0]        x_q;

  logic               operand_valid;
  logic [2:0]         operand_step;
  logic signed [15:0] operand_x;
  logic signed [15:0] operand_w;

  logic               product_valid;
  logic [2:0]         product_step;
  logic signed [31:0] product;

  logic               sum_valid;
  logic [2:0]         sum_step;
  logic signed [32:0] sum;
  logic signed [32:0] sum_base;
  logic signed [32:0] addend;
  logic [15:0]        term;

  // step sequence: channel in bit 2, term in bit 1, operand pair in bit 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 3'd0;
    end else if (start) begin
      active <= 1'b1;
      step <= 3'd0;
    end else if (active) begin
      active <= step != 3'd7;
      step <= step + 3'd1;
    end
  end

  assign second = step[0];
  assign current_term = step[1];
  assign x_p = step[2] ? sample_p[31:16] : sample_p[15:0];
  assign x_q = step[2] ? sample_q[31:16] : sample_q[15:0];

  // operand registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= active;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (active) begin
      operand_step <= step;
      operand_x <= second ? x_q : x_p;
      operand_w <= (second ^ current_term) ? window[31:16] : window[15:0];
    end
  end

  // product register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (operand_valid) begin
      product_step <= operand_step;
      product <= operand_x * operand_w;
    end
  end

  // accumulate: +pp -qq for the next-frame term, -pq -qp for the current term
  assign sum_base = product_step[0] ? sum : ROUND;
  assign addend = (product_step[1:0] == 2'd0) ? {product[31], product} : -{product[31], product};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid & product_step[0];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (product_valid) begin
      sum_step <= product_step;
      sum <= sum_base + addend;
    end
  end

  // the sum lies in [-2^31 + 2^15, 2^31 + 2^15], so only the top can overflow
  assign term = (sum[31] & ~sum[32]) ? 16'h7FFF : sum[31:16];

  always_ff @(posedge datapath_clk) begin
    if (sum_valid) begin
      case (sum_step[2:1])
        2'd0: fold_left[31:16] <= term;
        2'd1: fold_left[15:0] <= term;
        2'd2: fold_right[31:16] <= term;
        default: fold_right[15:0] <= term;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= sum_valid & (sum_step == 3'd7);
    end
  end

  assign busy = active | operand_valid | product_valid | sum_valid;

endmodule
