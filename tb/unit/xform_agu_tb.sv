`timescale 1ns / 1ps

module xform_agu_tb;

  import acx_pkg::*;

  localparam int CM_READ_LATENCY = 2;
  localparam int MDCT_CYCLE_LIMIT = 800;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4 clk = ~clk;

  // transform engine
  logic        xform_start = 1'b0;
  logic        xform_channel = 1'b0;
  logic        last_block_parity = 1'b0;
  logic        xform_busy;
  logic        xform_done;
  logic [4:0]  xform_exponent;
  logic        xform_pretwiddle_done;
  logic        vb_out_valid;
  logic [31:0] vb_x;
  logic [31:0] vb_y;
  logic [1:0]  vb_flags;

  logic        xf_rd0_en;
  logic [10:0] xf_rd0_addr;
  logic [1:0]  xf_rd0_bank;
  logic        xf_rd1_en;
  logic [10:0] xf_rd1_addr;
  logic [1:0]  xf_rd1_bank;
  logic        xf_wr0_en;
  logic [10:0] xf_wr0_addr;
  logic [1:0]  xf_wr0_bank;
  logic [31:0] xf_wr0_data;
  logic        xf_wr1_en;
  logic [10:0] xf_wr1_addr;
  logic [1:0]  xf_wr1_bank;
  logic [31:0] xf_wr1_data;
  logic [31:0] xf_rdata0;
  logic [31:0] xf_rdata1;
  logic        xf_cm_req;
  logic [7:0]  xf_cm_addr;
  logic        xf_cm_rvalid;
  logic [31:0] xf_cm_rdata;

  // frame buffer
  logic        fb_seq_req = 1'b0;
  logic        fb_seq_we = 1'b0;
  logic [10:0] fb_seq_addr = '0;
  logic [31:0] fb_seq_wdata = '0;
  logic        fb_seq_gnt;
  logic        fb_seq_rvalid;
  logic [31:0] fb_seq_rdata;
  logic        fb_in_gnt;
  logic        fb_in_rvalid;
  logic [31:0] fb_in_rdata;
  logic        mem_idle_fb;
  logic [3:0][31:0] rdata_fb;

  acx_xform dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .xform_start          (xform_start),
    .xform_channel        (xform_channel),
    .xform_busy           (xform_busy),
    .xform_done           (xform_done),
    .xform_exponent       (xform_exponent),
    .xform_pretwiddle_done(xform_pretwiddle_done),
    .last_block_parity    (last_block_parity),
    .vb_valid             (1'b0),
    .vb_a                 (32'b0),
    .vb_b                 (32'b0),
    .vb_w                 (32'b0),
    .vb_scale             (1'b0),
    .vb_out_valid         (vb_out_valid),
    .vb_x                 (vb_x),
    .vb_y                 (vb_y),
    .vb_flags             (vb_flags),
    .xf_rd0_en            (xf_rd0_en),
    .xf_rd0_addr          (xf_rd0_addr),
    .xf_rd0_bank          (xf_rd0_bank),
    .xf_rd1_en            (xf_rd1_en),
    .xf_rd1_addr          (xf_rd1_addr),
    .xf_rd1_bank          (xf_rd1_bank),
    .xf_wr0_en            (xf_wr0_en),
    .xf_wr0_addr          (xf_wr0_addr),
    .xf_wr0_bank          (xf_wr0_bank),
    .xf_wr0_data          (xf_wr0_data),
    .xf_wr1_en            (xf_wr1_en),
    .xf_wr1_addr          (xf_wr1_addr),
    .xf_wr1_bank          (xf_wr1_bank),
    .xf_wr1_data          (xf_wr1_data),
    .xf_rdata0            (xf_rdata0),
    .xf_rdata1            (xf_rdata1),
    .xf_cm_req            (xf_cm_req),
    .xf_cm_addr           (xf_cm_addr),
    .xf_cm_rvalid         (xf_cm_rvalid),
    .xf_cm_rdata          (xf_cm_rdata)
  );

  acx_fbuf u_fbuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .xf_rd0_en     (xf_rd0_en),
    .xf_rd0_addr   (xf_rd0_addr),
    .xf_rd0_bank   (xf_rd0_bank),
    .xf_rd1_en     (xf_rd1_en),
    .xf_rd1_addr   (xf_rd1_addr),
    .xf_rd1_bank   (xf_rd1_bank),
    .xf_wr0_en     (xf_wr0_en),
    .xf_wr0_addr   (xf_wr0_addr),
    .xf_wr0_bank   (xf_wr0_bank),
    .xf_wr0_data   (xf_wr0_data),
    .xf_wr1_en     (xf_wr1_en),
    .xf_wr1_addr   (xf_wr1_addr),
    .xf_wr1_bank   (xf_wr1_bank),
    .xf_wr1_data   (xf_wr1_data),
    .xf_rdata0     (xf_rdata0),
    .xf_rdata1     (xf_rdata1),
    .fb_in_req     (1'b0),
    .fb_in_we      (1'b0),
    .fb_in_addr    (11'b0),
    .fb_in_wdata   (32'b0),
    .fb_in_gnt     (fb_in_gnt),
    .fb_in_rvalid  (fb_in_rvalid),
    .fb_in_rdata   (fb_in_rdata),
    .fb_seq_req    (fb_seq_req),
    .fb_seq_we     (fb_seq_we),
    .fb_seq_addr   (fb_seq_addr),
    .fb_seq_wdata  (fb_seq_wdata),
    .fb_seq_gnt    (fb_seq_gnt),
    .fb_seq_rvalid (fb_seq_rvalid),
    .fb_seq_rdata  (fb_seq_rdata),
    .xform_busy    (xform_busy),
    .mem_hold      (1'b0),
    .mem_idle_fb   (mem_idle_fb),
    .bist_mode     (1'b0),
    .bist_macro_men(4'b0),
    .bist_bus_wen  (1'b0),
    .bist_bus_ren  (1'b0),
    .bist_bus_addr (9'b0),
    .bist_bus_din  (32'b0),
    .bist_bus_bm   (32'b0),
    .rdata_fb      (rdata_fb)
  );

  // coefficient memory: address register, then one word register per cycle of latency
  logic [31:0]                  cm [0:255];
  logic [CM_READ_LATENCY+1:1]   cm_valid_q;
  logic [7:0]                   cm_addr_q;
  logic [CM_READ_LATENCY:1][31:0] cm_word_q;

  always_ff @(posedge clk) begin
    cm_valid_q <= {cm_valid_q[CM_READ_LATENCY:1], rst_n & xf_cm_req};
    cm_addr_q <= xf_cm_addr;
    cm_word_q[1] <= cm[cm_addr_q];
    for (int i = 2; i <= CM_READ_LATENCY; i++) begin
      cm_word_q[i] <= cm_word_q[i-1];
    end
  end

  assign xf_cm_rvalid = cm_valid_q[CM_READ_LATENCY+1];
  assign xf_cm_rdata = cm_word_q[CM_READ_LATENCY];

  // case file
  logic [31:0] schedule [0:16383];
  logic [31:0] cases [0:8191];

  int cycle = 0;
  int first_read = -1;
  int errors = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // observed accesses, in the case file's encoding
  logic [31:0] observed [$];

  function automatic logic [31:0] encode(int offset, bit write, logic [10:0] address);
    return (32'(offset) << 12) | (32'(write) << 11) | 32'(address);
  endfunction

  always @(negedge clk) begin
    if (xf_rd0_en && first_read < 0) begin
      first_read = cycle;
    end
    if (first_read >= 0) begin
      if (xf_rd0_en) observed.push_back(encode(cycle - first_read, 1'b0, xf_rd0_addr));
      if (xf_rd1_en) observed.push_back(encode(cycle - first_read, 1'b0, xf_rd1_addr));
      if (xf_wr0_en) observed.push_back(encode(cycle - first_read, 1'b1, xf_wr0_addr));
      if (xf_wr1_en) observed.push_back(encode(cycle - first_read, 1'b1, xf_wr1_addr));
    end
  end

  // bank use per cycle, counted from the address registers
  always @(negedge clk) begin
    int uses [4];
    uses = '{0, 0, 0, 0};
    if (xf_rd0_en) uses[{^xf_rd0_addr, xf_rd0_addr[0]}]++;
    if (xf_rd1_en) uses[{^xf_rd1_addr, xf_rd1_addr[0]}]++;
    if (xf_wr0_en) uses[{^xf_wr0_addr, xf_wr0_addr[0]}]++;
    if (xf_wr1_en) uses[{^xf_wr1_addr, xf_wr1_addr[0]}]++;
    for (int b = 0; b < 4; b++) begin
      if (uses[b] > 1) begin
        $display("BENCH FAIL bank %0d used %0d times at cycle %0d", b, uses[b], cycle);
        errors++;
      end
    end
  end

  task automatic run_transform(input logic parity, input logic channel, output int cycles,
                               output int pretwiddle_cycles);
    int start_cycle;
    @(posedge clk);
    #1;
    first_read = -1;
    observed.delete();
    last_block_parity = parity;
    xform_channel = channel;
    xform_start = 1'b1;
    start_cycle = cycle;
    @(posedge clk);
    #1;
    xform_start = 1'b0;
    pretwiddle_cycles = -1;
    while (!xform_done) begin
      if (xform_pretwiddle_done) begin
        pretwiddle_cycles = cycle - start_cycle;
      end
      if (!xform_busy) begin
        $display("BENCH FAIL busy low before done");
        errors++;
      end
      @(posedge clk);
      #1;
    end
    cycles = cycle - start_cycle;
  endtask

  // grant sampled between edges, where it is stable
  task automatic wait_grant();
    logic granted;
    do begin
      @(negedge clk);
      granted = fb_seq_gnt;
      @(posedge clk);
      #1;
    end while (!granted);
  endtask

  // a request during the transform waits for its end
  task automatic held_request(output int wait_cycles);
    int request_cycle;
    logic granted;
    fb_seq_req = 1'b1;
    fb_seq_we = 1'b1;
    fb_seq_addr = 11'h700;
    fb_seq_wdata = 32'h5A5A_0001;
    request_cycle = cycle;
    do begin
      @(negedge clk);
      granted = fb_seq_gnt;
      if (granted == xform_busy) begin
        $display("BENCH FAIL grant %0d while busy %0d", granted, xform_busy);
        errors++;
      end
      @(posedge clk);
      #1;
    end while (!granted);
    wait_cycles = cycle - request_cycle;
    fb_seq_req = 1'b0;
  endtask

  initial begin
    int pointer;
    int count;
    int cycles;
    int pretwiddle_cycles;
    int worst;
    int wait_cycles;
    $readmemh("tests/cases/xform_cases.mem", cases);
    $readmemh("tests/cases/xform_schedule.mem", schedule);
    for (int i = 0; i < 256; i++) begin
      cm[i] = cases[i];
    end

    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    worst = 0;
    pointer = 1;
    count = schedule[0];
    for (int t = 0; t < count; t++) begin
      logic parity;
      logic channel;
      int accesses;
      int mismatches;
      parity = schedule[pointer][1];
      channel = schedule[pointer][0];
      accesses = schedule[pointer + 1];
      pointer += 2;

      fork
        run_transform(parity, channel, cycles, pretwiddle_cycles);
        begin
          repeat (20) @(posedge clk);
          #1;
          held_request(wait_cycles);
        end
      join
      repeat (4) @(posedge clk);

      mismatches = 0;
      if (observed.size() != accesses) begin
        $display("BENCH FAIL parity %0d channel %0d: %0d accesses, expected %0d",
                 parity, channel, observed.size(), accesses);
        errors++;
      end

      // same accesses in each cycle, in any order within the cycle
      observed.sort();
      for (int i = 0; i < accesses && i < observed.size(); i++) begin
        if (observed[i] != schedule[pointer + i]) begin
          if (mismatches < 4) begin
            $display("BENCH FAIL parity %0d channel %0d access %0d: %08x, expected %08x",
                     parity, channel, i, observed[i], schedule[pointer + i]);
          end
          mismatches++;
        end
      end
      errors += mismatches;
      pointer += accesses;

      $display("mdct parity %0d channel %0d: %0d accesses checked, pre-twiddle done after %0d cycles, done after %0d cycles, held request granted after %0d cycles",
               parity, channel, accesses, pretwiddle_cycles, cycles, wait_cycles);
      if (cycles > worst) begin
        worst = cycles;
      end
    end

    $display("mdct cycles per channel: %0d (limit %0d)", worst, MDCT_CYCLE_LIMIT);
    if (worst > MDCT_CYCLE_LIMIT) begin
      $display("BENCH FAIL mdct takes %0d cycles", worst);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
