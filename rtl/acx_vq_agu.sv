module acx_vq_agu
  import acx_pkg::*;
#(
  localparam int BANK_BITS = $clog2(VQ_LANES)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 enable,

  // search issue
  input  logic [1:0]                           search_active,
  input  logic [1:0]                           search_load,
  input  logic [VQ_LANES-1:0]                  lane_fetch_ready,
  output logic [VQ_LANES-1:0]                  lane_fetch,

  // host access
  input  logic                                 host_access,
  input  logic                                 host_write,
  input  logic [BANK_BITS-1:0]                 host_bank,
  input  logic [CB_ROW_BITS-1:0]               host_row,

  // bank controls
  output logic [VQ_LANES-1:0]                  bank_men,
  output logic [VQ_LANES-1:0]                  bank_wen,
  output logic [VQ_LANES-1:0]                  bank_ren,
  output logic [VQ_LANES-1:0][CB_ROW_BITS-1:0] bank_addr
);

  logic agu_clk;

  acx_clock_gate u_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(agu_clk)
  );

  for (genvar l = 0; l < VQ_LANES; l++) begin : g_lane
    localparam int ROWS = (1024 - l + VQ_LANES - 1) / VQ_LANES;
    localparam logic [CB_ROW_BITS-1:0] LAST_ROW = CB_ROW_BITS'(ROWS - 1);

    logic                   issue_parity;
    logic [1:0]             issued;
    logic                   fresh;
    logic                   issue;
    logic                   host_select;
    logic [CB_ROW_BITS-1:0] next_row;

    assign issue = lane_fetch_ready[l] && search_active[issue_parity] && !issued[issue_parity];
    assign host_select = host_access && host_bank == BANK_BITS'(l);
    assign next_row = fresh ? '0 : bank_addr[l] + 1'b1;
    assign lane_fetch[l] = issue;

    // the address register doubles as the row counter
    always_ff @(posedge agu_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_addr[l] <= '0;
        fresh <= 1'b1;
        issue_parity <= 1'b0;
      end else if (issue) begin
        bank_addr[l] <= next_row;
        fresh <= next_row == LAST_ROW;
        if (next_row == LAST_ROW) begin
          issue_parity <= !issue_parity;
        end
      end else if (host_select) begin
        bank_addr[l] <= host_row;
      end
    end

    always_ff @(posedge agu_clk or negedge rst_n) begin
      if (!rst_n) begin
        issued <= '0;
      end else begin
        for (int p = 0; p < 2; p++) begin
          if (search_load[p]) begin
            issued[p] <= 1'b0;
          end else if (issue && next_row == LAST_ROW && issue_parity == p[0]) begin
            issued[p] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge agu_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_men[l] <= 1'b0;
        bank_wen[l] <= 1'b0;
        bank_ren[l] <= 1'b0;
      end else begin
        bank_men[l] <= issue || host_select;
        bank_wen[l] <= host_select && host_write;
        bank_ren[l] <= issue || (host_select && !host_write);
      end
    end
  end

endmodule
