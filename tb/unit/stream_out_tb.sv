module stream_out_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        out_valid = 1'b0;
  logic        out_ready;
  logic [31:0] out_data = '0;
  logic        out_first = 1'b0;
  logic        out_last = 1'b0;
  logic        out_kind = 1'b0;

  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;

  logic [34:0] expected [$];
  int          errors = 0;
  int          sent = 0;
  int          received = 0;
  int          ready_mode = 0;
  int          cut = 0;
  logic [31:0] next_data = 32'h1000_0000;
  logic        hold_q = 1'b0;
  logic [34:0] held_q;

  always #4.3475 clk = ~clk;

  acx_stream_out dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_first    (out_first),
    .out_last     (out_last),
    .out_kind     (out_kind),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser)
  );

  function automatic void fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endfunction

  // sink: ready held high, toggled at random, or held low
  always @(negedge clk) begin
    case (ready_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = ($urandom_range(0, 1) == 1);
      2: m_axis_tready = ($urandom_range(0, 7) == 0);
      default: m_axis_tready = 1'b0;
    endcase
  end

  // scoreboard: every word once, in order, held while it waits
  always @(posedge clk) begin
    if (!rst_n) begin
      if (m_axis_tvalid === 1'b1) begin
        fail("m_axis_tvalid high in reset");
      end
      expected.delete();
    end else begin
      if (out_valid && out_ready) begin
        expected.push_back({out_kind, out_last, out_first, out_data});
        sent++;
      end
      if (hold_q && !(m_axis_tvalid && {m_axis_tuser[1], m_axis_tlast, m_axis_tuser[0], m_axis_tdata} == held_q)) begin
        fail("word changed or dropped before it was taken");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected word %08h", m_axis_tdata));
        end else begin
          if ({m_axis_tuser[1], m_axis_tlast, m_axis_tuser[0], m_axis_tdata} != expected[0]) begin
            fail($sformatf("word %08h first %b last %b kind %b, expected %09h", m_axis_tdata, m_axis_tuser[0],
                           m_axis_tlast, m_axis_tuser[1], expected[0]));
          end
          void'(expected.pop_front());
        end
        received++;
      end
    end
    hold_q <= rst_n & m_axis_tvalid & ~m_axis_tready;
    held_q <= {m_axis_tuser[1], m_axis_tlast, m_axis_tuser[0], m_axis_tdata};
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // one word from the sequencer, offered at a falling edge
  task automatic put(input logic first, input logic last, input logic kind);
    out_valid = 1'b1;
    out_data = next_data;
    out_first = first;
    out_last = last;
    out_kind = kind;
    #1;
    while (!out_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    out_valid = 1'b0;
    next_data = next_data + 32'd1;
  endtask

  task automatic packets(input int count, input int gaps);
    int length;
    logic kind;
    for (int p = 0; p < count; p++) begin
      length = $urandom_range(1, 24);
      kind = 1'($urandom_range(0, 1));
      for (int i = 0; i < length; i++) begin
        put(i == 0, i == length - 1, kind);
        if (gaps != 0 && $urandom_range(0, gaps) == 0) begin
          cycles($urandom_range(1, 3));
        end
      end
    end
  endtask

  task automatic drain();
    int timeout;
    timeout = 0;
    while (expected.size() != 0 || m_axis_tvalid) begin
      @(negedge clk);
      timeout++;
      if (timeout > 2000) begin
        fail("queue never drained");
        return;
      end
    end
  endtask

  initial begin
    int start;

    cycles(4);
    if (m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0 || m_axis_tuser !== 2'b00 || out_ready !== 1'b1) begin
      fail("outputs in reset");
    end
    rst_n = 1'b1;
    cycles(2);

    // ready held high: one word per cycle
    ready_mode = 0;
    start = received;
    fork
      packets(20, 0);
    join_none
    cycles(200);
    if (received - start < 196) begin
      fail($sformatf("%0d words in 200 cycles with ready held high", received - start));
    end
    wait fork;
    drain();

    // ready toggled at random, and mostly low
    for (int mode = 1; mode <= 2; mode++) begin
      ready_mode = mode;
      packets(30, 4);
      drain();
    end

    // ready low until the queue and the output register are full
    ready_mode = 3;
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          put(i == 0, i == 11, 1'b1);
        end
      end
    join_none
    cycles(40);
    if (out_ready !== 1'b0 || sent - received != 9) begin
      fail($sformatf("%0d words held with ready low, expected 9", sent - received));
    end
    ready_mode = 0;
    wait fork;
    drain();

    // core reset in the middle of a packet empties the queue
    ready_mode = 1;
    fork
      begin
        for (int i = 0; i < 30; i++) begin
          put(i == 0, i == 29, 1'b0);
        end
      end
    join_none
    cycles(12);
    rst_n = 1'b0;
    cut = sent - received;
    disable fork;
    out_valid = 1'b0;
    cycles(16);
    if (m_axis_tvalid !== 1'b0 || out_ready !== 1'b1) begin
      fail("state in reset");
    end
    rst_n = 1'b1;
    cycles(4);
    if (m_axis_tvalid !== 1'b0) begin
      fail("word left over from before the reset");
    end
    packets(10, 2);
    drain();

    $display("%0d words sent, %0d received, %0d cut by the reset", sent, received, cut);
    if (sent - cut != received) begin
      fail("words lost or repeated");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
