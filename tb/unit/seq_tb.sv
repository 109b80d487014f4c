module seq_tb;

  import acx_pkg::*;

  localparam int FB_LATENCY = 4;
  localparam int CM_LATENCY = 3;
  localparam int CB_LATENCY = 5;
  localparam int VB_LATENCY = 3;
  localparam int REQUESTS = 1500;

  logic         clk;
  logic         rst_n;
  logic         scan_en;

  logic         op_valid;
  logic         op_ready;
  logic [5:0]   op_func;
  logic [31:0]  op_a;
  logic [31:0]  op_b;
  logic [4:0]   op_tag;
  logic         res_valid;
  logic [31:0]  res_data;
  logic [4:0]   res_tag;
  logic         op_count_inc;

  logic         fb_seq_req;
  logic         fb_seq_gnt;
  logic         fb_seq_we;
  logic [10:0]  fb_seq_addr;
  logic [31:0]  fb_seq_wdata;
  logic         fb_seq_rvalid;
  logic [31:0]  fb_seq_rdata;
  logic         cm_seq_req;
  logic         cm_seq_gnt;
  logic         cm_seq_we;
  logic [7:0]   cm_seq_addr;
  logic [31:0]  cm_seq_wdata;
  logic         cm_seq_rvalid;
  logic [31:0]  cm_seq_rdata;
  logic         cb_seq_req;
  logic         cb_seq_gnt;
  logic         cb_seq_we;
  logic [9:0]   cb_seq_addr;
  logic         cb_seq_half;
  logic [31:0]  cb_seq_wdata;
  logic         cb_seq_rvalid;
  logic [31:0]  cb_seq_rdata;

  logic [2:0]   vrf_rd0_addr;
  logic [127:0] vrf_rd0_data;
  logic [2:0]   vrf_rd1_addr;
  logic [127:0] vrf_rd1_data;
  logic [2:0]   vrf_rd2_addr;
  logic [127:0] vrf_rd2_data;
  logic [3:0]   vrf_wr0_pairs;
  logic [2:0]   vrf_wr0_addr;
  logic [127:0] vrf_wr0_data;
  logic [3:0]   vrf_wr1_pairs;
  logic [2:0]   vrf_wr1_addr;
  logic [127:0] vrf_wr1_data;
  logic         norm_in_valid;
  logic         norm_out_valid;
  logic [127:0] norm_out_data;
  logic [3:0]   norm_out_shift;

  logic         xform_start;
  logic         xform_channel;
  logic         xform_busy;
  logic         xform_done;
  logic [4:0]   xform_exponent;
  logic         xform_pretwiddle_done;
  logic         vb_valid;
  logic [31:0]  vb_a;
  logic [31:0]  vb_b;
  logic [31:0]  vb_w;
  logic         vb_scale;
  logic         vb_out_valid;
  logic [31:0]  vb_x;
  logic [31:0]  vb_y;
  logic [1:0]   vb_flags;

  logic         vq_start;
  logic         vq_start_ready;
  logic [63:0]  vq_target;
  logic         vq_result_valid;
  logic         vq_result_ready;
  logic [9:0]   vq_result_index;
  logic [19:0]  vq_result_distance;
  logic         vq_busy;

  logic         out_valid;
  logic         out_ready;
  logic [31:0]  out_data;
  logic         out_first;
  logic         out_last;
  logic         out_kind;

  logic         stream_enable;
  logic         stream_restart;
  logic         stream_clear_error;
  logic         frame_done;
  logic [1:0]   pending_clear;
  logic [31:0]  stream_status;
  logic [31:0]  status;
  logic         mem_hold;
  logic         mem_idle;

  acx_seq dut (.*);

  acx_vrf u_vrf (
    .clk      (clk),
    .scan_en  (scan_en),
    .rd0_addr (vrf_rd0_addr),
    .rd0_data (vrf_rd0_data),
    .rd1_addr (vrf_rd1_addr),
    .rd1_data (vrf_rd1_data),
    .rd2_addr (vrf_rd2_addr),
    .rd2_data (vrf_rd2_data),
    .wr0_pairs(vrf_wr0_pairs),
    .wr0_addr (vrf_wr0_addr),
    .wr0_data (vrf_wr0_data),
    .wr1_pairs(vrf_wr1_pairs),
    .wr1_addr (vrf_wr1_addr),
    .wr1_data (vrf_wr1_data)
  );

  acx_norm u_norm (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (norm_in_valid),
    .in_data  (vrf_rd0_data),
    .out_valid(norm_out_valid),
    .out_data (norm_out_data),
    .out_shift(norm_out_shift)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // reference state
  logic [31:0]  fb_mem [2048];
  logic [31:0]  cm_mem [256];
  logic [31:0]  cb_mem [2048];
  logic [127:0] vreg [8];
  logic [31:0]  fb_mem_ref [2048];
  logic [31:0]  cm_mem_ref [256];
  logic [31:0]  cb_mem_ref [2048];
  logic [31:0]  expected_data [$];
  logic [4:0]   expected_tag [$];
  logic [34:0]  expected_words [$];
  int           errors;
  int           results;
  int           words;
  int           completions;
  int           mdct_channel [$];

  function automatic logic [31:0] pair_of(input logic [127:0] value, input int pair);
    return value[32*pair +: 32];
  endfunction

  // stand-in butterfly: any function of all three operands and the scale shows the routing
  function automatic logic [65:0] butterfly(input logic [31:0] a, input logic [31:0] b,
                                            input logic [31:0] w, input logic scale);
    logic [31:0] x;
    logic [31:0] y;
    x = {a[31:16] + b[15:0], a[15:0] ^ w[31:16]};
    y = {b[31:16] - w[15:0], a[15:0] + {15'd0, scale}};
    return {x[3:2], x, y};
  endfunction

  function automatic logic [31:0] search_result(input logic [63:0] target);
    return {target[63:44], 2'b00, target[9:0] ^ target[41:32]};
  endfunction

  function automatic int sign_bits(input logic [15:0] lane);
    int count;
    count = 0;
    for (int bit_index = 14; bit_index >= 0; bit_index--) begin
      if (lane[bit_index] != lane[15]) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  // memory models with random grants and fixed read latency
  logic [FB_LATENCY-1:0] fb_pipe_valid;
  logic [31:0]           fb_pipe_data [FB_LATENCY];
  logic [CM_LATENCY-1:0] cm_pipe_valid;
  logic [31:0]           cm_pipe_data [CM_LATENCY];
  logic [CB_LATENCY-1:0] cb_pipe_valid;
  logic [31:0]           cb_pipe_data [CB_LATENCY];
  logic                  fb_allow;
  logic                  cm_allow;
  logic                  cb_allow;

  assign fb_seq_gnt = fb_seq_req && fb_allow && !mem_hold;
  assign cm_seq_gnt = cm_seq_req && cm_allow && !mem_hold;
  assign cb_seq_gnt = cb_seq_req && cb_allow && !mem_hold;
  assign fb_seq_rvalid = fb_pipe_valid[FB_LATENCY-1];
  assign fb_seq_rdata = fb_pipe_data[FB_LATENCY-1];
  assign cm_seq_rvalid = cm_pipe_valid[CM_LATENCY-1];
  assign cm_seq_rdata = cm_pipe_data[CM_LATENCY-1];
  assign cb_seq_rvalid = cb_pipe_valid[CB_LATENCY-1];
  assign cb_seq_rdata = cb_pipe_data[CB_LATENCY-1];

  always @(posedge clk) begin
    fb_pipe_valid <= {fb_pipe_valid[FB_LATENCY-2:0], 1'b0};
    cm_pipe_valid <= {cm_pipe_valid[CM_LATENCY-2:0], 1'b0};
    cb_pipe_valid <= {cb_pipe_valid[CB_LATENCY-2:0], 1'b0};
    for (int stage = 1; stage < FB_LATENCY; stage++) fb_pipe_data[stage] <= fb_pipe_data[stage-1];
    for (int stage = 1; stage < CM_LATENCY; stage++) cm_pipe_data[stage] <= cm_pipe_data[stage-1];
    for (int stage = 1; stage < CB_LATENCY; stage++) cb_pipe_data[stage] <= cb_pipe_data[stage-1];
    if (fb_seq_gnt) begin
      if (fb_seq_we) begin
        fb_mem[fb_seq_addr] <= fb_seq_wdata;
      end else begin
        fb_pipe_valid[0] <= 1'b1;
        fb_pipe_data[0] <= fb_mem[fb_seq_addr];
      end
    end
    if (cm_seq_gnt) begin
      if (cm_seq_we) begin
        cm_mem[cm_seq_addr] <= cm_seq_wdata;
      end else begin
        cm_pipe_valid[0] <= 1'b1;
        cm_pipe_data[0] <= cm_mem[cm_seq_addr];
      end
    end
    if (cb_seq_gnt) begin
      if (cb_seq_we) begin
        cb_mem[{cb_seq_addr, cb_seq_half}] <= cb_seq_wdata;
      end else begin
        cb_pipe_valid[0] <= 1'b1;
        cb_pipe_data[0] <= cb_mem[{cb_seq_addr, cb_seq_half}];
      end
    end
  end

  // butterfly model
  logic [VB_LATENCY-1:0] vb_pipe_valid;
  logic [65:0]           vb_pipe_data [VB_LATENCY];

  always @(posedge clk) begin
    vb_pipe_valid <= {vb_pipe_valid[VB_LATENCY-2:0], vb_valid};
    vb_pipe_data[0] <= butterfly(vb_a, vb_b, vb_w, vb_scale);
    for (int stage = 1; stage < VB_LATENCY; stage++) vb_pipe_data[stage] <= vb_pipe_data[stage-1];
  end

  assign vb_out_valid = vb_pipe_valid[VB_LATENCY-1];
  assign {vb_flags, vb_x, vb_y} = vb_pipe_data[VB_LATENCY-1];

  // transform model; the start is registered, so it follows the sequencer's start by a cycle
  int   mdct_timer;
  logic mem_hold_before;

  always @(posedge clk) begin
    mem_hold_before <= mem_hold;
  end

  // the bist controller needs idle low from the edge after any read grant or transform start
  logic read_granted;

  always @(posedge clk) begin
    read_granted <= (fb_seq_gnt && !fb_seq_we) || (cm_seq_gnt && !cm_seq_we) || (cb_seq_gnt && !cb_seq_we)
                    || xform_start;
  end

  always @(negedge clk) begin
    if (rst_n && read_granted && mem_idle) begin
      errors++;
      $display("error: idle reported after a read grant or a transform start");
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xform_busy <= 1'b0;
      xform_done <= 1'b0;
      xform_pretwiddle_done <= 1'b0;
      mdct_timer <= 0;
    end else begin
      xform_done <= 1'b0;
      xform_pretwiddle_done <= 1'b0;
      if (xform_start) begin
        if (xform_busy || mem_hold_before) begin
          errors++;
          $display("error: transform started while busy or held");
        end
        xform_busy <= 1'b1;
        mdct_timer <= 0;
        xform_exponent <= 5'(3 + 7 * int'(xform_channel));
      end else if (xform_busy) begin
        mdct_timer <= mdct_timer + 1;
        if (mdct_timer == 12) begin
          xform_pretwiddle_done <= 1'b1;
        end
        if (mdct_timer == 30) begin
          xform_done <= 1'b1;
          xform_busy <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && pending_clear != 2'b00) begin
      if (mdct_channel.size() == 0 || pending_clear != 2'(1 << mdct_channel[0])) begin
        errors++;
        $display("error: pending clear %b", pending_clear);
      end else begin
        void'(mdct_channel.pop_front());
      end
    end
  end

  // search model, two searches in flight; queues change at the falling edge only
  logic [63:0] search_target [$];
  int          search_timer [$];
  logic        vq_allow;
  logic        search_taken;
  logic [63:0] search_taken_target;
  logic        result_taken;

  assign vq_start_ready = vq_allow && !mem_hold && (search_target.size() < 2);
  assign vq_busy = (search_target.size() != 0);
  assign vq_result_valid = (search_timer.size() != 0) && (search_timer[0] <= 0);
  assign vq_result_index = vq_result_valid ? search_result(search_target[0])[9:0] : 10'd0;
  assign vq_result_distance = vq_result_valid ? search_result(search_target[0])[31:12] : 20'd0;

  always @(posedge clk) begin
    search_taken <= rst_n && vq_start && vq_start_ready;
    search_taken_target <= vq_target;
    result_taken <= rst_n && vq_result_valid && vq_result_ready;
  end

  always @(negedge clk) begin
    for (int index = 0; index < search_timer.size(); index++) begin
      search_timer[index] = search_timer[index] - 1;
    end
    if (result_taken) begin
      void'(search_target.pop_front());
      void'(search_timer.pop_front());
    end
    if (search_taken) begin
      search_target.push_back(search_taken_target);
      search_timer.push_back(5 + $urandom() % 40);
    end
  end

  // stream models
  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      words++;
      if (expected_words.size() == 0) begin
        errors++;
        $display("error: unexpected output word %h", out_data);
      end else begin
        if ({out_kind, out_first, out_last, out_data} != expected_words[0]) begin
          errors++;
          $display("error: output word %b %h, expected %h", {out_kind, out_first, out_last}, out_data,
                   expected_words[0]);
        end
        void'(expected_words.pop_front());
      end
    end
  end

  // results
  always @(posedge clk) begin
    if (rst_n && op_count_inc) begin
      completions++;
    end
    if (rst_n && res_valid) begin
      results++;
      if (expected_data.size() == 0) begin
        errors++;
        $display("error: unexpected result %h tag %0d", res_data, res_tag);
      end else begin
        if (res_data !== expected_data[0] || res_tag !== expected_tag[0]) begin
          errors++;
          $display("error: result %h tag %0d, expected %h tag %0d", res_data, res_tag, expected_data[0],
                   expected_tag[0]);
        end
        void'(expected_data.pop_front());
        void'(expected_tag.pop_front());
      end
    end
  end

  // random handshakes
  always @(negedge clk) begin
    fb_allow <= ($urandom() % 4) != 0;
    cm_allow <= ($urandom() % 3) != 0;
    cb_allow <= ($urandom() % 3) != 0;
    vq_allow <= ($urandom() % 8) == 0;
    out_ready <= ($urandom() % 4) != 0;
  end

  logic [31:0] stream_base;

  assign stream_status = stream_base & 32'h00FF_FF07;

  // host side
  task automatic request(input logic [5:0] func, input logic [31:0] a, input logic [31:0] b,
                         input logic [31:0] result, input logic has_result);
    logic [4:0] tag;
    tag = 5'($urandom());
    if (has_result) begin
      expected_data.push_back(result);
      expected_tag.push_back(tag);
    end
    @(negedge clk);
    op_valid = 1'b1;
    op_func = func;
    op_a = a;
    op_b = b;
    op_tag = tag;
    while (!op_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    op_valid = 1'b0;
    op_func = 6'($urandom());
    op_a = $urandom();
    op_b = $urandom();
  endtask

  task automatic random_request();
    int          choice;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] result;
    logic [10:0] address;
    logic [127:0] value;
    int          count;
    int          shift;
    logic [65:0] output_pair;
    int          sum_register;
    int          difference_register;
    int          twiddle_register;

    a = $urandom();
    b = $urandom();
    choice = $urandom() % 24;
    case (choice)
      0: request(FN_NOP, a, b, 32'd0, 1'b1);
      1: request(FN_ID, a, b, {16'hAC58, 8'h01, 8'(VQ_LANES)}, 1'b1);
      2: begin
        fb_mem_ref[a[10:0]] = b;
        request(FN_FB_WRITE, a, b, 32'd0, 1'b1);
      end
      3: request(FN_FB_READ, a, b, fb_mem_ref[a[10:0]], 1'b1);
      4: begin
        cm_mem_ref[a[7:0]] = b;
        request(FN_CM_WRITE, a, b, 32'd0, 1'b1);
      end
      5: request(FN_CM_READ, a, b, cm_mem_ref[a[7:0]], 1'b1);
      6: begin
        cb_mem_ref[{a[9:0], a[16]}] = b;
        request(FN_CB_WRITE, a, b, 32'd0, 1'b1);
      end
      7: request(FN_CB_READ, a, b, cb_mem_ref[{a[9:0], a[16]}], 1'b1);
      8: begin
        vreg[a[2:0]][32*a[5:4] +: 32] = b;
        request(FN_VR_WRITE, a, b, 32'd0, 1'b1);
      end
      9: request(FN_VR_READ, a, b, pair_of(vreg[a[2:0]], int'(a[5:4])), 1'b1);
      10: begin
        for (int pair = 0; pair < 4; pair++) begin
          vreg[a[2:0]][32*pair +: 32] = fb_mem_ref[11'(b[10:0] + 11'(pair))];
        end
        request(FN_VLOAD, a, b, 32'd0, 1'b1);
      end
      11: begin
        for (int pair = 0; pair < 4; pair++) begin
          fb_mem_ref[11'(b[10:0] + 11'(pair))] = pair_of(vreg[a[2:0]], pair);
        end
        request(FN_VSTORE, a, b, 32'd0, 1'b1);
      end
      12: begin
        value = vreg[a[6:4]];
        shift = 15;
        for (int lane = 0; lane < 8; lane++) begin
          if (sign_bits(value[16*lane +: 16]) < shift) shift = sign_bits(value[16*lane +: 16]);
        end
        for (int lane = 0; lane < 8; lane++) begin
          vreg[a[2:0]][16*lane +: 16] = value[16*lane +: 16] << shift;
        end
        request(FN_VNORM, a, b, 32'(shift), 1'b1);
      end
      13: begin
        sum_register = int'(a[2:0]);
        difference_register = (sum_register + 1 + int'(a[6:4]) % 7) % 8;
        a[6:4] = 3'(difference_register);
        twiddle_register = int'(a[10:8]);
        result = 32'd0;
        value = vreg[twiddle_register];
        for (int pair = 0; pair < 4; pair++) begin
          output_pair = butterfly(pair_of(vreg[sum_register], pair), pair_of(vreg[difference_register], pair),
                                  pair_of(value, pair), b[0]);
          result[1:0] = result[1:0] | output_pair[65:64];
          vreg[sum_register][32*pair +: 32] = output_pair[63:32];
          vreg[difference_register][32*pair +: 32] = output_pair[31:0];
        end
        request(FN_VBFLY, a, b, result, 1'b1);
      end
      14: begin
        mdct_channel.push_back(int'(a[0]));
        request(FN_MDCT, a, b, 32'(3 + 7 * int'(a[0])), 1'b1);
      end
      15, 16: begin
        value = vreg[a[2:0]];
        request(FN_VQ_SEARCH, a, b, search_result({value[127:120], value[111:104], value[95:88], value[79:72],
                                                   value[63:56], value[47:40], value[31:24], value[15:8]}), 1'b1);
      end
      17: begin
        count = 1 + $urandom() % 24;
        if (($urandom() % 16) == 0) count = 256;
        b = {b[31:17], b[16], 7'd0, 9'(count)};
        for (int index = 0; index < count; index++) begin
          expected_words.push_back({b[16], index == 0, index == count - 1, fb_mem_ref[11'(a[10:0] + 11'(index))]});
        end
        request(FN_SEND_FB, a, b, 32'd0, 1'b1);
      end
      18: begin
        b[8:0] = (($urandom() % 2) != 0) ? 9'd0 : 9'(257 + $urandom() % 255);
        request(FN_SEND_FB, a, b, 32'hFFFF_FFFF, 1'b1);
      end
      19: begin
        expected_words.push_back({a[2], a[0], a[1], b});
        request(FN_SEND_WORD, a, b, 32'd0, 1'b1);
      end
      20: begin
        expected_restarts += int'(a[1]);
        expected_clears += int'(a[2]);
        expected_enable = a[0];
        request(FN_STREAM_CTRL, a, b, stream_status, 1'b1);
      end
      21: begin
        expected_frame_dones++;
        request(FN_FRAME_DONE, a, b, 32'd0, 1'b1);
      end
      22: request(FN_STATUS, a, b, stream_status, 1'b1);
      default: begin
        a[5:0] = 6'(8'h17 + $urandom() % 41);
        if (($urandom() % 2) == 0) a[5:0] = 6'h0E + 6'($urandom() % 2);
        request(a[5:0], a, b, 32'hFFFF_FFFF, 1'b1);
      end
    endcase
  endtask

  // bist hold
  initial begin
    mem_hold = 1'b0;
    forever begin
      repeat (200 + $urandom() % 400) @(negedge clk);
      mem_hold = 1'b1;
      repeat (5 + $urandom() % 60) @(negedge clk);
      mem_hold = 1'b0;
    end
  end

  // stream control pulses
  int restarts;
  int clears;
  int frame_dones;
  int expected_restarts;
  int expected_clears;
  int expected_frame_dones;
  logic expected_enable;

  always @(posedge clk) begin
    if (rst_n) begin
      restarts += int'(stream_restart);
      clears += int'(stream_clear_error);
      frame_dones += int'(frame_done);
    end
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    errors = 0;
    restarts = 0;
    clears = 0;
    frame_dones = 0;
    expected_restarts = 0;
    expected_clears = 0;
    expected_frame_dones = 0;
    expected_enable = 1'b0;
    results = 0;
    words = 0;
    completions = 0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    op_valid = 1'b0;
    op_func = '0;
    op_a = '0;
    op_b = '0;
    op_tag = '0;
    stream_base = $urandom();
    fb_pipe_valid = '0;
    cm_pipe_valid = '0;
    cb_pipe_valid = '0;
    vb_pipe_valid = '0;
    for (int index = 0; index < 2048; index++) begin
      fb_mem[index] = $urandom();
      fb_mem_ref[index] = fb_mem[index];
      cb_mem[index] = $urandom();
      cb_mem_ref[index] = cb_mem[index];
    end
    for (int index = 0; index < 256; index++) begin
      cm_mem[index] = $urandom();
      cm_mem_ref[index] = cm_mem[index];
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // defined register contents first
    for (int register = 0; register < 8; register++) begin
      for (int pair = 0; pair < 4; pair++) begin
        logic [31:0] data;
        data = $urandom();
        vreg[register][32*pair +: 32] = data;
        request(FN_VR_WRITE, {26'd0, 2'(pair), 1'b0, 3'(register)}, data, 32'd0, 1'b1);
      end
    end

    for (int index = 0; index < REQUESTS; index++) begin
      random_request();
    end

    repeat (2000) begin
      @(negedge clk);
      if (expected_data.size() == 0 && expected_words.size() == 0) break;
    end

    if (expected_data.size() != 0 || expected_words.size() != 0) begin
      errors++;
      $display("error: %0d results and %0d words missing", expected_data.size(), expected_words.size());
    end
    if (restarts != expected_restarts || clears != expected_clears || frame_dones != expected_frame_dones) begin
      errors++;
      $display("error: %0d restarts, %0d clears, %0d frame done pulses, expected %0d, %0d, %0d", restarts, clears,
               frame_dones, expected_restarts, expected_clears, expected_frame_dones);
    end
    if (stream_enable != expected_enable) begin
      errors++;
      $display("error: stream enable %b, expected %b", stream_enable, expected_enable);
    end
    if (completions != results) begin
      errors++;
      $display("error: %0d completions counted for %0d results", completions, results);
    end

    if (errors == 0) begin
      $display("seq_tb: %0d results and %0d words checked", results, words);
      $display("BENCH PASS");
    end else begin
      $display("seq_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
