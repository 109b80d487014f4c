module stream_status_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [5:0] FUNC_CM_WRITE = 6'h04;
  localparam logic [5:0] FUNC_STREAM_CTRL = 6'h14;
  localparam logic [5:0] FUNC_STATUS = 6'h16;

  // stream control operands
  localparam logic [31:0] OPERAND_ENABLE = 32'h1;
  localparam logic [31:0] OPERAND_ENABLE_CLEAR = 32'h5;
  localparam logic [31:0] OPERAND_STOP = 32'h6;

  localparam int QUEUE_DEPTH = 16;
  localparam int MISFRAMED_WORD = 200;
  localparam int REFILL_WORD = MISFRAMED_WORD + QUEUE_DEPTH;

  localparam int CLEAR_FIRST = -8;
  localparam int CLEAR_LAST = 8;
  localparam int SEEN_FIRST = -3;
  localparam int SEEN_LAST = 3;
  localparam int FILL_CYCLES = 3600;
  localparam int FILL_MIN_READY = 8;

  localparam int RESULT_LIMIT = 200;
  localparam int WORD_LIMIT = 20000;
  localparam int LOG_BITS = 18;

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

  int         errors;
  int         cycle;
  logic [4:0] next_tag;
  bit         finished;

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s", message);
  endtask

  function automatic string offset_name(input int offset);
    if (offset < 0) return $sformatf("leave-%0d", -offset);
    return $sformatf("leave+%0d", offset);
  endfunction

  // pcm input
  // inputs change and outputs are sampled on the falling edge, so ready_log[k] holds s_axis_tready as
  // rising edge k samples it
  bit     offer_words;
  int     word_index;
  bit     transfer_next;
  int     transfer_edge [0:WORD_LIMIT-1];
  bit     ready_log [0:(1 << LOG_BITS)-1];

  always @(negedge core_clk) begin
    if (transfer_next) begin
      transfer_edge[word_index] = cycle;
      word_index++;
    end
    ready_log[LOG_BITS'(cycle + 1)] = (s_axis_tready === 1'b1);
    s_axis_tvalid = offer_words;
    s_axis_tdata = {16'(word_index * 5), 16'(-word_index * 3)};
    s_axis_tlast = (word_index % 256 == 255) || (word_index == MISFRAMED_WORD);
    transfer_next = offer_words && (s_axis_tready === 1'b1);
  end

  function automatic bit ready_at(input int edge_index);
    return ready_log[LOG_BITS'(edge_index)];
  endfunction

  // host requests
  // one request at a time with its result taken at once, so no earlier result waits ahead of it
  int issue_edge;

  task automatic request(input logic [5:0] func, input logic [31:0] operand_a, input logic [31:0] operand_b,
                         output logic [31:0] result, output int result_edge);
    logic [4:0] tag;
    int         wait_cycles;
    tag = next_tag;
    next_tag = next_tag + 5'd3;
    host_req_valid = 1'b1;
    host_req_func = func;
    host_req_op_a = operand_a;
    host_req_op_b = operand_b;
    host_req_tag = tag;
    issue_edge = cycle + 1;
    wait_cycles = 0;
    while (host_req_ready !== 1'b1) begin
      @(negedge core_clk);
      issue_edge = cycle + 1;
      wait_cycles++;
      if (wait_cycles > RESULT_LIMIT) begin
        fail($sformatf("function %h not accepted", func));
        result = 'x;
        result_edge = -1;
        return;
      end
    end
    @(negedge core_clk);
    host_req_valid = 1'b0;
    host_req_func = 6'h3F;
    host_req_op_a = '1;
    host_req_op_b = '1;
    wait_cycles = 0;
    while (host_rsp_valid !== 1'b1) begin
      @(negedge core_clk);
      wait_cycles++;
      if (wait_cycles > RESULT_LIMIT) begin
        fail($sformatf("no result for function %h", func));
        result = 'x;
        result_edge = -1;
        return;
      end
    end
    result = host_rsp_data;
    result_edge = cycle;
    if (host_rsp_tag !== tag) begin
      fail($sformatf("function %h returned tag %0d, expected %0d", func, host_rsp_tag, tag));
    end
  endtask

  task automatic wait_edge(input int target);
    while (cycle < target) @(negedge core_clk);
  endtask

  task automatic wait_word(input int index);
    int limit;
    limit = cycle + 10000;
    while (word_index <= index && cycle < limit) @(negedge core_clk);
    if (word_index <= index) begin
      fail($sformatf("word %0d not taken", index));
    end
  endtask

  // status word
  // with the input enabled and neither BIST nor a reset, s_axis_tready at edge r is low exactly when the
  // queue held 16 samples after edge r - 1, the fill of the status from before edge r
  function automatic string name_of(input logic [5:0] func);
    return func == FUNC_STATUS ? "STATUS" : "STREAM_CTRL";
  endfunction

  task automatic check_word(input string context_name, input logic [5:0] func, input logic [31:0] status,
                            input int result_edge);
    int         fill;
    bit         ready;
    fill = int'(status[23:16]);
    ready = ready_at(result_edge);
    if ($isunknown(status)) begin
      fail($sformatf("%s: %s returned %h", context_name, name_of(func), status));
      return;
    end
    if (status[0] !== 1'b1) begin
      fail($sformatf("%s: %s returned %h, enable bit 0 with the input enabled", context_name, name_of(func),
                     status));
    end
    if (status[7:5] != 3'd0 || status[31:24] != 8'd0 || (func == FUNC_STATUS && status[4:3] != 2'd0)) begin
      fail($sformatf("%s: %s returned %h, reserved or busy bits set", context_name, name_of(func), status));
    end
    if (fill > QUEUE_DEPTH) begin
      fail($sformatf("%s: %s returned fill %0d", context_name, name_of(func), fill));
    end else if ((fill == QUEUE_DEPTH) == ready) begin
      fail($sformatf("%s: %s at edge %0d returned fill %0d with s_axis_tready %s at that edge", context_name,
                     name_of(func), result_edge, fill, ready ? "high" : "low"));
    end
  endtask

  // restart
  // each trial stops and restarts the input, so the misframed word leaves on the same edge after the enable
  task automatic start_trial(output int enable_edge);
    logic [31:0] result;
    int          result_edge;
    request(FUNC_STREAM_CTRL, OPERAND_STOP, 32'd0, result, result_edge);
    repeat (40) @(negedge core_clk);
    word_index = 0;
    offer_words = 1'b1;
    repeat (2) @(negedge core_clk);
    request(FUNC_STREAM_CTRL, OPERAND_ENABLE, 32'd0, result, enable_edge);
    if (result !== 32'd0) begin
      fail($sformatf("STREAM_CTRL enable after a restart returned %h, expected 0", result));
    end
  endtask

  // the full queue holds words 200 to 215 when word 200 leaves, so word 216 is taken on the next edge
  task automatic leave_edge(output int edge_index);
    wait_word(REFILL_WORD);
    edge_index = transfer_edge[REFILL_WORD] - 1;
    if (word_index <= REFILL_WORD || ready_at(edge_index)) begin
      fail($sformatf("queue not full when word %0d left", MISFRAMED_WORD));
      edge_index = -1;
    end
  endtask

  // window table
  task automatic load_window();
    logic [31:0] result;
    int          result_edge;
    int          table_value [0:255];
    for (int n = 0; n < 256; n++) begin
      int value;
      value = int'(32768.0 * $sin(3.14159265358979 * (real'(n) + 0.5) / 512.0));
      table_value[n] = value > 32767 ? 32767 : value;
    end
    for (int i = 0; i < 128; i++) begin
      request(FUNC_CM_WRITE, 32'(i), {16'(table_value[255 - i]), 16'(table_value[i])}, result, result_edge);
      @(negedge core_clk);
      if (result !== 32'd0) begin
        fail($sformatf("CM_WRITE of window word %0d returned %h", i, result));
      end
    end
  endtask

  // calibration
  int leave_offset;
  int latency;

  task automatic calibrate();
    logic [31:0] result;
    int          enable_edge;
    int          edge_index;
    int          result_edge;
    start_trial(enable_edge);
    latency = int'(enable_edge - issue_edge);
    leave_edge(edge_index);
    leave_offset = edge_index - enable_edge;
    request(FUNC_STATUS, 32'd0, 32'd0, result, result_edge);
    $display("calibration: word %0d leaves %0d edges after the enable, result %0d edges after acceptance",
             MISFRAMED_WORD, leave_offset, latency);
    if (result[2] !== 1'b1) begin
      fail($sformatf("calibration: STATUS after word %0d left returned %h, no framing error", MISFRAMED_WORD,
                     result));
    end
    if (edge_index < 0 || leave_offset < 100) begin
      fail("calibration: no leave edge to sweep around");
      leave_offset = 100;
    end
  endtask

  // clear around the leave
  // a word that leaves before the clear's edge shows in the result and is cleared, one that leaves after it
  // stays in the flag, and one that leaves on that edge is lost with the clear
  task automatic check_clear();
    logic [31:0] result;
    logic [31:0] status;
    int          enable_edge;
    int          edge_index;
    int          clear_edge;
    int          status_edge;
    int          offset;
    string       outcome;
    string       lost_names;
    int          lost;
    int          reported;
    int          kept;
    bit          seen [CLEAR_FIRST:CLEAR_LAST];
    lost = 0;
    reported = 0;
    kept = 0;
    lost_names = "";
    for (int k = CLEAR_FIRST; k <= CLEAR_LAST; k++) seen[k] = 1'b0;

    for (int target = CLEAR_FIRST; target <= CLEAR_LAST; target++) begin
      start_trial(enable_edge);
      wait_edge(enable_edge + leave_offset + target - latency - 1);
      request(FUNC_STREAM_CTRL, OPERAND_ENABLE_CLEAR, 32'd0, result, clear_edge);
      leave_edge(edge_index);
      request(FUNC_STATUS, 32'd0, 32'd0, status, status_edge);
      if (clear_edge < 0 || status_edge < 0 || edge_index < 0) continue;
      offset = clear_edge - edge_index;

      if (result[2] === 1'b1) begin
        outcome = "reported";
        reported++;
      end else if (status[2] === 1'b1) begin
        outcome = "kept";
        kept++;
      end else begin
        outcome = "lost";
        lost++;
        lost_names = {lost_names, " ", offset_name(offset)};
      end
      $display("clear at %s (target %s): result %h, then STATUS %h, error %s", offset_name(offset),
               offset_name(target), result, status, outcome);

      if (offset >= CLEAR_FIRST && offset <= CLEAR_LAST) seen[offset] = 1'b1;
      check_word($sformatf("clear at %s", offset_name(offset)), FUNC_STREAM_CTRL, result, clear_edge);
      check_word($sformatf("STATUS after the clear at %s", offset_name(offset)), FUNC_STATUS, status,
                 status_edge);
      if (result[2] === 1'b1 && status[2] !== 1'b0) begin
        fail($sformatf("clear at %s: error reported but STATUS then reads %h, the clear did not act",
                       offset_name(offset), status));
      end
      if (offset < 0 && outcome != "kept") begin
        fail($sformatf("clear at %s: the word left after the clear's edge but the error is %s",
                       offset_name(offset), outcome));
      end
      if (offset == 0 && outcome != "lost") begin
        fail($sformatf("clear at %s: the word left on the clear's edge but the error is %s, not lost",
                       offset_name(offset), outcome));
      end
      if (offset > 0 && outcome != "reported") begin
        fail($sformatf("clear at %s: the word left before the clear's edge but the error is %s",
                       offset_name(offset), outcome));
      end
    end

    $display("clear: %0d reported, %0d kept, %0d lost", reported, kept, lost);
    if (lost > 1) begin
      fail($sformatf("clear: the error is lost at %0d offsets (%s), only the clear's own edge may lose it", lost,
                     lost_names.substr(1, lost_names.len() - 1)));
    end
    if (reported == 0 || kept == 0) begin
      fail("clear: the sweep does not reach both sides of the leave");
    end
    for (int k = -2; k <= 2; k++) begin
      if (!seen[k]) fail($sformatf("clear: no trial at %s", offset_name(k)));
    end
  endtask

  // fill against s_axis_tready
  task automatic check_fill();
    logic [31:0] result;
    int          enable_edge;
    int          result_edge;
    logic [5:0]  func;
    int          trials [2];
    int          ready_trials [2];
    int          gap;
    trials = '{0, 0};
    ready_trials = '{0, 0};
    start_trial(enable_edge);

    for (int trial = 0; cycle < enable_edge + FILL_CYCLES; trial++) begin
      func = trial % 2 == 0 ? FUNC_STREAM_CTRL : FUNC_STATUS;
      request(func, func == FUNC_STATUS ? 32'd0 : OPERAND_ENABLE, 32'd0, result, result_edge);
      if (result_edge < 0) break;
      $display("fill: %s at enable+%0d returned %h, fill %0d, s_axis_tready %s", name_of(func),
               result_edge - enable_edge, result, result[23:16], ready_at(result_edge) ? "high" : "low");
      check_word($sformatf("fill at enable+%0d", result_edge - enable_edge), func, result, result_edge);
      trials[func == FUNC_STATUS]++;
      if (ready_at(result_edge)) ready_trials[func == FUNC_STATUS]++;
      gap = (trial * 3) % 7;
      repeat (gap) @(negedge core_clk);
    end

    $display("fill: %0d STREAM_CTRL (%0d with s_axis_tready high), %0d STATUS (%0d with s_axis_tready high)",
             trials[0], ready_trials[0], trials[1], ready_trials[1]);
    if (ready_trials[0] < FILL_MIN_READY || ready_trials[1] < FILL_MIN_READY) begin
      fail($sformatf("fill: fewer than %0d results of each function at an edge with s_axis_tready high",
                     FILL_MIN_READY));
    end
  endtask

  // error seen by STATUS
  task automatic check_seen();
    logic [31:0] result;
    int          enable_edge;
    int          edge_index;
    int          result_edge;
    int          offset;
    for (int target = SEEN_FIRST; target <= SEEN_LAST; target++) begin
      start_trial(enable_edge);
      wait_edge(enable_edge + leave_offset + target - latency - 1);
      request(FUNC_STATUS, 32'd0, 32'd0, result, result_edge);
      leave_edge(edge_index);
      if (result_edge < 0 || edge_index < 0) continue;
      offset = result_edge - edge_index;
      $display("error seen: STATUS at %s returned %h", offset_name(offset), result);
      check_word($sformatf("STATUS at %s", offset_name(offset)), FUNC_STATUS, result, result_edge);
      if (result[2] !== (offset > 0)) begin
        fail($sformatf("STATUS at %s returned %h, framing error %s", offset_name(offset), result,
                       offset > 0 ? "missing after the word left" : "set before the word left"));
      end
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    next_tag = 5'd1;
    offer_words = 1'b0;
    word_index = 0;
    transfer_next = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    host_req_valid = 1'b0;
    host_req_func = '0;
    host_req_op_a = '0;
    host_req_op_b = '0;
    host_req_tag = '0;
    host_rsp_ready = 1'b1;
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
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    load_window();
    calibrate();
    check_clear();
    check_fill();
    check_seen();

    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d failures", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    if (!finished) begin
      $display("watchdog: the bench did not finish in 2 ms of simulated time");
      $error("watchdog");
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
