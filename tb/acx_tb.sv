`timescale 1ns/1ps

module acx_tb;

  import acx_tb_pkg::*;

  string   test_name = "workload";
  int      seed = 1;
  realtime core_period = 8.695;
  realtime ring_period = 40.0;
  realtime ring_offset = 0.0;
  realtime time_limit = 2000000.0;
  bit      settings_read = 0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  acx dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_func (host_req_func),
    .host_req_op_a (host_req_op_a),
    .host_req_op_b (host_req_op_b),
    .host_req_tag  (host_req_tag),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_data (host_rsp_data),
    .host_rsp_tag  (host_rsp_tag),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .bist_en       (bist_en),
    .bist_ready    (bist_ready),
    .bist_sel      (bist_sel),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_dout     (bist_dout),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  acx_tb_host u_host (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .out_ready(m_axis_tready),
    .bist_en  (bist_en),
    .req_valid(host_req_valid),
    .req_ready(host_req_ready),
    .req_func (host_req_func),
    .req_op_a (host_req_op_a),
    .req_op_b (host_req_op_b),
    .req_tag  (host_req_tag),
    .rsp_valid(host_rsp_valid),
    .rsp_ready(host_rsp_ready),
    .rsp_data (host_rsp_data),
    .rsp_tag  (host_rsp_tag)
  );

  acx_tb_pcm u_pcm (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .bist_ready(bist_ready),
    .tdata     (s_axis_tdata),
    .tvalid    (s_axis_tvalid),
    .tready    (s_axis_tready),
    .tlast     (s_axis_tlast)
  );

  acx_tb_out u_out (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .tdata (m_axis_tdata),
    .tvalid(m_axis_tvalid),
    .tready(m_axis_tready),
    .tlast (m_axis_tlast),
    .tuser (m_axis_tuser)
  );

  acx_tb_ring u_ring (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .in_valid (ring_in_valid),
    .in_data  (ring_in_data),
    .out_valid(ring_out_valid),
    .out_data (ring_out_data)
  );

  acx_tb_bist u_bist (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .bist_en   (bist_en),
    .bist_ready(bist_ready),
    .sel       (bist_sel),
    .addr      (bist_addr),
    .din       (bist_din),
    .bm        (bist_bm),
    .men       (bist_men),
    .wen       (bist_wen),
    .ren       (bist_ren),
    .dout      (bist_dout)
  );

  acx_tb_watch u_watch (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .host_req_ready(host_req_ready),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_data (host_rsp_data),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .bist_dout     (bist_dout)
  );

  scoreboard sb;

  // model data, each file led by its word count
  logic [31:0] tables_file [257];
  logic [63:0] codebook_file [1025];
  logic [31:0] pcm_file [8193];
  logic [31:0] mdct_file [8193];
  logic [31:0] fold_file [513];
  logic [31:0] bfly_file [353];
  logic [63:0] codebook_work [CODEWORDS];

  initial begin
    sb = new();
    u_host.sb = sb;
    u_out.sb = sb;
    for (int index = 0; index < 257; index++) tables_file[index] = '0;
    for (int index = 0; index < 1025; index++) codebook_file[index] = '0;
    for (int index = 0; index < 8193; index++) begin
      pcm_file[index] = '0;
      mdct_file[index] = '0;
    end
    for (int index = 0; index < CODEWORDS; index++) codebook_work[index] = '0;
    for (int index = 0; index < 513; index++) fold_file[index] = '0;
    for (int index = 0; index < 353; index++) bfly_file[index] = '0;
  end

  function automatic void figure(string name, int value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic int stream_ctrl(bit enable, bit restart, bit clear);
    if (restart) u_pcm.restart_position();
    return sb.stream_ctrl(enable, restart, clear);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // requests

  task automatic get(int seq, output logic [31:0] data, input int timeout = 20000);
    sb.get(seq, data, timeout);
  endtask

  task automatic settle(int timeout = 50000);
    sb.settle(timeout);
  endtask

  // resets

  function automatic realtime clear_time(realtime moment);
    return clock_edges::clear(moment, core_period, ring_period, ring_offset);
  endfunction

  task automatic wait_until(realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  function automatic realtime core_reset_length();
    realtime length;
    length = CORE_RESET_CORE_CYCLES * core_period;
    if (CORE_RESET_RING_CYCLES * ring_period > length) length = CORE_RESET_RING_CYCLES * ring_period;
    return length;
  endfunction

  function automatic realtime ring_reset_length();
    return RING_RESET_RING_CYCLES * ring_period;
  endfunction

  event core_released;
  event ring_released;

  function automatic void core_reset_effects();
    sb.forget_after_reset();
    u_pcm.restart_position();
  endfunction

  // assert at a random phase, hold and release, and leave a reset of length 0 alone
  task automatic reset_pulse(realtime core_length, realtime ring_length);
    realtime start;
    realtime core_end;
    realtime ring_end;
    start = clear_time($realtime + 0.001 * $urandom_range(int'(core_period * 1000.0)));
    wait_until(start);
    if (core_length > 0.0) begin
      core_rst_n = 1'b0;
      core_reset_effects();
    end
    if (ring_length > 0.0) ring_rst_n = 1'b0;
    core_end = clear_time(start + core_length + 0.002);
    ring_end = clear_time(start + ring_length + 0.002);
    fork
      if (core_length > 0.0) begin
        wait_until(core_end);
        core_rst_n = 1'b1;
        -> core_released;
      end
      if (ring_length > 0.0) begin
        wait_until(ring_end);
        ring_rst_n = 1'b1;
        -> ring_released;
      end
    join
  endtask

  task automatic core_reset();
    reset_pulse(core_reset_length(), 0.0);
  endtask

  task automatic ring_reset();
    reset_pulse(0.0, ring_reset_length());
  endtask

  task automatic both_resets();
    reset_pulse(core_reset_length(), ring_reset_length());
  endtask

  // ring accesses

  task automatic ring_read(logic [3:0] register, output logic [31:0] data, output logic [7:0] status,
                           output bit dropped);
    u_ring.frames.read(register, data, status, dropped);
  endtask

  task automatic ring_check(logic [3:0] register, logic [31:0] expected, logic [31:0] mask, string what);
    u_ring.frames.read_check(register, expected, mask, what);
  endtask

  task automatic ring_write(logic [3:0] register, logic [31:0] data);
    u_ring.frames.write(register, data);
  endtask

  task automatic set_early_termination(bit enable);
    ring_write(RING_CONFIG, {31'h0, enable});
    ring_check(RING_CONFIG, {31'h0, enable}, 32'h1, "CONFIG");
  endtask

  // bring-up

  task automatic identify();
    logic [31:0] data;
    get(sb.issue(FUNC_ID, $urandom, $urandom, {ID_CODE, ID_VERSION, 8'h00}, 32'hffff_ff00), data);
    sb.lanes = data[7:0];
    if (sb.lanes < 3 || sb.lanes > 5) begin
      fail($sformatf("ID gives %0d lanes, and the block is specified for 3 to 5", sb.lanes));
      sb.lanes = 4;
    end
    sb.lane_codewords = (CODEWORDS + sb.lanes - 1) / sb.lanes;
  endtask

  task automatic power_on();
    realtime length;
    length = core_reset_length();
    if (ring_reset_length() > length) length = ring_reset_length();
    wait_until(clear_time(length + 0.001 * $urandom_range(int'(core_period * 1000.0))));
    core_rst_n = 1'b1;
    wait_until(clear_time($realtime + 0.001 * $urandom_range(int'(ring_period * 1000.0))));
    ring_rst_n = 1'b1;
    wait_cycles(4);
    identify();
  endtask

  task automatic read_tables_file();
    $readmemh("tests/cases/bench/tables.hex", tables_file);
    check(tables_file[0] == 256, "tests/cases/bench/tables.hex is missing or does not hold 256 words");
  endtask

  task automatic load_tables(bit from_model);
    if (from_model) read_tables_file();
    for (int address = 0; address < CM_WORDS; address++) begin
      void'(sb.cm_write(address, from_model ? tables_file[address + 1] : $urandom));
    end
    sb.drain();
  endtask

  task automatic read_codebook_file();
    $readmemh("tests/cases/bench/codebook.hex", codebook_file);
    check(codebook_file[0] == 1024, "tests/cases/bench/codebook.hex is missing or does not hold 1024 codewords");
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      codebook_work[codeword] = codebook_file[codeword + 1];
    end
  endtask

  task automatic load_codebook_host();
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      void'(sb.cb_write(codeword, 0, codebook_work[codeword][31:0]));
      void'(sb.cb_write(codeword, 1, codebook_work[codeword][63:32]));
    end
    sb.drain(100000);
  endtask

  // codebook banks 0 to 3 take BIST selects 4 to 7, and bank 4 takes 9
  function automatic int codebook_select(int bank);
    return bank < 4 ? 4 + bank : 9;
  endfunction

  // codebook bank l row r holds codeword r * lanes + l
  function automatic void bist_codebook_write(int codeword, logic [63:0] data);
    u_bist.operations.write(4'(codebook_select(codeword % sb.lanes)), 9'(codeword / sb.lanes), data);
    sb.cb_shadow[codeword] = data;
    sb.cb_known[codeword] = 2'b11;
  endfunction

  task automatic load_codebook_bist();
    int cycles;
    u_bist.enter(20, cycles);
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      bist_codebook_write(codeword, codebook_work[codeword]);
    end
    u_bist.leave();
  endtask

  // block -1 of a restarted stream reads as silence
  task automatic clear_history();
    for (int address = FB_FOLD_ODD; address < FB_FOLD_ODD + 256; address++) begin
      void'(sb.fb_write(address, 32'h0));
    end
    sb.drain();
  endtask

  task automatic load_pcm(string name, int blocks);
    $readmemh(name, pcm_file);
    check(pcm_file[0] == 256 * blocks, $sformatf("%s is missing or does not hold %0d blocks", name, blocks));
    for (int index = 0; index < 256 * blocks; index++) begin
      u_pcm.samples[index] = pcm_file[index + 1];
    end
  endtask

  task automatic load_mdct(string name, int frames);
    $readmemh(name, mdct_file);
    check(mdct_file[0] == 258 * frames, $sformatf("%s is missing or does not hold %0d frames", name, frames));
    for (int index = 0; index < 8193; index++) sb.mdct_image[index] = mdct_file[index];
  endtask

  // image index of frame t, channel c
  function automatic int mdct_index(int frame, int channel);
    return 1 + 129 * (2 * frame + channel);
  endfunction

  task automatic wait_blocks(int blocks, int timeout = 20000);
    logic [31:0] status;
    int waited;
    waited = 0;
    status = '0;
    while (waited < timeout) begin
      get(sb.req_status(), status);
      if (status[15:8] == 8'(blocks)) break;
      wait_cycles(24);
      waited += 32;
    end
    check(status[15:8] == 8'(blocks),
          $sformatf("stream: %0d blocks counted, expected %0d (status 0x%08x)", status[15:8], blocks, status));
  endtask

  task automatic finish_run();
    $display("acx_tb: %0d checks, %0d errors; host %0d accepted %0d completed %0d discarded; out %0d words %0d packets %0d cut; ring %0d frames; bist %0d operations; pcm %0d samples",
             checks, errors, u_host.accepted_count, u_host.completed_count, u_host.discarded_count,
             u_out.word_count, u_out.packet_count, u_out.cut_count, u_ring.frames.frames_done, u_bist.operation_count,
             u_pcm.accepted);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors, %0d checks)", errors, checks);
    end
    $finish;
  endtask

  // traffic

  bit   host_traffic_on = 0;
  bit   ring_traffic_on = 0;

  task automatic random_requests(int count);
    for (int index = 0; index < count; index++) begin
      while (sb.outstanding() > 8) wait_cycles(1);
      if (sb.word_packet_open) begin
        int choice;
        choice = $urandom_range(99);
        if (choice < 40) void'(sb.random_word_request());
        else if (choice >= 78 && choice < 86) sb.close_word_packet();
        else void'(sb.random_request());
      end else begin
        void'(sb.random_request());
      end
    end
    sb.close_word_packet();
  endtask

  task automatic host_traffic();
    while (host_traffic_on) begin
      if (sb.outstanding() < 6) void'(sb.random_request());
      wait_cycles($urandom_range(0, 3));
    end
  endtask

  task automatic ring_traffic();
    while (ring_traffic_on) begin
      logic [31:0] data;
      logic [7:0]  status;
      bit          dropped;
      if ($urandom_range(1)) begin
        ring_read(RING_ID, data, status, dropped);
        if (!dropped) begin
          check(data == {ID_CODE, ID_VERSION, 8'(sb.lanes)} && status[1:0] == 2'b01,
                $sformatf("ring: ID read 0x%08x status 0x%02x", data, status));
        end
      end else begin
        logic [47:0] bytes;
        int id;
        bytes = {$urandom, $urandom};
        if (bytes[6:4] == RING_NODE) bytes[6:4] = 3'd2;
        id = u_ring.frames.send(bytes, bytes, '1);
        u_ring.frames.wait_frame(id);
      end
      wait_ring_cycles($urandom_range(0, 6));
    end
  endtask

  task automatic random_codebook();
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      codebook_work[codeword] = {$urandom, $urandom};
    end
  endtask

  task automatic random_pcm(int first, int count);
    for (int index = first; index < first + count; index++) begin
      u_pcm.samples[index] = $urandom;
    end
  endtask

  // frames are released until the stream rests with every sample counted and no framing error
  task automatic check_stream_rest(int blocks = -1);
    logic [31:0] status;
    int waited;
    waited = 0;
    status = '0;
    while (waited < 80000) begin
      void'(sb.frame_done());
      get(sb.req_status(), status);
      if (u_pcm.idle() && status[23:16] == 0
          && status[15:8] == 8'(blocks < 0 ? u_pcm.accepted / 256 : blocks)) break;
      wait_cycles(64);
      waited += 80;
    end
    if (blocks < 0) blocks = u_pcm.accepted / 256;
    check(u_pcm.idle() && status[15:8] == 8'(blocks) && status[23:16] == 0 && status[2] == 1'b0,
          $sformatf("stream: status 0x%08x at rest, expected %0d blocks, an empty queue and no framing error",
                    status, blocks));
  endtask

  // protocol

  task automatic test_protocol();
    logic [31:0] data;
    power_on();
    load_tables(0);
    random_codebook();
    load_codebook_bist();
    sb.with_searches = 1;
    sb.with_transforms = 1;

    random_pcm(0, 256 * 24);
    u_pcm.valid_percent = 70;
    get(stream_ctrl(1'b1, 1'b1, 1'b1), data);
    u_pcm.send(256 * 24);

    // ready held high, requests back to back
    u_host.ready_mode = 0;
    u_out.ready_mode = 0;
    sb.request_gap_percent = 0;
    random_requests(200);
    settle();

    // ready toggled at random
    u_host.ready_mode = 1;
    u_out.ready_mode = 1;
    sb.request_gap_percent = 30;
    u_pcm.valid_percent = 50;
    random_requests(250);
    settle();

    // ready in bursts
    u_host.ready_mode = 2;
    u_out.ready_mode = 2;
    sb.request_gap_percent = 10;
    u_pcm.valid_percent = 95;
    random_requests(250);
    settle();

    // results held back, at most four waiting
    u_host.ready_mode = 3;
    u_out.ready_mode = 3;
    for (int index = 0; index < 8; index++) void'(sb.req_id());
    void'(sb.send_fb(sb.free_address(64), 64, 1'b0));
    wait_cycles(120);
    $display("acx_tb: %0d requests waited for their results with result ready low", u_host.max_waiting);
    u_host.ready_mode = 1;
    u_out.ready_mode = 2;
    settle();

    // long packets against bursts
    for (int index = 0; index < 3; index++) begin
      int address;
      address = sb.free_address(256);
      for (int word = 0; word < 256; word++) void'(sb.fb_write(address + word, $urandom));
      void'(sb.send_fb(address, 256, 1'($urandom)));
    end
    settle();

    u_pcm.stop();
    check_stream_rest();
    u_host.ready_mode = 0;
    u_out.ready_mode = 0;
  endtask
  // resets

  int first_host_seq = -1;
  int first_ring_id = -1;
  bit first_pcm = 0;
  bit first_core_waiting = 0;
  bit first_ring_waiting = 0;

  // transfers offered in the first cycle after a reset ends
  task automatic first_accesses(bit core, bit ring, bit pcm);
    first_host_seq = -1;
    first_ring_id = -1;
    first_pcm = pcm;
    first_core_waiting = core;
    first_ring_waiting = ring;
    fork
      if (core) begin
        @(core_released);
        first_host_seq = sb.req_id();
        if (pcm) u_pcm.send(256);
        first_core_waiting = 0;
      end
      if (ring) begin
        // the node counts bytes from the third ring_clk edge after the release
        u_ring.release_wait = 2;
        @(ring_released);
        first_ring_id = u_ring.frames.send_first(u_ring.frames.frame(1'b0, RING_NODE, RING_ID, $urandom, 8'h00),
                                    {8'h01, ID_CODE, ID_VERSION, 8'(sb.lanes), 1'b0, RING_NODE, RING_ID},
                                    {8'h03, 32'hffff_ffff, 8'hff});
        first_ring_waiting = 0;
      end
    join_none
  endtask

  // the first PCM word after a core reset is sample 0 of block 0
  task automatic finish_first_accesses();
    logic [31:0] data;
    while (first_core_waiting || first_ring_waiting) wait_cycles(1);
    if (first_host_seq >= 0) begin
      sb.wait_seq(first_host_seq);
      check(sb.completed(first_host_seq), "resets: first request after the core reset got no result");
      if (first_pcm) begin
        get(stream_ctrl(1'b1, 1'b0, 1'b0), data);
        check_stream_rest(1);
      end
    end
    if (first_ring_id >= 0) begin
      u_ring.frames.wait_frame(first_ring_id);
      u_ring.release_wait = u_ring.RELEASE_WAIT;
      check(u_ring.frames.returned(first_ring_id),
            "resets: a ring frame sent from the first cycle after the ring reset was lost");

      // a lost byte shifts every later frame until the next ring reset
      if (!u_ring.frames.returned(first_ring_id)) begin
        ring_reset();
        u_ring.frames.drain();
      end
    end
    first_host_seq = -1;
    first_ring_id = -1;
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [7:0]  status;
    bit          dropped;
    int          discarded_before;
    int          cuts_before;

    // random start: nothing is judged before the first reset
    u_host.ready_mode = 1;
    u_out.ready_mode = 1;
    sb.request_gap_percent = 30;
    u_pcm.valid_percent = 60;
    random_pcm(0, u_pcm.CAPACITY);
    u_pcm.send(512);
    for (int index = 0; index < 40; index++) begin
      case ($urandom_range(3))
        0: void'(sb.req_nop());
        1: void'(sb.req_undefined());
        2: void'(sb.send_word(1'b1, 1'b1, 1'($urandom), $urandom));
        default: void'(sb.issue(6'($urandom), $urandom, $urandom, 32'h0, 32'h0));
      endcase
    end
    for (int index = 0; index < 6; index++) begin
      void'(u_ring.frames.send({$urandom, $urandom}, '0, '0));
    end
    wait_cycles(300 + $urandom_range(200));

    // both resets at their minimum lengths, first accesses right after
    u_host.drop_queued();
    u_pcm.withdraw();
    u_pcm.rewind(512);
    u_host.ready_mode = 0;
    u_out.ready_mode = 0;
    sb.request_gap_percent = 0;
    first_accesses(1'b1, 1'b1, 1'b1);
    both_resets();
    identify();
    finish_first_accesses();
    settle();

    // core reset alone in mid-traffic
    set_early_termination(1'b0);
    ring_write(RING_STATUS, 32'h1);
    ring_check(RING_STATUS, 32'h0, 32'h3, "RING_STATUS after clearing");
    get(stream_ctrl(1'b1, 1'b1, 1'b1), data);
    u_pcm.valid_percent = 80;
    u_pcm.send(2048);
    u_host.ready_mode = 1;
    u_out.ready_mode = 1;
    sb.single_word_packets = 1;
    host_traffic_on = 1;
    ring_traffic_on = 1;
    fork
      host_traffic();
      ring_traffic();
    join_none
    wait_cycles(300 + $urandom_range(400));
    u_pcm.stop();
    first_accesses(1'b1, 1'b0, 1'b1);
    discarded_before = u_host.discarded_count;
    core_reset();
    wait_cycles(2);
    check(u_host.discarded_count > discarded_before, "resets: no request was in flight at the core reset");
    host_traffic_on = 0;
    ring_traffic_on = 0;
    get(sb.req_status(), data);
    check(data[2:0] == 3'b000 && data[23:8] == 16'h0,
          $sformatf("resets: stream status 0x%08x after a core reset", data));
    settle();
    wait_ring_cycles(100);
    u_ring.frames.drain();
    finish_first_accesses();
    ring_check(RING_STATUS, 32'h1, 32'h3, "RING_STATUS after a core reset");
    ring_check(RING_CONFIG, 32'h1, 32'h1, "CONFIG after a core reset");

    // a longer core reset sees ring accesses to the core registers
    fork
      reset_pulse(100.0 * ring_period, 0.0);
      begin
        wait_ring_cycles(3);
        ring_check(RING_STATUS, 32'h2, 32'h2, "RING_STATUS during a core reset");
        u_ring.frames.access(1'b0, RING_CONFIG, $urandom, data, status, dropped);
        check(!dropped && status[1:0] == 2'b11 && data == 32'h0,
              $sformatf("resets: CONFIG read during a core reset gave 0x%08x status 0x%02x", data, status));
        u_ring.frames.access(1'b1, RING_CONFIG, 32'h0, data, status, dropped);
        check(!dropped && status[1:0] == 2'b11,
              $sformatf("resets: CONFIG write during a core reset gave status 0x%02x", status));
        u_ring.frames.access(1'b0, RING_OP_COUNT, $urandom, data, status, dropped);
        check(!dropped && status[1:0] == 2'b11 && data == 32'h0,
              $sformatf("resets: OP_COUNT read during a core reset gave 0x%08x status 0x%02x", data, status));
      end
    join
    wait_cycles(4);
    ring_check(RING_CONFIG, 32'h1, 32'h1, "CONFIG after a write during the core reset");
    ring_check(RING_STATUS, 32'h1, 32'h3, "RING_STATUS after the long core reset");

    // ring reset alone in mid-traffic
    set_early_termination(1'b0);
    u_host.ready_mode = 2;
    u_out.ready_mode = 2;
    host_traffic_on = 1;
    ring_traffic_on = 1;
    fork
      host_traffic();
      ring_traffic();
    join_none
    wait_ring_cycles(20 + $urandom_range(20));
    ring_reset();
    wait_ring_cycles(10);
    ring_traffic_on = 0;
    wait_ring_cycles(60);
    u_ring.frames.drain();
    ring_check(RING_STATUS, 32'h0, 32'h1, "RING_STATUS after a ring reset");
    ring_check(RING_CONFIG, 32'h0, 32'h1, "CONFIG after a ring reset");
    host_traffic_on = 0;
    settle();

    // a quiet ring reset with a frame in the first cycle after it
    first_accesses(1'b0, 1'b1, 1'b0);
    ring_reset();
    finish_first_accesses();

    // core reset in each cycle of a request
    u_out.ready_mode = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= 18; offset++) begin
        int seq;
        realtime presented;
        u_host.ready_mode = offset % 2 ? 3 : 0;
        case (kind)
          0: seq = sb.req_id();
          1: seq = sb.send_word(1'b1, 1'b1, 1'($urandom), $urandom);
          default: seq = sb.cb_read($urandom_range(1023), $urandom_range(1));
        endcase
        while (host_req_valid !== 1'b1) @(posedge core_clk);
        presented = $realtime;
        wait_until(presented + (offset - 1) * core_period);
        first_accesses(1'b1, 1'b0, 1'b0);
        core_reset();
        u_host.ready_mode = 0;
        finish_first_accesses();
        settle();
      end
    end

    // core reset in mid-packet on both streams
    for (int round = 0; round < 3; round++) begin
      int start_words;
      int address;
      get(stream_ctrl(1'b1, 1'b1, 1'b1), data);
      random_pcm(0, 1024);
      u_pcm.rewind(0);
      u_pcm.restart_position();
      u_pcm.valid_percent = 50 + 20 * round;
      u_pcm.send(1024);
      address = sb.free_address(256);
      for (int word = 0; word < 256; word++) void'(sb.fb_write(address + word, $urandom));
      u_out.ready_mode = 1;
      start_words = u_out.word_count;
      cuts_before = u_out.cut_count;
      void'(sb.send_fb(address, 256, 1'($urandom)));
      while (u_out.word_count < start_words + 20 + 60 * round) wait_cycles(1);
      core_reset();
      u_pcm.withdraw();
      u_pcm.stop();
      settle();
      check(u_out.cut_count > cuts_before, "resets: the packet was not cut by the core reset");
      u_pcm.rewind(0);
      get(stream_ctrl(1'b1, 1'b1, 1'b1), data);
      u_pcm.send(256);
      check_stream_rest(1);
      for (int word = 0; word < 8; word++) void'(sb.fb_write(address + word, $urandom));
      void'(sb.send_fb(address, 8, 1'b0));
      settle();
    end

    // both resets together in mid-traffic
    set_early_termination(1'b0);
    get(stream_ctrl(1'b1, 1'b1, 1'b1), data);
    u_pcm.rewind(0);
    u_pcm.send(1024);
    u_host.ready_mode = 1;
    u_out.ready_mode = 1;
    host_traffic_on = 1;
    ring_traffic_on = 1;
    fork
      host_traffic();
      ring_traffic();
    join_none
    wait_cycles(200 + $urandom_range(300));
    u_pcm.stop();
    first_accesses(1'b1, 1'b0, 1'b0);
    both_resets();
    host_traffic_on = 0;
    ring_traffic_on = 0;
    settle();
    wait_ring_cycles(60);
    u_ring.frames.drain();
    u_pcm.withdraw();
    u_pcm.rewind(0);
    finish_first_accesses();
    ring_check(RING_CONFIG, 32'h1, 32'h1, "CONFIG after both resets");
    settle();
    u_host.ready_mode = 0;
    u_out.ready_mode = 0;
    sb.single_word_packets = 0;
  endtask
  // ring

  // a read returns the old value, the new one, or not ready with 0
  function automatic bit old_or_new(logic [31:0] data, logic [7:0] status, logic [31:0] old_value,
                                    logic [31:0] new_value);
    if (status[1:0] == 2'b11) return data == 32'h0;
    if (status[1:0] != 2'b01) return 0;
    return data == old_value || data == new_value;
  endfunction

  task automatic ring_sweep_write(int offset, logic [31:0] read_mask, logic [31:0] read_fixed);
    logic [31:0] old_value;
    logic [31:0] written;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [7:0]  status;
    bit          dropped;
    int          id;

    old_value = {$urandom, 1'b0} | {31'h0, offset % 2 == 1};
    ring_write(RING_CONFIG, old_value);
    old_value = (old_value & read_mask) | read_fixed;
    written = {$urandom, 1'b0} | {31'h0, offset % 2 == 0};
    new_value = (written & read_mask) | read_fixed;
    id = u_ring.frames.send(u_ring.frames.frame(1'b1, RING_NODE, RING_CONFIG, written, 8'h00), '0, '0);
    while (!u_ring.frames.arrived(id)) @(negedge ring_clk);
    wait_until(u_ring.frames.arrival_time[id % 4096] + (offset - 10) * core_period);
    ring_reset();
    wait_ring_cycles(2);
    ring_read(RING_CONFIG, data, status, dropped);
    check(!dropped && status[1:0] == 2'b01 && (data == old_value || data == new_value),
          $sformatf("ring: CONFIG read 0x%08x after a ring reset %0d core cycles from the write's last byte, old 0x%08x new 0x%08x",
                    data, offset - 10, old_value, new_value));
  endtask

  task automatic ring_sweep_read(int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [7:0]  status;
    bit          dropped;
    logic [3:0]  register;
    int          id;

    // a distinct request count, or an enabled stream, before the reset
    register = offset % 2 ? RING_STREAM : RING_OP_COUNT;
    if (register == RING_OP_COUNT) begin
      for (int index = 0; index < 3 + offset % 5; index++) void'(sb.req_nop());
    end else begin
      void'(stream_ctrl(1'b1, 1'b1, 1'b1));
    end
    settle();
    ring_read(register, old_value, status, dropped);
    id = u_ring.frames.send(u_ring.frames.frame(1'b0, RING_NODE, register, $urandom, 8'h00), '0, '0);
    while (!u_ring.frames.arrived(id)) @(negedge ring_clk);
    wait_until(u_ring.frames.arrival_time[id % 4096] + (offset - 4) * core_period);
    core_reset();
    u_ring.frames.wait_frame(id);
    wait_cycles(4);
    ring_read(register, new_value, status, dropped);
    check(!dropped && status[1:0] == 2'b01, $sformatf("ring: register 0x%0x read after a core reset gave status 0x%02x",
                                                    register, status));
    if (register == RING_OP_COUNT) begin
      check(new_value == 32'h0, $sformatf("ring: OP_COUNT 0x%08x after a core reset with no request", new_value));
    end
    if (u_ring.frames.returned(id)) begin
      data = u_ring.frames.received[id % 4096][39:8];
      status = u_ring.frames.received[id % 4096][47:40];
      check(old_or_new(data, status, old_value, new_value),
            $sformatf("ring: register 0x%0x read 0x%08x status 0x%02x across a core reset %0d core cycles after its last byte, old 0x%08x new 0x%08x",
                      register, data, status, offset - 4, old_value, new_value));
    end
  endtask

  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] count_before;
    logic [31:0] read_mask;
    logic [31:0] read_fixed;
    logic [7:0]  status;
    bit          dropped;

    power_on();

    // registers of the node
    ring_check(RING_ID, {ID_CODE, ID_VERSION, 8'(sb.lanes)}, '1, "ID");
    ring_write(RING_ID, $urandom);
    ring_check(RING_ID, {ID_CODE, ID_VERSION, 8'(sb.lanes)}, '1, "ID after a write");
    ring_write(RING_STATUS, 32'h1);
    ring_check(RING_STATUS, 32'h0, 32'h3, "RING_STATUS after clearing");
    core_reset();
    wait_cycles(4);
    ring_check(RING_STATUS, 32'h1, 32'h3, "RING_STATUS after a core reset");
    ring_write(RING_STATUS, 32'h0);
    ring_check(RING_STATUS, 32'h1, 32'h3, "RING_STATUS after writing 0");
    ring_write(RING_STATUS, 32'h1);
    ring_check(RING_STATUS, 32'h0, 32'h3, "RING_STATUS after writing 1");
    core_reset();
    wait_cycles(4);
    ring_check(RING_STATUS, 32'h1, 32'h3, "RING_STATUS after a second core reset");
    ring_reset();
    ring_check(RING_STATUS, 32'h0, 32'h3, "RING_STATUS after a ring reset");

    // core registers
    ring_check(RING_CONFIG, 32'h1, 32'h1, "CONFIG after a core reset");
    ring_write(RING_CONFIG, 32'h0);
    ring_check(RING_CONFIG, 32'h0, 32'h1, "CONFIG after writing 0");
    ring_write(RING_CONFIG, 32'hffff_ffff);
    ring_read(RING_CONFIG, read_mask, status, dropped);
    ring_write(RING_CONFIG, 32'h0);
    ring_read(RING_CONFIG, read_fixed, status, dropped);
    check(read_mask[0] && !read_fixed[0], $sformatf("ring: CONFIG reads 0x%08x and 0x%08x after writing all ones and zeros",
                                                    read_mask, read_fixed));
    read_mask = read_mask & ~read_fixed;
    for (int index = 0; index < 4; index++) begin
      logic [31:0] value;
      value = $urandom;
      ring_write(RING_CONFIG, value);
      ring_check(RING_CONFIG, (value & read_mask) | read_fixed, '1, "CONFIG after a random write");
    end
    ring_write(RING_CONFIG, 32'h1);

    get(sb.req_status(), data);
    ring_check(RING_STREAM, data, '1, "STATUS against the host's");
    ring_read(RING_OP_COUNT, count_before, status, dropped);
    for (int index = 0; index < 23; index++) void'(sb.req_nop());
    settle();
    ring_check(RING_OP_COUNT, count_before + 23, '1, "OP_COUNT after 23 requests");
    ring_write(RING_OP_COUNT, $urandom);
    ring_write(RING_STREAM, $urandom);
    ring_check(RING_OP_COUNT, count_before + 23, '1, "OP_COUNT after a write");
    core_reset();
    wait_cycles(4);
    for (int index = 0; index < 5; index++) void'(sb.req_id());
    settle();
    ring_check(RING_OP_COUNT, 32'd5, '1, "OP_COUNT after a core reset and 5 requests");

    // registers that do not exist read 0 and ignore writes
    for (int register = 2; register < 16; register++) begin
      if (register == RING_CONFIG || register == RING_STREAM || register == RING_OP_COUNT) continue;
      ring_write(4'(register), $urandom);
      ring_check(4'(register), 32'h0, '1, $sformatf("register 0x%0x", register));
    end
    ring_check(RING_CONFIG, 32'h1, 32'h1, "CONFIG after writes elsewhere");

    // other nodes' frames pass unchanged, back to back and with gaps
    for (int pass = 0; pass < 2; pass++) begin
      int last_id;
      u_ring.gap_percent = pass ? 30 : 0;
      for (int index = 0; index < 24; index++) begin
        logic [47:0] bytes;
        bytes = {$urandom, $urandom};
        if (index % 3 == 0) begin
          bytes[6:4] = RING_NODE;
          bytes[7] = 1'b0;
          bytes[3:0] = RING_ID;
          last_id = u_ring.frames.send(bytes, {bytes[47:42], 2'b01, ID_CODE, ID_VERSION, 8'(sb.lanes), bytes[7:0]},
                                {6'h3f, 2'b11, 32'hffff_ffff, 8'hff});
        end else if (index % 3 == 1) begin
          bytes[6:4] = RING_NODE;
          bytes[7] = 1'b0;
          bytes[3:0] = RING_OP_COUNT;
          last_id = u_ring.frames.send(bytes, {bytes[47:42], 2'b01, 32'h0, bytes[7:0]}, {6'h3f, 2'b11, 32'h0, 8'hff});
        end else begin
          if (bytes[6:4] == RING_NODE) bytes[6:4] = 3'd0;
          last_id = u_ring.frames.send(bytes, bytes, '1);
        end
      end
      u_ring.frames.wait_frame(last_id, 1000);
      u_ring.frames.drain();
    end
    u_ring.gap_percent = 0;
    $display("acx_tb: longest ring latency %0d ring cycles", u_ring.frames.max_latency);

    // ring reset at each core-clock phase across a configuration write
    for (int offset = 0; offset < 72; offset++) begin
      ring_sweep_write(offset, read_mask, read_fixed);
    end

    // core reset at each core-clock phase across a status read
    for (int offset = 0; offset < 64; offset++) begin
      ring_sweep_read(offset);
    end
    settle();
  endtask
  // bist

  logic [63:0] bist_expected [8];
  logic [63:0] bist_original [8];
  int          bist_waiting [4];

  function automatic int fb_bank(int address);
    return {^address[10:0], address[0]};
  endfunction

  function automatic int macro_rows(int macro);
    if (macro < 4) return 512;
    if (macro == 8) return 256;
    return sb.lane_codewords;
  endfunction

  function automatic bit macro_exists(int macro);
    if (macro < 4 || macro == 8) return 1;
    for (int bank = 0; bank < sb.lanes; bank++) begin
      if (macro == codebook_select(bank)) return 1;
    end
    return 0;
  endfunction

  // write, read back and restore a row, so the contents survive
  task automatic bist_row_test(int macro, int row);
    logic [63:0] original;
    logic [63:0] pattern;
    logic [63:0] bits;
    logic [63:0] width;
    width = bist_data_mask(macro);
    u_bist.read(4'(macro), 9'(row), original);
    pattern = {$urandom, $urandom} & width;
    bits = {$urandom, $urandom} & width;
    u_bist.operations.write(4'(macro), 9'(row), pattern);
    void'(u_bist.operations.read_expect(4'(macro), 9'(row), pattern));
    u_bist.operations.write(4'(macro), 9'(row), ~pattern, bits);
    void'(u_bist.operations.read_expect(4'(macro), 9'(row), (pattern & ~bits) | (~pattern & bits)));
    u_bist.operations.write(4'(macro), 9'(row), original);
    void'(u_bist.operations.read_expect(4'(macro), 9'(row), original));
    u_bist.wait_idle();
  endtask

  // reads on consecutive edges return in order three edges later, and the rows are restored
  task automatic bist_latency_test(int macro);
    int rows;
    int first_id;
    rows = macro_rows(macro);
    first_id = u_bist.operations.read_any(4'(macro), 9'(rows - 8));
    for (int row = 1; row < 8; row++) begin
      void'(u_bist.operations.read_any(4'(macro), 9'(rows - 8 + row)));
    end
    u_bist.wait_idle();
    for (int row = 0; row < 8; row++) begin
      logic [63:0] value;
      bist_original[row] = u_bist.operations.read_data[(first_id + row) % BIST_SLOTS];
      value = {32'h0, 32'(row)} | ({$urandom, $urandom} << 8);
      u_bist.operations.write(4'(macro), 9'(rows - 8 + row), value);
      bist_expected[row] = value & bist_data_mask(macro);
    end
    for (int row = 0; row < 8; row++) begin
      void'(u_bist.operations.read_expect(4'(macro), 9'(rows - 8 + row), bist_expected[row]));
    end
    u_bist.operations.idle_cycle();
    u_bist.operations.idle_cycle();
    void'(u_bist.operations.read_expect(4'(macro), 9'(rows - 8), bist_expected[0]));
    for (int row = 0; row < 8; row++) begin
      u_bist.operations.write(4'(macro), 9'(rows - 8 + row), bist_original[row]);
    end
    u_bist.wait_idle();
  endtask

  task automatic bist_all_macros();
    for (int macro = 0; macro < 10; macro++) begin
      if (!macro_exists(macro)) continue;
      bist_row_test(macro, 0);
      bist_row_test(macro, macro_rows(macro) - 1);
      for (int index = 0; index < 4; index++) begin
        bist_row_test(macro, $urandom_range(macro_rows(macro) - 1));
      end
    end
  endtask

  task automatic test_bist();
    logic [31:0] data;
    logic [31:0] exponent;
    logic [31:0] reference [256];
    int          cycles;
    int          seq;
    int          address [16];
    logic [31:0] value [16];
    int          read_id;
    logic [31:0] window_word;

    power_on();
    load_tables(1);
    u_host.check_latency = 1;

    // bus operations on every macro, block idle
    u_bist.enter(20, cycles);
    for (int macro = 0; macro < 10; macro++) begin
      if (macro_exists(macro)) bist_latency_test(macro);
    end
    bist_all_macros();

    // codebook through the bus, and frame-buffer and table words where the map places them
    random_codebook();
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      bist_codebook_write(codeword, codebook_work[codeword]);
    end
    for (int index = 0; index < 16; index++) begin
      address[index] = 'h480 + 16 * index + $urandom_range(15);
      value[index] = $urandom;
      u_bist.operations.write(4'(fb_bank(address[index])), 9'(address[index] >> 2), {32'h0, value[index]});
    end
    for (int index = 0; index < 32; index++) begin
      int word;
      word = $urandom_range(255);
      void'(u_bist.operations.read_expect(4'd8, 9'(word), {32'h0, sb.cm_shadow[word]}));
    end
    u_bist.leave();
    for (int index = 0; index < 16; index++) begin
      sb.fb_shadow[address[index]] = value[index];
      sb.fb_known[address[index]] = 1;
      void'(sb.fb_read(address[index]));
    end
    for (int index = 0; index < 32; index++) begin
      void'(sb.cb_read($urandom_range(1023), $urandom_range(1)));
    end
    for (int index = 0; index < 16; index++) begin
      address[index] = 'h700 + 16 * index + $urandom_range(15);
      value[index] = $urandom;
      void'(sb.fb_write(address[index], value[index]));
      void'(sb.cb_write(index * 61, index % 2, value[index]));
    end
    settle();
    u_bist.enter(20, cycles);
    for (int index = 0; index < 16; index++) begin
      void'(u_bist.operations.read_expect(4'(fb_bank(address[index])), 9'(address[index] >> 2), {32'h0, value[index]}));
      void'(u_bist.operations.read_expect(4'(codebook_select((index * 61) % sb.lanes)), 9'((index * 61) / sb.lanes),
                               sb.cb_shadow[index * 61]));
    end
    u_bist.leave();

    // selects that name no macro read 0
    u_bist.enter(20, cycles);
    for (int macro = 4; macro < 16; macro++) begin
      if (macro_exists(macro)) continue;
      u_bist.operations.write(4'(macro), 9'($urandom), {$urandom, $urandom});
      void'(u_bist.operations.read_expect(4'(macro), 9'($urandom), 64'h0));
    end
    u_bist.leave();

    // a frame to transform, then a reference result
    random_pcm(0, 1024);
    get(stream_ctrl(1'b1, 1'b1, 1'b1), data);
    u_pcm.send(512);
    wait_blocks(1);
    void'(sb.frame_done());
    wait_blocks(2);
    get(sb.mdct(0), exponent);
    u_out.received.delete();
    void'(sb.send_fb(FB_COEF, 128, 1'b0));
    settle();
    for (int index = 0; index < 128; index++) reference[index] = u_out.received[index];

    // bist in mid-transform, which finishes first with its result unchanged
    for (int round = 0; round < 2; round++) begin
      logic [31:0] status;
      logic [7:0]  ring_status;
      bit          dropped;
      seq = sb.mdct(0);
      while (!sb.started(seq)) wait_cycles(1);
      wait_cycles(250 + 100 * round);
      fork
        begin
          ring_read(RING_STREAM, status, ring_status, dropped);
          check(status[3], $sformatf("bist: stream status 0x%08x shows no transform pass while MDCT runs", status));
        end
      join_none
      u_host.check_latency = 0;
      u_bist.enter(1000, cycles);
      bist_all_macros();
      check(sb.finished(seq), "bist: the transform's result did not arrive while BIST held the memories");
      u_bist.leave();
      sb.wait_seq(seq);
      data = sb.result(seq);
      check(data[4:0] == exponent[4:0],
            $sformatf("bist: exponent %0d after the interruption, %0d before", data[4:0],
                      exponent[4:0]));
      u_out.received.delete();
      for (int index = 0; index < 128; index++) begin
        sb.fb_shadow[FB_COEF + index] = reference[index];
        sb.fb_known[FB_COEF + index] = 1;
      end
      void'(sb.send_fb(FB_COEF, 128, 1'b0));
      settle();
      u_host.check_latency = 1;
    end

    // bist during a search
    for (int round = 0; round < 2; round++) begin
      for (int pair = 0; pair < 4; pair++) begin
        void'(sb.vr_write(round, pair, $urandom));
        void'(sb.vr_write(round + 2, pair, $urandom));
      end
      settle();
      seq = sb.vq_search(round);
      void'(sb.vq_search(round + 2));
      while (!sb.started(seq)) wait_cycles(1);
      wait_cycles(100 + 200 * round);
      u_host.check_latency = 0;
      u_bist.enter(2 * (2 * sb.lane_codewords + 16) + 20, cycles);
      bist_all_macros();
      u_bist.leave();
      settle();
      u_host.check_latency = 1;
    end

    // bist during a codebook write, from its acceptance on
    for (int offset = 0; offset < 6; offset++) begin
      int codeword;
      logic [31:0] half;
      logic [63:0] old_codeword;
      codeword = $urandom_range(1023);
      half = $urandom;
      old_codeword = sb.cb_shadow[codeword];
      seq = sb.cb_write(codeword, offset % 2, half);
      while (!sb.started(seq)) @(negedge core_clk);
      repeat (offset) @(negedge core_clk);
      u_host.check_latency = 0;
      u_bist.enter(40, cycles);
      // a write accepted but not yet started runs after the handover
      read_id = u_bist.operations.read_any(4'(codebook_select(codeword % sb.lanes)), 9'(codeword / sb.lanes));
      u_bist.wait_idle();
      check(u_bist.operations.read_data[read_id % BIST_SLOTS] == old_codeword
            || u_bist.operations.read_data[read_id % BIST_SLOTS] == sb.cb_shadow[codeword],
            $sformatf("bist: codeword %0d reads 0x%016x through the bus, neither the old 0x%016x nor the new 0x%016x",
                      codeword, u_bist.operations.read_data[read_id % BIST_SLOTS], old_codeword, sb.cb_shadow[codeword]));
      u_bist.leave();
      void'(sb.cb_read(codeword, offset % 2));
      settle();
      u_host.check_latency = 1;
    end

    // requests and samples wait while the memories are handed over
    u_bist.enter(20, cycles);
    u_pcm.send(64);
    for (int index = 0; index < 4; index++) begin
      bist_waiting[index] = (index % 2) ? sb.req_id() : sb.fb_read(address[index]);
    end
    wait_cycles(200);
    for (int index = 0; index < 4; index++) begin
      check(!sb.finished(bist_waiting[index]), "bist: a request completed while the memories were handed over");
    end
    u_bist.leave();
    settle();

    // the stream carries on after bist
    u_pcm.send(448);
    check_stream_rest(4);

    // sample 128 of the block arrives while a transform runs, so its fold must take the window word that the
    // following bist zeroes
    window_word = sb.cm_shadow[127];
    random_pcm(u_pcm.next_index, 129);
    get(stream_ctrl(1'b1, 1'b1, 1'b1), data);
    u_pcm.send(128);
    u_pcm.wait_idle();
    do get(sb.req_status(), data); while (data[23:16] != 0);
    seq = sb.mdct(0);
    while (!sb.started(seq)) wait_cycles(1);
    u_pcm.send(1);
    wait_cycles(100);
    u_host.check_latency = 0;
    u_bist.enter(1000, cycles);
    u_bist.operations.write(4'd8, 9'd127, 64'h0);
    u_bist.leave();
    sb.cm_shadow[127] = '0;
    settle();
    u_host.check_latency = 1;
    wait_cycles(100);

    // zero window, zero fold
    for (int channel = 0; channel < 2; channel++) begin
      sb.fb_shadow[FB_FOLD_EVEN + 128 * channel + (127 ^ 1)] = '0;
      sb.fb_known[FB_FOLD_EVEN + 128 * channel + (127 ^ 1)] = 1;
      void'(sb.fb_read(FB_FOLD_EVEN + 128 * channel + (127 ^ 1)));
    end
    void'(sb.cm_write(127, window_word));
    settle();
    $display("acx_tb: bist_ready rose at most %0d cycles after bist_en", u_bist.max_entry_cycles);
  endtask

  // search

  logic [63:0] search_targets [8];
  int          search_seqs [8];

  // back-to-back searches on v0 upwards, giving the mean cycles from the first acceptance to the last result
  // and the mean spacing of the results
  task automatic run_searches(int count, output int mean, output int spacing);
    int span;
    for (int index = 0; index < count; index++) sb.set_target(index, search_targets[index]);
    settle();
    for (int index = 0; index < count; index++) search_seqs[index] = sb.vq_search(index);
    settle();
    span = sb.result_edge[sb.slot_of(search_seqs[count - 1])] - sb.accept_edge[sb.slot_of(search_seqs[0])];
    mean = span / count;
    spacing = 0;
    if (count > 1) begin
      spacing = (sb.result_edge[sb.slot_of(search_seqs[count - 1])] - sb.result_edge[sb.slot_of(search_seqs[0])])
                / (count - 1);
    end
  endtask

  task automatic lone_search(logic [63:0] target, output int latency);
    int seq;
    sb.set_target(0, target);
    settle();
    seq = sb.vq_search(0);
    settle();
    latency = sb.latency[sb.slot_of(seq)];
  endtask

  function automatic int last_row_codeword(int lane_index);
    return ((CODEWORDS - 1 - lane_index) / sb.lanes) * sb.lanes + lane_index;
  endfunction

  task automatic test_search();
    int mean;
    int spacing;
    int abort_latency;
    int full_latency;
    int on_latency;
    logic [63:0] target;

    power_on();
    u_host.ready_mode = 0;

    // lane 0 abandons nearly every codeword and lane 1 none
    target = codewords::halves(20, 20);
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      case (codeword % sb.lanes)
        0: codebook_work[codeword] = codewords::halves(-100, 0) ^ codewords::random_dims(0, 15);
        1: codebook_work[codeword] = codewords::joined(codewords::halves(20, 0), codewords::random_dims(-128, -60));
        2: codebook_work[codeword] = codewords::random_dims(10, 30);
        default: codebook_work[codeword] = codewords::random_dims(-128, 127);
      endcase
    end
    load_codebook_bist();
    for (int index = 0; index < 6; index++) begin
      search_targets[index] = target ^ codewords::random_dims(0, 3);
    end
    run_searches(6, mean, spacing);
    $display("acx_tb: uneven abandoning, %0d cycles per search, results %0d cycles apart", mean, spacing);
    set_early_termination(1'b0);
    run_searches(6, mean, spacing);
    $display("acx_tb: early termination off, %0d cycles per search, results %0d cycles apart", mean, spacing);
    set_early_termination(1'b1);

    // winner in each lane's last row, alternating with a winner in row 0
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      codebook_work[codeword] = codewords::random_dims(-128, -64);
    end
    codebook_work[0] = codewords::halves(90, 90);
    for (int lane_index = 0; lane_index < sb.lanes; lane_index++) begin
      codebook_work[last_row_codeword(lane_index)] = codewords::with_dim(codewords::halves(100, 100), lane_index, 40);
      codebook_work[last_row_codeword(lane_index) - sb.lanes] = codewords::with_dim(codewords::halves(100, 100), lane_index, 42);
    end
    load_codebook_bist();
    for (int index = 0; index < 8; index++) begin
      if (index % 2 == 1 || index / 2 >= sb.lanes) begin
        search_targets[index] = codewords::halves(90, 90) ^ codewords::random_dims(0, 1);
      end else begin
        search_targets[index] = codewords::with_dim(codewords::halves(100, 100), index / 2, 40);
      end
    end
    run_searches(8, mean, spacing);
    for (int lane_index = 0; lane_index < sb.lanes; lane_index++) begin
      search_targets[lane_index] = codewords::with_dim(codewords::halves(100, 100), sb.lanes - 1 - lane_index, 40);
    end
    run_searches(sb.lanes, mean, spacing);

    // codeword 8 sets the best to 100 before codeword 5, with halves 100 and 0, is decided
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      case (codeword % sb.lanes)
        0: codebook_work[codeword] = codewords::halves(-100, 0) ^ codewords::random_dims(0, 7);
        1: codebook_work[codeword] = codewords::joined(codewords::halves(50, 0), codewords::random_dims(60, 100));
        default: codebook_work[codeword] = codewords::random_dims(60, 127);
      endcase
    end
    codebook_work[8] = codewords::halves(0, 0) | codewords::with_dim(64'h0, 4, 10);
    codebook_work[5] = codewords::halves(0, 0) | codewords::with_dim(64'h0, 1, 10);
    load_codebook_bist();
    search_targets[0] = codewords::halves(50, -50);
    search_targets[1] = codewords::halves(0, 0);
    search_targets[2] = codewords::halves(0, 0);
    run_searches(3, mean, spacing);
    for (int index = 1; index < 3; index++) begin
      logic [31:0] found;
      found = sb.result(search_seqs[index]);
      check(found[9:0] == 10'd5, $sformatf("search: tie search %0d chose codeword %0d, expected 5", index, found[9:0]));
    end

    // two improvements in one row
    for (int closer = 0; closer < sb.lanes; closer++) begin
      for (int farther = 0; farther < sb.lanes; farther++) begin
        if (farther == closer) continue;
        for (int codeword = 0; codeword < CODEWORDS; codeword++) codebook_work[codeword] = codewords::halves(0, 100);
        codebook_work[100 * sb.lanes + closer] = codewords::with_dim(codewords::halves(0, 0), 4, 1);
        codebook_work[100 * sb.lanes + farther] = codewords::with_dim(codewords::halves(0, 0), 4, 2);
        load_codebook_bist();
        for (int index = 0; index < 2; index++) search_targets[index] = codewords::halves(0, 0);
        run_searches(2, mean, spacing);
      end
    end

    // many equal distances
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      codebook_work[codeword] = codewords::random_dims(-1, 1);
    end
    load_codebook_bist();
    for (int index = 0; index < 8; index++) search_targets[index] = codewords::random_dims(-2, 2);
    run_searches(8, mean, spacing);

    // codeword 0 matches the target, so every later codeword is abandoned
    target = codewords::random_dims(-128, 127);
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      codebook_work[codeword] = codewords::random_dims(-128, 127);
    end
    codebook_work[0] = target;
    load_codebook_bist();
    lone_search(target, abort_latency);
    set_early_termination(1'b0);
    lone_search(target, full_latency);
    set_early_termination(1'b1);
    figure("vq_abort_cycles", abort_latency);
    figure("vq_full_cycles", full_latency);
    check(abort_latency < full_latency,
          $sformatf("search: %0d cycles with every codeword abandoned, %0d with early termination off",
                    abort_latency, full_latency));
    check(full_latency >= 2 * sb.lane_codewords,
          $sformatf("search: full search in %0d cycles, below the %0d that every row needs", full_latency,
                    2 * sb.lane_codewords));

    // every first half equals the target's and every second half differs, so nothing can be abandoned
    target = codewords::halves(30, 30);
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      codebook_work[codeword] = codewords::joined(target, codewords::random_dims(-128, 127) | 64'h0101_0101_0000_0000);
    end
    load_codebook_bist();
    lone_search(target, on_latency);
    check(on_latency >= 2 * sb.lane_codewords,
          $sformatf("search: %0d cycles where no codeword can be abandoned, below the %0d of a full search",
                    on_latency, 2 * sb.lane_codewords));
    for (int index = 0; index < 8; index++) search_targets[index] = target;
    run_searches(8, mean, spacing);
    $display("acx_tb: nothing abandoned, %0d cycles per search, results %0d cycles apart", mean, spacing);
  endtask
  // workload

  task automatic workload_ring();
    while (ring_traffic_on) begin
      logic [31:0] data;
      logic [7:0]  status;
      bit          dropped;
      ring_read(RING_STREAM, data, status, dropped);
      check(!dropped && status[1:0] == 2'b01 && data[7:5] == 3'b000 && data[31:24] == 8'h00 && data[23:16] <= 16,
            $sformatf("ring: stream status 0x%08x status 0x%02x", data, status));
      ring_read(RING_OP_COUNT, data, status, dropped);
      check(!dropped && status[1:0] == 2'b01, $sformatf("ring: OP_COUNT read gave status 0x%02x", status));
      wait_ring_cycles(40);
    end
  endtask

  logic [15:0] frame_indices [16];

  // normalize and quantize the low vectors of one channel
  task automatic code_channel(int channel, int vectors);
    for (int vector = 0; vector < vectors; vector++) begin
      int register;
      register = vector % 4;
      void'(sb.vload(register, FB_COEF + 128 * channel + 4 * vector));
      void'(sb.vnorm(register + 4, register));
      void'(sb.vq_search(register + 4));
      frame_indices[8 * channel + vector] = {6'h0, sb.last_search[9:0]};
      void'(sb.vstore(register + 4, 11'h700 + 32 * channel + 4 * vector));
    end
  endtask

  task automatic test_workload();
    int          blocks;
    int          seqs [4];
    int          mean;
    int          spacing;
    logic [31:0] data;

    blocks = 6;
    power_on();
    load_tables(1);
    read_codebook_file();
    load_codebook_host();
    clear_history();
    load_pcm("tests/cases/bench/workload_pcm.hex", blocks);
    load_mdct("tests/cases/bench/workload_mdct.hex", blocks);
    u_pcm.valid_percent = 90;
    u_out.ready_mode = 1;
    u_out.ready_percent = 90;
    get(stream_ctrl(1'b1, 1'b1, 1'b1), data);
    u_pcm.send(256 * blocks);
    ring_traffic_on = 1;
    fork
      workload_ring();
    join_none

    for (int frame = 0; frame < blocks; frame++) begin
      wait_blocks(frame + 1);
      void'(sb.mdct(0, mdct_index(frame, 0)));
      void'(sb.mdct(1, mdct_index(frame, 1)));
      void'(sb.send_fb(FB_COEF, 128, 1'b0));
      void'(sb.send_fb(FB_COEF + 128, 128, 1'b0));
      code_channel(0, 8);
      code_channel(1, 8);

      // exponents and codeword indices, then the normalized vectors
      void'(sb.send_word(1'b1, 1'b0, 1'b1, {mdct_file[mdct_index(frame, 1)][15:0], mdct_file[mdct_index(frame, 0)][15:0]}));
      for (int word = 0; word < 8; word++) begin
        void'(sb.send_word(1'b0, word == 7, 1'b1, {frame_indices[2 * word + 1], frame_indices[2 * word]}));
      end
      void'(sb.send_fb(11'h700, 64, 1'b0));
    end
    settle(200000);

    // back-to-back transforms of the resident frame
    for (int index = 0; index < 4; index++) begin
      seqs[index] = sb.mdct(index % 2, mdct_index(blocks - 1, index % 2));
    end
    settle();
    mean = (sb.result_edge[sb.slot_of(seqs[3])] - sb.accept_edge[sb.slot_of(seqs[0])]) / 4;
    figure("mdct_cycles", mean);

    // back-to-back full searches with nothing to abandon, as every first half equals the targets' and no
    // second half matches them (codebook dimensions stay within -127 to 126)
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      void'(sb.cb_write(codeword, 0, 32'h1e1e_1e1e));
    end
    for (int index = 0; index < 8; index++) begin
      search_targets[index] = {8'h7f, 8'(index), 8'h80, 8'(3 * index), 32'h1e1e_1e1e};
    end
    run_searches(8, mean, spacing);
    figure("vq_search_cycles", spacing);
    figure("vq_lane_codewords", sb.lane_codewords);

    ring_traffic_on = 0;
    check_stream_rest(blocks);
    wait_ring_cycles(200);
    u_ring.frames.drain();
  endtask

  // scaling

  task automatic run_frames(int first, int count);
    for (int frame = first; frame < first + count; frame++) begin
      wait_blocks(frame + 1);
      void'(sb.mdct(0, mdct_index(frame, 0)));
      void'(sb.mdct(1, mdct_index(frame, 1)));
      void'(sb.send_fb(FB_COEF, 128, 1'b0));
      void'(sb.send_fb(FB_COEF + 128, 128, 1'b0));
      settle();
    end
  endtask

  logic [15:0] small_lanes [4] = '{16'h0001, 16'hfffe, 16'h0002, 16'hffff};

  task automatic test_scaling();
    logic [31:0] data;
    power_on();
    load_tables(1);
    clear_history();
    load_pcm("tests/cases/bench/scaling_pcm.hex", 4);
    load_mdct("tests/cases/bench/scaling_mdct.hex", 6);
    get(stream_ctrl(1'b1, 1'b1, 1'b1), data);
    u_pcm.send(256 * 4);
    run_frames(0, 4);
    check_stream_rest(4);

    // FFT overflow cases from their fold words, with the last complete block odd after a restart
    $readmemh("tests/cases/bench/scaling_fold.hex", fold_file);
    check(fold_file[0] == 512, "tests/cases/bench/scaling_fold.hex is missing or does not hold 512 words");
    get(stream_ctrl(1'b0, 1'b1, 1'b1), data);
    for (int directed = 0; directed < 2; directed++) begin
      for (int channel = 0; channel < 2; channel++) begin
        for (int pair = 0; pair < 128; pair++) begin
          void'(sb.fb_write(FB_FOLD_ODD + 128 * channel + (pair ^ 1), fold_file[1 + 256 * directed + pair]));
          void'(sb.fb_write(FB_FOLD_EVEN + 128 * channel + (pair ^ 1), fold_file[1 + 256 * directed + 128 + pair]));
        end
      end
      void'(sb.mdct(0, mdct_index(4 + directed, 0)));
      void'(sb.mdct(1, mdct_index(4 + directed, 1)));
      void'(sb.send_fb(FB_COEF, 128, 1'b0));
      void'(sb.send_fb(FB_COEF + 128, 128, 1'b0));
      settle();
    end

    // butterfly requests against the model, saturation and threshold edges included
    $readmemh("tests/cases/bench/bfly.hex", bfly_file);
    check(bfly_file[0] == 352, "tests/cases/bench/bfly.hex is missing or does not hold 16 vectors");
    for (int vector = 0; vector < 16; vector++) begin
      int base;
      base = 1 + 22 * vector;
      for (int pair = 0; pair < 4; pair++) begin
        void'(sb.vr_write(5, pair, bfly_file[base + pair]));
        void'(sb.vr_write(6, pair, bfly_file[base + 4 + pair]));
        void'(sb.vr_write(7, pair, bfly_file[base + 8 + pair]));
      end
      void'(sb.issue(FUNC_VBFLY, mix(5 | (6 << 4) | (7 << 8), 32'h777), mix(bfly_file[base + 12], 32'h1),
                     bfly_file[base + 21], 32'h3));
      for (int pair = 0; pair < 4; pair++) begin
        sb.vr_shadow[5][32 * pair +: 32] = bfly_file[base + 13 + pair];
        sb.vr_shadow[6][32 * pair +: 32] = bfly_file[base + 17 + pair];
      end
      for (int pair = 0; pair < 4; pair++) begin
        void'(sb.vr_read(5, pair));
        void'(sb.vr_read(6, pair));
      end
    end

    // one small lane among zeros, in every lane position, so each lane's last bit decides the count
    for (int position = 0; position < 8; position++) begin
      foreach (small_lanes[value]) begin
        for (int pair = 0; pair < 4; pair++) begin
          logic [31:0] word;
          word = '0;
          if (pair == position / 2) word[16 * (position % 2) +: 16] = small_lanes[value];
          void'(sb.vr_write(2, pair, word));
        end
        void'(sb.vnorm(3, 2));
        for (int pair = 0; pair < 4; pair++) void'(sb.vr_read(3, pair));
      end
    end
    settle();
  endtask

  // frames

  // sample times of the PCM input when every request is granted at once
  localparam int FB_READ_LATENCY = 4;
  localparam int RAW_SAMPLE_CYCLES = 2;
  localparam int FOLD_SAMPLE_CYCLES = 19 + FB_READ_LATENCY;

  // with the input queue full, word w is accepted in the cycle after sample w - 16 leaves the queue, and two
  // accepted words lie one sample's processing time apart
  task automatic check_sample_times();
    logic [31:0] data;
    int first;
    get(stream_ctrl(1'b1, 1'b1, 1'b1), data);
    first = u_pcm.next_index;
    random_pcm(first, 256);
    u_pcm.valid_percent = 100;
    u_pcm.send(256);
    u_pcm.wait_idle();

    // a raw sample leaves every two cycles and a word is offered on every cycle, so the queue is full within 32 words
    for (int sample = 32; sample < 240; sample++) begin
      int expected;
      int taken;
      expected = sample < 128 ? RAW_SAMPLE_CYCLES : FOLD_SAMPLE_CYCLES;
      taken = u_pcm.accept_cycle[first + sample + 16] - u_pcm.accept_cycle[first + sample + 15];
      check(taken == expected, $sformatf("stream: sample %0d took %0d cycles with the queue full, expected %0d",
                                         sample, taken, expected));
    end
    check_stream_rest(1);
  endtask

  task automatic test_frames();
    logic [31:0] data;
    int          seq;
    power_on();
    load_tables(1);
    clear_history();
    load_pcm("tests/cases/bench/frames_pcm.hex", 6);
    load_mdct("tests/cases/bench/frames_mdct.hex", 6);
    get(stream_ctrl(1'b1, 1'b1, 1'b1), data);
    u_pcm.valid_percent = 100;
    u_pcm.send(256 * 6);

    // frame 0 on time
    run_frames(0, 1);

    // frame 1 late: block 2 fills the queue before the right channel's transform
    wait_blocks(2);
    get(sb.mdct(0, mdct_index(1, 0)), data);
    for (int poll = 0; poll < 200; poll++) begin
      get(sb.req_status(), data);
      if (data[23:16] == 8'd16) break;
      wait_cycles(8);
    end
    check(data[1] && data[15:8] == 8'd2, $sformatf("frames: status 0x%08x while the right channel waits", data));
    get(sb.mdct(1, mdct_index(1, 1)), data);
    void'(sb.send_fb(FB_COEF, 128, 1'b0));
    void'(sb.send_fb(FB_COEF + 128, 128, 1'b0));
    settle();

    // frame 2 skipped
    wait_blocks(3);
    void'(sb.frame_done());
    settle();

    // frame 3, right channel first
    wait_blocks(4);
    void'(sb.mdct(1, mdct_index(3, 1)));
    void'(sb.mdct(0, mdct_index(3, 0)));
    void'(sb.send_fb(FB_COEF, 128, 1'b0));
    void'(sb.send_fb(FB_COEF + 128, 128, 1'b0));
    settle();

    // frame 5 with the right channel skipped
    run_frames(4, 1);
    wait_blocks(6);
    void'(sb.mdct(0, mdct_index(5, 0)));
    void'(sb.frame_done());
    settle();

    // core reset in mid-block, then tables reloaded and the stream enabled again
    random_pcm(256 * 6, 256);
    u_pcm.send(256);
    wait_cycles(200);
    core_reset();
    u_pcm.withdraw();
    u_pcm.rewind(0);
    wait_cycles(4);
    identify();
    load_tables(1);
    clear_history();
    get(stream_ctrl(1'b1, 1'b1, 1'b1), data);
    u_pcm.send(256 * 3);
    run_frames(0, 3);

    // raw and fold sample times
    check_sample_times();
  endtask

  // clocks, with edges at whole multiples of the half period so that rounding does not accumulate
  initial begin
    wait (settings_read);
    for (longint edge_number = 1; 1; edge_number++) begin
      wait_until(edge_number * core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (settings_read);
    for (longint edge_number = 0; 1; edge_number++) begin
      wait_until(ring_offset + edge_number * ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    if (!$value$plusargs("ring_ns=%f", ring_period)) ring_period = 40.0;
    void'($urandom(seed));
    ring_offset = 1.0 + 0.001 * $urandom_range(ring_period * 1000.0 - 2000.0);

    case (test_name)
      "workload": time_limit = 6000000.0;
      "search":   time_limit = 3000000.0;
      default:    time_limit = 2000000.0;
    endcase

    // both resets fall at time 0, except for the random start
    if (test_name != "resets") begin
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end
    settings_read = 1;
  end

  // watchdog
  initial begin
    #1;
    #(time_limit);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    u_host.report_open();
    finish_run();
  end

  // one initial block per test, so that each test compiles as a routine of its own
  initial begin
    #1;
    $display("acx_tb: test %s seed %0d core %0.3f ns ring %0.3f ns", test_name, seed, core_period, ring_period);
    if (!(test_name inside {"workload", "protocol", "resets", "ring", "bist", "search", "scaling", "frames"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "protocol") begin
      test_protocol();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "ring") begin
      test_ring();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "bist") begin
      test_bist();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "search") begin
      test_search();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "scaling") begin
      test_scaling();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "frames") begin
      test_frames();
      finish_run();
    end
  end

endmodule
