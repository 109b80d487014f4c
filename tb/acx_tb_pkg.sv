`timescale 1ns/1ps

package acx_tb_pkg;

  // function codes
  localparam logic [5:0] FUNC_NOP         = 6'h00;
  localparam logic [5:0] FUNC_ID          = 6'h01;
  localparam logic [5:0] FUNC_FB_WRITE    = 6'h02;
  localparam logic [5:0] FUNC_FB_READ     = 6'h03;
  localparam logic [5:0] FUNC_CM_WRITE    = 6'h04;
  localparam logic [5:0] FUNC_CM_READ     = 6'h05;
  localparam logic [5:0] FUNC_CB_WRITE    = 6'h06;
  localparam logic [5:0] FUNC_CB_READ     = 6'h07;
  localparam logic [5:0] FUNC_VR_WRITE    = 6'h08;
  localparam logic [5:0] FUNC_VR_READ     = 6'h09;
  localparam logic [5:0] FUNC_VLOAD       = 6'h0A;
  localparam logic [5:0] FUNC_VSTORE      = 6'h0B;
  localparam logic [5:0] FUNC_VNORM       = 6'h0C;
  localparam logic [5:0] FUNC_VBFLY       = 6'h0D;
  localparam logic [5:0] FUNC_MDCT        = 6'h10;
  localparam logic [5:0] FUNC_VQ_SEARCH   = 6'h11;
  localparam logic [5:0] FUNC_SEND_FB     = 6'h12;
  localparam logic [5:0] FUNC_SEND_WORD   = 6'h13;
  localparam logic [5:0] FUNC_STREAM_CTRL = 6'h14;
  localparam logic [5:0] FUNC_FRAME_DONE  = 6'h15;
  localparam logic [5:0] FUNC_STATUS      = 6'h16;

  // ring registers
  localparam logic [3:0] RING_ID        = 4'h0;
  localparam logic [3:0] RING_STATUS    = 4'h1;
  localparam logic [3:0] RING_CONFIG    = 4'h8;
  localparam logic [3:0] RING_STREAM    = 4'h9;
  localparam logic [3:0] RING_OP_COUNT  = 4'hA;
  localparam logic [2:0] RING_NODE      = 3'd1;

  // identification
  localparam logic [15:0] ID_CODE = 16'hAC58;
  localparam logic [7:0]  ID_VERSION = 8'h01;

  // frame-buffer and coefficient-memory map
  localparam int FB_WORDS = 2048;
  localparam int CM_WORDS = 256;
  localparam int CODEWORDS = 1024;
  localparam logic [10:0] FB_FOLD_EVEN = 11'h000;
  localparam logic [10:0] FB_FOLD_ODD = 11'h100;
  localparam logic [10:0] FB_RAW = 11'h200;
  localparam logic [10:0] FB_WORK = 11'h400;
  localparam logic [10:0] FB_COEF = 11'h600;

  // minimum reset lengths
  localparam int CORE_RESET_CORE_CYCLES = 16;
  localparam int CORE_RESET_RING_CYCLES = 3;
  localparam int RING_RESET_RING_CYCLES = 4;

  int errors = 0;
  int checks = 0;
  int error_limit = 40;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) begin
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    end
    if (errors == error_limit) begin
      $display("BENCH FAIL further errors are counted, not printed");
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic string func_name(logic [5:0] func);
    case (func)
      FUNC_NOP:         return "NOP";
      FUNC_ID:          return "ID";
      FUNC_FB_WRITE:    return "FB_WRITE";
      FUNC_FB_READ:     return "FB_READ";
      FUNC_CM_WRITE:    return "CM_WRITE";
      FUNC_CM_READ:     return "CM_READ";
      FUNC_CB_WRITE:    return "CB_WRITE";
      FUNC_CB_READ:     return "CB_READ";
      FUNC_VR_WRITE:    return "VR_WRITE";
      FUNC_VR_READ:     return "VR_READ";
      FUNC_VLOAD:       return "VLOAD";
      FUNC_VSTORE:      return "VSTORE";
      FUNC_VNORM:       return "VNORM";
      FUNC_VBFLY:       return "VBFLY";
      FUNC_MDCT:        return "MDCT";
      FUNC_VQ_SEARCH:   return "VQ_SEARCH";
      FUNC_SEND_FB:     return "SEND_FB";
      FUNC_SEND_WORD:   return "SEND_WORD";
      FUNC_STREAM_CTRL: return "STREAM_CTRL";
      FUNC_FRAME_DONE:  return "FRAME_DONE";
      FUNC_STATUS:      return "STATUS";
      default:          return $sformatf("func 0x%02x", func);
    endcase
  endfunction

  function automatic bit func_defined(logic [5:0] func);
    return func <= FUNC_VBFLY || (func >= FUNC_MDCT && func <= FUNC_STATUS);
  endfunction

  // maximum latency with no request ahead and the result taken at once
  function automatic int func_latency(logic [5:0] func, int lanes, int count);
    case (func)
      FUNC_FB_WRITE, FUNC_CM_WRITE, FUNC_CB_WRITE, FUNC_VNORM: return 12;
      FUNC_FB_READ, FUNC_CM_READ, FUNC_CB_READ: return 14;
      FUNC_VLOAD, FUNC_VSTORE: return 16;
      FUNC_VBFLY: return 20;
      FUNC_MDCT: return 800;
      FUNC_VQ_SEARCH: return 2 * ((CODEWORDS + lanes - 1) / lanes) + 16;
      FUNC_SEND_FB: return count + 16;
      default: return 8;
    endcase
  endfunction

  // each frame-buffer or coefficient-memory access can wait one cycle for arriving PCM
  function automatic int func_pcm_wait(logic [5:0] func, int count);
    case (func)
      FUNC_FB_WRITE, FUNC_FB_READ, FUNC_CM_WRITE, FUNC_CM_READ: return 1;
      FUNC_VLOAD, FUNC_VSTORE: return 4;
      FUNC_SEND_FB: return count;
      default: return 0;
    endcase
  endfunction

  // vector helpers, eight 16-bit lanes in a 128-bit word
  function automatic logic [15:0] lane(logic [127:0] vector, int index);
    return vector[16 * index +: 16];
  endfunction

  function automatic int lane_norm(logic [15:0] value);
    int count;
    count = 0;
    for (int bit_index = 14; bit_index >= 0; bit_index--) begin
      if (value[bit_index] != value[15]) break;
      count++;
    end
    return count;
  endfunction

  function automatic int vnorm_shift(logic [127:0] vector);
    int shift;
    shift = 15;
    for (int index = 0; index < 8; index++) begin
      if (lane_norm(lane(vector, index)) < shift) shift = lane_norm(lane(vector, index));
    end
    return shift;
  endfunction

  function automatic logic [127:0] vnorm_apply(logic [127:0] vector, int shift);
    logic [127:0] result;
    for (int index = 0; index < 8; index++) begin
      result[16 * index +: 16] = lane(vector, index) << shift;
    end
    return result;
  endfunction

  // butterfly on one lane pair, real part in bits 15:0
  function automatic logic [15:0] bfly_finish(longint value, bit scale, ref bit large_seen, ref bit saturated_seen);
    longint shifted;
    shifted = (value + scale) >>> scale;
    if (shifted >= 11264 || shifted <= -11264) large_seen = 1;
    if (shifted > 32767 || shifted < -32768) begin
      saturated_seen = 1;
      shifted = (shifted > 32767) ? 32767 : -32768;
    end
    return 16'(shifted);
  endfunction

  function automatic void bfly_pair(logic [31:0] a, logic [31:0] b, logic [31:0] w, bit scale,
                                    output logic [31:0] x, output logic [31:0] y,
                                    ref bit large_seen, ref bit saturated_seen);
    longint product_real;
    longint product_imag;
    longint twiddled_real;
    longint twiddled_imag;
    longint a_real;
    longint a_imag;
    product_real = longint'($signed(b[15:0])) * $signed(w[15:0]) - longint'($signed(b[31:16])) * $signed(w[31:16]);
    product_imag = longint'($signed(b[15:0])) * $signed(w[31:16]) + longint'($signed(b[31:16])) * $signed(w[15:0]);
    twiddled_real = (product_real + 16384) >>> 15;
    twiddled_imag = (product_imag + 16384) >>> 15;
    a_real = $signed(a[15:0]);
    a_imag = $signed(a[31:16]);
    x[15:0] = bfly_finish(a_real + twiddled_real, scale, large_seen, saturated_seen);
    x[31:16] = bfly_finish(a_imag + twiddled_imag, scale, large_seen, saturated_seen);
    y[15:0] = bfly_finish(a_real - twiddled_real, scale, large_seen, saturated_seen);
    y[31:16] = bfly_finish(a_imag - twiddled_imag, scale, large_seen, saturated_seen);
  endfunction

  // search target from a register, dimension i in bits [8i+7:8i]
  function automatic logic [63:0] vq_target(logic [127:0] vector);
    logic [63:0] target;
    for (int index = 0; index < 8; index++) begin
      target[8 * index +: 8] = vector[16 * index + 8 +: 8];
    end
    return target;
  endfunction

  function automatic int vq_half_distance(logic [63:0] codeword, logic [63:0] target, int half);
    int sum;
    sum = 0;
    for (int index = 4 * half; index < 4 * half + 4; index++) begin
      int difference;
      difference = $signed(codeword[8 * index +: 8]) - $signed(target[8 * index +: 8]);
      sum += difference * difference;
    end
    return sum;
  endfunction

  function automatic int vq_distance(logic [63:0] codeword, logic [63:0] target);
    return vq_half_distance(codeword, target, 0) + vq_half_distance(codeword, target, 1);
  endfunction

  function automatic logic [31:0] vq_result(int distance, int index);
    logic [31:0] result;
    result = '0;
    result[31:12] = distance[19:0];
    result[9:0] = index[9:0];
    return result;
  endfunction

  // requests, output words and the memory contents that the host has written

  localparam int SLOTS = 32768;

  // request states
  localparam int QUEUED = 1;
  localparam int ACCEPTED = 2;
  localparam int DONE = 3;
  localparam int DISCARDED = 4;

  typedef struct packed {
    int          seq;
    logic [5:0]  func;
    logic [31:0] op_a;
    logic [31:0] op_b;
    logic [4:0]  tag;
    logic [31:0] expected;
    logic [31:0] mask;
    int          gap;
  } request_t;

  typedef struct packed {
    int          seq;
    logic [31:0] data;
    logic [31:0] mask;
    logic        first;
    logic        last;
    logic        kind;
  } word_t;

  function automatic logic [31:0] mix(logic [31:0] value, logic [31:0] named);
    return (value & named) | ($urandom & ~named);
  endfunction

  function automatic logic [31:0] lane_mask(logic [1:0] known);
    return {{16{known[1]}}, {16{known[0]}}};
  endfunction

  class scoreboard;

    request_t    issue_queue[$];
    request_t    inflight[$];
    event        core_tick;
    int          state [SLOTS];
    logic [31:0] result_data [SLOTS];
    int          accept_edge [SLOTS];
    int          result_edge [SLOTS];
    int          latency [SLOTS];
    int          next_seq;
    int          request_gap_percent;
    word_t       expected_words[$];

    logic [31:0]  fb_shadow [FB_WORDS];
    bit           fb_known [FB_WORDS];
    logic [31:0]  cm_shadow [CM_WORDS];
    bit           cm_known [CM_WORDS];
    logic [63:0]  cb_shadow [CODEWORDS];
    bit [1:0]     cb_known [CODEWORDS];
    logic [127:0] vr_shadow [8];
    logic [7:0]   vr_known [8];
    logic [31:0]  mdct_image [8193];
    int           lanes;
    int           lane_codewords;
    bit           stream_on;
    bit           single_word_packets;
    bit           word_packet_open;
    bit           word_packet_kind;
    bit           with_searches;
    bit           with_transforms;
    bit           with_tables;
    logic [31:0]  last_search;

    function new();
      next_seq = 0;
      request_gap_percent = 0;
      lanes = 4;
      lane_codewords = 256;
      stream_on = 0;
      single_word_packets = 0;
      word_packet_open = 0;
      word_packet_kind = 0;
      with_searches = 0;
      with_transforms = 0;
      with_tables = 1;
      last_search = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        state[slot] = 0;
        result_data[slot] = '0;
        accept_edge[slot] = 0;
        result_edge[slot] = 0;
        latency[slot] = 0;
      end
      for (int index = 0; index < FB_WORDS; index++) begin
        fb_shadow[index] = '0;
        fb_known[index] = 0;
      end
      for (int index = 0; index < CM_WORDS; index++) begin
        cm_shadow[index] = '0;
        cm_known[index] = 0;
      end
      for (int index = 0; index < CODEWORDS; index++) begin
        cb_shadow[index] = '0;
        cb_known[index] = 2'b00;
      end
      for (int index = 0; index < 8; index++) begin
        vr_shadow[index] = '0;
        vr_known[index] = '0;
      end
      for (int index = 0; index < 8193; index++) mdct_image[index] = '0;
    endfunction

    // request bookkeeping

    function int slot_of(int seq);
      return seq % SLOTS;
    endfunction

    function int issue(logic [5:0] func, logic [31:0] op_a, logic [31:0] op_b,
                       logic [31:0] expected, logic [31:0] mask, int tag = -1);
      request_t request;
      request.seq = next_seq;
      request.func = func;
      request.op_a = op_a;
      request.op_b = op_b;
      request.tag = (tag < 0) ? 5'($urandom_range(31)) : 5'(tag);
      request.expected = expected;
      request.mask = mask;
      request.gap = ($urandom_range(99) < request_gap_percent) ? $urandom_range(1, 4) : 0;
      next_seq++;
      state[slot_of(request.seq)] = QUEUED;
      issue_queue.push_back(request);
      return request.seq;
    endfunction

    // requests not yet presented are dropped, a presented one is kept
    function void drop_queued(bit presented);
      while (issue_queue.size() > (presented ? 1 : 0)) begin
        request_t request;
        request = issue_queue.pop_back();
        state[slot_of(request.seq)] = DISCARDED;
      end
    endfunction

    function bit completed(int seq);
      return state[slot_of(seq)] == DONE;
    endfunction

    function bit discarded(int seq);
      return state[slot_of(seq)] == DISCARDED;
    endfunction

    function bit finished(int seq);
      return completed(seq) || discarded(seq);
    endfunction

    function bit started(int seq);
      return state[slot_of(seq)] >= ACCEPTED;
    endfunction

    function logic [31:0] result(int seq);
      return result_data[slot_of(seq)];
    endfunction

    function int outstanding();
      return issue_queue.size() + inflight.size();
    endfunction

    // waits count falling core clock edges

    task wait_seq(int seq, int timeout = 20000);
      int waited;
      waited = 0;
      while (!finished(seq) && waited < timeout) begin
        @(core_tick);
        waited++;
      end
      if (!finished(seq)) begin
        fail($sformatf("host: no result for request %0d after %0d cycles", seq, timeout));
        state[slot_of(seq)] = DISCARDED;
      end
    endtask

    task get(int seq, output logic [31:0] data, input int timeout = 20000);
      wait_seq(seq, timeout);
      data = result_data[slot_of(seq)];
    endtask

    task drain(int timeout = 50000);
      int waited;
      waited = 0;
      while (outstanding() > 0 && waited < timeout) begin
        @(core_tick);
        waited++;
      end
      if (outstanding() > 0) begin
        fail($sformatf("host: %0d requests still open after %0d cycles", outstanding(), timeout));
      end
    endtask

    task drain_words(int timeout = 20000);
      int waited;
      waited = 0;
      while (pending_words() > 0 && waited < timeout) begin
        @(core_tick);
        waited++;
      end
      if (pending_words() > 0) begin
        fail($sformatf("out: %0d expected words not received after %0d cycles, the first of request %0d in state %0d",
                       pending_words(), timeout, expected_words[0].seq, state[slot_of(expected_words[0].seq)]));
        expected_words.delete();
      end
    endtask

    task settle(int timeout = 50000);
      drain(timeout);
      drain_words(timeout);
    endtask

    // expected output words, of which those of a request that a reset discarded may be missing

    function void expect_word(int seq, logic [31:0] data, logic [31:0] mask, logic first, logic last, logic kind);
      word_t word;
      word.seq = seq;
      word.data = data;
      word.mask = mask;
      word.first = first;
      word.last = last;
      word.kind = kind;
      expected_words.push_back(word);
    endfunction

    function void purge();
      while (expected_words.size() > 0 && discarded(expected_words[0].seq)) begin
        void'(expected_words.pop_front());
      end
    endfunction

    function int pending_words();
      purge();
      return expected_words.size();
    endfunction

    // the memories and registers are undefined after a core reset, and so are results that read them
    function void forget_after_reset();
      forget_fb(0, FB_WORDS);
      for (int index = 0; index < CM_WORDS; index++) cm_known[index] = 0;
      for (int index = 0; index < CODEWORDS; index++) cb_known[index] = 2'b00;
      for (int index = 0; index < 8; index++) vr_known[index] = '0;
      stream_on = 0;
      word_packet_open = 0;
      for (int index = 0; index < issue_queue.size(); index++) begin
        case (issue_queue[index].func)
          FUNC_NOP, FUNC_ID, FUNC_FB_WRITE, FUNC_CM_WRITE, FUNC_CB_WRITE, FUNC_VR_WRITE, FUNC_VLOAD,
          FUNC_VSTORE, FUNC_SEND_FB, FUNC_SEND_WORD, FUNC_FRAME_DONE: ;
          default: if (func_defined(issue_queue[index].func)) issue_queue[index].mask = '0;
        endcase
      end
      for (int index = 0; index < expected_words.size(); index++) begin
        expected_words[index].mask = '0;
      end
    endfunction

    function void forget_fb(int first, int count);
      for (int index = first; index < first + count; index++) begin
        fb_known[index % FB_WORDS] = 0;
      end
    endfunction

    // requests with their expected results

    function int req_nop();
      return issue(FUNC_NOP, $urandom, $urandom, 32'h0, '1);
    endfunction

    function int req_id();
      return issue(FUNC_ID, $urandom, $urandom, {ID_CODE, ID_VERSION, 8'(lanes)}, '1);
    endfunction

    function int req_undefined();
      logic [5:0] func;
      case ($urandom_range(2))
        0: func = 6'h0E;
        1: func = 6'h0F;
        default: func = 6'($urandom_range(6'h17, 6'h3F));
      endcase
      return issue(func, $urandom, $urandom, 32'hffff_ffff, '1);
    endfunction

    function int fb_write(int address, logic [31:0] data);
      fb_shadow[address] = data;
      fb_known[address] = 1;
      return issue(FUNC_FB_WRITE, mix(address, 32'h7ff), data, 32'h0, '1);
    endfunction

    function int fb_read(int address);
      return issue(FUNC_FB_READ, mix(address, 32'h7ff), $urandom, fb_shadow[address], fb_known[address] ? '1 : '0);
    endfunction

    function int cm_write(int address, logic [31:0] data);
      cm_shadow[address] = data;
      cm_known[address] = 1;
      return issue(FUNC_CM_WRITE, mix(address, 32'hff), data, 32'h0, '1);
    endfunction

    function int cm_read(int address);
      return issue(FUNC_CM_READ, mix(address, 32'hff), $urandom, cm_shadow[address], cm_known[address] ? '1 : '0);
    endfunction

    function int cb_write(int codeword, int half, logic [31:0] data);
      cb_shadow[codeword][32 * half +: 32] = data;
      cb_known[codeword][half] = 1;
      return issue(FUNC_CB_WRITE, mix(codeword | (half << 16), 32'h103ff), data, 32'h0, '1);
    endfunction

    function int cb_read(int codeword, int half);
      return issue(FUNC_CB_READ, mix(codeword | (half << 16), 32'h103ff), $urandom,
                   cb_shadow[codeword][32 * half +: 32], cb_known[codeword][half] ? '1 : '0);
    endfunction

    function int vr_write(int register, int pair, logic [31:0] data);
      vr_shadow[register][32 * pair +: 32] = data;
      vr_known[register][2 * pair +: 2] = 2'b11;
      return issue(FUNC_VR_WRITE, mix(register | (pair << 4), 32'h37), data, 32'h0, '1);
    endfunction

    function int vr_read(int register, int pair);
      return issue(FUNC_VR_READ, mix(register | (pair << 4), 32'h37), $urandom,
                   vr_shadow[register][32 * pair +: 32], lane_mask(vr_known[register][2 * pair +: 2]));
    endfunction

    function int vload(int register, int address);
      for (int pair = 0; pair < 4; pair++) begin
        vr_shadow[register][32 * pair +: 32] = fb_shadow[(address + pair) % FB_WORDS];
        vr_known[register][2 * pair +: 2] = {2{fb_known[(address + pair) % FB_WORDS]}};
      end
      return issue(FUNC_VLOAD, mix(register, 32'h7), mix(address, 32'h7ff), 32'h0, '1);
    endfunction

    function int vstore(int register, int address);
      for (int pair = 0; pair < 4; pair++) begin
        fb_shadow[(address + pair) % FB_WORDS] = vr_shadow[register][32 * pair +: 32];
        fb_known[(address + pair) % FB_WORDS] = &vr_known[register][2 * pair +: 2];
      end
      return issue(FUNC_VSTORE, mix(register, 32'h7), mix(address, 32'h7ff), 32'h0, '1);
    endfunction

    function int vnorm(int destination, int source);
      bit known;
      int shift;
      known = &vr_known[source];
      shift = vnorm_shift(vr_shadow[source]);
      vr_shadow[destination] = vnorm_apply(vr_shadow[source], shift);
      vr_known[destination] = known ? 8'hff : 8'h00;
      return issue(FUNC_VNORM, mix(destination | (source << 4), 32'h77), $urandom, shift, known ? 32'hf : 32'h0);
    endfunction

    // the twiddle register may be the sum or the difference register
    function int vbfly(int sum_register, int difference_register, int twiddle_register, bit scale);
      bit known;
      bit large_seen;
      bit saturated_seen;
      logic [127:0] sum_result;
      logic [127:0] difference_result;
      known = &vr_known[sum_register] && &vr_known[difference_register] && &vr_known[twiddle_register];
      large_seen = 0;
      saturated_seen = 0;
      for (int pair = 0; pair < 4; pair++) begin
        logic [31:0] x;
        logic [31:0] y;
        bfly_pair(vr_shadow[sum_register][32 * pair +: 32], vr_shadow[difference_register][32 * pair +: 32],
                  vr_shadow[twiddle_register][32 * pair +: 32], scale, x, y, large_seen, saturated_seen);
        sum_result[32 * pair +: 32] = x;
        difference_result[32 * pair +: 32] = y;
      end
      vr_shadow[sum_register] = sum_result;
      vr_shadow[difference_register] = difference_result;
      vr_known[sum_register] = known ? 8'hff : 8'h00;
      vr_known[difference_register] = known ? 8'hff : 8'h00;
      return issue(FUNC_VBFLY, mix(sum_register | (difference_register << 4) | (twiddle_register << 8), 32'h777),
                   mix(scale, 32'h1), {30'h0, saturated_seen, large_seen}, known ? 32'h3 : 32'h0);
    endfunction

    // least distance, and of equal distances the least index
    function logic [31:0] search_expected(logic [63:0] target);
      int best_distance;
      int best_index;
      best_distance = 1 << 30;
      best_index = 0;
      for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
        int distance;
        distance = vq_distance(cb_shadow[codeword], target);
        if (distance < best_distance) begin
          best_distance = distance;
          best_index = codeword;
        end
      end
      return vq_result(best_distance, best_index);
    endfunction

    function bit codebook_known();
      for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
        if (cb_known[codeword] != 2'b11) return 0;
      end
      return 1;
    endfunction

    function int vq_search(int register);
      bit known;
      known = &vr_known[register] && codebook_known();
      last_search = search_expected(vq_target(vr_shadow[register]));
      return issue(FUNC_VQ_SEARCH, mix(register, 32'h7), $urandom, last_search, known ? 32'hffff_f3ff : 32'h0);
    endfunction

    // the target is bits 15:8 of each lane
    function void set_target(int register, logic [63:0] target);
      for (int pair = 0; pair < 4; pair++) begin
        void'(vr_write(register, pair, {target[16 * pair + 8 +: 8], 8'($urandom), target[16 * pair +: 8], 8'($urandom)}));
      end
    endfunction

    function int send_fb(int address, int count, bit kind);
      int seq;
      bit valid_count;
      valid_count = count >= 1 && count <= 256;
      seq = issue(FUNC_SEND_FB, mix(address, 32'h7ff), mix(count | (kind << 16), 32'h101ff),
                  valid_count ? 32'h0 : 32'hffff_ffff, '1);
      if (valid_count) begin
        for (int index = 0; index < count; index++) begin
          int word_address;
          word_address = (address + index) % FB_WORDS;
          expect_word(seq, fb_shadow[word_address], fb_known[word_address] ? '1 : '0,
                      index == 0, index == count - 1, kind);
        end
      end
      return seq;
    endfunction

    function int send_word(bit first, bit last, bit kind, logic [31:0] data);
      int seq;
      seq = issue(FUNC_SEND_WORD, mix({kind, last, first}, 32'h7), data, 32'h0, '1);
      expect_word(seq, data, '1, first, last, kind);
      return seq;
    endfunction

    // stream status: bits 7:5 and 31:24 read 0, and bits 4:3 as no search or transform runs
    function int req_status();
      return issue(FUNC_STATUS, $urandom, $urandom, 32'h0, 32'hff00_00f8);
    endfunction

    function int stream_ctrl(bit enable, bit restart, bit clear);
      if (enable) forget_fb(FB_FOLD_EVEN, 11'h280);
      stream_on = enable;
      return issue(FUNC_STREAM_CTRL, mix({clear, restart, enable}, 32'h7), $urandom, 32'h0, 32'hff00_00f8);
    endfunction

    function int frame_done();
      return issue(FUNC_FRAME_DONE, $urandom, $urandom, 32'h0, '1);
    endfunction

    // exponent and coefficients from the model when an image index is given
    function int mdct(int channel, int image_index = -1);
      int base;
      forget_fb(FB_WORK, 128);
      base = FB_COEF + 128 * channel;
      if (image_index < 0) begin
        forget_fb(base, 128);
        return issue(FUNC_MDCT, mix(channel, 32'h1), $urandom, 32'h0, 32'h0);
      end
      for (int index = 0; index < 128; index++) begin
        fb_shadow[base + index] = mdct_image[image_index + 1 + index];
        fb_known[base + index] = 1;
      end
      return issue(FUNC_MDCT, mix(channel, 32'h1), $urandom, mdct_image[image_index], 32'h1f);
    endfunction

    // random traffic

    // host data lives outside the areas the block writes
    function int free_address(int words);
      case ($urandom_range(2))
        0: return $urandom_range('h280, 'h400 - words);
        1: return $urandom_range('h480, 'h600 - words);
        default: return $urandom_range('h700, 'h800 - words);
      endcase
    endfunction

    function int random_word_request();
      bit first;
      bit last;
      if (single_word_packets) begin
        return send_word(1'b1, 1'b1, 1'($urandom), $urandom);
      end
      first = !word_packet_open;
      last = $urandom_range(2) == 0;
      if (first) word_packet_kind = 1'($urandom);
      word_packet_open = !last;
      return send_word(first, last, word_packet_kind, $urandom);
    endfunction

    // a target that no request has written is left out, since unknown bits would stall a four-state simulation
    function int random_search();
      int register;
      register = $urandom_range(7);
      for (int step = 0; step < 8; step++) begin
        if (&vr_known[(register + step) % 8]) return vq_search((register + step) % 8);
      end
      return vr_write(register, $urandom_range(3), $urandom);
    endfunction

    function int random_vbfly();
      int sum_register;
      int difference_register;
      sum_register = $urandom_range(7);
      difference_register = (sum_register + $urandom_range(1, 7)) % 8;
      return vbfly(sum_register, difference_register, $urandom_range(7), 1'($urandom));
    endfunction

    // an open word packet is continued or closed before a SEND_FB can follow
    function int random_request();
      int choice;
      choice = $urandom_range(99);
      if (word_packet_open && choice >= 72 && choice < 90) return random_word_request();
      if (choice < 5) return req_nop();
      if (choice < 9) return req_id();
      if (choice < 18) return fb_write(free_address(1), $urandom);
      if (choice < 26) return fb_read(free_address(1));
      if (choice < 29) return with_tables ? cm_write($urandom_range(255), $urandom) : cm_read($urandom_range(255));
      if (choice < 32) return cm_read($urandom_range(255));
      if (choice < 36) return cb_write($urandom_range(1023), $urandom_range(1), $urandom);
      if (choice < 40) return cb_read($urandom_range(1023), $urandom_range(1));
      if (choice < 46) return vr_write($urandom_range(7), $urandom_range(3), $urandom);
      if (choice < 51) return vr_read($urandom_range(7), $urandom_range(3));
      if (choice < 56) return vload($urandom_range(7), free_address(4));
      if (choice < 60) return vstore($urandom_range(7), free_address(4));
      if (choice < 65) return vnorm($urandom_range(7), $urandom_range(7));
      if (choice < 70) return req_status();
      if (choice < 78) return random_word_request();
      if (choice < 84) return send_fb(free_address(16), $urandom_range(1, 16), 1'($urandom));
      if (choice < 86) return send_fb(free_address(1), $urandom_range(1) ? 0 : $urandom_range(257, 511), 1'($urandom));
      if (choice < 89) return req_undefined();
      if (choice < 93 && with_searches) return random_search();
      if (choice < 95 && with_transforms) return mdct($urandom_range(1));
      if (choice < 97) return frame_done();
      return random_vbfly();
    endfunction

    function void close_word_packet();
      if (word_packet_open) begin
        void'(send_word(1'b0, 1'b1, word_packet_kind, $urandom));
        word_packet_open = 0;
      end
    endfunction

  endclass

  // ring frames in flight, with the frames expected back

  localparam int RING_SLOTS = 4096;
  localparam int RING_LATENCY = 12;

  // frame states
  localparam int FRAME_SENT = 1;
  localparam int FRAME_DONE = 2;
  localparam int FRAME_DROPPED = 3;

  typedef struct packed {
    int          id;
    logic [47:0] bytes;
    logic [47:0] expected;
    logic [47:0] mask;
    int          arrival;
  } frame_t;

  class ring_frames;

    frame_t      send_queue[$];
    frame_t      outstanding[$];
    event        ring_tick;
    int          state [RING_SLOTS];
    logic [47:0] received [RING_SLOTS];
    realtime     arrival_time [RING_SLOTS];
    int          next_id;
    int          max_latency;
    int          frames_done;

    function new();
      next_id = 0;
      max_latency = 0;
      frames_done = 0;
      for (int slot = 0; slot < RING_SLOTS; slot++) begin
        state[slot] = 0;
        received[slot] = '0;
        arrival_time[slot] = 0.0;
      end
    endfunction

    function logic [47:0] frame(bit write, logic [2:0] node, logic [3:0] register, logic [31:0] data,
                                logic [7:0] status);
      return {status, data, write, node, register};
    endfunction

    function int send(logic [47:0] bytes, logic [47:0] expected, logic [47:0] mask);
      frame_t entry;
      entry.id = next_id;
      entry.bytes = bytes;
      entry.expected = expected;
      entry.mask = mask;
      entry.arrival = 0;
      next_id++;
      state[entry.id % RING_SLOTS] = FRAME_SENT;
      send_queue.push_back(entry);
      return entry.id;
    endfunction

    // the first frame after a ring reset goes ahead of the queued ones
    function int send_first(logic [47:0] bytes, logic [47:0] expected, logic [47:0] mask);
      int id;
      id = send(bytes, expected, mask);
      send_queue.push_front(send_queue.pop_back());
      return id;
    endfunction

    // a frame for the node, whose header and status bits 7:2 come back unchanged
    function int send_access(bit write, logic [3:0] register, logic [31:0] data);
      logic [47:0] bytes;
      logic [7:0]  status_in;
      status_in = {6'($urandom), 2'b00};
      bytes = frame(write, RING_NODE, register, data, status_in);
      return send(bytes, {status_in[7:2], 2'b00, 32'h0, bytes[7:0]}, {6'h3f, 2'b00, 32'h0, 8'hff});
    endfunction

    function bit finished(int id);
      return state[id % RING_SLOTS] == FRAME_DONE || state[id % RING_SLOTS] == FRAME_DROPPED;
    endfunction

    function bit returned(int id);
      return state[id % RING_SLOTS] == FRAME_DONE;
    endfunction

    function bit arrived(int id);
      foreach (outstanding[index]) begin
        if (outstanding[index].id == id) return 1;
      end
      return finished(id);
    endfunction

    function logic [31:0] data_of(int id);
      return received[id % RING_SLOTS][39:8];
    endfunction

    function logic [7:0] status_of(int id);
      return received[id % RING_SLOTS][47:40];
    endfunction

    function void frame_arrived(int edge_number, realtime edge_time);
      frame_t entry;
      entry = send_queue.pop_front();
      entry.arrival = edge_number;
      arrival_time[entry.id % RING_SLOTS] = edge_time;
      outstanding.push_back(entry);
    endfunction

    function void frame_returned(logic [47:0] bytes, int start, bit checks_on);
      frame_t entry;
      if (outstanding.size() == 0) begin
        if (checks_on) fail($sformatf("ring: frame 0x%012x sent on with no frame received", bytes));
        return;
      end
      entry = outstanding.pop_front();
      check((bytes & entry.mask) == (entry.expected & entry.mask),
            $sformatf("ring: frame 0x%012x returned as 0x%012x, expected 0x%012x mask 0x%012x",
                      entry.bytes, bytes, entry.expected, entry.mask));
      check(start - entry.arrival <= RING_LATENCY,
            $sformatf("ring: frame 0x%012x sent on %0d ring cycles after its last byte, limit %0d",
                      entry.bytes, start - entry.arrival, RING_LATENCY));
      if (start - entry.arrival > max_latency) max_latency = start - entry.arrival;
      received[entry.id % RING_SLOTS] = bytes;
      state[entry.id % RING_SLOTS] = FRAME_DONE;
      frames_done++;
    endfunction

    // frames in the node and the one being sent are lost
    function void cut_by_reset(bit partly_sent);
      while (outstanding.size() > 0) begin
        frame_t entry;
        entry = outstanding.pop_front();
        state[entry.id % RING_SLOTS] = FRAME_DROPPED;
      end
      if (partly_sent) begin
        frame_t entry;
        entry = send_queue.pop_front();
        state[entry.id % RING_SLOTS] = FRAME_DROPPED;
      end
    endfunction

    // waits count falling ring clock edges

    task wait_frame(int id, int timeout = 400);
      int waited;
      waited = 0;
      while (!finished(id) && waited < timeout) begin
        @(ring_tick);
        waited++;
      end
      if (!finished(id)) begin
        fail($sformatf("ring: frame %0d not returned after %0d ring cycles", id, timeout));
        state[id % RING_SLOTS] = FRAME_DROPPED;
      end
    endtask

    task drain(int timeout = 2000);
      int waited;
      waited = 0;
      while ((send_queue.size() > 0 || outstanding.size() > 0) && waited < timeout) begin
        @(ring_tick);
        waited++;
      end
      if (send_queue.size() > 0 || outstanding.size() > 0) begin
        fail($sformatf("ring: %0d frames open after %0d ring cycles", send_queue.size() + outstanding.size(), timeout));
      end
    endtask

    task access(bit write, logic [3:0] register, logic [31:0] data,
                output logic [31:0] read_data, output logic [7:0] status, output bit dropped);
      int id;
      id = send_access(write, register, data);
      wait_frame(id);
      dropped = !returned(id);
      read_data = data_of(id);
      status = status_of(id);
    endtask

    task read(logic [3:0] register, output logic [31:0] data, output logic [7:0] status, output bit dropped);
      access(1'b0, register, $urandom, data, status, dropped);
    endtask

    // a read answered with done and the expected data
    task read_check(logic [3:0] register, logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] data;
      logic [7:0]  status;
      bit          dropped;
      read(register, data, status, dropped);
      check(!dropped && status[1:0] == 2'b01 && (data & mask) == (expected & mask),
            $sformatf("ring: %s read 0x%08x status 0x%02x, expected 0x%08x mask 0x%08x status done",
                      what, data, status, expected, mask));
    endtask

    task write(logic [3:0] register, logic [31:0] data);
      logic [31:0] read_data;
      logic [7:0]  status;
      bit          dropped;
      access(1'b1, register, data, read_data, status, dropped);
      check(!dropped && status[1:0] == 2'b01,
            $sformatf("ring: write of register 0x%0x returned status 0x%02x", register, status));
    endtask

  endclass

  // bist bus operations, with the data expected three edges after each read

  localparam int BIST_SLOTS = 65536;

  typedef struct packed {
    int          id;
    logic [3:0]  sel;
    logic [8:0]  addr;
    logic [63:0] din;
    logic [63:0] bm;
    logic        wen;
    logic        ren;
    logic [63:0] expected;
    logic [63:0] mask;
    int          edge_taken;
  } bist_op_t;

  // codebook selects 4 to 7 and 9 are 64 bits wide, and unused bits read 0
  function automatic logic [63:0] bist_data_mask(int macro);
    return (macro >= 4 && macro <= 7) || macro == 9 ? '1 : 64'hffff_ffff;
  endfunction

  class bist_operations;

    bist_op_t    op_queue[$];
    bist_op_t    reads[$];
    logic [63:0] read_data [BIST_SLOTS];
    int          next_id;

    function new();
      next_id = 0;
      for (int slot = 0; slot < BIST_SLOTS; slot++) read_data[slot] = '0;
    endfunction

    function int operation(logic [3:0] macro, logic [8:0] address, logic [63:0] data, logic [63:0] bits,
                           logic write, logic read, logic [63:0] expected, logic [63:0] mask);
      bist_op_t entry;
      entry.id = next_id;
      entry.sel = macro;
      entry.addr = address;
      entry.din = data;
      entry.bm = bits;
      entry.wen = write;
      entry.ren = read;
      entry.expected = expected;
      entry.mask = mask;
      entry.edge_taken = 0;
      next_id++;
      op_queue.push_back(entry);
      return entry.id;
    endfunction

    function void write(logic [3:0] macro, logic [8:0] address, logic [63:0] data, logic [63:0] bits = '1);
      void'(operation(macro, address, data, bits, 1'b1, 1'b0, '0, '0));
    endfunction

    function int read_expect(logic [3:0] macro, logic [8:0] address, logic [63:0] expected, logic [63:0] mask = '1);
      return operation(macro, address, {$urandom, $urandom}, {$urandom, $urandom}, 1'b0, 1'b1,
                       expected & bist_data_mask(macro), mask);
    endfunction

    function int read_any(logic [3:0] macro, logic [8:0] address);
      return operation(macro, address, {$urandom, $urandom}, {$urandom, $urandom}, 1'b0, 1'b1, '0,
                       ~bist_data_mask(macro));
    endfunction

    function void idle_cycle();
      void'(operation(4'd0, 9'd0, {$urandom, $urandom}, {$urandom, $urandom}, 1'b0, 1'b0, '0, '0));
    endfunction

    function bit idle();
      return op_queue.size() == 0 && reads.size() == 0;
    endfunction

    function void read_returned(bist_op_t entry, logic [63:0] data);
      read_data[entry.id % BIST_SLOTS] = data;
      check((data & entry.mask) === (entry.expected & entry.mask),
            $sformatf("bist: read of macro %0d row %0d gave 0x%016x, expected 0x%016x mask 0x%016x",
                      entry.sel, entry.addr, data, entry.expected, entry.mask));
    endfunction

  endclass

  // codewords for the search cases

  class codewords;

    static function logic [63:0] with_dim(logic [63:0] codeword, int dim, int value);
      codeword[8 * dim +: 8] = 8'(value);
      return codeword;
    endfunction

    static function logic [63:0] halves(int low, int high);
      logic [63:0] codeword;
      for (int dim = 0; dim < 8; dim++) codeword[8 * dim +: 8] = 8'(dim < 4 ? low : high);
      return codeword;
    endfunction

    static function logic [63:0] joined(logic [63:0] low_source, logic [63:0] high_source);
      return {high_source[63:32], low_source[31:0]};
    endfunction

    static function logic [63:0] random_dims(int minimum, int maximum);
      logic [63:0] codeword;
      for (int dim = 0; dim < 8; dim++) codeword[8 * dim +: 8] = 8'($urandom_range(maximum - minimum) + minimum);
      return codeword;
    endfunction

  endclass

  // reset edges are kept clear of both clocks' edges

  class clock_edges;

    static function realtime clear(realtime moment, realtime core_period, realtime ring_period, realtime ring_offset);
      realtime shifted;
      shifted = moment;
      for (int attempt = 0; attempt < 8; attempt++) begin
        realtime core_phase;
        realtime ring_phase;
        core_phase = shifted - core_period / 2.0 * $floor(shifted / (core_period / 2.0));
        ring_phase = (shifted - ring_offset) - ring_period / 2.0 * $floor((shifted - ring_offset) / (ring_period / 2.0));
        if (core_phase > 0.05 && core_period / 2.0 - core_phase > 0.05
            && ring_phase > 0.05 && ring_period / 2.0 - ring_phase > 0.05) break;
        shifted += 0.137;
      end
      return shifted;
    endfunction

  endclass

endpackage
