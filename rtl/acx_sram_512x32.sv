module acx_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,
  output logic [31:0] rdata
);

  logic [31:0] dout;
  logic        macro_men;
  logic        macro_bist_men;
  logic        read;

  assign read = bist_en ? bist_ren : ren;

  acx_sram_guard #(
    .WIDTH(32)
  ) u_guard (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .men           (men),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .read          (read),
    .dout          (dout),
    .macro_men     (macro_men),
    .macro_bist_men(macro_bist_men),
    .rdata         (rdata)
  );

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (macro_men),
    .A_WEN      (wen),
    .A_REN      (ren),
    .A_ADDR     (addr),
    .A_DIN      (din),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       (bm),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (macro_bist_men),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_din),
    .A_BIST_BM  (bist_bm)
  );

endmodule
