module x_after_reset;

  timeunit 1ns;
  timeprecision 1ps;

  import acx_pkg::*;

  logic                   core_clk;
  logic                   core_rst_n;
  logic                   ring_clk;
  logic                   ring_rst_n;
  logic                   host_req_valid;
  logic                   host_req_ready;
  logic [5:0]             host_req_func;
  logic [31:0]            host_req_op_a;
  logic [31:0]            host_req_op_b;
  logic [4:0]             host_req_tag;
  logic                   host_rsp_valid;
  logic                   host_rsp_ready;
  logic [31:0]            host_rsp_data;
  logic [4:0]             host_rsp_tag;
  logic [31:0]            s_axis_tdata;
  logic                   s_axis_tvalid;
  logic                   s_axis_tready;
  logic                   s_axis_tlast;
  logic [31:0]            m_axis_tdata;
  logic                   m_axis_tvalid;
  logic                   m_axis_tready;
  logic                   m_axis_tlast;
  logic [1:0]             m_axis_tuser;
  logic                   ring_in_valid;
  logic [7:0]             ring_in_data;
  logic                   ring_out_valid;
  logic [7:0]             ring_out_data;
  logic                   bist_en;
  logic                   bist_ready;
  logic [3:0]             bist_sel;
  logic [8:0]             bist_addr;
  logic [63:0]            bist_din;
  logic [63:0]            bist_bm;
  logic                   bist_men;
  logic                   bist_wen;
  logic                   bist_ren;
  logic [63:0]            bist_dout;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  acx dut (.*);

  // resets last 200 ns, over 16 core_clk and 4 ring_clk cycles
  localparam time RESET_LENGTH = 200ns;
  localparam int SETTLE_CYCLES = 64;

  initial begin
    core_clk = 1'b0;
    forever #4.3475 core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #7;
    forever #20 ring_clk = ~ring_clk;
  end

  int  errors;
  int  core_checks;
  int  ring_checks;
  bit  checking;
  string phase;

  // control outputs, from the first reset on
  always @(negedge core_clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({host_req_ready, host_rsp_valid, s_axis_tready, m_axis_tvalid, bist_ready, scan_out})) begin
        errors++;
        $error("%s: unknown core control output at %0t: host_req_ready %b host_rsp_valid %b s_axis_tready %b m_axis_tvalid %b bist_ready %b scan_out %b",
               phase, $time, host_req_ready, host_rsp_valid, s_axis_tready, m_axis_tvalid, bist_ready, scan_out);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) begin
        errors++;
        $error("%s: unknown ring_out_valid at %0t", phase, $time);
      end
    end
  end

  task automatic settle(input string name);
    phase = name;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
  endtask

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    host_req_valid = 1'b0;
    host_req_func = '0;
    host_req_op_a = '0;
    host_req_op_b = '0;
    host_req_tag = '0;
    host_rsp_ready = 1'b1;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    bist_en = 1'b0;
    bist_sel = '0;
    bist_addr = '0;
    bist_din = '0;
    bist_bm = '0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    core_checks = 0;
    ring_checks = 0;

    // both resets from power-up
    // With +no_reset the resets stay released, which must leave outputs unknown and fail the check.
    if ($test$plusargs("no_reset")) begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    phase = "both resets";
    repeat (2) @(negedge core_clk);
    checking = 1'b1;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    #3;
    ring_rst_n = 1'b1;
    settle("after both resets");

    // core reset alone
    #1.3;
    core_rst_n = 1'b0;
    phase = "core reset";
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    settle("after the core reset");

    // ring reset alone
    #2.1;
    ring_rst_n = 1'b0;
    phase = "ring reset";
    #(RESET_LENGTH);
    ring_rst_n = 1'b1;
    settle("after the ring reset");
    repeat (4) @(negedge ring_clk);

    if (errors == 0) begin
      $display("X AFTER RESET PASS: %0d core_clk and %0d ring_clk samples of the control outputs", core_checks, ring_checks);
    end else begin
      $display("X AFTER RESET FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
