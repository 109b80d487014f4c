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

  // block assertions from the first reset on
  reset_window u_reset_window (.*);

  localparam realtime CORE_PERIOD = 8.695ns;
  localparam realtime RING_PERIOD = 40ns;

  // least reset lengths of the interface: the core reset 16 core_clk and 3 ring_clk cycles, whichever is
  // longer, and the ring reset 4 ring_clk cycles
  localparam realtime CORE_RESET = (16 * CORE_PERIOD > 3 * RING_PERIOD) ? 16 * CORE_PERIOD : 3 * RING_PERIOD;
  localparam realtime RING_RESET = 4 * RING_PERIOD;

  // function codes
  localparam logic [5:0] NOP         = 6'h00;
  localparam logic [5:0] ID          = 6'h01;
  localparam logic [5:0] FB_WRITE    = 6'h02;
  localparam logic [5:0] FB_READ     = 6'h03;
  localparam logic [5:0] CM_WRITE    = 6'h04;
  localparam logic [5:0] CM_READ     = 6'h05;
  localparam logic [5:0] CB_WRITE    = 6'h06;
  localparam logic [5:0] CB_READ     = 6'h07;
  localparam logic [5:0] VR_WRITE    = 6'h08;
  localparam logic [5:0] VR_READ     = 6'h09;
  localparam logic [5:0] VLOAD       = 6'h0A;
  localparam logic [5:0] VSTORE      = 6'h0B;
  localparam logic [5:0] VNORM       = 6'h0C;
  localparam logic [5:0] VBFLY       = 6'h0D;
  localparam logic [5:0] MDCT        = 6'h10;
  localparam logic [5:0] VQ_SEARCH   = 6'h11;
  localparam logic [5:0] SEND_FB     = 6'h12;
  localparam logic [5:0] SEND_WORD   = 6'h13;
  localparam logic [5:0] STREAM_CTRL = 6'h14;
  localparam logic [5:0] FRAME_DONE  = 6'h15;
  localparam logic [5:0] STATUS      = 6'h16;
  localparam logic [5:0] UNDEFINED   = 6'h3F;

  localparam logic [31:0] ID_VALUE = {16'hAC58, 8'h01, 8'(VQ_LANES)};

  // a lone search completes within the full search time plus 16 cycles
  localparam int SEARCH_LIMIT = 2 * ((1024 + VQ_LANES - 1) / VQ_LANES) + 16;
  localparam int TIMEOUT = 2000;
  localparam int RING_TIMEOUT = 100;
  localparam int SEND_COUNT = 8;
  localparam int BLOCK = 256;

  // the search target, left unwritten by +unwritten_target
  localparam logic [2:0] TARGET = 3'd7;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #7;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  int    errors;
  int    core_checks;
  int    ring_checks;
  bit    checking;
  string phase;

  int results_taken;
  int samples_taken;
  int words_taken;
  int packets_taken;
  int frames_taken;
  int bist_entries;
  int searches;

  bit no_reset;
  bit unwritten_target;

  logic [63:0] codebook [1024];

  task automatic finish_run();
    if (errors == 0) begin
      $display("X AFTER RESET PASS: %0d core_clk and %0d ring_clk samples of the control outputs, %0d results, %0d searches, %0d PCM samples, %0d output words in %0d packets, %0d ring frames, %0d BIST entries",
               core_checks, ring_checks, results_taken, searches, samples_taken, words_taken, packets_taken,
               frames_taken, bist_entries);
    end else begin
      $display("X AFTER RESET FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // the first errors are enough to read
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("%s: %s", phase, message);
    end
  endtask

  // a time-out ends the run, since what follows would wait on it
  task automatic give_up(input string message);
    fail(message);
    finish_run();
  endtask

  // control outputs at both edges of their clock, from the first reset on
  always @(posedge core_clk or negedge core_clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({host_req_ready, host_rsp_valid, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser,
                      bist_ready, scan_out})) begin
        fail($sformatf("unknown core control output at %0t: host_req_ready %b host_rsp_valid %b s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b bist_ready %b scan_out %b",
                       $time, host_req_ready, host_rsp_valid, s_axis_tready, m_axis_tvalid, m_axis_tlast,
                       m_axis_tuser, bist_ready, scan_out));
      end
    end
  end

  always @(posedge ring_clk or negedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) begin
        fail($sformatf("unknown ring_out_valid at %0t", $time));
      end
    end
  end

  // test data, the same for every macro row on every run
  function automatic logic [63:0] pattern(input int macro, input int row);
    logic [63:0] value;
    value = {32'(macro), 32'(row)} ^ 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 31)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic int codebook_select(input int bank);
    return bank < 4 ? 4 + bank : 9;
  endfunction

  // exhaustive search: distance in [31:12], index in [9:0]
  function automatic logic [31:0] nearest(input logic [63:0] target);
    int best_distance;
    int best_index;
    best_distance = -1;
    best_index = 0;
    for (int index = 0; index < 1024; index++) begin
      int distance;
      distance = 0;
      for (int dimension = 0; dimension < 8; dimension++) begin
        int difference;
        difference = int'($signed(target[8*dimension +: 8])) - int'($signed(codebook[index][8*dimension +: 8]));
        distance += difference * difference;
      end
      if (best_distance < 0 || distance < best_distance) begin
        best_distance = distance;
        best_index = index;
      end
    end
    return {20'(best_distance), 2'b00, 10'(best_index)};
  endfunction

  // core edges, for latencies
  int core_edges;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  // host results: presented at a falling edge with host_rsp_ready high, taken at the next rising edge
  typedef struct {
    logic [31:0] data;
    logic [4:0]  tag;
    int          edge_valid;
  } result_t;

  result_t results [$];

  // host_rsp_ready stays high, so a result is presented for exactly one cycle
  always @(negedge core_clk) begin
    if (checking && host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1) begin
      results.push_back('{host_rsp_data, host_rsp_tag, core_edges});
      results_taken++;
    end
  end

  logic [4:0] next_tag;

  // one request at a time: returns the result and the cycles from the accepting edge to the result
  task automatic request(input logic [5:0] func, input logic [31:0] op_a, input logic [31:0] op_b,
                         output logic [31:0] data, output int latency, input int limit = TIMEOUT);
    int      waited;
    int      accepted;
    result_t result;

    @(negedge core_clk);
    host_req_valid = 1'b1;
    host_req_func = func;
    host_req_op_a = op_a;
    host_req_op_b = op_b;
    host_req_tag = next_tag;

    // host_req_ready is a register, so its value at a falling edge holds through the next rising edge
    waited = 0;
    while (host_req_ready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > TIMEOUT) begin
        give_up($sformatf("request 0x%02x not accepted after %0d cycles", func, TIMEOUT));
      end
    end
    @(negedge core_clk);
    accepted = core_edges;
    host_req_valid = 1'b0;

    while (results.size() == 0) begin
      @(negedge core_clk);
      if (core_edges - accepted > limit) begin
        give_up($sformatf("request 0x%02x (a 0x%08x b 0x%08x) has no result %0d cycles after its acceptance",
                          func, op_a, op_b, limit));
      end
    end
    result = results.pop_front();
    data = result.data;
    latency = result.edge_valid - accepted;
    if (result.tag !== next_tag) begin
      fail($sformatf("request 0x%02x returned tag %0d, expected %0d", func, result.tag, next_tag));
    end
    if ($isunknown(data)) begin
      fail($sformatf("request 0x%02x (a 0x%08x b 0x%08x) returned unknown data %b", func, op_a, op_b, data));
    end
    next_tag++;
  endtask

  task automatic expect_request(input logic [5:0] func, input logic [31:0] op_a, input logic [31:0] op_b,
                                input logic [31:0] expected);
    logic [31:0] data;
    int          latency;
    request(func, op_a, op_b, data, latency);
    if (data !== expected) begin
      fail($sformatf("request 0x%02x (a 0x%08x b 0x%08x) returned 0x%08x, expected 0x%08x",
                     func, op_a, op_b, data, expected));
    end
  endtask

  // memory BIST: enter, write every row of every macro, read one row back, leave
  task automatic bist_fill();
    int          waited;
    logic [63:0] expected;

    @(negedge core_clk);
    bist_en = 1'b1;
    waited = 0;
    while (bist_ready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > 1000) begin
        give_up("bist_ready not high 1,000 cycles after bist_en");
      end
    end
    bist_entries++;

    bist_men = 1'b1;
    bist_wen = 1'b1;
    bist_bm = '1;
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 512; row++) begin
        bist_sel = 4'(bank);
        bist_addr = 9'(row);
        bist_din = pattern(bank, row);
        @(negedge core_clk);
      end
    end
    for (int bank = 0; bank < VQ_LANES; bank++) begin
      for (int row = 0; row < CB_ROWS; row++) begin
        bist_sel = 4'(codebook_select(bank));
        bist_addr = 9'(row);
        bist_din = pattern(4 + bank, row);
        if (row * VQ_LANES + bank < 1024) begin
          codebook[row * VQ_LANES + bank] = bist_din;
        end
        @(negedge core_clk);
      end
    end
    for (int row = 0; row < 256; row++) begin
      bist_sel = 4'd8;
      bist_addr = 9'(row);
      bist_din = pattern(8, row);
      @(negedge core_clk);
    end

    // a read sampled at edge k shows on bist_dout after edge k + 3
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    bist_sel = 4'(codebook_select(0));
    bist_addr = 9'd5;
    @(negedge core_clk);
    bist_men = 1'b0;
    bist_ren = 1'b0;
    repeat (3) @(negedge core_clk);
    expected = pattern(4, 5);
    if (bist_dout !== expected) begin
      fail($sformatf("BIST read of codebook bank 0 row 5 gave 0x%016x, expected 0x%016x", bist_dout, expected));
    end

    bist_en = 1'b0;
    @(negedge core_clk);
    if (bist_ready !== 1'b0) begin
      fail("bist_ready still high one edge after bist_en fell");
    end
  endtask

  // PCM: one block of samples from the last restart, tlast on sample 255
  task automatic stream_block();
    int waited;
    for (int sample = 0; sample < BLOCK; sample++) begin
      @(negedge core_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = 32'(pattern(16, sample));
      s_axis_tlast = sample == BLOCK - 1;
      waited = 0;
      while (s_axis_tready !== 1'b1) begin
        @(negedge core_clk);
        waited++;
        if (waited > TIMEOUT) begin
          give_up($sformatf("PCM sample %0d not taken after %0d cycles", sample, TIMEOUT));
        end
      end
      samples_taken++;
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // output words: valid at a falling edge with m_axis_tready high, taken at the next rising edge
  int packet_words;

  always @(negedge core_clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      words_taken++;
      if (m_axis_tuser[0] !== (packet_words == 0)) begin
        fail($sformatf("output word %0d of a packet has tuser[0] %b", packet_words, m_axis_tuser[0]));
      end
      packet_words++;
      if (m_axis_tlast === 1'b1) begin
        packets_taken++;
        packet_words = 0;
      end
    end
  end

  task automatic wait_words(input int count);
    int waited;
    waited = 0;
    while (words_taken < count) begin
      @(negedge core_clk);
      waited++;
      if (waited > TIMEOUT) begin
        give_up($sformatf("%0d output words after %0d cycles, expected %0d", words_taken, TIMEOUT, count));
      end
    end
  endtask

  // the core's operations, each with operands that the check wrote before
  task automatic core_operations();
    logic [31:0] data;
    logic [31:0] expected;
    logic [63:0] target;
    int          latency;
    int          search_latency;
    int          words_before;
    int          start;

    expect_request(NOP, 32'd0, 32'd0, 32'd0);
    expect_request(ID, 32'd0, 32'd0, ID_VALUE);
    expect_request(UNDEFINED, 32'd0, 32'd0, 32'hFFFF_FFFF);

    bist_fill();

    expect_request(FB_WRITE, 32'h0000_0345, 32'h1234_5678, 32'd0);
    expect_request(FB_READ, 32'h0000_0345, 32'd0, 32'h1234_5678);
    expect_request(CM_WRITE, 32'h0000_00C3, 32'h0BAD_CAFE, 32'd0);
    expect_request(CM_READ, 32'h0000_00C3, 32'd0, 32'h0BAD_CAFE);
    expect_request(CB_WRITE, 32'h0001_0123, 32'h7F80_0102, 32'd0);
    codebook[10'h123][63:32] = 32'h7F80_0102;
    expect_request(CB_READ, 32'h0001_0123, 32'd0, 32'h7F80_0102);

    // every register of the file, and lane bytes near the codebook's
    for (int register = 0; register < 8; register++) begin
      if (!(unwritten_target && register == TARGET)) begin
        for (int pair = 0; pair < 4; pair++) begin
          expect_request(VR_WRITE, {26'd0, 2'(pair), 1'b0, 3'(register)}, 32'(pattern(32 + register, pair)), 32'd0);
        end
      end
    end
    expect_request(VR_READ, 32'h0000_0021, 32'd0, 32'(pattern(33, 2)));
    expect_request(VLOAD, 32'd1, 32'h0000_0300, 32'd0);
    expect_request(VSTORE, 32'd2, 32'h0000_0310, 32'd0);
    request(VNORM, 32'h0000_0013, 32'd0, data, latency);
    request(VBFLY, 32'h0000_0654, 32'd1, data, latency);

    // the target's lanes are read back after the search, so an unwritten register is judged by what it held
    request(VQ_SEARCH, {29'd0, TARGET}, 32'd0, data, search_latency, SEARCH_LIMIT);
    searches++;
    for (int pair = 0; pair < 4; pair++) begin
      logic [31:0] word;
      request(VR_READ, {26'd0, 2'(pair), 1'b0, TARGET}, 32'd0, word, latency);
      target[16*pair +: 8] = word[15:8];
      target[16*pair+8 +: 8] = word[31:24];
    end
    expected = nearest(target);
    if (data !== expected) begin
      fail($sformatf("search of v%0d (target 0x%016x) returned 0x%08x, expected 0x%08x",
                     TARGET, target, data, expected));
    end
    $display("%s: search of v%0d: index %0d distance %0d, result after %0d cycles (limit %0d)",
             phase, TARGET, data[9:0], data[31:12], search_latency, SEARCH_LIMIT);

    // one block of PCM, its frame transformed, a packet from the frame buffer and a lone word
    request(STREAM_CTRL, 32'h0000_0007, 32'd0, data, latency);
    stream_block();
    // the queued samples are still folded after the last one is taken
    start = core_edges;
    do begin
      request(STATUS, 32'd0, 32'd0, data, latency);
    end while (data[1] !== 1'b1 && core_edges - start < TIMEOUT);
    if (data[1] !== 1'b1 || data[15:8] !== 8'd1) begin
      fail($sformatf("status 0x%08x after one block, expected a pending frame and a block count of 1", data));
    end
    request(MDCT, 32'd0, 32'd0, data, latency);
    expect_request(FRAME_DONE, 32'd0, 32'd0, 32'd0);

    words_before = words_taken;
    expect_request(SEND_FB, 32'h0000_0600, SEND_COUNT, 32'd0);
    expect_request(SEND_WORD, 32'h0000_0007, 32'h5A5A_A5A5, 32'd0);
    wait_words(words_before + SEND_COUNT + 1);
    expect_request(STREAM_CTRL, 32'd0, 32'd0, 32'h0000_0101);
  endtask

  // ring frames: header, four data bytes from the least significant, status
  logic [7:0] ring_bytes [$];

  always @(negedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1) begin
      ring_bytes.push_back(ring_out_data);
    end
  end

  task automatic ring_access(input bit write, input logic [3:0] register, input logic [31:0] data_in,
                             output logic [31:0] data_out, output logic [7:0] status);
    logic [47:0] frame;
    int          waited;

    frame = {8'h00, data_in, write, 3'd1, register};
    for (int index = 0; index < 6; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[8*index +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    waited = 0;
    while (ring_bytes.size() < 6) begin
      @(negedge ring_clk);
      waited++;
      if (waited > RING_TIMEOUT) begin
        give_up($sformatf("ring frame for register 0x%0x not returned after %0d ring_clk cycles",
                          register, RING_TIMEOUT));
      end
    end
    for (int index = 0; index < 6; index++) begin
      frame[8*index +: 8] = ring_bytes.pop_front();
    end
    frames_taken++;
    data_out = frame[39:8];
    status = frame[47:40];
    if (frame[7:0] !== {write, 3'd1, register} || status[0] !== 1'b1 || $isunknown(data_out)) begin
      fail($sformatf("ring frame for register 0x%0x returned 0x%012x", register, frame));
    end
  endtask

  task automatic ring_operations();
    logic [31:0] data;
    logic [7:0]  status;

    ring_access(1'b0, 4'h0, 32'd0, data, status);
    if (data !== ID_VALUE) begin
      fail($sformatf("ring ID read 0x%08x, expected 0x%08x", data, ID_VALUE));
    end
    ring_access(1'b1, 4'h1, 32'd1, data, status);
    ring_access(1'b0, 4'h1, 32'd0, data, status);
    ring_access(1'b1, 4'h8, 32'd1, data, status);
    ring_access(1'b0, 4'h8, 32'd0, data, status);
    ring_access(1'b0, 4'h9, 32'd0, data, status);
    ring_access(1'b0, 4'hA, 32'd0, data, status);
  endtask

  // the upstream node sends nothing before the third ring_clk edge after the release
  task automatic ring_after_reset();
    repeat (2) @(posedge ring_clk);
    ring_operations();
  endtask

  // resets at their least lengths, from the same instant; a reset discards what its domain had in flight
  task automatic apply_resets(input bit core, input bit ring);
    if (core) begin
      core_rst_n = 1'b0;
      results.delete();
      packet_words = 0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
      ring_bytes.delete();
    end
    fork
      if (core) begin
        #(CORE_RESET);
        core_rst_n = 1'b1;
      end
      if (ring) begin
        #(RING_RESET);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic after_reset(input string name, input bit ring);
    phase = name;
    fork
      core_operations();
      if (ring) ring_after_reset(); else ring_operations();
    join
    repeat (16) @(negedge core_clk);
  endtask

  // the pins before the first reset, with the resets unknown as at power-up
  task automatic power_up_traffic();
    host_req_valid = 1'b1;
    host_req_func = ID;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = 32'h0001_0001;
    ring_in_valid = 1'b1;
    ring_in_data = 8'h10;
    bist_en = 1'b1;
    repeat (32) @(negedge core_clk);
    bist_en = 1'b0;
    repeat (32) @(negedge core_clk);
    host_req_valid = 1'b0;
    s_axis_tvalid = 1'b0;
    ring_in_valid = 1'b0;
    repeat (4) @(negedge ring_clk);
  endtask

  initial begin
    no_reset = $test$plusargs("no_reset");
    unwritten_target = $test$plusargs("unwritten_target");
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
    core_edges = 0;
    next_tag = '0;
    phase = "power-up";

    // With +no_reset the resets rise from unknown without a low phase, which leaves the control outputs
    // unknown and must fail the check.
    if (no_reset) begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    power_up_traffic();

    #1.3;
    phase = "both resets";
    checking = 1'b1;
    if (!no_reset) begin
      apply_resets(1'b1, 1'b1);
    end
    after_reset("after both resets", 1'b1);

    #2.1;
    phase = "core reset";
    apply_resets(1'b1, 1'b0);
    after_reset("after the core reset", 1'b0);

    #0.7;
    phase = "ring reset";
    apply_resets(1'b0, 1'b1);
    after_reset("after the ring reset", 1'b1);

    if (results_taken == 0 || samples_taken != 3 * BLOCK || packets_taken != 6 || frames_taken != 21
        || bist_entries != 3 || searches != 3) begin
      fail($sformatf("traffic short: %0d results, %0d samples, %0d packets, %0d ring frames, %0d BIST entries, %0d searches",
                     results_taken, samples_taken, packets_taken, frames_taken, bist_entries, searches));
    end
    finish_run();
  end

  // watchdog
  initial begin
    #5ms;
    give_up("watchdog");
  end

endmodule
