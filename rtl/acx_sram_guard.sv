module acx_sram_guard #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             men,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             read,
  input  logic [WIDTH-1:0] dout,
  output logic             macro_men,
  output logic             macro_bist_men,
  output logic [WIDTH-1:0] rdata
);

  logic             read_q;
  logic             read_clk;
  logic             bist_en_q;
  logic             bist_en_qq;
  logic             access_q;

  // no macro access while scan shifts
  assign macro_men = men & ~scan_en;
  assign macro_bist_men = bist_men & ~scan_en;

  // read register beside the macro
  always_ff @(posedge clk) begin
    read_q <= read & (macro_men | macro_bist_men);
  end

  // the gate enable is the load condition, so no enable multiplexer sits
  // between the macro output and the register
  acx_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_q),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

  // the datasheet allows no access one cycle before and after an A_BIST_EN change
  always_ff @(posedge clk) begin
    bist_en_q <= bist_en;
    bist_en_qq <= bist_en_q;
    access_q <= macro_men | macro_bist_men;
  end

  // flops are unknown before the first reset, so the checks start at its release
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && bist_en !== bist_en_q && bist_en_q !== 1'bx) begin
      assert (!(macro_men | macro_bist_men) && !access_q)
        else $error("macro access next to an A_BIST_EN change");
    end
    if (reset_seen && rst_n && bist_en_q !== bist_en_qq && bist_en_qq !== 1'bx) begin
      assert (!(macro_men | macro_bist_men))
        else $error("macro access one cycle after an A_BIST_EN change");
    end
  end

endmodule
