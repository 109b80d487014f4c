module gating_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int CODEWORDS = 1024;
  localparam int ROWS = CODEWORDS / LANES;
  localparam int ERROR_LIMIT = 10000;
  localparam int PRINT_LIMIT = 10;

  localparam logic [5:0] FUNC_ID = 6'h01;
  localparam logic [5:0] FUNC_FB_READ = 6'h03;
  localparam logic [5:0] FUNC_CM_WRITE = 6'h04;
  localparam logic [5:0] FUNC_CM_READ = 6'h05;
  localparam logic [5:0] FUNC_CB_WRITE = 6'h06;
  localparam logic [5:0] FUNC_CB_READ = 6'h07;
  localparam logic [5:0] FUNC_VR_WRITE = 6'h08;
  localparam logic [5:0] FUNC_VR_READ = 6'h09;
  localparam logic [5:0] FUNC_VBFLY = 6'h0D;
  localparam logic [5:0] FUNC_MDCT = 6'h10;
  localparam logic [5:0] FUNC_VQ_SEARCH = 6'h11;
  localparam logic [5:0] FUNC_STREAM_CTRL = 6'h14;
  localparam logic [5:0] FUNC_FRAME_DONE = 6'h15;
  localparam logic [5:0] FUNC_STATUS = 6'h16;

  localparam logic [31:0] SEARCH_MASK = 32'hFFFF_F3FF;
  localparam int LONE_SEARCH_LIMIT = 2 * ROWS + 16;
  localparam int MDCT_LIMIT = 800;

  localparam int MODE_BUTTERFLY = 0;
  localparam int MODE_PRE = 1;
  localparam int MODE_POST = 2;

  logic        core_clk;
  logic        core_rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        host_req_valid;
  logic        host_req_ready;
  logic [5:0]  host_req_func;
  logic [31:0] host_req_op_a;
  logic [31:0] host_req_op_b;
  logic [4:0]  host_req_tag;
  logic        host_rsp_valid;
  logic        host_rsp_ready;
  logic [31:0] host_rsp_data;
  logic [4:0]  host_rsp_tag;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        bist_en;
  logic        bist_ready;
  logic [3:0]  bist_sel;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [63:0] bist_dout;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  acx dut (.*);

  // clocks
  initial begin
    core_clk = 1'b0;
    forever begin
      #4.347 core_clk = 1'b1;
      #4.348 core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever #20 ring_clk = ~ring_clk;
  end

  int     errors;
  longint cycle;

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("mismatch at %0.3f ns: %s", $realtime, message);
    end
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d mismatches", errors);
    end
  endtask

  function automatic string outcome(input int start_errors);
    if (errors == start_errors) return "passed";
    return $sformatf("FAILED (%0d mismatches)", errors - start_errors);
  endfunction

  // watchdog
  initial begin
    #20_000_000;
    $display("watchdog: the bench did not finish in 20 ms of simulated time");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // stimulus pattern
  logic [31:0] random_state = 32'h2F6E_2B1D;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // host port
  typedef struct {
    logic [4:0]  tag;
    logic [31:0] expected;
    logic [31:0] mask;
    string       label;
    longint      accepted;
    int          limit;
  } pending_t;

  pending_t    pending [$];
  logic [4:0]  next_tag;
  logic [31:0] last_result;
  int          last_latency;
  int          results;

  always @(negedge core_clk) begin
    if (core_rst_n && host_rsp_valid && host_rsp_ready) begin
      if (pending.size() == 0) begin
        fail($sformatf("result %h with tag %0d and no request waiting", host_rsp_data, host_rsp_tag));
      end else begin
        pending_t entry;
        entry = pending.pop_front();
        last_latency = int'(cycle - entry.accepted);
        last_result = host_rsp_data;
        results++;
        if (host_rsp_tag !== entry.tag) begin
          fail($sformatf("%s: tag %0d, expected %0d", entry.label, host_rsp_tag, entry.tag));
        end
        if (((host_rsp_data ^ entry.expected) & entry.mask) !== 32'd0) begin
          fail($sformatf("%s: result %h, expected %h (compared bits %h)", entry.label, host_rsp_data,
                         entry.expected, entry.mask));
        end
        if (entry.limit > 0 && last_latency > entry.limit) begin
          fail($sformatf("%s: latency %0d, limit %0d", entry.label, last_latency, entry.limit));
        end
      end
    end
  end

  task automatic request(input logic [5:0] func, input logic [31:0] a, input logic [31:0] b,
                         input logic [31:0] expected, input logic [31:0] mask, input string label,
                         input int limit = 0);
    int waited;
    pending_t entry;
    @(negedge core_clk);
    host_req_valid = 1'b1;
    host_req_func = func;
    host_req_op_a = a;
    host_req_op_b = b;
    host_req_tag = next_tag;
    waited = 0;
    while (!host_req_ready) begin
      @(negedge core_clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("%s: request not accepted in 5000 cycles", label));
        host_req_valid = 1'b0;
        return;
      end
    end
    entry.tag = next_tag;
    entry.expected = expected;
    entry.mask = mask;
    entry.label = label;
    entry.accepted = cycle + 1;
    entry.limit = limit;
    pending.push_back(entry);
    next_tag = next_tag + 5'd1;
    @(negedge core_clk);
    host_req_valid = 1'b0;
    host_req_func = 6'h3F;
    host_req_op_a = '1;
    host_req_op_b = '1;
  endtask

  task automatic drain(input int max_wait = 4000);
    int seen;
    int idle;
    seen = results;
    idle = 0;
    while (pending.size() != 0) begin
      @(negedge core_clk);
      if (results != seen) begin
        seen = results;
        idle = 0;
      end else if (++idle > max_wait) begin
        fail($sformatf("%s: no result in %0d cycles", pending[0].label, max_wait));
        pending.delete();
      end
    end
  endtask

  task automatic call(input logic [5:0] func, input logic [31:0] a, input logic [31:0] b, output logic [31:0] result);
    request(func, a, b, 32'd0, 32'd0, "call");
    drain();
    result = last_result;
  endtask

  // no request here sends an output word
  always @(negedge core_clk) begin
    if (core_rst_n && m_axis_tvalid && m_axis_tready) begin
      fail($sformatf("unexpected output word %h", m_axis_tdata));
    end
  end

  // codebook shadow and exhaustive search
  logic [63:0] codebook [CODEWORDS];

  function automatic logic [31:0] half_word(input int index, input int half);
    return (half != 0) ? codebook[index][63:32] : codebook[index][31:0];
  endfunction

  function automatic logic [63:0] codeword_from(input int dims [8]);
    logic [63:0] word;
    for (int d = 0; d < 8; d++) begin
      word[8*d +: 8] = 8'(dims[d]);
    end
    return word;
  endfunction

  function automatic logic [63:0] random_codeword(input int low, input int high);
    int dims [8];
    for (int d = 0; d < 8; d++) begin
      dims[d] = random_range(low, high);
    end
    return codeword_from(dims);
  endfunction

  function automatic logic [31:0] nearest(input int target [8]);
    int best_distance;
    int best_index;
    best_distance = 32'h7FFF_FFFF;
    best_index = 0;
    for (int index = 0; index < CODEWORDS; index++) begin
      int distance;
      distance = 0;
      for (int d = 0; d < 8; d++) begin
        int difference;
        difference = int'($signed(codebook[index][8*d +: 8])) - target[d];
        distance += difference * difference;
      end
      if (distance < best_distance) begin
        best_distance = distance;
        best_index = index;
      end
    end
    return {20'(best_distance), 2'b00, 10'(best_index)};
  endfunction

  task automatic write_codeword(input int index);
    for (int half = 0; half < 2; half++) begin
      request(FUNC_CB_WRITE, 32'(index) | (32'(half) << 16), half_word(index, half), 32'd0, '1,
              $sformatf("CB_WRITE %0d half %0d", index, half));
    end
  endtask

  task automatic write_codebook();
    for (int index = 0; index < CODEWORDS; index++) begin
      write_codeword(index);
    end
    drain();
  endtask

  // vector register shadow
  logic [15:0] vector [8][8];

  task automatic write_vector(input int register, input logic [15:0] lanes [8]);
    for (int pair = 0; pair < 4; pair++) begin
      request(FUNC_VR_WRITE, 32'(register) | (32'(pair) << 4), {lanes[2*pair+1], lanes[2*pair]}, 32'd0, '1,
              $sformatf("VR_WRITE v%0d pair %0d", register, pair));
      vector[register][2*pair] = lanes[2*pair];
      vector[register][2*pair+1] = lanes[2*pair+1];
    end
  endtask

  task automatic check_vector(input int register, input string label);
    for (int pair = 0; pair < 4; pair++) begin
      request(FUNC_VR_READ, 32'(register) | (32'(pair) << 4), 32'd0,
              {vector[register][2*pair+1], vector[register][2*pair]}, '1,
              $sformatf("%s: VR_READ v%0d pair %0d", label, register, pair));
    end
  endtask

  task automatic write_target(input int register, input int target [8]);
    logic [15:0] lanes [8];
    for (int d = 0; d < 8; d++) begin
      lanes[d] = {8'(target[d]), 8'(next_random())};
    end
    write_vector(register, lanes);
  endtask

  // butterfly arithmetic
  function automatic int limit16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  // flags[0] large, flags[1] saturated
  function automatic void butterfly(input int mode, input logic [31:0] a, input logic [31:0] b,
                                    input logic [31:0] w, input bit scale, output logic [31:0] x,
                                    output logic [31:0] y, output logic [1:0] flags);
    longint product [1:4];
    longint sum [2];
    longint a_part [2];
    longint rounded;
    longint value;
    product[1] = longint'($signed(b[15:0])) * longint'($signed(w[15:0]));
    product[2] = longint'($signed(b[31:16])) * longint'($signed(w[31:16]));
    product[3] = longint'($signed(b[15:0])) * longint'($signed(w[31:16]));
    product[4] = longint'($signed(b[31:16])) * longint'($signed(w[15:0]));
    case (mode)
      MODE_BUTTERFLY: begin
        sum[0] = product[1] - product[2];
        sum[1] = product[3] + product[4];
      end
      MODE_PRE: begin
        sum[0] = product[1] + product[2];
        sum[1] = product[4] - product[3];
      end
      default: begin
        sum[0] = product[1] + product[2];
        sum[1] = product[3] - product[4];
      end
    endcase
    a_part[0] = (mode == MODE_BUTTERFLY) ? longint'($signed(a[15:0])) : 0;
    a_part[1] = (mode == MODE_BUTTERFLY) ? longint'($signed(a[31:16])) : 0;
    flags = 2'b00;
    for (int part = 0; part < 2; part++) begin
      rounded = (sum[part] + 16384) >>> 15;
      value = (a_part[part] + rounded + longint'(scale)) >>> int'(scale);
      if (value >= 11264 || value <= -11264) flags[0] = 1'b1;
      if (longint'(limit16(value)) != value) flags[1] = 1'b1;
      x[16*part +: 16] = 16'(limit16(value));
      if (mode == MODE_BUTTERFLY) begin
        value = (a_part[part] - rounded + longint'(scale)) >>> int'(scale);
        if (value >= 11264 || value <= -11264) flags[0] = 1'b1;
        if (longint'(limit16(value)) != value) flags[1] = 1'b1;
        y[16*part +: 16] = 16'(limit16(value));
      end else begin
        y[16*part +: 16] = 16'd0;
      end
    end
  endfunction

  task automatic vbfly(input int sum_register, input int difference_register, input int twiddle_register,
                       input bit scale, input string label);
    logic [31:0] x;
    logic [31:0] y;
    logic [1:0]  pair_flags;
    logic [1:0]  flags;
    logic [15:0] sum_lanes [8];
    logic [15:0] difference_lanes [8];
    flags = 2'b00;
    for (int pair = 0; pair < 4; pair++) begin
      butterfly(MODE_BUTTERFLY, {vector[sum_register][2*pair+1], vector[sum_register][2*pair]},
                {vector[difference_register][2*pair+1], vector[difference_register][2*pair]},
                {vector[twiddle_register][2*pair+1], vector[twiddle_register][2*pair]}, scale, x, y, pair_flags);
      flags |= pair_flags;
      {sum_lanes[2*pair+1], sum_lanes[2*pair]} = x;
      {difference_lanes[2*pair+1], difference_lanes[2*pair]} = y;
    end
    request(FUNC_VBFLY, 32'(sum_register) | (32'(difference_register) << 4) | (32'(twiddle_register) << 8),
            32'(scale), 32'(flags), 32'h3, label);
    for (int lane = 0; lane < 8; lane++) begin
      vector[sum_register][lane] = sum_lanes[lane];
      vector[difference_register][lane] = difference_lanes[lane];
    end
  endtask

  // butterflies on fresh registers
  task automatic butterfly_case(input string when);
    logic [15:0] lanes [8];
    int          start_errors;
    start_errors = errors;

    for (int register = 0; register < 8; register++) begin
      for (int lane = 0; lane < 8; lane++) begin
        lanes[lane] = 16'(next_random());
      end
      write_vector(register, lanes);
    end
    for (int lane = 0; lane < 8; lane++) begin
      lanes[lane] = 16'(random_range(-3000, 3000));
    end
    write_vector(6, lanes);
    for (int lane = 0; lane < 8; lane++) begin
      lanes[lane] = 16'(random_range(-3000, 3000));
    end
    write_vector(7, lanes);
    for (int pair = 0; pair < 4; pair++) begin
      lanes[2*pair] = 16'(23170);
      lanes[2*pair+1] = 16'(-23170);
    end
    write_vector(5, lanes);

    vbfly(0, 1, 2, 1'b0, $sformatf("%s: VBFLY v0 v1 v2 scale 0", when));
    vbfly(3, 4, 5, 1'b1, $sformatf("%s: VBFLY v3 v4 v5 scale 1", when));
    vbfly(6, 7, 5, 1'b0, $sformatf("%s: VBFLY v6 v7 v5 small operands", when));
    vbfly(2, 0, 2, 1'b1, $sformatf("%s: VBFLY v2 v0 twiddle v2", when));
    for (int register = 0; register < 8; register++) begin
      check_vector(register, when);
    end
    drain();
    $display("checked: %s, four VBFLY requests (flags and both result registers of each, 32 lane pairs) %s",
             when, outcome(start_errors));
  endtask

  // codebook write and read-back
  task automatic codebook_case(input string when);
    int start_errors;
    start_errors = errors;
    for (int index = 0; index < CODEWORDS; index++) begin
      codebook[index] = random_codeword(-64, 63);
    end
    write_codebook();
    for (int index = 0; index < CODEWORDS; index++) begin
      for (int half = 0; half < 2; half++) begin
        request(FUNC_CB_READ, 32'(index) | (32'(half) << 16), 32'd0, half_word(index, half), '1,
                $sformatf("%s: CB_READ %0d half %0d (bank %0d row %0d)", when, index, half, index % LANES,
                          index / LANES));
      end
    end
    drain();
    $display("checked: %s, CB_WRITE then CB_READ of all %0d codewords, both halves, banks 0 to %0d rows 0 to %0d %s",
             when, CODEWORDS, LANES - 1, ROWS - 1, outcome(start_errors));
  endtask

  // one search on v0, expected from the shadow codebook
  task automatic search(input int target [8], input string label, input int limit = 0,
                        input int expected_index = -1);
    logic [31:0] expected;
    write_target(0, target);
    drain();
    expected = nearest(target);
    if (expected_index >= 0 && int'(expected[9:0]) != expected_index) begin
      fail($sformatf("%s: the codebook gives winner %0d, the case needs %0d", label, expected[9:0],
                     expected_index));
    end
    request(FUNC_VQ_SEARCH, 32'd0, 32'd0, expected, SEARCH_MASK, label, limit);
    drain();
  endtask

  function automatic void random_target(output int target [8]);
    for (int d = 0; d < 8; d++) begin
      target[d] = random_range(-80, 80);
    end
  endfunction

  // lone searches
  task automatic lone_searches(input string when);
    int target [8];
    int gaps [3] = '{3, 41, 250};
    int seen;
    int start_errors;
    string latencies;
    start_errors = errors;
    latencies = "";
    for (int count = 0; count < 3; count++) begin
      random_target(target);
      write_target(0, target);
      drain();
      repeat (gaps[count]) @(negedge core_clk);
      seen = results;
      request(FUNC_VQ_SEARCH, 32'd0, 32'd0, nearest(target), SEARCH_MASK,
              $sformatf("%s: lone search %0d", when, count + 1), LONE_SEARCH_LIMIT);
      drain();
      latencies = {latencies, (results == seen + 1) ? $sformatf(" %0d", last_latency) : " none"};
    end
    $display("checked: %s, three lone searches after %0d, %0d and %0d idle cycles (latency%s, limit %0d) %s",
             when, gaps[0], gaps[1], gaps[2], latencies, LONE_SEARCH_LIMIT,
             outcome(start_errors));
  endtask

  // BIST read-back after a search
  task automatic bist_case();
    int          target [8];
    int          waited;
    int          start_errors;
    logic [3:0]  read_select [$];
    logic [8:0]  read_row [$];
    logic [63:0] read_expected [$];
    logic [63:0] previous_word;
    int          rows [8] = '{0, 1, 2, 3, 97, 128, 254, 255};
    start_errors = errors;

    random_target(target);
    search(target, "search before BIST");

    @(negedge core_clk);
    bist_en = 1'b1;
    waited = 0;
    while (!bist_ready && waited < 1000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!bist_ready) begin
      fail("bist_ready did not rise in 1000 cycles");
    end else if (waited > 20) begin
      fail($sformatf("bist_ready rose %0d cycles after bist_en with the block idle", waited));
    end

    for (int bank = 0; bank < LANES; bank++) begin
      foreach (rows[r]) begin
        read_select.push_back(4'(4 + bank));
        read_row.push_back(9'(rows[r]));
        read_expected.push_back(codebook[rows[r] * LANES + bank]);
      end
    end

    // a read sampled at edge k is on bist_dout after edge k + 3, and the word before stays until then
    previous_word = bist_dout;
    for (int step = 0; step < read_select.size() + 4; step++) begin
      if (step == 3 && bist_dout !== previous_word) begin
        fail($sformatf("BIST: bist_dout changed to %h before the first read's third edge", bist_dout));
      end
      if (step >= 4 && bist_dout !== read_expected[step-4]) begin
        fail($sformatf("BIST: select %0d row %0d read %h, expected %h", read_select[step-4], read_row[step-4],
                       bist_dout, read_expected[step-4]));
      end
      if (step < read_select.size()) begin
        bist_sel = read_select[step];
        bist_addr = read_row[step];
        bist_men = 1'b1;
        bist_ren = 1'b1;
        bist_wen = 1'b0;
        bist_bm = '0;
      end else begin
        bist_men = 1'b0;
        bist_ren = 1'b0;
      end
      @(negedge core_clk);
    end

    bist_en = 1'b0;
    @(negedge core_clk);
    if (bist_ready !== 1'b0) begin
      fail("bist_ready still high one edge after bist_en fell");
    end
    repeat (4) @(negedge core_clk);

    random_target(target);
    search(target, "search after BIST");
    $display("checked: BIST entry after a search (ready in %0d cycles), %0d codebook reads over selects 4 to %0d at latency 3, exit, then a search %s",
             waited, read_select.size(), 3 + LANES, outcome(start_errors));
  endtask

  // last-row winners and ties
  task automatic edge_searches();
    int target [8];
    int dims [8];
    int start_errors;
    start_errors = errors;

    // winners in the last row, everything else at least 46 away in each dimension
    for (int d = 0; d < 8; d++) dims[d] = (d % 2 != 0) ? -105 : 105;
    codebook[1023] = codeword_from(dims);
    for (int d = 0; d < 8; d++) dims[d] = (d % 2 != 0) ? 105 : -105;
    codebook[1020] = codeword_from(dims);
    write_codeword(1023);
    write_codeword(1020);

    for (int d = 0; d < 8; d++) target[d] = (d % 2 != 0) ? -110 : 110;
    search(target, "winner 1023, last codeword of bank 3", 0, 1023);
    for (int d = 0; d < 8; d++) target[d] = (d % 2 != 0) ? 110 : -110;
    search(target, "winner 1020, last codeword of bank 0", 0, 1020);

    // ties at distance 200 with a lower index in an earlier row of another bank
    for (int d = 0; d < 8; d++) dims[d] = (d % 2 != 0) ? -115 : 115;
    codebook[514] = codeword_from(dims);
    for (int d = 0; d < 8; d++) dims[d] = (d % 2 != 0) ? 115 : -115;
    codebook[3] = codeword_from(dims);
    write_codeword(514);
    write_codeword(3);
    for (int d = 0; d < 8; d++) target[d] = (d % 2 != 0) ? -110 : 110;
    search(target, "1023 ties with 514 in bank 2", 0, 514);
    for (int d = 0; d < 8; d++) target[d] = (d % 2 != 0) ? 110 : -110;
    search(target, "1020 ties with 3 in bank 3", 0, 3);

    // tie within the last row
    for (int d = 0; d < 8; d++) dims[d] = 105;
    codebook[1022] = codeword_from(dims);
    for (int d = 0; d < 8; d++) dims[d] = 115;
    codebook[1021] = codeword_from(dims);
    write_codeword(1022);
    write_codeword(1021);
    for (int d = 0; d < 8; d++) target[d] = 110;
    search(target, "1022 ties with 1021 in the same row", 0, 1021);

    $display("checked: winners 1023 and 1020 in the last row of banks 3 and 0, and ties with 514, 3 and 1021, lower index winning %s",
             outcome(start_errors));
  endtask

  // bank 0 abandons its codewords after half 0 and runs ahead of the other banks, so codeword 800 sets the
  // best to 100 before codeword 601 (halves 100 and 0) reaches its decide step, and 601 must still win.
  task automatic drift_search();
    int target [8];
    int dims [8];
    int start_errors;
    start_errors = errors;
    for (int d = 0; d < 8; d++) target[d] = 10;
    for (int index = 0; index < CODEWORDS; index++) begin
      for (int d = 0; d < 8; d++) begin
        if (index % LANES == 0) dims[d] = (d < 4) ? -50 : random_range(-60, 60);
        else dims[d] = (d < 4) ? 10 : 60;
      end
      codebook[index] = codeword_from(dims);
    end
    for (int d = 0; d < 8; d++) dims[d] = (d == 0 || d == 4) ? 20 : 10;
    codebook[1] = codeword_from(dims);
    for (int d = 0; d < 8; d++) dims[d] = (d == 0) ? 20 : 10;
    codebook[800] = codeword_from(dims);
    codebook[601] = codeword_from(dims);
    write_codebook();
    search(target, "601 ties with 800, decided after it", 0, 601);
    $display("checked: tie decided late, codeword 601 against 800 set first by the bank running ahead %s",
             outcome(start_errors));
  endtask

  // tables, PCM and the transform model
  logic [31:0] table_word [256];
  logic [31:0] locked_tables [257];

  function automatic int q15(input real value);
    real scaled;
    scaled = $floor(value * 32768.0 + 0.5);
    if (scaled > 32767.0) return 32767;
    if (scaled < -32768.0) return -32768;
    return int'(scaled);
  endfunction

  function automatic real window(input int n);
    return $sin(3.14159265358979323846 * (real'(n) + 0.5) / 512.0);
  endfunction

  task automatic build_tables();
    real pi;
    pi = 3.14159265358979323846;
    for (int i = 0; i < 128; i++) begin
      table_word[i] = {16'(q15(window(255 - i))), 16'(q15(window(i)))};
    end
    for (int k = 0; k < 64; k++) begin
      table_word[128 + k] = {16'(q15(-$sin(2.0 * pi * real'(k) / 128.0))), 16'(q15($cos(2.0 * pi * real'(k) / 128.0)))};
    end
    for (int i = 0; i < 64; i++) begin
      table_word[192 + i] = {16'(q15($cos(pi * real'(i + 1) / 256.0))), 16'(q15($sin(pi * real'(i + 1) / 256.0)))};
    end

    locked_tables[0] = 32'd0;
    $readmemh("tests/cases/bench/tables.hex", locked_tables);
    if (locked_tables[0] !== 32'd256) begin
      fail("tests/cases/bench/tables.hex is missing or does not hold 256 words");
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (locked_tables[i + 1] !== table_word[i]) begin
          fail($sformatf("table word %h computed as %h, the locked tables hold %h", i, table_word[i],
                         locked_tables[i + 1]));
        end
      end
    end
  endtask

  logic [31:0] pcm [2][256];
  logic [31:0] fold [2][2][128];

  function automatic int fold_term(input longint sum);
    longint term;
    term = (sum + 32768) >>> 16;
    return (term > 32767) ? 32767 : int'(term);
  endfunction

  task automatic build_pcm();
    real pi;
    real left;
    real right;
    int  position;
    pi = 3.14159265358979323846;
    for (int block = 0; block < 2; block++) begin
      for (int n = 0; n < 256; n++) begin
        position = 256 * block + n;
        left = 15000.0 * $sin(2.0 * pi * 5.3 * real'(position) / 512.0)
               + 8000.0 * $sin(2.0 * pi * 41.7 * real'(position) / 512.0) + real'(random_range(-4000, 4000));
        right = 21000.0 * $cos(2.0 * pi * 12.2 * real'(position) / 512.0) + real'(random_range(-6000, 6000));
        pcm[block][n] = {16'(limit16(longint'($rtoi(right)))), 16'(limit16(longint'($rtoi(left))))};
      end
    end

    for (int block = 0; block < 2; block++) begin
      for (int channel = 0; channel < 2; channel++) begin
        for (int p = 0; p < 128; p++) begin
          longint x_p;
          longint x_q;
          longint w_p;
          longint w_q;
          x_p = longint'($signed(pcm[block][p][16*channel +: 16]));
          x_q = longint'($signed(pcm[block][255-p][16*channel +: 16]));
          w_p = longint'($signed(table_word[p][15:0]));
          w_q = longint'($signed(table_word[p][31:16]));
          fold[block][channel][p] = {16'(fold_term(x_p * w_p - x_q * w_q)), 16'(fold_term(-x_p * w_q - x_q * w_p))};
        end
      end
    end
  endtask

  function automatic int reverse7(input int value);
    int result;
    result = 0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      result |= ((value >> bit_index) & 1) << (6 - bit_index);
    end
    return result;
  endfunction

  function automatic logic [31:0] swap(input logic [31:0] word);
    return {word[15:0], word[31:16]};
  endfunction

  // fixed-point transform of frame 1 (blocks 0 and 1) for one channel
  function automatic int transform(input int channel, output logic [31:0] coefficients [128]);
    logic [31:0] work [128];
    logic [31:0] operand;
    logic [31:0] x;
    logic [31:0] y;
    logic [1:0]  flags;
    bit          over_threshold;
    int          exponent;
    int          p;

    over_threshold = 1'b0;
    for (int n = 0; n < 128; n++) begin
      if (n < 64) begin
        p = 127 - 2 * n;
        operand = {fold[0][channel][p][31:16], fold[1][channel][p][15:0]};
        butterfly(MODE_PRE, 32'd0, operand, swap(table_word[2*n]), 1'b0, x, y, flags);
      end else begin
        p = 2 * n - 128;
        operand = {fold[1][channel][p][15:0], fold[0][channel][p][31:16]};
        butterfly(MODE_PRE, 32'd0, operand, table_word[255 - 2*n], 1'b0, x, y, flags);
      end
      work[reverse7(n)] = x;
      over_threshold |= flags[0];
    end

    exponent = 1;
    for (int stage = 0; stage < 7; stage++) begin
      bit scale;
      scale = over_threshold;
      exponent += int'(scale);
      over_threshold = 1'b0;
      for (int b = 0; b < 64; b++) begin
        int low;
        int i;
        int j;
        low = b & ((1 << stage) - 1);
        i = ((b >> stage) << (stage + 1)) | low;
        j = i + (1 << stage);
        butterfly(MODE_BUTTERFLY, work[i], work[j], table_word[128 + (low << (6 - stage))], scale, x, y, flags);
        work[i] = x;
        work[j] = y;
        over_threshold |= flags[0];
      end
    end

    for (int k = 0; k < 128; k++) begin
      if (k == 0) operand = table_word[128];
      else if (k <= 64) operand = swap(table_word[192 + k - 1]);
      else operand = table_word[192 + 127 - k];
      butterfly(MODE_POST, 32'd0, work[k], operand, 1'b0, x, y, flags);
      coefficients[k] = x;
    end
    return exponent;
  endfunction

  task automatic send_block(input int block);
    for (int n = 0; n < 256; n++) begin
      int waited;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = pcm[block][n];
      s_axis_tlast = (n == 255);
      waited = 0;
      while (!s_axis_tready) begin
        @(negedge core_clk);
        if (++waited > 20000) begin
          fail($sformatf("PCM sample %0d of block %0d not taken in 20000 cycles", n, block));
          s_axis_tvalid = 1'b0;
          return;
        end
      end
      @(negedge core_clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic wait_for_frame(input int blocks);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      repeat (20) @(negedge core_clk);
      call(FUNC_STATUS, 32'd0, 32'd0, status);
      polls++;
    end while (!(status[1] && status[15:8] == 8'(blocks)) && polls < 1000);
    if (!(status[1] && status[15:8] == 8'(blocks))) begin
      fail($sformatf("no frame pending after block %0d (status %h)", blocks - 1, status));
    end
    if (status[2]) begin
      fail($sformatf("framing error after block %0d (status %h)", blocks - 1, status));
    end
  endtask

  task automatic transform_case();
    logic [31:0] coefficients [128];
    logic [31:0] status;
    logic [15:0] lanes [8];
    int          exponent;
    int          start_errors;
    start_errors = errors;

    build_tables();
    for (int i = 0; i < 256; i++) begin
      request(FUNC_CM_WRITE, 32'(i), table_word[i], 32'd0, '1, $sformatf("CM_WRITE %h", i));
    end
    for (int i = 0; i < 256; i++) begin
      request(FUNC_CM_READ, 32'(i), 32'd0, table_word[i], '1, $sformatf("CM_READ %h", i));
    end
    drain();

    build_pcm();
    call(FUNC_STREAM_CTRL, 32'b011, 32'd0, status);
    @(negedge core_clk);
    send_block(0);
    wait_for_frame(1);
    request(FUNC_FRAME_DONE, 32'd0, 32'd0, 32'd0, '1, "FRAME_DONE");
    drain();
    send_block(1);
    wait_for_frame(2);

    for (int block = 0; block < 2; block++) begin
      for (int channel = 0; channel < 2; channel++) begin
        for (int p = 0; p < 128; p++) begin
          int address;
          address = 256 * block + 128 * channel + (p ^ 1);
          request(FUNC_FB_READ, 32'(address), 32'd0, fold[block][channel][p], '1,
                  $sformatf("fold word of block %0d channel %0d pair %0d at %h", block, channel, p, address));
        end
      end
    end
    drain();

    for (int register = 0; register < 3; register++) begin
      for (int lane = 0; lane < 8; lane++) begin
        lanes[lane] = 16'(next_random());
      end
      write_vector(register, lanes);
    end
    drain();

    exponent = transform(0, coefficients);
    request(FUNC_MDCT, 32'd0, 32'd0, 32'(exponent), 32'h1F, "MDCT channel 0 block exponent", MDCT_LIMIT);
    vbfly(0, 1, 2, 1'b1, "VBFLY right after MDCT");
    drain();
    for (int register = 0; register < 3; register++) begin
      check_vector(register, "after MDCT");
    end
    for (int k = 0; k < 128; k++) begin
      request(FUNC_FB_READ, 32'(12'h600 + k), 32'd0, coefficients[k], '1, $sformatf("MDCT output word %0d", k));
    end
    drain();

    $display("checked: tables, two PCM blocks and their fold words, MDCT of channel 0 (exponent %0d, 128 words), then VBFLY on v0 v1 v2 %s",
             exponent, outcome(start_errors));
  endtask

  // resets
  task automatic core_reset(input string when);
    @(posedge core_clk);
    #3.1;
    core_rst_n = 1'b0;
    repeat (2) @(negedge core_clk);
    if (host_req_ready !== 1'b0 || host_rsp_valid !== 1'b0 || s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      fail($sformatf("%s: ready or valid high during the core reset", when));
    end
    repeat (30) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);
  endtask

  task automatic check_id();
    request(FUNC_ID, 32'd0, 32'd0, {16'hAC58, 8'h00, 8'(LANES)}, 32'hFFFF_00FF, "ID");
    drain();
  endtask

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    host_req_valid = 1'b0;
    host_req_func = 6'h3F;
    host_req_op_a = '1;
    host_req_op_b = '1;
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
    cycle = 0;
    errors = 0;
    next_tag = 5'd3;

    repeat (30) @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);
    check_id();

    butterfly_case("after power-up reset");
    codebook_case("after power-up reset");
    lone_searches("after power-up reset");
    bist_case();
    edge_searches();
    drift_search();
    transform_case();

    // idle, then a core reset with the ring left running
    repeat (300) @(negedge core_clk);
    core_reset("reset in idle time");
    check_id();
    butterfly_case("after core reset in idle time");
    codebook_case("after core reset in idle time");
    lone_searches("after core reset in idle time");

    repeat (20) @(negedge core_clk);
    $display("%0d results compared over %0d core clock cycles", results, cycle);
    if (errors != 0) begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
      $fatal(1, "%0d mismatches", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
