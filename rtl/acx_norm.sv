module acx_norm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [3:0]   out_shift
);

  logic [14:0]  redundant;
  logic [3:0]   shift;
  logic         valid_q;
  logic         step_clk;
  logic [127:0] data_q;
  logic [3:0]   shift_q;

  // the least leading-sign count over the lanes is the leading-zero count of the or of
  // every lane's bits xored with its sign, so no minimum tree is needed
  always_comb begin
    redundant = '0;
    for (int lane = 0; lane < 8; lane++) begin
      redundant = redundant | (in_data[16*lane +: 15] ^ {15{in_data[16*lane+15]}});
    end
  end

  always_comb begin
    shift = 4'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (redundant[bit_index]) begin
        shift = 4'(14 - bit_index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  acx_clock_gate u_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    data_q <= in_data;
    shift_q <= shift;
  end

  // shifters
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      out_data[16*lane +: 16] = data_q[16*lane +: 16] << shift_q;
    end
  end

  assign out_valid = valid_q;
  assign out_shift = shift_q;

endmodule
