`timescale 1ns/1ps

module idle_tb;

  localparam logic [5:0] ID = 6'h01;
  localparam logic [5:0] CM_WRITE = 6'h04;
  localparam logic [5:0] CM_READ = 6'h05;
  localparam logic [5:0] CB_WRITE = 6'h06;
  localparam logic [5:0] CB_READ = 6'h07;
  localparam logic [5:0] STREAM_CTRL = 6'h14;
  localparam logic [5:0] STATUS = 6'h16;
  localparam int BLOCK = 256;

  realtime core_period = 8.695;
  realtime ring_period = 40.0;
  int window_cycles = 100000;
  int sample_cycles = 2396;
  string vcd_file = "";

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        host_req_valid = 1'b0;
  logic        host_req_ready;
  logic [5:0]  host_req_func = '0;
  logic [31:0] host_req_op_a = '0;
  logic [31:0] host_req_op_b = '0;
  logic [4:0]  host_req_tag = '0;
  logic        host_rsp_valid;
  logic        host_rsp_ready = 1'b1;
  logic [31:0] host_rsp_data;
  logic [4:0]  host_rsp_tag;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        bist_en = 1'b0;
  logic        bist_ready;
  logic [3:0]  bist_sel = '0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [63:0] bist_dout;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  acx dut (.*);

  // clocks, each edge at a whole multiple of the half period so that rounding to 1 ps does not add up
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    if (!$value$plusargs("ring_ns=%f", ring_period)) ring_period = 40.0;
    fork
      for (longint edge_number = 1; 1; edge_number++) begin
        #(edge_number * core_period / 2.0 - $realtime);
        core_clk = ~core_clk;
      end
      for (longint edge_number = 1; 1; edge_number++) begin
        #(0.3 * ring_period + edge_number * ring_period / 2.0 - $realtime);
        ring_clk = ~ring_clk;
      end
    join_none
  end

  int cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("idle_tb: error at %0.3f ns: %s", $realtime, message);
  endtask

  // host port
  typedef struct {
    logic [5:0]  func;
    logic [4:0]  tag;
    logic [31:0] expected;
    logic [31:0] mask;
  } request_t;

  request_t waiting [$];
  logic [4:0] next_tag = '0;
  logic [31:0] last_result;
  int results = 0;

  // inputs change and outputs are sampled at the falling edge
  task automatic request(input logic [5:0] func, input logic [31:0] op_a, input logic [31:0] op_b,
                         input logic [31:0] expected = '0, input logic [31:0] mask = '1);
    request_t entry;
    host_req_valid = 1'b1;
    host_req_func = func;
    host_req_op_a = op_a;
    host_req_op_b = op_b;
    host_req_tag = next_tag;
    while (host_req_ready !== 1'b1) @(negedge core_clk);
    entry.func = func;
    entry.tag = next_tag;
    entry.expected = expected;
    entry.mask = mask;
    waiting.push_back(entry);
    next_tag++;
    @(negedge core_clk);
  endtask

  task automatic host_quiet();
    host_req_valid = 1'b0;
    host_req_func = '0;
    host_req_op_a = '0;
    host_req_op_b = '0;
    host_req_tag = '0;
    while (waiting.size() != 0) @(negedge core_clk);
  endtask

  always @(negedge core_clk) begin
    if (host_rsp_valid === 1'b1 && host_rsp_ready) begin
      if (waiting.size() == 0) begin
        fail($sformatf("result 0x%08x with no request waiting", host_rsp_data));
      end else begin
        request_t entry;
        entry = waiting.pop_front();
        if (host_rsp_tag !== entry.tag) begin
          fail($sformatf("function 0x%02x returned tag %0d, expected %0d", entry.func, host_rsp_tag, entry.tag));
        end
        if ((host_rsp_data & entry.mask) !== (entry.expected & entry.mask)) begin
          fail($sformatf("function 0x%02x returned 0x%08x, expected 0x%08x under mask 0x%08x", entry.func,
                         host_rsp_data, entry.expected, entry.mask));
        end
        last_result = host_rsp_data;
        results++;
      end
    end
  end

  // pcm input
  int samples_sent = 0;

  function automatic logic [31:0] tone(input int index);
    real angle;
    angle = 2.0 * 3.14159265358979 * index / 48.0;
    return {16'($rtoi(6000.0 * $cos(angle))), 16'($rtoi(6000.0 * $sin(angle)))};
  endfunction

  task automatic send_sample();
    s_axis_tvalid = 1'b1;
    s_axis_tdata = tone(samples_sent);
    s_axis_tlast = samples_sent % BLOCK == BLOCK - 1;
    while (s_axis_tready !== 1'b1) @(negedge core_clk);
    samples_sent++;
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // tables
  logic [31:0] tables [0:256];
  logic [63:0] codebook [0:1024];
  int read_addresses [] = '{0, 1, 127, 128, 200, 255};
  int read_codewords [] = '{0, 3, 511, 512, 1023};

  task automatic load_tables();
    string tables_file;
    string codebook_file;
    if (!$value$plusargs("tables=%s", tables_file)) tables_file = "tests/cases/bench/tables.hex";
    if (!$value$plusargs("codebook=%s", codebook_file)) codebook_file = "tests/cases/bench/codebook.hex";
    $readmemh(tables_file, tables);
    $readmemh(codebook_file, codebook);
    if (tables[0] !== 32'd256 || codebook[0] !== 64'd1024) begin
      fail($sformatf("%s must hold 256 words and %s 1024 codewords", tables_file, codebook_file));
      finish();
    end

    for (int address = 0; address < 256; address++) begin
      request(CM_WRITE, address, tables[address + 1]);
    end
    for (int codeword = 0; codeword < 1024; codeword++) begin
      for (int half = 0; half < 2; half++) begin
        request(CB_WRITE, (half << 16) | codeword, codebook[codeword + 1][32 * half +: 32]);
      end
    end

    // read back a few words of each table
    foreach (read_addresses[i]) begin
      request(CM_READ, read_addresses[i], 0, tables[read_addresses[i] + 1]);
    end
    foreach (read_codewords[i]) begin
      request(CB_READ, read_codewords[i], 0, codebook[read_codewords[i] + 1][31:0]);
      request(CB_READ, (1 << 16) | read_codewords[i], 0, codebook[read_codewords[i] + 1][63:32]);
    end
    host_quiet();
  endtask

  // enabled, no framing error, no transform or search, input queue empty
  function automatic logic [31:0] idle_status(input int samples);
    return 32'h0000_0001 | 32'((samples / BLOCK) % 256) << 8 | 32'(samples >= BLOCK) << 1;
  endfunction

  task automatic finish();
    if (waiting.size() != 0) fail($sformatf("%0d requests without a result", waiting.size()));
    $display("idle_tb: %0d results, %0d samples, %0d errors", results, samples_sent, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("idle_tb: %0d errors", errors);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #1;
    wait (cycle > 200000 + 2 * window_cycles);
    fail($sformatf("watchdog at cycle %0d", cycle));
    finish();
  end

  initial begin
    int start_cycle;
    realtime start_time;
    int window_samples;
    int lead_samples;

    if (!$value$plusargs("window_cycles=%d", window_cycles)) window_cycles = 100000;
    if (!$value$plusargs("sample_cycles=%d", sample_cycles)) sample_cycles = 2396;
    void'($value$plusargs("vcd=%s", vcd_file));
    $display("idle_tb: core %0.3f ns ring %0.3f ns, window %0d cycles, a sample every %0d cycles", core_period,
             ring_period, window_cycles, sample_cycles);

    // resets, longer than both minimums
    repeat (32) @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);

    request(ID, 0, 0, 32'hAC58_0000, 32'hFFFF_0000);
    host_quiet();
    $display("idle_tb: ID 0x%08x", last_result);
    load_tables();

    // The window starts part way into block 0 so that it holds as many raw samples as fold samples,
    // as a whole block does. The samples before it go in at the rate the input queue accepts.
    window_samples = (window_cycles + sample_cycles - 1) / sample_cycles;
    lead_samples = BLOCK / 2 - window_samples / 2;
    request(STREAM_CTRL, 3, 0);
    host_quiet();
    repeat (lead_samples) send_sample();

    // drain the input queue, then check the status
    repeat (1000) @(negedge core_clk);
    request(STATUS, 0, 0, idle_status(samples_sent), 32'h00FF_FF1F);
    host_quiet();
    $display("idle_tb: set-up done with %0d samples in, status 0x%08x", samples_sent, last_result);

    // measured window: clocks, pcm samples and nothing else
    repeat (16) @(negedge core_clk);
    @(posedge core_clk);
    start_cycle = cycle;
    start_time = $realtime;
    if (vcd_file != "") begin
      $dumpfile(vcd_file);
      $dumpvars(1, dut);
    end
    $display("idle window: start %0.3f ns cycle %0d", start_time, start_cycle);
    @(negedge core_clk);
    for (int index = 0; index < window_samples; index++) begin
      send_sample();
      while (cycle - start_cycle < (index + 1) * sample_cycles && cycle - start_cycle < window_cycles) begin
        @(negedge core_clk);
      end
    end
    while (cycle - start_cycle < window_cycles) @(negedge core_clk);
    @(posedge core_clk);
    $display("idle window: end %0.3f ns cycle %0d, %0d cycles, %0d samples", $realtime, cycle,
             cycle - start_cycle, window_samples);
    if (vcd_file != "") $dumpflush;

    // after the window: every sample taken and no framing error
    @(negedge core_clk);
    request(STATUS, 0, 0, idle_status(samples_sent), 32'h00FF_FF1F);
    host_quiet();
    $display("idle_tb: status after the window 0x%08x", last_result);
    finish();
  end

endmodule
