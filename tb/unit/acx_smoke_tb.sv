module acx_smoke_tb;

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

  initial begin
    core_clk = 1'b0;
    forever #4.348 core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #20 ring_clk = ~ring_clk;
  end

  int          errors;
  int          requests;
  int          latency;
  logic [4:0]  next_tag;
  logic [34:0] output_words [$];

  task automatic fail(input string message);
    errors++;
    $display("error at %0t: %s", $time, message);
  endtask

  // one host request, waiting for its result
  task automatic host(input logic [5:0] func, input logic [31:0] a, input logic [31:0] b,
                      output logic [31:0] result);
    logic [4:0] tag;
    int         wait_cycles;
    tag = next_tag;
    next_tag = next_tag + 5'd7;
    @(negedge core_clk);
    host_req_valid = 1'b1;
    host_req_func = func;
    host_req_op_a = a;
    host_req_op_b = b;
    host_req_tag = tag;
    while (!host_req_ready) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    host_req_valid = 1'b0;
    host_req_func = 6'h3F;
    host_req_op_a = '1;
    host_req_op_b = '1;
    wait_cycles = 1;
    while (!(host_rsp_valid && host_rsp_ready)) begin
      @(negedge core_clk);
      wait_cycles++;
      if (wait_cycles > 5000) begin
        fail($sformatf("no result for function %h", func));
        result = 'x;
        return;
      end
    end
    result = host_rsp_data;
    latency = wait_cycles;
    requests++;
    if (host_rsp_tag != tag) begin
      fail($sformatf("function %h returned tag %0d, expected %0d", func, host_rsp_tag, tag));
    end
    @(negedge core_clk);
  endtask

  task automatic expect_result(input logic [5:0] func, input logic [31:0] a, input logic [31:0] b,
                               input logic [31:0] expected, input string name);
    logic [31:0] result;
    host(func, a, b, result);
    if (result !== expected) begin
      fail($sformatf("%s returned %h, expected %h", name, result, expected));
    end
  endtask

  // ring frames
  logic [7:0] ring_received [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      ring_received.push_back(ring_out_data);
    end
  end

  task automatic ring_frame(input logic [7:0] header, input logic [31:0] data, output logic [31:0] read_data,
                            output logic [7:0] status);
    logic [7:0] bytes [6];
    bytes[0] = header;
    bytes[1] = data[7:0];
    bytes[2] = data[15:8];
    bytes[3] = data[23:16];
    bytes[4] = data[31:24];
    bytes[5] = 8'h00;
    ring_received.delete();
    for (int index = 0; index < 6; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    for (int cycle = 0; cycle < 40 && ring_received.size() < 6; cycle++) begin
      @(negedge ring_clk);
    end
    if (ring_received.size() != 6) begin
      fail($sformatf("ring frame %h returned %0d bytes", header, ring_received.size()));
      read_data = 'x;
      status = 'x;
    end else begin
      read_data = {ring_received[4], ring_received[3], ring_received[2], ring_received[1]};
      status = ring_received[5];
      if (ring_received[0] != header) begin
        fail($sformatf("ring header %h came back as %h", header, ring_received[0]));
      end
    end
  endtask

  // output stream
  always @(posedge core_clk) begin
    if (core_rst_n && m_axis_tvalid && m_axis_tready) begin
      if (output_words.size() == 0) begin
        fail($sformatf("unexpected output word %h", m_axis_tdata));
      end else begin
        if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} != output_words[0]) begin
          fail($sformatf("output word %b %b %h, expected %h", m_axis_tuser, m_axis_tlast, m_axis_tdata,
                         output_words[0]));
        end
        void'(output_words.pop_front());
      end
    end
  end

  // reference butterfly on one lane pair
  function automatic logic [17:0] finish_component(input int value, input logic scale);
    int shifted;
    logic over_threshold;
    logic saturated;
    shifted = (value + int'(scale)) >>> int'(scale);
    saturated = (shifted > 32767) || (shifted < -32768);
    if (shifted > 32767) shifted = 32767;
    if (shifted < -32768) shifted = -32768;
    over_threshold = (shifted >= 11264) || (shifted <= -11264);
    return {saturated, over_threshold, 16'(shifted)};
  endfunction

  function automatic logic [65:0] butterfly(input logic [31:0] a, input logic [31:0] b, input logic [31:0] w,
                                            input logic scale);
    int          product_re;
    int          product_im;
    logic [17:0] parts [4];
    product_re = (int'($signed(b[15:0])) * int'($signed(w[15:0])) - int'($signed(b[31:16])) * int'($signed(w[31:16]))
                  + 16384) >>> 15;
    product_im = (int'($signed(b[15:0])) * int'($signed(w[31:16])) + int'($signed(b[31:16])) * int'($signed(w[15:0]))
                  + 16384) >>> 15;
    parts[0] = finish_component(int'($signed(a[15:0])) + product_re, scale);
    parts[1] = finish_component(int'($signed(a[31:16])) + product_im, scale);
    parts[2] = finish_component(int'($signed(a[15:0])) - product_re, scale);
    parts[3] = finish_component(int'($signed(a[31:16])) - product_im, scale);
    return {parts[0][17] | parts[1][17] | parts[2][17] | parts[3][17],
            parts[0][16] | parts[1][16] | parts[2][16] | parts[3][16],
            parts[1][15:0], parts[0][15:0], parts[3][15:0], parts[2][15:0]};
  endfunction

  // checks
  task automatic check_reset_outputs(input string when);
    if (host_req_ready !== 1'b0 || host_rsp_valid !== 1'b0 || s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      fail($sformatf("ready or valid high %s: %b %b %b %b", when, host_req_ready, host_rsp_valid, s_axis_tready,
                     m_axis_tvalid));
    end
  endtask

  task automatic check_memories();
    logic [31:0] result;
    for (int index = 0; index < 16; index++) begin
      expect_result(FN_FB_WRITE, 32'(index * 131 + 7), 32'hF00D_0000 + 32'(index), 32'd0, "FB_WRITE");
    end
    for (int index = 0; index < 16; index++) begin
      expect_result(FN_FB_READ, 32'(index * 131 + 7), 32'd0, 32'hF00D_0000 + 32'(index), "FB_READ");
    end
    expect_result(FN_CM_WRITE, 32'h0000_0042, 32'h1234_5678, 32'd0, "CM_WRITE");
    expect_result(FN_CM_WRITE, 32'h0000_00C3, 32'h9ABC_DEF0, 32'd0, "CM_WRITE");
    expect_result(FN_CM_READ, 32'h0000_0042, 32'd0, 32'h1234_5678, "CM_READ");
    expect_result(FN_CM_READ, 32'h0000_00C3, 32'd0, 32'h9ABC_DEF0, "CM_READ");
    expect_result(FN_CB_WRITE, 32'h0000_0155, 32'h0102_0304, 32'd0, "CB_WRITE");
    expect_result(FN_CB_WRITE, 32'h0001_0155, 32'h0506_0708, 32'd0, "CB_WRITE");
    expect_result(FN_CB_READ, 32'h0000_0155, 32'd0, 32'h0102_0304, "CB_READ");
    expect_result(FN_CB_READ, 32'h0001_0155, 32'd0, 32'h0506_0708, "CB_READ");
    host(FN_FB_READ, 32'h0000_0007, 32'd0, result);
    if (result !== 32'hF00D_0000) begin
      fail($sformatf("frame-buffer word 7 reads %h after other writes", result));
    end
  endtask

  task automatic check_vectors();
    logic [31:0] words [4];
    logic [65:0] output_pair;
    logic [1:0]  flags;
    words[0] = 32'h0003_FFFC;
    words[1] = 32'h0000_0001;
    words[2] = 32'hFFFF_0000;
    words[3] = 32'h0010_FFF8;
    for (int pair = 0; pair < 4; pair++) begin
      expect_result(FN_VR_WRITE, 32'(pair << 4) | 32'd3, words[pair], 32'd0, "VR_WRITE");
    end
    for (int pair = 0; pair < 4; pair++) begin
      expect_result(FN_VR_READ, 32'(pair << 4) | 32'd3, 32'd0, words[pair], "VR_READ");
    end

    // largest lane 0x0010 has ten sign bits
    expect_result(FN_VNORM, 32'h0000_0035, 32'd0, 32'd10, "VNORM");
    for (int pair = 0; pair < 4; pair++) begin
      expect_result(FN_VR_READ, 32'(pair << 4) | 32'd5, 32'd0,
                    {16'(words[pair][31:16] << 10), 16'(words[pair][15:0] << 10)}, "VR_READ after VNORM");
    end
    expect_result(FN_VR_READ, 32'h0000_0013, 32'd0, words[1], "VR_READ of the VNORM source");

    expect_result(FN_VSTORE, 32'h0000_0005, 32'h0000_07FE, 32'd0, "VSTORE");
    for (int pair = 0; pair < 4; pair++) begin
      expect_result(FN_FB_READ, 32'(11'h7FE + 11'(pair)), 32'd0,
                    {16'(words[pair][31:16] << 10), 16'(words[pair][15:0] << 10)}, "FB_READ after VSTORE");
    end
    for (int pair = 0; pair < 4; pair++) begin
      expect_result(FN_FB_WRITE, 32'h0000_0300 + 32'(pair), 32'hA5A5_0000 | 32'(pair * 4097), 32'd0, "FB_WRITE");
    end
    expect_result(FN_VLOAD, 32'h0000_0006, 32'h0000_0300, 32'd0, "VLOAD");
    for (int pair = 0; pair < 4; pair++) begin
      expect_result(FN_VR_READ, 32'(pair << 4) | 32'd6, 32'd0, 32'hA5A5_0000 | 32'(pair * 4097), "VR_READ after VLOAD");
    end

    // butterfly: sum v0, difference v1, twiddle v2
    for (int pair = 0; pair < 4; pair++) begin
      expect_result(FN_VR_WRITE, 32'(pair << 4) | 32'd0, 32'h1000_2000 + 32'(pair * 32'h0100_0300), 32'd0, "VR_WRITE");
      expect_result(FN_VR_WRITE, 32'(pair << 4) | 32'd1, 32'hE000_3000 - 32'(pair * 32'h0200_0100), 32'd0, "VR_WRITE");
      expect_result(FN_VR_WRITE, 32'(pair << 4) | 32'd2, 32'hA57E_5A82 + 32'(pair * 32'h0011_0022), 32'd0, "VR_WRITE");
    end
    flags = 2'b00;
    for (int pair = 0; pair < 4; pair++) begin
      words[pair] = 32'h1000_2000 + 32'(pair * 32'h0100_0300);
    end
    for (int pair = 0; pair < 4; pair++) begin
      output_pair = butterfly(words[pair], 32'hE000_3000 - 32'(pair * 32'h0200_0100),
                              32'hA57E_5A82 + 32'(pair * 32'h0011_0022), 1'b1);
      flags = flags | output_pair[65:64];
    end
    expect_result(FN_VBFLY, 32'h0000_0210, 32'h0000_0001, {30'd0, flags}, "VBFLY");
    for (int pair = 0; pair < 4; pair++) begin
      output_pair = butterfly(words[pair], 32'hE000_3000 - 32'(pair * 32'h0200_0100),
                              32'hA57E_5A82 + 32'(pair * 32'h0011_0022), 1'b1);
      expect_result(FN_VR_READ, 32'(pair << 4) | 32'd0, 32'd0, output_pair[63:32], "VR_READ of the VBFLY sum");
      expect_result(FN_VR_READ, 32'(pair << 4) | 32'd1, 32'd0, output_pair[31:0], "VR_READ of the VBFLY difference");
    end
  endtask

  task automatic check_output_stream();
    output_words.push_back({2'b11, 1'b0, 32'hCAFE_0001});
    expect_result(FN_SEND_WORD, 32'h0000_0005, 32'hCAFE_0001, 32'd0, "SEND_WORD");
    output_words.push_back({2'b10, 1'b1, 32'hCAFE_0002});
    expect_result(FN_SEND_WORD, 32'h0000_0006, 32'hCAFE_0002, 32'd0, "SEND_WORD");
    for (int index = 0; index < 4; index++) begin
      output_words.push_back({1'b0, index == 0, index == 3, 32'hA5A5_0000 | 32'(index * 4097)});
    end
    expect_result(FN_SEND_FB, 32'h0000_0300, 32'h0000_0004, 32'd0, "SEND_FB");
    expect_result(FN_SEND_FB, 32'h0000_0300, 32'h0000_0000, 32'hFFFF_FFFF, "SEND_FB of no words");
    repeat (20) @(negedge core_clk);
    if (output_words.size() != 0) begin
      fail($sformatf("%0d output words missing", output_words.size()));
    end
  endtask

  task automatic check_search();
    logic [31:0] target;

    // codeword i has every dimension equal to i / 8 - 64
    for (int codeword = 0; codeword < 1024; codeword++) begin
      logic [7:0] value;
      value = 8'(codeword / 8 - 64);
      expect_result(FN_CB_WRITE, 32'(codeword), {4{value}}, 32'd0, "CB_WRITE");
      expect_result(FN_CB_WRITE, 32'(codeword) | 32'h0001_0000, {4{value}}, 32'd0, "CB_WRITE");
    end
    target = {8'd10, 8'h00, 8'd10, 8'h00};
    for (int pair = 0; pair < 4; pair++) begin
      expect_result(FN_VR_WRITE, 32'(pair << 4) | 32'd7, target, 32'd0, "VR_WRITE");
    end
    expect_result(FN_VQ_SEARCH, 32'h0000_0007, 32'd0, {20'd0, 2'd0, 10'd592}, "VQ_SEARCH");
    target = {8'd127, 8'h00, 8'd127, 8'h00};
    for (int pair = 0; pair < 4; pair++) begin
      expect_result(FN_VR_WRITE, 32'(pair << 4) | 32'd4, target, 32'd0, "VR_WRITE");
    end
    expect_result(FN_VQ_SEARCH, 32'h0000_0004, 32'd0, {20'd32768, 2'd0, 10'd1016}, "VQ_SEARCH");
  endtask

  task automatic send_block();
    for (int sample = 0; sample < 256; sample++) begin
      @(negedge core_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {16'(sample * 3), 16'(-sample)};
      s_axis_tlast = (sample == 255);
      while (!s_axis_tready) begin
        @(negedge core_clk);
      end
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;

    // folding takes several cycles per sample, so the queue drains well after the last transfer
    repeat (1000) @(negedge core_clk);
  endtask

  task automatic check_stream_input();
    logic [31:0] result;
    expect_result(FN_STREAM_CTRL, 32'h0000_0003, 32'd0, 32'd0, "STREAM_CTRL");
    send_block();
    host(FN_STATUS, 32'd0, 32'd0, result);
    if (result[2:0] !== 3'b011 || result[15:8] !== 8'd1 || result[23:16] !== 8'd0) begin
      fail($sformatf("status after one block reads %h", result));
    end

    // the tables are not loaded, so only the flow and the latency are checked
    for (int channel = 0; channel < 2; channel++) begin
      host(FN_MDCT, 32'(channel), 32'd0, result);
      $display("MDCT channel %0d: result %h after %0d cycles", channel, result, latency);
      if (latency > 800) begin
        fail($sformatf("MDCT latency %0d", latency));
      end
      host(FN_STATUS, 32'd0, 32'd0, result);
      if (result[1] !== (channel == 0)) begin
        fail($sformatf("status after the MDCT of channel %0d reads %h", channel, result));
      end
    end

    send_block();
    host(FN_STATUS, 32'd0, 32'd0, result);
    if (result[2:0] !== 3'b011 || result[15:8] !== 8'd2) begin
      fail($sformatf("status after two blocks reads %h", result));
    end
    expect_result(FN_FRAME_DONE, 32'd0, 32'd0, 32'd0, "FRAME_DONE");
    host(FN_STATUS, 32'd0, 32'd0, result);
    if (result[1] !== 1'b0) begin
      fail($sformatf("status after FRAME_DONE reads %h", result));
    end
  endtask

  task automatic check_ring();
    logic [31:0] read_data;
    logic [7:0]  status;
    ring_frame(8'h10, 32'd0, read_data, status);
    if (read_data !== {16'hAC58, 8'h01, 8'(VQ_LANES)} || status[0] !== 1'b1) begin
      fail($sformatf("ring ID reads %h status %h", read_data, status));
    end
    ring_frame(8'h1A, 32'd0, read_data, status);
    if (read_data !== 32'(requests) || status[1:0] !== 2'b01) begin
      fail($sformatf("ring OP_COUNT reads %0d status %h, %0d results taken", read_data, status, requests));
    end
    ring_frame(8'h18, 32'd0, read_data, status);
    if (read_data !== 32'd1) begin
      fail($sformatf("ring CONFIG reads %h", read_data));
    end
    ring_frame(8'h20, 32'd0, read_data, status);
    if (status[0] !== 1'b0) begin
      fail("a frame for node 2 was answered");
    end
  endtask

  task automatic check_bist();
    int wait_cycles;
    @(negedge core_clk);
    bist_en = 1'b1;
    wait_cycles = 0;
    while (!bist_ready) begin
      @(negedge core_clk);
      wait_cycles++;
      if (wait_cycles > 100) begin
        fail("bist_ready stays low");
        bist_en = 1'b0;
        return;
      end
    end

    // write one coefficient-memory word, then read it
    bist_sel = 4'd8;
    bist_addr = 9'h042;
    bist_din = 64'h0000_0000_5555_AAAA;
    bist_bm = '1;
    bist_men = 1'b1;
    bist_wen = 1'b1;
    bist_ren = 1'b0;
    @(negedge core_clk);
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    @(negedge core_clk);
    bist_men = 1'b0;
    bist_ren = 1'b0;
    repeat (4) @(negedge core_clk);
    if (bist_dout !== 64'h0000_0000_5555_AAAA) begin
      fail($sformatf("bist read returned %h", bist_dout));
    end
    bist_en = 1'b0;
    repeat (4) @(negedge core_clk);
    if (bist_ready !== 1'b0) begin
      fail("bist_ready stays high");
    end
    expect_result(FN_CM_READ, 32'h0000_0042, 32'd0, 32'h5555_AAAA, "CM_READ after BIST");
  endtask

  initial begin
    errors = 0;
    requests = 0;
    latency = 0;
    next_tag = 5'd3;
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

    repeat (20) @(negedge core_clk);
    check_reset_outputs("in reset");
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    @(negedge core_clk);
    check_reset_outputs("one cycle after reset");

    expect_result(FN_ID, 32'd0, 32'd0, {16'hAC58, 8'h01, 8'(VQ_LANES)}, "ID");
    expect_result(FN_NOP, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'd0, "NOP");
    expect_result(6'h0E, 32'd0, 32'd0, 32'hFFFF_FFFF, "undefined code 0x0E");
    expect_result(6'h3F, 32'd0, 32'd0, 32'hFFFF_FFFF, "undefined code 0x3F");
    check_memories();
    check_vectors();
    check_output_stream();
    check_stream_input();
    check_search();
    check_bist();
    check_ring();

    $display("acx_smoke_tb: %0d requests", requests);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("acx_smoke_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
