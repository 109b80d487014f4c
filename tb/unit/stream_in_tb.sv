module stream_in_tb;

  localparam int BLOCKS = 6;
  localparam int BLOCK_WRITES = 384;
  localparam int FB_LATENCY = 4;
  localparam int CM_LATENCY = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;

  logic        stream_enable = 1'b0;
  logic        stream_restart = 1'b0;
  logic        stream_clear_error = 1'b0;
  logic        frame_done = 1'b0;
  logic [1:0]  pending_clear = 2'b00;
  logic [31:0] stream_status;
  logic        last_block_parity;

  logic        fb_in_req;
  logic        fb_in_we;
  logic [10:0] fb_in_addr;
  logic [31:0] fb_in_wdata;
  logic        fb_in_gnt;
  logic        fb_in_rvalid;
  logic [31:0] fb_in_rdata;

  logic        cm_in_req;
  logic [7:0]  cm_in_addr;
  logic        cm_in_gnt;
  logic        cm_in_rvalid;
  logic [31:0] cm_in_rdata;

  logic        xform_busy = 1'b0;
  logic        xf_cm_req = 1'b0;
  logic [7:0]  xf_cm_addr = '0;
  logic        xf_cm_rvalid;
  logic [31:0] xf_cm_rdata;

  logic        cm_seq_req = 1'b0;
  logic        cm_seq_we = 1'b0;
  logic [7:0]  cm_seq_addr = '0;
  logic [31:0] cm_seq_wdata = '0;
  logic        cm_seq_gnt;
  logic        cm_seq_rvalid;
  logic [31:0] cm_seq_rdata;

  logic        mem_hold = 1'b0;
  logic        mem_idle;
  logic        cm_idle;
  logic [31:0] rdata_cm;

  logic [31:0] window_words [128];
  logic [31:0] stress_window_words [128];
  logic [31:0] pcm [BLOCKS * 256];
  logic [31:0] stress_pcm [256];
  logic [43:0] writes [BLOCKS * BLOCK_WRITES];
  logic [43:0] stress_writes [BLOCK_WRITES];

  logic [31:0] fb_mem [2048];
  logic [31:0] cm_copy [256];
  logic        fb_stall = 1'b0;
  logic        fb_gnt_q = 1'b0;

  int          errors = 0;
  int          write_count = 0;
  int          released = 0;
  int          trace_mode = 0;
  bit          host_reads_on = 1'b0;
  int          host_reads = 0;
  int          xf_reads = 0;

  always #4.3475 clk = ~clk;

  acx_stream_in dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .stream_enable     (stream_enable),
    .stream_restart    (stream_restart),
    .stream_clear_error(stream_clear_error),
    .frame_done        (frame_done),
    .pending_clear     (pending_clear),
    .stream_status     (stream_status),
    .last_block_parity (last_block_parity),
    .fb_in_req         (fb_in_req),
    .fb_in_we          (fb_in_we),
    .fb_in_addr        (fb_in_addr),
    .fb_in_wdata       (fb_in_wdata),
    .fb_in_gnt         (fb_in_gnt),
    .fb_in_rvalid      (fb_in_rvalid),
    .fb_in_rdata       (fb_in_rdata),
    .cm_in_req         (cm_in_req),
    .cm_in_addr        (cm_in_addr),
    .cm_in_gnt         (cm_in_gnt),
    .cm_in_rvalid      (cm_in_rvalid),
    .cm_in_rdata       (cm_in_rdata),
    .mem_hold          (mem_hold),
    .mem_idle          (mem_idle)
  );

  acx_coefmem u_coefmem (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .xform_busy    (xform_busy),
    .xf_cm_req     (xf_cm_req),
    .xf_cm_addr    (xf_cm_addr),
    .xf_cm_rvalid  (xf_cm_rvalid),
    .xf_cm_rdata   (xf_cm_rdata),
    .cm_in_req     (cm_in_req),
    .cm_in_addr    (cm_in_addr),
    .cm_in_gnt     (cm_in_gnt),
    .cm_in_rvalid  (cm_in_rvalid),
    .cm_in_rdata   (cm_in_rdata),
    .cm_seq_req    (cm_seq_req),
    .cm_seq_we     (cm_seq_we),
    .cm_seq_addr   (cm_seq_addr),
    .cm_seq_wdata  (cm_seq_wdata),
    .cm_seq_gnt    (cm_seq_gnt),
    .cm_seq_rvalid (cm_seq_rvalid),
    .cm_seq_rdata  (cm_seq_rdata),
    .mem_hold      (mem_hold),
    .mem_idle      (cm_idle),
    .bist_mode     (1'b0),
    .bist_macro_men(1'b0),
    .bist_bus_wen  (1'b0),
    .bist_bus_ren  (1'b0),
    .bist_bus_addr (8'd0),
    .bist_bus_din  (32'd0),
    .bist_bus_bm   (32'd0),
    .rdata_cm      (rdata_cm)
  );

  function automatic void fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endfunction

  // frame-buffer stand-in: grants unless a transform, bist or other traffic holds it
  logic [FB_LATENCY-1:0] fb_read_pipe = '0;
  logic [31:0]           fb_data_pipe [FB_LATENCY];

  assign fb_in_gnt = fb_in_req & ~xform_busy & ~mem_hold & ~fb_stall;
  assign fb_in_rvalid = fb_read_pipe[FB_LATENCY-1];
  assign fb_in_rdata = fb_data_pipe[FB_LATENCY-1];

  always @(negedge clk) begin
    fb_stall = ($urandom_range(0, 9) == 0);
  end

  always @(posedge clk) begin
    fb_gnt_q <= fb_in_gnt;
    fb_read_pipe <= {fb_read_pipe[FB_LATENCY-2:0], fb_in_gnt & ~fb_in_we};
    for (int i = FB_LATENCY - 1; i > 0; i--) begin
      fb_data_pipe[i] <= fb_data_pipe[i-1];
    end
    fb_data_pipe[0] <= fb_mem[fb_in_addr];
    if (fb_in_gnt & fb_in_we) begin
      fb_mem[fb_in_addr] <= fb_in_wdata;
    end
  end

  // request rules: no frame-buffer request right after a grant, requests held until granted
  logic        fb_wait_q = 1'b0;
  logic [43:0] fb_request_q;
  logic        cm_wait_q = 1'b0;
  logic [7:0]  cm_request_q;

  always @(posedge clk) begin
    if (rst_n) begin
      if (fb_gnt_q && fb_in_req) begin
        fail("frame-buffer request in the cycle after a grant");
      end
      if (fb_wait_q && !(fb_in_req && {fb_in_we, fb_in_addr, fb_in_wdata} == fb_request_q)) begin
        fail("frame-buffer request changed before its grant");
      end
      if (cm_wait_q && !(cm_in_req && cm_in_addr == cm_request_q)) begin
        fail("window request changed before its grant");
      end
    end
    fb_wait_q <= fb_in_req & ~fb_in_gnt & ~stream_restart;
    fb_request_q <= {fb_in_we, fb_in_addr, fb_in_wdata};
    cm_wait_q <= cm_in_req & ~cm_in_gnt & ~stream_restart;
    cm_request_q <= cm_in_addr;
  end

  // write trace against the model, and the frame-pending rule
  always @(posedge clk) begin
    if (fb_in_gnt & fb_in_we) begin
      if (trace_mode == 0) begin
        if (write_count >= BLOCKS * BLOCK_WRITES) begin
          fail("frame-buffer write beyond the trace");
        end else begin
          if ({1'b0, fb_in_addr, fb_in_wdata} != writes[write_count]) begin
            fail($sformatf("write %0d: %03h %08h, expected %011h", write_count, fb_in_addr, fb_in_wdata,
                           writes[write_count]));
          end
          if (fb_in_addr < 11'h200 && released < write_count / BLOCK_WRITES) begin
            fail($sformatf("fold write of block %0d before frame %0d was released", write_count / BLOCK_WRITES,
                           write_count / BLOCK_WRITES - 1));
          end
        end
        write_count++;
      end else if (trace_mode == 2) begin
        if (write_count >= BLOCK_WRITES) begin
          fail("frame-buffer write beyond the stress trace");
        end else if ({1'b0, fb_in_addr, fb_in_wdata} != stress_writes[write_count]) begin
          fail($sformatf("stress write %0d: %03h %08h, expected %011h", write_count, fb_in_addr, fb_in_wdata,
                         stress_writes[write_count]));
        end
        write_count++;
      end
    end
  end

  // transform port of the coefficient memory, always answered in three cycles
  logic [CM_LATENCY-1:0] xf_pipe = '0;
  logic [7:0]            xf_addr_pipe [CM_LATENCY];
  logic [7:0]            window_address;

  always @(posedge clk) begin
    xf_pipe <= {xf_pipe[CM_LATENCY-2:0], xf_cm_req};
    xf_addr_pipe[0] <= xf_cm_addr;
    for (int i = 1; i < CM_LATENCY; i++) begin
      xf_addr_pipe[i] <= xf_addr_pipe[i-1];
    end
    if (rst_n && xf_cm_rvalid !== xf_pipe[CM_LATENCY-1]) begin
      fail("transform read valid out of step");
    end
    if (xf_cm_rvalid) begin
      xf_reads++;
      if (xf_cm_rdata !== cm_copy[xf_addr_pipe[CM_LATENCY-1]]) begin
        fail($sformatf("transform read %02h: %08h, expected %08h", xf_addr_pipe[CM_LATENCY-1], xf_cm_rdata,
                       cm_copy[xf_addr_pipe[CM_LATENCY-1]]));
      end
    end
    if (cm_in_req && cm_in_gnt) begin
      window_address <= cm_in_addr;
    end
    if (cm_in_rvalid && cm_in_rdata !== cm_copy[window_address]) begin
      fail("window read data");
    end
  end

  // stimulus changes at the falling edge, and a grant is looked at 1 ns later
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_grant();
    #1;
    while (!cm_seq_gnt) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
  endtask

  task automatic cm_write(input logic [7:0] address, input logic [31:0] data);
    cm_seq_req = 1'b1;
    cm_seq_we = 1'b1;
    cm_seq_addr = address;
    cm_seq_wdata = data;
    wait_grant();
    cm_seq_req = 1'b0;
    cm_copy[address] = data;
  endtask

  task automatic cm_read(input logic [7:0] address, output logic [31:0] data);
    int latency;
    cm_seq_req = 1'b1;
    cm_seq_we = 1'b0;
    cm_seq_addr = address;
    wait_grant();
    cm_seq_req = 1'b0;
    latency = 1;
    while (!cm_seq_rvalid) begin
      @(negedge clk);
      latency++;
    end
    if (latency != CM_LATENCY) begin
      fail($sformatf("coefficient-memory read latency %0d", latency));
    end
    data = cm_seq_rdata;
  endtask

  task automatic load_window(input bit stress);
    for (int i = 0; i < 128; i++) begin
      cm_write(8'(i), stress ? stress_window_words[i] : window_words[i]);
    end
  endtask

  // background host reads of the coefficient memory
  initial begin
    logic [31:0] data;
    logic [7:0]  address;
    forever begin
      cycles($urandom_range(5, 40));
      if (host_reads_on) begin
        address = 8'($urandom_range(0, 255));
        cm_read(address, data);
        host_reads++;
        if (data !== cm_copy[address]) begin
          fail($sformatf("host read %02h: %08h, expected %08h", address, data, cm_copy[address]));
        end
      end
    end
  end

  task automatic send(input logic [31:0] data, input logic last);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tlast = last;
    while (!s_axis_tready) begin
      @(negedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    if ($urandom_range(0, 3) == 0) begin
      cycles($urandom_range(1, 6));
    end
  endtask

  task automatic send_blocks();
    for (int i = 0; i < BLOCKS * 256; i++) begin
      send(pcm[i], (i % 256) == 255);
    end
  endtask

  // a transform holds both memories, reads the coefficient memory and clears the flag after its first pass
  task automatic run_mdct(input int channel, input int length);
    xform_busy = 1'b1;
    for (int i = 0; i < length; i++) begin
      xf_cm_req = ($urandom_range(0, 1) == 1);
      xf_cm_addr = 8'($urandom_range(0, 127));
      pending_clear = (i == length / 4) ? 2'(1 << channel) : 2'b00;
      if (i == length / 4 && channel == 1) begin
        released++;
      end
      @(negedge clk);
    end
    xf_cm_req = 1'b0;
    xform_busy = 1'b0;
    pending_clear = 2'b00;
  endtask

  task automatic pulse_clear(input logic [1:0] channels, input bit last);
    pending_clear = channels;
    if (last) begin
      released++;
    end
    @(negedge clk);
    pending_clear = 2'b00;
  endtask

  task automatic pulse_frame_done();
    frame_done = 1'b1;
    released++;
    @(negedge clk);
    frame_done = 1'b0;
  endtask

  task automatic wait_block(input int count);
    int timeout;
    timeout = 0;
    while (!(stream_status[1] && stream_status[15:8] == 8'(count))) begin
      @(negedge clk);
      timeout++;
      if (timeout > 40000) begin
        fail($sformatf("block %0d never completed", count));
        return;
      end
    end
  endtask

  // fold words of one block, as the trace gives them, against the frame-buffer image
  task automatic check_area(input int block, input string when);
    int mismatches;
    mismatches = 0;
    for (int i = 128; i < BLOCK_WRITES; i++) begin
      if (fb_mem[writes[block * BLOCK_WRITES + i][42:32]] !== writes[block * BLOCK_WRITES + i][31:0]) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d fold words of block %0d differ", when, mismatches, block));
    end
  endtask

  task automatic check_stalled(input int block, input int count);
    int start;
    start = write_count;
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      if (write_count != start) begin
        fail("frame buffer written while the input waits for a release");
      end
      if (s_axis_tready) begin
        fail("s_axis_tready high with a full queue");
      end
    end
    if (stream_status[23:16] != 8'd16) begin
      fail($sformatf("queue fill %0d while stalled", stream_status[23:16]));
    end
    if (write_count != block * BLOCK_WRITES + 128) begin
      fail($sformatf("stalled after %0d writes, expected %0d", write_count, block * BLOCK_WRITES + 128));
    end
    check_area(block - 2, "while stalled");
    check_area(block - 1, "while stalled");
  endtask

  initial begin
    logic [31:0] data;
    int          ready_cycles;

    $readmemh("tests/cases/fold_window.hex", window_words);
    $readmemh("tests/cases/fold_stress_window.hex", stress_window_words);
    $readmemh("tests/cases/fold_pcm.hex", pcm);
    $readmemh("tests/cases/fold_stress_pcm.hex", stress_pcm);
    $readmemh("tests/cases/fold_writes.hex", writes);
    $readmemh("tests/cases/fold_stress_writes.hex", stress_writes);
    for (int i = 0; i < 2048; i++) begin
      fb_mem[i] = 32'hDEAD_0000 | 32'(i);
    end

    cycles(5);
    rst_n = 1'b1;
    cycles(3);
    if (s_axis_tready !== 1'b0 || stream_status !== 32'd0 || mem_idle !== 1'b1 || cm_idle !== 1'b1) begin
      fail("state after reset");
    end

    // coefficient memory through the host port
    for (int i = 128; i < 256; i++) begin
      cm_write(8'(i), $urandom());
    end
    load_window(1'b0);
    for (int i = 0; i < 256; i++) begin
      cm_read(8'(i), data);
      if (data !== cm_copy[i]) begin
        fail($sformatf("coefficient word %02h: %08h, expected %08h", i, data, cm_copy[i]));
      end
    end

    // disabled input takes nothing
    s_axis_tvalid = 1'b1;
    cycles(10);
    if (stream_status[23:16] != 8'd0) begin
      fail("sample taken while disabled");
    end
    s_axis_tvalid = 1'b0;

    // bist takes the memories: no sample is accepted
    stream_enable = 1'b1;
    mem_hold = 1'b1;
    s_axis_tvalid = 1'b1;
    for (int i = 0; i < 20; i++) begin
      @(negedge clk);
      if (s_axis_tready) begin
        fail("s_axis_tready high under mem_hold");
      end
    end
    s_axis_tvalid = 1'b0;
    mem_hold = 1'b0;

    host_reads_on = 1'b1;
    cycles(2);
    if (stream_status[0] !== 1'b1 || s_axis_tready !== 1'b1 || stream_status[23:16] != 8'd0) begin
      fail("enable");
    end

    fork
      send_blocks();
    join_none

    // frame 0: both transforms delayed by a while
    wait_block(1);
    check_area(0, "frame 0");
    if (last_block_parity !== 1'b0) begin
      fail("last block parity after block 0");
    end
    cycles(300);
    run_mdct(0, 400);
    cycles(100);
    run_mdct(1, 400);

    // frame 1: held until the next block stalls, released right channel first
    wait_block(2);
    check_area(1, "frame 1");
    check_area(0, "frame 1, previous block");
    if (last_block_parity !== 1'b1) begin
      fail("last block parity after block 1");
    end
    ready_cycles = 0;
    while (ready_cycles < 100) begin
      @(negedge clk);
      ready_cycles = s_axis_tready ? 0 : ready_cycles + 1;
    end
    check_stalled(2, 200);
    pulse_clear(2'b10, 1'b0);
    check_stalled(2, 300);
    pulse_clear(2'b01, 1'b1);

    // frame 2: skipped, with bist holding the memories meanwhile
    wait_block(3);
    check_area(2, "frame 2");
    mem_hold = 1'b1;
    cycles(2);
    for (int i = 0; i < 60; i++) begin
      @(negedge clk);
      if (s_axis_tready) begin
        fail("s_axis_tready high under mem_hold");
      end
    end
    if (!mem_idle || !cm_idle) begin
      fail("memories not idle under mem_hold");
    end
    mem_hold = 1'b0;
    pulse_frame_done();

    // frame 3: both flags in one cycle
    wait_block(4);
    check_area(3, "frame 3");
    check_area(2, "frame 3, previous block");
    pulse_clear(2'b11, 1'b1);

    // frame 4: skipped at once
    wait_block(5);
    check_area(4, "frame 4");
    pulse_frame_done();

    wait_block(6);
    check_area(5, "frame 5");
    check_area(4, "frame 5, previous block");
    if (write_count != BLOCKS * BLOCK_WRITES) begin
      fail($sformatf("%0d writes, expected %0d", write_count, BLOCKS * BLOCK_WRITES));
    end
    if (stream_status[2] !== 1'b0) begin
      fail("framing error on well-framed blocks");
    end
    pulse_frame_done();

    // a misframed block cut by a restart in the middle of a fold
    trace_mode = 1;
    fork
      for (int i = 0; i < 140; i++) begin
        send(32'(i * 7919), i == 10);
      end
    join_none
    while (!(fb_in_req && !fb_in_we && fb_in_addr == 11'h200 + 11'(255 - 133))) begin
      @(negedge clk);
    end
    cycles(2);
    stream_restart = 1'b1;
    @(negedge clk);
    stream_restart = 1'b0;
    disable fork;
    s_axis_tvalid = 1'b0;
    cycles(2);
    trace_mode = 2;
    write_count = 0;
    if (stream_status[2] !== 1'b1) begin
      fail("misplaced tlast not flagged");
    end
    if (stream_status[15:8] != 8'd0 || stream_status[1] || stream_status[23:16] != 8'd0) begin
      fail("restart left counts, flags or queue");
    end
    stream_clear_error = 1'b1;
    @(negedge clk);
    stream_clear_error = 1'b0;
    cycles(20);
    if (stream_status[2] !== 1'b0) begin
      fail("framing error not cleared");
    end

    // saturation with a wrong window table
    host_reads_on = 1'b0;
    cycles(50);
    load_window(1'b1);
    for (int i = 0; i < 256; i++) begin
      send(stress_pcm[i], i == 255);
    end
    wait_block(1);
    if (write_count != BLOCK_WRITES) begin
      fail($sformatf("%0d stress writes, expected %0d", write_count, BLOCK_WRITES));
    end
    if (stream_status[2] !== 1'b0) begin
      fail("framing error after restart");
    end

    cycles(10);
    stream_enable = 1'b0;
    cycles(2);
    if (s_axis_tready !== 1'b0 || stream_status[0] !== 1'b0) begin
      fail("disable");
    end

    $display("%0d frame-buffer writes checked, %0d host and %0d transform reads of the coefficient memory",
             BLOCKS * BLOCK_WRITES + BLOCK_WRITES, host_reads, xf_reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
