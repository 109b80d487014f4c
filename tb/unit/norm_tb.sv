module norm_tb;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [127:0] in_data;
  logic         out_valid;
  logic [127:0] out_data;
  logic [3:0]   out_shift;
  int           errors;
  int           checks;

  acx_norm dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_data  (in_data),
    .out_valid(out_valid),
    .out_data (out_data),
    .out_shift(out_shift)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic int sign_bits(input logic [15:0] lane);
    int count;
    count = 0;
    for (int bit_index = 14; bit_index >= 0; bit_index--) begin
      if (lane[bit_index] != lane[15]) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  task automatic check(input logic [127:0] vector);
    int          shift;
    logic [15:0] lane;
    shift = 15;
    for (int index = 0; index < 8; index++) begin
      if (sign_bits(vector[16*index +: 16]) < shift) begin
        shift = sign_bits(vector[16*index +: 16]);
      end
    end

    @(negedge clk);
    in_valid = 1'b1;
    in_data = vector;
    @(negedge clk);
    in_valid = 1'b0;
    in_data = '0;
    checks++;
    if (!out_valid || out_shift != 4'(shift)) begin
      errors++;
      $display("error: vector %h shift %0d, expected %0d (valid %b)", vector, out_shift, shift, out_valid);
    end
    for (int index = 0; index < 8; index++) begin
      lane = vector[16*index +: 16] << shift;
      if (out_data[16*index +: 16] != lane) begin
        errors++;
        $display("error: vector %h lane %0d %h, expected %h", vector, index, out_data[16*index +: 16], lane);
      end
    end
    @(negedge clk);
    if (out_valid) begin
      errors++;
      $display("error: valid held for more than one cycle");
    end
  endtask

  initial begin
    int seed;
    logic [127:0] vector;
    errors = 0;
    checks = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // fixed cases
    check('0);
    check({8{16'hFFFF}});
    check({8{16'h8000}});
    check({8{16'h7FFF}});
    check({{7{16'h0000}}, 16'h0001});
    check({{7{16'hFFFF}}, 16'hFFFE});
    check({16'h4000, {7{16'h0000}}});
    check({16'hC000, {7{16'h0001}}});
    check({16'h0000, 16'h0003, 16'hFFFC, {5{16'h0000}}});
    for (int position = 0; position < 15; position++) begin
      check({{7{16'h0000}}, 16'(1 << position)});
      check({{3{16'h0000}}, 16'(~(1 << position)), {4{16'h0000}}});
    end

    // random vectors with a random number of sign bits
    for (int index = 0; index < 2000; index++) begin
      for (int lane = 0; lane < 8; lane++) begin
        vector[16*lane +: 16] = 16'($signed(16'($urandom())) >>> ($urandom() % 16));
      end
      check(vector);
    end

    if (errors == 0) begin
      $display("norm_tb: %0d vectors checked", checks);
      $display("BENCH PASS");
    end else begin
      $display("norm_tb: %0d errors in %0d vectors", errors, checks);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
