module stream_edges_tb;

  localparam int FB_LATENCY = 4;
  localparam logic [10:0] LAST_FOLD_WORD = 11'h081;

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

  logic        xf_cm_rvalid;
  logic [31:0] xf_cm_rdata;
  logic        cm_seq_req = 1'b0;
  logic [7:0]  cm_seq_addr = '0;
  logic [31:0] cm_seq_wdata = '0;
  logic        cm_seq_gnt;
  logic        cm_seq_rvalid;
  logic [31:0] cm_seq_rdata;
  logic        mem_idle;
  logic        cm_idle;
  logic [31:0] rdata_cm;

  logic [31:0] window_words [128];
  logic [31:0] pcm [6 * 256];
  logic [31:0] fb_mem [2048];

  int          errors = 0;
  int          cycle = 0;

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
    .mem_hold          (1'b0),
    .mem_idle          (mem_idle)
  );

  acx_coefmem u_coefmem (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .xform_busy    (1'b0),
    .xf_cm_req     (1'b0),
    .xf_cm_addr    (8'd0),
    .xf_cm_rvalid  (xf_cm_rvalid),
    .xf_cm_rdata   (xf_cm_rdata),
    .cm_in_req     (cm_in_req),
    .cm_in_addr    (cm_in_addr),
    .cm_in_gnt     (cm_in_gnt),
    .cm_in_rvalid  (cm_in_rvalid),
    .cm_in_rdata   (cm_in_rdata),
    .cm_seq_req    (cm_seq_req),
    .cm_seq_we     (1'b1),
    .cm_seq_addr   (cm_seq_addr),
    .cm_seq_wdata  (cm_seq_wdata),
    .cm_seq_gnt    (cm_seq_gnt),
    .cm_seq_rvalid (cm_seq_rvalid),
    .cm_seq_rdata  (cm_seq_rdata),
    .mem_hold      (1'b0),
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

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // frame-buffer stand-in, which holds the block's last fold write until the bench releases it
  logic                  hold_last = 1'b1;
  logic [FB_LATENCY-1:0] fb_read_pipe = '0;
  logic [31:0]           fb_data_pipe [FB_LATENCY];
  logic [10:0]           first_write_addr;
  logic [31:0]           first_write_data;
  bit                    first_write_seen = 1'b0;
  int                    last_grant_cycle = -1;

  assign fb_in_gnt = fb_in_req & ~(hold_last & fb_in_we & (fb_in_addr == LAST_FOLD_WORD));
  assign fb_in_rvalid = fb_read_pipe[FB_LATENCY-1];
  assign fb_in_rdata = fb_data_pipe[FB_LATENCY-1];

  always @(posedge clk) begin
    fb_read_pipe <= {fb_read_pipe[FB_LATENCY-2:0], fb_in_gnt & ~fb_in_we};
    for (int i = FB_LATENCY - 1; i > 0; i--) begin
      fb_data_pipe[i] <= fb_data_pipe[i-1];
    end
    fb_data_pipe[0] <= fb_mem[fb_in_addr];
    if (fb_in_gnt & fb_in_we) begin
      fb_mem[fb_in_addr] <= fb_in_wdata;
      if (!first_write_seen) begin
        first_write_seen <= 1'b1;
        first_write_addr <= fb_in_addr;
        first_write_data <= fb_in_wdata;
      end
      if (fb_in_addr == LAST_FOLD_WORD) begin
        last_grant_cycle <= cycle + 1;
      end
    end
  end

  // stimulus changes at the falling edge, so a pulse set there acts on the next rising edge
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_restart();
    stream_restart = 1'b1;
    @(negedge clk);
    stream_restart = 1'b0;
  endtask

  task automatic pulse_clear_error();
    stream_clear_error = 1'b1;
    @(negedge clk);
    stream_clear_error = 1'b0;
  endtask

  task automatic send(input logic [31:0] data, input logic last);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tlast = last;
    while (!s_axis_tready) begin
      @(negedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic settle();
    int timeout;
    timeout = 0;
    while ((stream_status[23:16] != 8'd0 || fb_in_req || !mem_idle) && timeout < 1000) begin
      @(negedge clk);
      timeout++;
    end
    if (timeout == 1000) begin
      fail("input still busy after 1000 cycles");
    end
    cycles(4);
  endtask

  task automatic fresh_start();
    pulse_restart();
    pulse_clear_error();
    cycles(2);
    first_write_seen = 1'b0;
  endtask

  // frame-pending flags: a release on the edge that completes a block leaves the new frame pending
  task automatic frame_done_case(input int offset, input bit use_frame_done, input bit expected);
    string name;
    name = $sformatf("%s on edge %0d from the block's last fold write", use_frame_done ? "frame_done" :
                     "pending_clear", offset);
    fresh_start();
    hold_last = 1'b1;
    for (int sample = 0; sample < 256; sample++) begin
      send(pcm[sample], sample == 255);
    end
    while (!(fb_in_req && fb_in_we && fb_in_addr == LAST_FOLD_WORD)) begin
      @(negedge clk);
    end
    cycles(3);
    if (stream_status[1] !== 1'b0 || stream_status[15:8] != 8'd0) begin
      fail($sformatf("frame done edge: %s, status %h before the block completed", name, stream_status));
    end

    // the grant lands on edge 0, the release on edge offset
    for (int edge_index = -1; edge_index <= 1; edge_index++) begin
      hold_last = (edge_index != 0);
      frame_done = use_frame_done && (edge_index == offset);
      pending_clear = (!use_frame_done && edge_index == offset) ? 2'b11 : 2'b00;
      @(negedge clk);
    end
    hold_last = 1'b1;
    frame_done = 1'b0;
    pending_clear = 2'b00;
    if (last_grant_cycle != cycle - 1) begin
      fail($sformatf("frame done edge: %s, last fold write granted on edge %0d, expected %0d", name,
                     last_grant_cycle, cycle - 1));
    end
    if (stream_status[15:8] != 8'd1) begin
      fail($sformatf("frame done edge: %s, block count %0d", name, stream_status[15:8]));
    end
    if (stream_status[1] !== expected) begin
      fail($sformatf("frame done edge: %s, frame pending %b, expected %b", name, stream_status[1], expected));
    end
    cycles(5);
    if (stream_status[1] !== expected) begin
      fail($sformatf("frame done edge: %s, frame pending %b later, expected %b", name, stream_status[1],
                     expected));
    end
  endtask

  // a word transferred on the edge that applies a restart is discarded with the queue
  task automatic restart_case(input int offset, input bit kept);
    string       name;
    logic [31:0] word;
    logic [31:0] marker;
    name = $sformatf("word on edge %0d from the restart", offset);
    word = 32'h0BAD_0000 | 32'(offset + 8);
    marker = 32'h600D_0000 | 32'(offset + 8);
    fresh_start();
    for (int sample = 0; sample < 5; sample++) begin
      send(32'h1234_0000 | 32'(sample), 1'b0);
    end
    settle();
    first_write_seen = 1'b0;

    // the restart acts on edge 0, the word is transferred on edge offset
    for (int edge_index = -1; edge_index <= 1; edge_index++) begin
      stream_restart = (edge_index == 0);
      s_axis_tvalid = (edge_index == offset);
      s_axis_tdata = word;
      if (s_axis_tvalid && !s_axis_tready) begin
        fail($sformatf("restart edge: %s, s_axis_tready low, so the case was not driven", name));
      end
      @(negedge clk);
      if (edge_index == 0 && stream_status[23:16] != 8'd0) begin
        fail($sformatf("restart edge: %s, queue fill %0d after the restart", name, stream_status[23:16]));
      end
    end
    stream_restart = 1'b0;
    s_axis_tvalid = 1'b0;
    send(marker, 1'b0);
    settle();
    if (!first_write_seen) begin
      fail($sformatf("restart edge: %s, no write after the restart", name));
    end else if (first_write_addr != 11'h200 || first_write_data !== (kept ? word : marker)) begin
      fail($sformatf("restart edge: %s, first write %03h %h, expected 200 %h", name, first_write_addr,
                     first_write_data, kept ? word : marker));
    end
  endtask

  // a framing error found on the edge of its clear is lost
  task automatic framing_case(input int offset, input bit expected);
    string name;
    name = $sformatf("misframed word leaving the queue on edge %0d from the clear", offset);
    fresh_start();
    for (int sample = 0; sample < 3; sample++) begin
      send(32'h2222_0000 | 32'(sample), 1'b0);
    end
    settle();
    if (stream_status[2] !== 1'b0) begin
      fail($sformatf("framing clear edge: %s, error flag set before the word", name));
    end

    // the word is transferred on edge -1 and leaves the queue on edge 0, with its write request
    for (int edge_index = -2; edge_index <= 1; edge_index++) begin
      s_axis_tvalid = (edge_index == -1);
      s_axis_tdata = 32'h3333_0003;
      s_axis_tlast = (edge_index == -1);
      stream_clear_error = (edge_index == offset);
      if (edge_index == -1 && !s_axis_tready) begin
        fail($sformatf("framing clear edge: %s, s_axis_tready low, so the case was not driven", name));
      end
      @(negedge clk);
      if (edge_index == -1 && fb_in_req) begin
        fail($sformatf("framing clear edge: %s, write requested before the word left the queue", name));
      end
      if (edge_index == 0
          && !(fb_in_req && fb_in_we && fb_in_addr == 11'h203 && stream_status[23:16] == 8'd0)) begin
        fail($sformatf("framing clear edge: %s, the word did not leave the queue on edge 0", name));
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    stream_clear_error = 1'b0;
    if (stream_status[2] !== expected) begin
      fail($sformatf("framing clear edge: %s, error flag %b, expected %b", name, stream_status[2], expected));
    end
    settle();
    if (stream_status[2] !== expected) begin
      fail($sformatf("framing clear edge: %s, error flag %b later, expected %b", name, stream_status[2],
                     expected));
    end
  endtask

  initial begin
    $readmemh("tests/cases/fold_window.hex", window_words);
    $readmemh("tests/cases/fold_pcm.hex", pcm);
    for (int i = 0; i < 2048; i++) begin
      fb_mem[i] = 32'd0;
    end

    cycles(5);
    rst_n = 1'b1;
    cycles(3);

    for (int i = 0; i < 128; i++) begin
      cm_seq_req = 1'b1;
      cm_seq_addr = 8'(i);
      cm_seq_wdata = window_words[i];
      #1;
      if (!cm_seq_gnt) begin
        fail("window write not granted");
      end
      @(negedge clk);
    end
    cm_seq_req = 1'b0;
    stream_enable = 1'b1;
    cycles(2);

    frame_done_case(-1, 1'b1, 1'b1);
    frame_done_case(0, 1'b1, 1'b1);
    frame_done_case(1, 1'b1, 1'b0);
    frame_done_case(0, 1'b0, 1'b1);

    restart_case(-1, 1'b0);
    restart_case(0, 1'b0);
    restart_case(1, 1'b1);

    framing_case(-1, 1'b1);
    framing_case(0, 1'b0);
    framing_case(1, 1'b0);

    $display("stream_edges_tb: %0d cycles", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("stream_edges_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
