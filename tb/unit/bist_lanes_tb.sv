module bist_lanes_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import acx_pkg::*;

  localparam int MACROS = 4 + VQ_LANES + 1;
  localparam int ROW_TESTS = 3;
  localparam logic [63:0] NARROW = 64'h0000_0000_ffff_ffff;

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

  initial begin
    core_clk = 1'b0;
    forever #4.3475 core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #20 ring_clk = ~ring_clk;
  end

  // macro map of the interface: frame-buffer banks, codebook banks, coefficient memory
  string       macro_name [MACROS];
  int          macro_select [MACROS];
  int          macro_rows [MACROS];
  logic [63:0] macro_bits [MACROS];
  int          test_row [MACROS][ROW_TESTS];
  logic [63:0] written [MACROS][ROW_TESTS];
  bit          select_used [16];

  int          errors;
  logic [4:0]  next_tag;

  task automatic fail(input string message);
    errors++;
    $display("error at %0t: %s", $time, message);
  endtask

  function automatic void build_map();
    for (int bank = 0; bank < 4; bank++) begin
      macro_name[bank] = $sformatf("frame-buffer bank %0d", bank);
      macro_select[bank] = bank;
      macro_rows[bank] = 512;
      macro_bits[bank] = NARROW;
    end
    for (int bank = 0; bank < VQ_LANES; bank++) begin
      macro_name[4 + bank] = $sformatf("codebook bank %0d", bank);
      macro_select[4 + bank] = bank < 4 ? 4 + bank : 9;
      macro_rows[4 + bank] = VQ_LANES == 3 ? 512 : 256;
      macro_bits[4 + bank] = '1;
    end
    macro_name[MACROS - 1] = "coefficient memory";
    macro_select[MACROS - 1] = 8;
    macro_rows[MACROS - 1] = 256;
    macro_bits[MACROS - 1] = NARROW;

    for (int macro = 0; macro < MACROS; macro++) begin
      select_used[macro_select[macro]] = 1'b1;
      test_row[macro][0] = 0;
      test_row[macro][1] = macro_rows[macro] / 2 + macro;
      test_row[macro][2] = macro_rows[macro] - 1;
    end
  endfunction

  // bist bus, driven on the falling edge
  task automatic bist_write(input int select, input int row, input logic [63:0] data);
    @(negedge core_clk);
    bist_sel = 4'(select);
    bist_addr = 9'(row);
    bist_din = data;
    bist_bm = '1;
    bist_men = 1'b1;
    bist_wen = 1'b1;
    @(negedge core_clk);
    bist_men = 1'b0;
    bist_wen = 1'b0;
  endtask

  // a read sampled at edge k is on bist_dout after edge k + 3
  task automatic bist_read(input int select, input int row, output logic [63:0] data);
    @(negedge core_clk);
    bist_sel = 4'(select);
    bist_addr = 9'(row);
    bist_men = 1'b1;
    bist_ren = 1'b1;
    @(negedge core_clk);
    bist_men = 1'b0;
    bist_ren = 1'b0;
    repeat (3) @(negedge core_clk);
    data = bist_dout;
  endtask

  task automatic bist_enter();
    int cycles;
    @(negedge core_clk);
    bist_en = 1'b1;
    cycles = 0;
    while (!bist_ready && cycles <= 20) begin
      @(negedge core_clk);
      cycles++;
    end
    if (!bist_ready) fail("bist_ready stays low for 20 cycles of an idle block");
  endtask

  task automatic bist_leave();
    @(negedge core_clk);
    bist_en = 1'b0;
    repeat (6) @(negedge core_clk);
    if (bist_ready !== 1'b0) fail("bist_ready stays high after bist_en falls");
  endtask

  // one host request, waiting for its result
  task automatic host(input logic [5:0] func, input logic [31:0] a, output logic [31:0] result);
    int cycles;
    @(negedge core_clk);
    host_req_valid = 1'b1;
    host_req_func = func;
    host_req_op_a = a;
    host_req_op_b = '0;
    host_req_tag = next_tag;
    next_tag++;
    while (!host_req_ready) @(negedge core_clk);
    @(negedge core_clk);
    host_req_valid = 1'b0;
    cycles = 0;
    while (!host_rsp_valid && cycles < 200) begin
      @(negedge core_clk);
      cycles++;
    end
    if (!host_rsp_valid) begin
      fail($sformatf("no result for function %h", func));
      result = 'x;
    end else begin
      result = host_rsp_data;
    end
  endtask

  task automatic write_every_macro();
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int index = 0; index < ROW_TESTS; index++) begin
        written[macro][index] = {$urandom, 8'(macro + 1), 8'(index), 16'($urandom)} & macro_bits[macro];
        bist_write(macro_select[macro], test_row[macro][index], written[macro][index]);
      end
    end

    // selects that name no macro write nothing
    for (int select = 0; select < 16; select++) begin
      if (!select_used[select]) bist_write(select, 0, {$urandom, $urandom});
    end
  endtask

  task automatic read_every_macro();
    logic [63:0] data;
    for (int macro = 0; macro < MACROS; macro++) begin
      int mismatches;
      mismatches = 0;
      for (int index = 0; index < ROW_TESTS; index++) begin
        bist_read(macro_select[macro], test_row[macro][index], data);
        if (data !== written[macro][index]) begin
          mismatches++;
          fail($sformatf("select %0d, %s, row %0d reads %h, written %h", macro_select[macro], macro_name[macro],
                         test_row[macro][index], data, written[macro][index]));
        end
      end
      $display("bist: select %0d, %s, %0d of %0d rows read back as written", macro_select[macro], macro_name[macro],
               ROW_TESTS - mismatches, ROW_TESTS);
    end

    // selects that name no macro read 0
    for (int select = 0; select < 16; select++) begin
      if (select_used[select]) continue;
      bist_read(select, 0, data);
      if (data !== 64'h0) fail($sformatf("select %0d names no macro and reads %h", select, data));
    end
  endtask

  // codeword r * VQ_LANES + l is row r of codebook bank l
  task automatic read_through_host();
    logic [31:0] result;
    int          codeword;
    for (int bank = 0; bank < VQ_LANES; bank++) begin
      for (int index = 0; index < ROW_TESTS; index++) begin
        codeword = test_row[4 + bank][index] * VQ_LANES + bank;
        if (codeword > 1023) continue;
        for (int half = 0; half < 2; half++) begin
          host(FN_CB_READ, 32'(codeword) | 32'(half << 16), result);
          if (result !== written[4 + bank][index][32 * half +: 32]) begin
            fail($sformatf("CB_READ of codeword %0d half %0d gives %h, codebook bank %0d row %0d holds %h",
                           codeword, half, result, bank, test_row[4 + bank][index],
                           written[4 + bank][index][32 * half +: 32]));
          end
        end
      end
    end
    for (int index = 0; index < ROW_TESTS; index++) begin
      host(FN_CM_READ, 32'(test_row[MACROS - 1][index]), result);
      if (result !== written[MACROS - 1][index][31:0]) begin
        fail($sformatf("CM_READ of word %0d gives %h, written %h through the bus", test_row[MACROS - 1][index],
                       result, written[MACROS - 1][index][31:0]));
      end
    end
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
    next_tag = '0;
    build_map();

    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);

    $display("bist_lanes_tb: VQ_LANES %0d, %0d macros", VQ_LANES, MACROS);
    bist_enter();
    write_every_macro();
    read_every_macro();
    bist_leave();
    read_through_host();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bist_lanes_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
