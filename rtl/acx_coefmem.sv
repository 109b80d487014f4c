module acx_coefmem #(
  parameter int READ_LATENCY = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // transform
  input  logic        xform_busy,
  input  logic        xf_cm_req,
  input  logic [7:0]  xf_cm_addr,
  output logic        xf_cm_rvalid,
  output logic [31:0] xf_cm_rdata,

  // stream input
  input  logic        cm_in_req,
  input  logic [7:0]  cm_in_addr,
  output logic        cm_in_gnt,
  output logic        cm_in_rvalid,
  output logic [31:0] cm_in_rdata,

  // sequencer
  input  logic        cm_seq_req,
  input  logic        cm_seq_we,
  input  logic [7:0]  cm_seq_addr,
  input  logic [31:0] cm_seq_wdata,
  output logic        cm_seq_gnt,
  output logic        cm_seq_rvalid,
  output logic [31:0] cm_seq_rdata,

  // bist
  input  logic        mem_hold,
  output logic        mem_idle,
  input  logic        bist_mode,
  input  logic        bist_macro_men,
  input  logic        bist_bus_wen,
  input  logic        bist_bus_ren,
  input  logic [7:0]  bist_bus_addr,
  input  logic [31:0] bist_bus_din,
  input  logic [31:0] bist_bus_bm,
  output logic [31:0] rdata_cm
);

  // address register, macro access, read register
  localparam int EXTRA_STAGES = READ_LATENCY - 3;

  logic        blocked;
  logic        write_granted;
  logic [2:0]  read_granted;
  logic        access_granted;
  logic        input_clk;
  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;
  logic [7:0]  macro_addr;
  logic [31:0] macro_din;
  logic [2:0]  read_issued;
  logic [2:0]  read_accessed;
  logic [2:0]  read_returned;
  logic [2:0]  read_done;
  logic [31:0] macro_rdata;
  logic [31:0] port_rdata;

  // arbitration, transform first
  assign blocked = xf_cm_req | xform_busy | mem_hold;
  assign cm_in_gnt = cm_in_req & ~blocked;
  assign cm_seq_gnt = cm_seq_req & ~cm_in_req & ~blocked;

  assign write_granted = cm_seq_gnt & cm_seq_we;
  assign read_granted = {cm_seq_gnt & ~cm_seq_we, cm_in_gnt, xf_cm_req};
  assign access_granted = |read_granted | write_granted;

  // macro inputs straight from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men <= 1'b0;
      macro_wen <= 1'b0;
      macro_ren <= 1'b0;
      read_issued <= 3'b000;
      read_accessed <= 3'b000;
      read_returned <= 3'b000;
    end else begin
      macro_men <= access_granted;
      macro_wen <= write_granted;
      macro_ren <= |read_granted;
      read_issued <= read_granted;
      read_accessed <= read_issued;
      read_returned <= read_accessed;
    end
  end

  // address and write data load only on a grant, because the macro ignores
  // both while its enable is low
  acx_clock_gate u_input_gate (
    .clk      (clk),
    .enable   (access_granted),
    .scan_en  (scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (xf_cm_req) begin
      macro_addr <= xf_cm_addr;
    end else if (cm_in_req) begin
      macro_addr <= cm_in_addr;
    end else begin
      macro_addr <= cm_seq_addr;
    end
  end

  always_ff @(posedge input_clk) begin
    if (write_granted) begin
      macro_din <= cm_seq_wdata;
    end
  end

  acx_sram_256x32 u_sram (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .men      (macro_men),
    .wen      (macro_wen),
    .ren      (macro_ren),
    .addr     (macro_addr),
    .din      (macro_din),
    .bm       (32'hFFFF_FFFF),
    .bist_en  (bist_mode),
    .bist_men (bist_macro_men),
    .bist_wen (bist_bus_wen),
    .bist_ren (bist_bus_ren),
    .bist_addr(bist_bus_addr),
    .bist_din (bist_bus_din),
    .bist_bm  (bist_bus_bm),
    .rdata    (macro_rdata)
  );

  assign rdata_cm = macro_rdata;

  // optional delay to match a requester's pipeline
  if (EXTRA_STAGES > 0) begin : g_delay
    logic [2:0]  valid_pipe [EXTRA_STAGES];
    logic [31:0] data_pipe [EXTRA_STAGES];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < EXTRA_STAGES; i++) begin
          valid_pipe[i] <= 3'b000;
        end
      end else begin
        valid_pipe[0] <= read_returned;
        for (int i = 1; i < EXTRA_STAGES; i++) begin
          valid_pipe[i] <= valid_pipe[i-1];
        end
      end
    end

    logic [EXTRA_STAGES-1:0] stage_load;
    logic [31:0]             stage_in [EXTRA_STAGES];

    always_comb begin
      stage_load[0] = |read_returned;
      stage_in[0] = macro_rdata;
      for (int i = 1; i < EXTRA_STAGES; i++) begin
        stage_load[i] = |valid_pipe[i-1];
        stage_in[i] = data_pipe[i-1];
      end
    end

    // one gate per stage
    for (genvar stage = 0; stage < EXTRA_STAGES; stage++) begin : g_stage
      logic stage_clk;

      acx_clock_gate u_gate (
        .clk      (clk),
        .enable   (stage_load[stage]),
        .scan_en  (scan_en),
        .gated_clk(stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        data_pipe[stage] <= stage_in[stage];
      end
    end

    assign read_done = valid_pipe[EXTRA_STAGES-1];
    assign port_rdata = data_pipe[EXTRA_STAGES-1];
  end else begin : g_direct
    assign read_done = read_returned;
    assign port_rdata = macro_rdata;
  end

  assign xf_cm_rvalid = read_done[0];
  assign cm_in_rvalid = read_done[1];
  assign cm_seq_rvalid = read_done[2];
  assign xf_cm_rdata = port_rdata;
  assign cm_in_rdata = port_rdata;
  assign cm_seq_rdata = port_rdata;

  assign mem_idle = ~macro_men & ~|read_accessed;

endmodule
