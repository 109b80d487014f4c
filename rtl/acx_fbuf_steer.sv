module acx_fbuf_steer #(
  parameter int BANK = 0,
  parameter int SOURCES = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [SOURCES-1:0]       source_en,
  input  logic [SOURCES-1:0]       source_we,
  input  logic [SOURCES-1:0][1:0]  source_bank,
  input  logic [SOURCES-1:0][8:0]  source_row,
  input  logic [SOURCES-1:0][31:0] source_data,
  output logic                     men,
  output logic                     wen,
  output logic                     ren,
  output logic [8:0]               addr,
  output logic [31:0]              din
);

  logic [SOURCES-1:0] hit;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      hit[i] = source_en[i] && source_bank[i] == 2'(BANK);
    end
  end

  // and-or select, at most one hit
  always_comb begin
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
    addr = '0;
    din = '0;
    for (int i = 0; i < SOURCES; i++) begin
      men = men | hit[i];
      wen = wen | (hit[i] & source_we[i]);
      ren = ren | (hit[i] & ~source_we[i]);
      addr = addr | ({9{hit[i]}} & source_row[i]);
      din = din | ({32{hit[i]}} & source_data[i]);
    end
  end

  // flops are unknown before the first reset, so the checks start at its release
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      assert ($onehot0(hit))
        else $error("two frame-buffer accesses to bank %0d in one cycle", BANK);
    end
  end

endmodule
