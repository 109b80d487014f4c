module acx_vq
  import acx_pkg::*;
#(
  localparam int READ_LATENCY = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // search request and result
  input  logic                       vq_start,
  output logic                       vq_start_ready,
  input  logic [63:0]                vq_target,
  output logic                       vq_result_valid,
  input  logic                       vq_result_ready,
  output logic [9:0]                 vq_result_index,
  output logic [19:0]                vq_result_distance,
  output logic                       vq_busy,
  input  logic                       abort_enable,

  // host codebook port
  input  logic                       cb_seq_req,
  output logic                       cb_seq_gnt,
  input  logic                       cb_seq_we,
  input  logic [9:0]                 cb_seq_addr,
  input  logic                       cb_seq_half,
  input  logic [31:0]                cb_seq_wdata,
  output logic                       cb_seq_rvalid,
  output logic [31:0]                cb_seq_rdata,

  // bist
  input  logic                       mem_hold,
  output logic                       mem_idle,
  input  logic                       bist_mode,
  input  logic [VQ_LANES-1:0]        bist_macro_men,
  input  logic                       bist_bus_wen,
  input  logic                       bist_bus_ren,
  input  logic [8:0]                 bist_bus_addr,
  input  logic [63:0]                bist_bus_din,
  input  logic [63:0]                bist_bus_bm,
  output logic [VQ_LANES-1:0][63:0]  rdata_cb
);

  localparam int BANK_BITS = $clog2(VQ_LANES);

  logic                              start_accept;
  logic                              start_parity;
  logic                              result_parity;
  logic [1:0]                        active;
  logic [1:0]                        search_load;
  logic [1:0][63:0]                  target;
  logic [1:0][10:0]                  retired;
  logic [1:0][2:0]                   retiring;
  logic [1:0]                        complete;
  logic                              result_load;
  logic [1:0][29:0]                  best_key;

  logic [VQ_LANES-1:0]               lane_fetch;
  logic [VQ_LANES-1:0]               lane_fetch_ready;
  logic [VQ_LANES-1:0]               lane_retire;
  logic [VQ_LANES-1:0]               lane_candidate;
  logic [VQ_LANES-1:0]               lane_parity;
  logic [VQ_LANES-1:0][29:0]         lane_key;

  logic [VQ_LANES-1:0]               bank_men;
  logic [VQ_LANES-1:0]               bank_wen;
  logic [VQ_LANES-1:0]               bank_ren;
  logic [VQ_LANES-1:0][CB_ROW_BITS-1:0] bank_addr;

  logic                              host_grant;
  logic [READ_LATENCY-1:0]           host_stage;
  logic                              host_busy;
  logic                              host_we;
  logic [9:0]                        host_codeword;
  logic                              host_half;
  logic [31:0]                       host_wdata;
  logic [BANK_BITS-1:0]              host_bank;
  logic [CB_ROW_BITS-1:0]            host_row;
  logic [63:0]                       host_rdata;
  logic [63:0]                       bank_din;
  logic [63:0]                       bank_bm;

  logic                              shared_enable;
  logic                              shared_clk;

  // search admission
  assign vq_start_ready = !active[start_parity] && !mem_hold && !host_busy;
  assign start_accept = vq_start && vq_start_ready;
  assign search_load[0] = start_accept && !start_parity;
  assign search_load[1] = start_accept && start_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_parity <= 1'b0;
    end else if (start_accept) begin
      start_parity <= !start_parity;
    end
  end

  // targets, one gate per parity
  for (genvar p = 0; p < 2; p++) begin : g_target
    logic target_clk;

    acx_clock_gate u_gate (
      .clk      (clk),
      .enable   (search_load[p]),
      .scan_en  (scan_en),
      .gated_clk(target_clk)
    );

    always_ff @(posedge target_clk) begin
      target[p] <= vq_target;
    end
  end

  // shared search clock
  // it also opens on the accepting edge, where active is still low but the start
  // best, the count and the issued flags load, and for a host access, which
  // loads the address generator with no search active. It is open during reset
  // as well, because a two-state simulator sees no falling edge on a reset that is
  // low from time 0 and resets these flops only on a clock edge.
  assign shared_enable = !rst_n || start_accept || (|active) || host_grant || host_busy;

  acx_clock_gate u_gate (
    .clk      (clk),
    .enable   (shared_enable),
    .scan_en  (scan_en),
    .gated_clk(shared_clk)
  );

  // codewords retired per search
  always_comb begin
    retiring = '0;
    for (int l = 0; l < VQ_LANES; l++) begin
      if (lane_retire[l]) begin
        retiring[lane_parity[l]] = retiring[lane_parity[l]] + 3'd1;
      end
    end
  end

  always_ff @(posedge shared_clk or negedge rst_n) begin
    if (!rst_n) begin
      retired <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (search_load[p]) begin
          retired[p] <= '0;
        end else begin
          retired[p] <= retired[p] + 11'(retiring[p]);
        end
      end
    end
  end

  // the best and the count move on the same edge, so a full count means a final best
  assign complete[0] = active[0] && retired[0] == 11'd1024;
  assign complete[1] = active[1] && retired[1] == 11'd1024;
  assign result_load = complete[result_parity] && (!vq_result_valid || vq_result_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (search_load[p]) begin
          active[p] <= 1'b1;
        end else if (result_load && result_parity == p[0]) begin
          active[p] <= 1'b0;
        end
      end
    end
  end

  // result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_parity <= 1'b0;
      vq_result_valid <= 1'b0;
    end else if (result_load) begin
      result_parity <= !result_parity;
      vq_result_valid <= 1'b1;
    end else if (vq_result_ready) begin
      vq_result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      vq_result_distance <= best_key[result_parity][29:10];
      vq_result_index <= best_key[result_parity][9:0];
    end
  end

  assign vq_busy = |active;
  assign mem_idle = !(|active) && !host_busy;

  // host access, one at a time while no search is active
  assign host_grant = cb_seq_req && !(|active) && !host_busy && !mem_hold && !vq_start;
  assign cb_seq_gnt = host_grant;
  assign host_busy = |host_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_stage <= '0;
    end else begin
      host_stage <= {host_stage[READ_LATENCY-2:0], host_grant};
    end
  end

  always_ff @(posedge shared_clk) begin
    if (host_grant) begin
      host_we <= cb_seq_we;
      host_codeword <= cb_seq_addr;
      host_half <= cb_seq_half;
      host_wdata <= cb_seq_wdata;
    end
  end

  assign host_bank = BANK_BITS'(host_codeword % 10'(VQ_LANES));
  assign host_row = CB_ROW_BITS'(host_codeword / 10'(VQ_LANES));
  assign host_rdata = rdata_cb[host_bank];
  assign bank_din = {host_wdata, host_wdata};
  assign bank_bm = host_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_seq_rvalid <= 1'b0;
    end else begin
      cb_seq_rvalid <= host_stage[READ_LATENCY-2] && !host_we;
    end
  end

  always_ff @(posedge shared_clk) begin
    if (host_stage[READ_LATENCY-2] && !host_we) begin
      cb_seq_rdata <= host_half ? host_rdata[63:32] : host_rdata[31:0];
    end
  end

  // codebook address generator
  acx_vq_agu u_agu (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (shared_enable),
    .search_active   (active),
    .search_load     (search_load),
    .lane_fetch_ready(lane_fetch_ready),
    .lane_fetch      (lane_fetch),
    .host_access     (host_stage[0]),
    .host_write      (host_we),
    .host_bank       (host_bank),
    .host_row        (host_row),
    .bank_men        (bank_men),
    .bank_wen        (bank_wen),
    .bank_ren        (bank_ren),
    .bank_addr       (bank_addr)
  );

  // banks and lanes
  for (genvar l = 0; l < VQ_LANES; l++) begin : g_lane
    if (CB_ROWS == 256) begin : g_bank
      acx_sram_256x64 u_bank (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .men      (bank_men[l]),
        .wen      (bank_wen[l]),
        .ren      (bank_ren[l]),
        .addr     (bank_addr[l]),
        .din      (bank_din),
        .bm       (bank_bm),
        .bist_en  (bist_mode),
        .bist_men (bist_macro_men[l]),
        .bist_wen (bist_bus_wen),
        .bist_ren (bist_bus_ren),
        .bist_addr(bist_bus_addr[7:0]),
        .bist_din (bist_bus_din),
        .bist_bm  (bist_bus_bm),
        .rdata    (rdata_cb[l])
      );
    end else begin : g_bank
      acx_sram_512x64 u_bank (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .men      (bank_men[l]),
        .wen      (bank_wen[l]),
        .ren      (bank_ren[l]),
        .addr     (bank_addr[l]),
        .din      (bank_din),
        .bm       (bank_bm),
        .bist_en  (bist_mode),
        .bist_men (bist_macro_men[l]),
        .bist_wen (bist_bus_wen),
        .bist_ren (bist_bus_ren),
        .bist_addr(bist_bus_addr),
        .bist_din (bist_bus_din),
        .bist_bm  (bist_bus_bm),
        .rdata    (rdata_cb[l])
      );
    end

    acx_vq_lane #(
      .LANE(l)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .abort_enable    (abort_enable),
      .target          (target),
      .best_key        (best_key),
      .fetch           (lane_fetch[l]),
      .fetch_ready     (lane_fetch_ready[l]),
      .rdata           (rdata_cb[l]),
      .result_retire   (lane_retire[l]),
      .result_candidate(lane_candidate[l]),
      .result_parity   (lane_parity[l]),
      .result_key      (lane_key[l])
    );
  end

  // running best
  acx_vq_best u_best (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (shared_enable),
    .load     (search_load),
    .candidate(lane_candidate),
    .parity   (lane_parity),
    .key      (lane_key),
    .best_key (best_key)
  );

  // flops are unknown before the first reset, so the checks start at its release
  logic reset_seen;

  // shared registers have nothing to load while their clock is stopped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && !shared_enable) begin
      assert (!(|search_load) && !host_grant && !(|host_stage) && !(|lane_fetch) && !(|lane_retire)
              && !(|bank_men) && !(|bank_wen) && !(|bank_ren))
        else $error("search shared registers load with their clock stopped");
    end
  end

endmodule
