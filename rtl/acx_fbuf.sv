module acx_fbuf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // transform port, from address and result registers in acx_xform
  input  logic             xf_rd0_en,
  input  logic [10:0]      xf_rd0_addr,
  input  logic [1:0]       xf_rd0_bank,
  input  logic             xf_rd1_en,
  input  logic [10:0]      xf_rd1_addr,
  input  logic [1:0]       xf_rd1_bank,
  input  logic             xf_wr0_en,
  input  logic [10:0]      xf_wr0_addr,
  input  logic [1:0]       xf_wr0_bank,
  input  logic [31:0]      xf_wr0_data,
  input  logic             xf_wr1_en,
  input  logic [10:0]      xf_wr1_addr,
  input  logic [1:0]       xf_wr1_bank,
  input  logic [31:0]      xf_wr1_data,
  output logic [31:0]      xf_rdata0,
  output logic [31:0]      xf_rdata1,

  // stream input port
  input  logic             fb_in_req,
  input  logic             fb_in_we,
  input  logic [10:0]      fb_in_addr,
  input  logic [31:0]      fb_in_wdata,
  output logic             fb_in_gnt,
  output logic             fb_in_rvalid,
  output logic [31:0]      fb_in_rdata,

  // sequencer port
  input  logic             fb_seq_req,
  input  logic             fb_seq_we,
  input  logic [10:0]      fb_seq_addr,
  input  logic [31:0]      fb_seq_wdata,
  output logic             fb_seq_gnt,
  output logic             fb_seq_rvalid,
  output logic [31:0]      fb_seq_rdata,

  // transform and bist hold
  input  logic             xform_busy,
  input  logic             mem_hold,
  output logic             mem_idle_fb,

  // bist
  input  logic             bist_mode,
  input  logic [3:0]       bist_macro_men,
  input  logic             bist_bus_wen,
  input  logic             bist_bus_ren,
  input  logic [8:0]       bist_bus_addr,
  input  logic [31:0]      bist_bus_din,
  input  logic [31:0]      bist_bus_bm,
  output logic [3:0][31:0] rdata_fb
);

  // grant edge to rvalid
  localparam int READ_LATENCY = 3;

  localparam int SOURCES = 5;

  logic             open;
  logic             take;
  logic             take_we;
  logic [10:0]      take_addr;
  logic [31:0]      take_wdata;

  logic             request_clk;
  logic             gen_valid_q;
  logic             gen_we_q;
  logic             gen_from_in_q;
  logic [8:0]       gen_row_q;
  logic [1:0]       gen_bank_q;
  logic [31:0]      gen_wdata_q;

  logic [SOURCES-1:0]       source_en;
  logic [SOURCES-1:0]       source_we;
  logic [SOURCES-1:0][1:0]  source_bank;
  logic [SOURCES-1:0][8:0]  source_row;
  logic [SOURCES-1:0][31:0] source_data;

  logic [3:0]       bank_men;
  logic [3:0]       bank_wen;
  logic [3:0]       bank_ren;
  logic [3:0][8:0]  bank_addr;
  logic [3:0][31:0] bank_din;
  logic [3:0][31:0] bank_rdata;

  logic             gen_read;
  logic             read0_en;
  logic [1:0]       read0_bank;
  logic             read0_valid_q1;
  logic             read0_valid_q2;
  logic [1:0]       read0_bank_q1;
  logic [1:0]       read0_bank_q2;
  logic             read1_valid_q1;
  logic             read1_valid_q2;
  logic [1:0]       read1_bank_q1;
  logic [1:0]       read1_bank_q2;
  logic [READ_LATENCY-1:1] in_read_q;
  logic [READ_LATENCY-1:1] seq_read_q;
  logic             read0_clk;
  logic             read1_clk;
  logic [31:0]      rdata0_q;
  logic [31:0]      rdata1_q;
  logic             in_rvalid_q;
  logic             seq_rvalid_q;

  // request ports, stream input first
  assign open = ~xform_busy & ~mem_hold;
  assign fb_in_gnt = fb_in_req & open;
  assign fb_seq_gnt = fb_seq_req & ~fb_in_req & open;
  assign take = fb_in_gnt | fb_seq_gnt;
  assign take_we = fb_in_req ? fb_in_we : fb_seq_we;
  assign take_addr = fb_in_req ? fb_in_addr : fb_seq_addr;
  assign take_wdata = fb_in_req ? fb_in_wdata : fb_seq_wdata;

  // request address register, bank bits computed on the way in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_valid_q <= 1'b0;
    end else begin
      gen_valid_q <= take;
    end
  end

  acx_clock_gate u_request_gate (
    .clk      (clk),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    gen_we_q <= take_we;
    gen_from_in_q <= fb_in_req;
    gen_row_q <= take_addr[10:2];
    gen_bank_q <= {^take_addr, take_addr[0]};
    gen_wdata_q <= take_wdata;
  end

  // bank steering into the macro pins
  assign source_en = {gen_valid_q, xf_wr1_en, xf_wr0_en, xf_rd1_en, xf_rd0_en};
  assign source_we = {gen_we_q, 1'b1, 1'b1, 1'b0, 1'b0};
  assign source_bank = {gen_bank_q, xf_wr1_bank, xf_wr0_bank, xf_rd1_bank, xf_rd0_bank};
  assign source_row = {gen_row_q, xf_wr1_addr[10:2], xf_wr0_addr[10:2], xf_rd1_addr[10:2], xf_rd0_addr[10:2]};
  assign source_data = {gen_wdata_q, xf_wr1_data, xf_wr0_data, 32'b0, 32'b0};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    acx_fbuf_steer #(
      .BANK   (b),
      .SOURCES(SOURCES)
    ) u_steer (
      .clk        (clk),
      .rst_n      (rst_n),
      .source_en  (source_en),
      .source_we  (source_we),
      .source_bank(source_bank),
      .source_row (source_row),
      .source_data(source_data),
      .men        (bank_men[b]),
      .wen        (bank_wen[b]),
      .ren        (bank_ren[b]),
      .addr       (bank_addr[b]),
      .din        (bank_din[b])
    );

    acx_sram_512x32 u_sram (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .men      (bank_men[b]),
      .wen      (bank_wen[b]),
      .ren      (bank_ren[b]),
      .addr     (bank_addr[b]),
      .din      (bank_din[b]),
      .bm       ({32{1'b1}}),
      .bist_en  (bist_mode),
      .bist_men (bist_macro_men[b]),
      .bist_wen (bist_bus_wen),
      .bist_ren (bist_bus_ren),
      .bist_addr(bist_bus_addr),
      .bist_din (bist_bus_din),
      .bist_bm  (bist_bus_bm),
      .rdata    (bank_rdata[b])
    );
  end

  assign rdata_fb = bank_rdata;

  // request reads share read path 0 with the transform
  assign gen_read = gen_valid_q & ~gen_we_q;
  assign read0_en = xf_rd0_en | gen_read;
  assign read0_bank = xf_rd0_en ? xf_rd0_bank : gen_bank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_valid_q1 <= 1'b0;
      read0_valid_q2 <= 1'b0;
      read1_valid_q1 <= 1'b0;
      read1_valid_q2 <= 1'b0;
      in_read_q <= '0;
      seq_read_q <= '0;
      in_rvalid_q <= 1'b0;
      seq_rvalid_q <= 1'b0;
    end else begin
      read0_valid_q1 <= read0_en;
      read0_valid_q2 <= read0_valid_q1;
      read1_valid_q1 <= xf_rd1_en;
      read1_valid_q2 <= read1_valid_q1;
      in_read_q <= {in_read_q[READ_LATENCY-2:1], gen_read & gen_from_in_q};
      seq_read_q <= {seq_read_q[READ_LATENCY-2:1], gen_read & ~gen_from_in_q};
      in_rvalid_q <= in_read_q[READ_LATENCY-1];
      seq_rvalid_q <= seq_read_q[READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    read0_bank_q1 <= read0_bank;
    read0_bank_q2 <= read0_bank_q1;
    read1_bank_q1 <= xf_rd1_bank;
    read1_bank_q2 <= read1_bank_q1;
  end

  // bank to operand steering by the delayed bank bits
  acx_clock_gate u_read0_gate (
    .clk      (clk),
    .enable   (read0_valid_q2),
    .scan_en  (scan_en),
    .gated_clk(read0_clk)
  );

  acx_clock_gate u_read1_gate (
    .clk      (clk),
    .enable   (read1_valid_q2),
    .scan_en  (scan_en),
    .gated_clk(read1_clk)
  );

  always_ff @(posedge read0_clk) begin
    rdata0_q <= bank_rdata[read0_bank_q2];
  end

  always_ff @(posedge read1_clk) begin
    rdata1_q <= bank_rdata[read1_bank_q2];
  end

  assign xf_rdata0 = rdata0_q;
  assign xf_rdata1 = rdata1_q;
  assign fb_in_rdata = rdata0_q;
  assign fb_seq_rdata = rdata0_q;
  assign fb_in_rvalid = in_rvalid_q;
  assign fb_seq_rvalid = seq_rvalid_q;

  assign mem_idle_fb = ~xform_busy & ~gen_valid_q & ~(|source_en) & ~read0_valid_q1 & ~read0_valid_q2
                     & ~read1_valid_q1 & ~read1_valid_q2 & ~in_rvalid_q & ~seq_rvalid_q;

  // flops are unknown before the first reset, so the checks start at its release
  logic reset_seen;

  // transform bank bits must match the address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      assert (!xf_rd0_en || xf_rd0_bank == {^xf_rd0_addr, xf_rd0_addr[0]})
        else $error("transform read 0 bank bits do not match its address");
      assert (!xf_rd1_en || xf_rd1_bank == {^xf_rd1_addr, xf_rd1_addr[0]})
        else $error("transform read 1 bank bits do not match its address");
      assert (!xf_wr0_en || xf_wr0_bank == {^xf_wr0_addr, xf_wr0_addr[0]})
        else $error("transform write 0 bank bits do not match its address");
      assert (!xf_wr1_en || xf_wr1_bank == {^xf_wr1_addr, xf_wr1_addr[0]})
        else $error("transform write 1 bank bits do not match its address");
      assert (!(gen_valid_q && (xf_rd0_en || xf_rd1_en || xf_wr0_en || xf_wr1_en)))
        else $error("request access during a transform access");
    end
  end

endmodule
