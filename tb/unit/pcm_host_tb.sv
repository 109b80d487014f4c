module pcm_host_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import acx_pkg::*;

  // one sample every SPACING cycles, so every fold has finished before the next sample arrives
  localparam int SPACING = 48;

  // host acceptance relative to the sample's transfer, swept over the input's access of the word
  localparam int NEAR_FIRST = -14;
  localparam int NEAR_SPAN = 25;
  localparam int FOLD_FIRST = 4;
  localparam int FOLD_SPAN = 29;

  typedef enum int {
    STAGING_READ,
    STAGING_WRITE,
    FOLD_READ,
    FOLD_WRITE,
    READ_BACK_WRITE,
    WINDOW_WRITE
  } trial_t;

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
  int          cycle;
  int          result_edge;
  logic [4:0]  next_tag;
  logic [31:0] window [128];
  logic [31:0] pcm [6 * 256];
  logic [43:0] writes [6 * 384];

  // what the host did to the block in flight
  logic [31:0] staging_before [128];
  logic [31:0] staging_host [128];
  bit          staging_written [128];
  logic [31:0] fold_before [256];
  logic [31:0] fold_host [256];
  bit          fold_written [256];
  logic [31:0] window_new [128];
  bit          window_written [128];

  // outcomes seen, counted by kind of trial
  int          first_seen [6];
  int          second_seen [6];
  int          trials [6];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("error at %0t: %s", $time, message);
  endtask

  task automatic wait_until(input int target);
    while (cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  // one host request, issued at a falling edge, returning at the falling edge after its result
  task automatic host(input logic [5:0] func, input logic [31:0] a, input logic [31:0] b,
                      output logic [31:0] result);
    logic [4:0] tag;
    int         wait_cycles;
    tag = next_tag;
    next_tag = next_tag + 5'd1;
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
    wait_cycles = 0;
    while (!host_rsp_valid) begin
      @(negedge core_clk);
      wait_cycles++;
      if (wait_cycles > 2000) begin
        fail($sformatf("no result for function %h", func));
        result = 'x;
        return;
      end
    end
    result = host_rsp_data;
    result_edge = cycle;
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
      fail($sformatf("%s returned %h for operand %h, expected %h", name, result, a, expected));
    end
  endtask

  // fold terms as the transform section of the specification gives them
  function automatic logic [15:0] term(input longint sum);
    longint rounded;
    rounded = (sum + 64'sd32768) >>> 16;
    if (rounded > 64'sd32767) begin
      rounded = 64'sd32767;
    end
    return 16'(rounded);
  endfunction

  function automatic logic [31:0] fold(input logic [31:0] sample_p, input logic [31:0] sample_q,
                                       input logic [31:0] window_word, input int channel);
    longint xp;
    longint xq;
    longint wp;
    longint wq;
    xp = longint'($signed(sample_p[16*channel +: 16]));
    xq = longint'($signed(sample_q[16*channel +: 16]));
    wp = longint'($signed(window_word[15:0]));
    wq = longint'($signed(window_word[31:16]));
    return {term(xp * wp - xq * wq), term(-xp * wq - xq * wp)};
  endfunction

  function automatic logic [10:0] fold_address(input int parity, input int channel, input int pair);
    return 11'(256 * parity + 128 * channel + (pair ^ 1));
  endfunction

  // the arithmetic above against the reference model's write trace
  task automatic check_fold_model();
    int mismatches;
    mismatches = 0;
    for (int block = 0; block < 6; block++) begin
      for (int sample = 128; sample < 256; sample++) begin
        int pair;
        pair = 255 - sample;
        for (int channel = 0; channel < 2; channel++) begin
          logic [43:0] entry;
          entry = writes[block * 384 + 128 + 2 * (sample - 128) + channel];
          if (entry[42:32] != fold_address(block % 2, channel, pair)
              || entry[31:0] != fold(pcm[block * 256 + pair], pcm[block * 256 + sample], window[pair], channel)) begin
            mismatches++;
          end
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("bench fold arithmetic differs from the model trace in %0d words", mismatches));
    end
  endtask

  task automatic send_block(input int block, input int start);
    for (int sample = 0; sample < 256; sample++) begin
      wait_until(start + SPACING * sample);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = pcm[block * 256 + sample];
      s_axis_tlast = (sample == 255);
      while (!s_axis_tready) begin
        @(negedge core_clk);
      end
      @(negedge core_clk);
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end
  endtask

  // sample source: a block started by run_block, or a word on every edge carrying that edge's number
  int          pcm_block;
  int          pcm_start;
  bit          pcm_busy = 1'b0;
  bit          flood = 1'b0;
  int          transfer_edges [$];

  initial begin
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    forever begin
      wait (pcm_busy || flood);
      if (pcm_busy) begin
        send_block(pcm_block, pcm_start);
        pcm_busy = 1'b0;
      end else begin
        while (flood) begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata = 32'h7700_0000 | 32'(cycle + 1);
          @(negedge core_clk);
        end
        s_axis_tvalid = 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (flood && s_axis_tvalid && s_axis_tready) begin
      transfer_edges.push_back(cycle + 1);
    end
  end

  // a restart acts on the edge from which its result is presented
  task automatic check_restart_edge();
    logic [31:0] status;
    int          restart_edge;
    host(FN_STREAM_CTRL, 32'h0000_0003, 32'd0, status);
    repeat (10) @(negedge core_clk);
    transfer_edges.delete();
    flood = 1'b1;
    repeat (4) @(negedge core_clk);
    host(FN_STREAM_CTRL, 32'h0000_0003, 32'd0, status);
    restart_edge = result_edge;
    repeat (2) @(negedge core_clk);
    flood = 1'b0;
    repeat (100) @(negedge core_clk);
    if (!(restart_edge inside {transfer_edges}) || !((restart_edge + 1) inside {transfer_edges})) begin
      fail($sformatf("restart at the ports: no word transferred on edge %0d or the next", restart_edge));
    end
    expect_result(FN_FB_READ, 32'(FB_RAW_BASE), 32'd0, 32'h7700_0000 | 32'(restart_edge + 1),
                  "FB_READ of sample 0 after a restart");
    host(FN_STATUS, 32'd0, 32'd0, status);
    if (status[15:8] != 8'd0 || status[23:16] != 8'd0) begin
      fail($sformatf("restart at the ports: status %h", status));
    end
  endtask

  function automatic int near_offset(input int index);
    return NEAR_FIRST + (index * 7) % NEAR_SPAN;
  endfunction

  function automatic int fold_offset(input int index);
    return FOLD_FIRST + (index * 11) % FOLD_SPAN;
  endfunction

  function automatic logic [31:0] host_word(input int block, input int index);
    return 32'h3C00_0000 ^ (32'(block) << 20) ^ (32'(index) * 32'h0001_9E37);
  endfunction

  // one request per sample, accepted at a swept offset from the sample's transfer
  task automatic run_trials(input trial_t kind, input int block, input int start);
    logic [31:0] result;
    for (int sample = 0; sample < 256; sample++) begin
      int pair;
      int channel;
      int word;
      pair = 255 - sample;
      channel = sample % 2;
      word = 128 * channel + (pair ^ 1);
      case (kind)
        // staging reads, then fold reads
        STAGING_READ: begin
          if (sample < 128) begin
            wait_until(start + SPACING * sample + near_offset(sample));
            host(FN_FB_READ, 32'(FB_RAW_BASE) + 32'(sample), 32'd0, result);
            trials[STAGING_READ]++;
            if (result === staging_before[sample]) begin
              first_seen[STAGING_READ]++;
            end else if (result === pcm[block * 256 + sample]) begin
              second_seen[STAGING_READ]++;
            end else begin
              fail($sformatf("FB_READ of staging word %0d during its write returned %h, neither %h nor %h",
                             sample, result, staging_before[sample], pcm[block * 256 + sample]));
            end
          end else begin
            logic [31:0] expected;
            wait_until(start + SPACING * sample + fold_offset(sample));
            host(FN_FB_READ, 32'(fold_address(block % 2, channel, pair)), 32'd0, result);
            expected = fold(pcm[block * 256 + pair], pcm[block * 256 + sample], window[pair], channel);
            trials[FOLD_READ]++;
            if (result === fold_before[word]) begin
              first_seen[FOLD_READ]++;
            end else if (result === expected) begin
              second_seen[FOLD_READ]++;
            end else begin
              fail($sformatf("FB_READ of fold word %03h during its write returned %h, neither %h nor %h",
                             fold_address(block % 2, channel, pair), result, fold_before[word], expected));
            end
          end
        end
        STAGING_WRITE: begin
          if (sample < 128) begin
            wait_until(start + SPACING * sample + near_offset(sample));
            staging_host[sample] = host_word(block, sample);
            staging_written[sample] = 1'b1;
            expect_result(FN_FB_WRITE, 32'(FB_RAW_BASE) + 32'(sample), staging_host[sample], 32'd0, "FB_WRITE");
          end
        end
        FOLD_WRITE: begin
          if (sample >= 128) begin
            wait_until(start + SPACING * sample + fold_offset(sample));
            fold_host[word] = host_word(block, word);
            fold_written[word] = 1'b1;
            expect_result(FN_FB_WRITE, 32'(fold_address(block % 2, channel, pair)), fold_host[word], 32'd0,
                          "FB_WRITE");
          end
        end
        READ_BACK_WRITE: begin
          if (sample >= 128) begin
            wait_until(start + SPACING * sample + near_offset(sample));
            staging_host[pair] = host_word(block, pair);
            staging_written[pair] = 1'b1;
            expect_result(FN_FB_WRITE, 32'(FB_RAW_BASE) + 32'(pair), staging_host[pair], 32'd0, "FB_WRITE");
          end
        end
        default: begin
          if (sample >= 128) begin
            wait_until(start + SPACING * sample + near_offset(sample));
            window_new[pair] = {window[pair][15:0], window[pair][31:16]};
            window_written[pair] = 1'b1;
            expect_result(FN_CM_WRITE, 32'(CM_WINDOW_BASE) + 32'(pair), window_new[pair], 32'd0, "CM_WRITE");
          end
        end
      endcase
    end
  endtask

  task automatic wait_block(input int count);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      repeat (50) @(negedge core_clk);
      host(FN_STATUS, 32'd0, 32'd0, status);
      polls++;
    end while (status[15:8] != 8'(count) && polls < 200);
    if (status[15:8] != 8'(count) || status[1] !== 1'b1 || status[23:16] != 8'd0) begin
      fail($sformatf("status %h after block %0d", status, count - 1));
    end
  endtask

  // the block's staging and fold words: every outcome must be one that the interface allows
  task automatic check_block(input trial_t kind, input int block);
    logic [31:0] staging;
    logic [31:0] words [2];
    int          parity;
    parity = block % 2;
    for (int pair = 0; pair < 128; pair++) begin
      logic [31:0] sample_p;
      logic [31:0] sample_q;
      logic [31:0] from_sample [2];
      logic [31:0] from_host [2];
      logic [31:0] from_new_window [2];
      sample_p = pcm[block * 256 + pair];
      sample_q = pcm[block * 256 + 255 - pair];
      host(FN_FB_READ, 32'(FB_RAW_BASE) + 32'(pair), 32'd0, staging);
      for (int channel = 0; channel < 2; channel++) begin
        host(FN_FB_READ, 32'(fold_address(parity, channel, pair)), 32'd0, words[channel]);
        from_sample[channel] = fold(sample_p, sample_q, window[pair], channel);
        from_host[channel] = fold(staging_host[pair], sample_q, window[pair], channel);
        from_new_window[channel] = fold(sample_p, sample_q, window_new[pair], channel);
      end

      // staging word: the last of the input's write and the host's
      if (!staging_written[pair]) begin
        if (staging !== sample_p) begin
          fail($sformatf("staging word %0d holds %h, expected the sample %h", pair, staging, sample_p));
        end
      end else if (kind == READ_BACK_WRITE) begin
        if (staging !== staging_host[pair]) begin
          fail($sformatf("staging word %0d holds %h after a host write that followed the sample's, expected %h",
                         pair, staging, staging_host[pair]));
        end
      end else if (staging !== sample_p && staging !== staging_host[pair]) begin
        fail($sformatf("staging word %0d holds %h, neither the sample %h nor the host's %h", pair, staging,
                       sample_p, staging_host[pair]));
      end

      // fold words: both channels from one read-back and one window read
      if (staging_written[pair]) begin
        trials[kind]++;
        if (words[0] === from_host[0] && words[1] === from_host[1] && staging === staging_host[pair]) begin
          first_seen[kind]++;
        end else if (words[0] === from_sample[0] && words[1] === from_sample[1]) begin
          second_seen[kind]++;
        end else begin
          fail($sformatf("fold words of pair %0d are %h %h with staging word %h, neither %h %h from the sample %s",
                         pair, words[0], words[1], staging, from_sample[0], from_sample[1],
                         $sformatf("nor %h %h from the host's word %h", from_host[0], from_host[1],
                                   staging_host[pair])));
        end
      end else if (window_written[pair]) begin
        trials[kind]++;
        if (words[0] === from_sample[0] && words[1] === from_sample[1]) begin
          first_seen[kind]++;
        end else if (words[0] === from_new_window[0] && words[1] === from_new_window[1]) begin
          second_seen[kind]++;
        end else begin
          fail($sformatf("fold words of pair %0d are %h %h, neither %h %h from the old window nor %h %h from the new",
                         pair, words[0], words[1], from_sample[0], from_sample[1], from_new_window[0],
                         from_new_window[1]));
        end
      end else begin
        for (int channel = 0; channel < 2; channel++) begin
          int word;
          word = 128 * channel + (pair ^ 1);
          if (fold_written[word]) begin
            trials[kind]++;
            if (words[channel] === from_sample[channel]) begin
              first_seen[kind]++;
            end else if (words[channel] === fold_host[word]) begin
              second_seen[kind]++;
            end else begin
              fail($sformatf("fold word %03h holds %h, neither the fold word %h nor the host's %h",
                             fold_address(parity, channel, pair), words[channel], from_sample[channel],
                             fold_host[word]));
            end
          end else if (words[channel] !== from_sample[channel]) begin
            fail($sformatf("fold word %03h holds %h, expected %h", fold_address(parity, channel, pair),
                           words[channel], from_sample[channel]));
          end
        end
      end
    end
  endtask

  task automatic run_block(input trial_t kind, input int block);
    int start;
    for (int index = 0; index < 128; index++) begin
      staging_written[index] = 1'b0;
      window_written[index] = 1'b0;
    end
    for (int index = 0; index < 256; index++) begin
      fold_written[index] = 1'b0;
    end
    start = cycle + 40;
    pcm_block = block;
    pcm_start = start;
    pcm_busy = 1'b1;
    run_trials(kind, block, start);
    wait (!pcm_busy);
    wait_block(block + 1);
    check_block(kind, block);
    for (int pair = 0; pair < 128; pair++) begin
      if (window_written[pair]) begin
        expect_result(FN_CM_READ, 32'(CM_WINDOW_BASE) + 32'(pair), 32'd0, window_new[pair],
                      "CM_READ of a window word written during its read");
      end
    end
    expect_result(FN_FRAME_DONE, 32'd0, 32'd0, 32'd0, "FRAME_DONE");
  endtask

  initial begin
    string names [6];
    string first_label [6];
    string second_label [6];
    names[STAGING_READ] = "FB_READ of a staging word at its write";
    names[STAGING_WRITE] = "FB_WRITE of a staging word at its write";
    names[FOLD_READ] = "FB_READ of a fold word at its write";
    names[FOLD_WRITE] = "FB_WRITE of a fold word at its write";
    names[READ_BACK_WRITE] = "FB_WRITE of a staging word at its read-back";
    names[WINDOW_WRITE] = "CM_WRITE of a window word at its read";
    first_label[STAGING_READ] = "old word";
    second_label[STAGING_READ] = "sample";
    first_label[STAGING_WRITE] = "folded from the host's word";
    second_label[STAGING_WRITE] = "folded from the sample";
    first_label[FOLD_READ] = "old word";
    second_label[FOLD_READ] = "fold word";
    first_label[FOLD_WRITE] = "fold word kept";
    second_label[FOLD_WRITE] = "host's word kept";
    first_label[READ_BACK_WRITE] = "folded from the host's word";
    second_label[READ_BACK_WRITE] = "folded from the sample";
    first_label[WINDOW_WRITE] = "folded with the old word";
    second_label[WINDOW_WRITE] = "folded with the new word";

    errors = 0;
    cycle = 0;
    next_tag = 5'd1;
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
    for (int index = 0; index < 6; index++) begin
      first_seen[index] = 0;
      second_seen[index] = 0;
      trials[index] = 0;
    end

    $readmemh("tests/cases/fold_window.hex", window);
    $readmemh("tests/cases/fold_pcm.hex", pcm);
    $readmemh("tests/cases/fold_writes.hex", writes);
    check_fold_model();

    repeat (20) @(negedge core_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    // window table, and known words in the staging area and the even fold areas
    for (int pair = 0; pair < 128; pair++) begin
      expect_result(FN_CM_WRITE, 32'(CM_WINDOW_BASE) + 32'(pair), window[pair], 32'd0, "CM_WRITE");
    end
    for (int index = 0; index < 128; index++) begin
      staging_before[index] = 32'h5A00_0000 | 32'(index);
      expect_result(FN_FB_WRITE, 32'(FB_RAW_BASE) + 32'(index), staging_before[index], 32'd0, "FB_WRITE");
    end
    for (int index = 0; index < 256; index++) begin
      fold_before[index] = 32'hC300_0000 | 32'(index);
      expect_result(FN_FB_WRITE, 32'(FB_FOLD_BASE) + 32'(index), fold_before[index], 32'd0, "FB_WRITE");
    end
    expect_result(FN_STREAM_CTRL, 32'h0000_0003, 32'd0, 32'd0, "STREAM_CTRL");

    run_block(STAGING_READ, 0);
    run_block(STAGING_WRITE, 1);
    run_block(FOLD_WRITE, 2);
    run_block(READ_BACK_WRITE, 3);
    run_block(WINDOW_WRITE, 4);
    check_restart_edge();

    for (int kind = 0; kind < 6; kind++) begin
      $display("%s: %0d trials, %0d %s, %0d %s", names[kind], trials[kind], first_seen[kind],
               first_label[kind], second_seen[kind], second_label[kind]);
    end
    for (int kind = 0; kind < 6; kind++) begin
      if (first_seen[kind] == 0 || second_seen[kind] == 0) begin
        fail($sformatf("%s: the sweep did not give both outcomes", names[kind]));
      end
    end

    $display("pcm_host_tb: %0d cycles", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("pcm_host_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
