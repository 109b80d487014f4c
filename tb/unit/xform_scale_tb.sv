`timescale 1ns / 1ps

module xform_scale_tb;

  import acx_pkg::*;

  localparam int CM_READ_LATENCY = 2;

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
  logic        vb_valid = 1'b0;
  logic [31:0] vb_a = '0;
  logic [31:0] vb_b = '0;
  logic [31:0] vb_w = '0;
  logic        vb_scale = 1'b0;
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
    .vb_valid             (vb_valid),
    .vb_a                 (vb_a),
    .vb_b                 (vb_b),
    .vb_w                 (vb_w),
    .vb_scale             (vb_scale),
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

  logic [31:0] cases [0:8191];
  logic [31:0] read_words [$];

  int cycle = 0;
  int errors = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (fb_seq_rvalid) begin
      read_words.push_back(fb_seq_rdata);
    end
  end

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

  // one request per cycle while granted
  task automatic fb_access(input logic write, input logic [10:0] address, input logic [31:0] data);
    fb_seq_req = 1'b1;
    fb_seq_we = write;
    fb_seq_addr = address;
    fb_seq_wdata = data;
    wait_grant();
    fb_seq_req = 1'b0;
  endtask

  function automatic logic [10:0] fold_address(logic parity, logic channel, int pair);
    return {2'b00, parity, channel, 7'(pair ^ 1)};
  endfunction

  task automatic run_case(input int base, input int number);
    logic parity;
    logic channel;
    logic [4:0] exponent;
    int mismatches;
    int start_cycle;
    int cycles;
    parity = cases[base][1];
    channel = cases[base][0];
    exponent = cases[base + 1][4:0];

    // fold areas of the last block and the one before
    for (int p = 0; p < 128; p++) begin
      fb_access(1'b1, fold_address(parity, channel, p), cases[base + 2 + p]);
      fb_access(1'b1, fold_address(~parity, channel, p), cases[base + 130 + p]);
    end

    // output area filled with a pattern the transform must replace
    for (int k = 0; k < 128; k++) begin
      fb_access(1'b1, FB_OUT_BASE | {3'b0, channel, 7'(k)}, 32'hDEAD_0000 | 32'(k));
    end

    @(posedge clk);
    #1;
    last_block_parity = parity;
    xform_channel = channel;
    xform_start = 1'b1;
    start_cycle = cycle;
    @(posedge clk);
    #1;
    xform_start = 1'b0;
    while (!xform_done) begin
      @(posedge clk);
      #1;
    end
    cycles = cycle - start_cycle;
    if (xform_exponent != exponent) begin
      $display("BENCH FAIL case %0d: exponent %0d, expected %0d", number, xform_exponent, exponent);
      errors++;
    end

    // read the coefficients back
    read_words.delete();
    for (int k = 0; k < 128; k++) begin
      fb_access(1'b0, FB_OUT_BASE | {3'b0, channel, 7'(k)}, 32'b0);
    end
    repeat (6) @(posedge clk);
    #1;
    mismatches = 0;
    if (read_words.size() != 128) begin
      $display("BENCH FAIL case %0d: %0d words read back", number, read_words.size());
      errors++;
    end
    for (int k = 0; k < 128 && k < read_words.size(); k++) begin
      if (read_words[k] !== cases[base + 258 + k]) begin
        if (mismatches < 4) begin
          $display("BENCH FAIL case %0d word %0d: %08x, expected %08x", number, k, read_words[k],
                   cases[base + 258 + k]);
        end
        mismatches++;
      end
    end
    errors += mismatches;
    $display("case %0d parity %0d channel %0d: exponent %0d, %0d of 128 words match, %0d cycles",
             number, parity, channel, xform_exponent, 128 - mismatches, cycles);
  endtask

  // vector butterflies back to back, results in order
  task automatic run_vectors(input int base, input int count);
    int results;
    int mismatches;
    results = 0;
    mismatches = 0;
    fork
      begin
        @(posedge clk);
        #1;
        for (int i = 0; i < count; i++) begin
          vb_valid = 1'b1;
          vb_a = cases[base + 7 * i];
          vb_b = cases[base + 7 * i + 1];
          vb_w = cases[base + 7 * i + 2];
          vb_scale = cases[base + 7 * i + 3][0];
          @(posedge clk);
          #1;
        end
        vb_valid = 1'b0;
      end
      begin
        while (results < count) begin
          @(negedge clk);
          if (vb_out_valid) begin
            int entry;
            entry = base + 7 * results;
            if (vb_x !== cases[entry + 4] || vb_y !== cases[entry + 5] || vb_flags !== cases[entry + 6][1:0]) begin
              if (mismatches < 4) begin
                $display("BENCH FAIL vector %0d: %08x %08x flags %0d, expected %08x %08x flags %0d", results,
                         vb_x, vb_y, vb_flags, cases[entry + 4], cases[entry + 5], cases[entry + 6][1:0]);
              end
              mismatches++;
            end
            results++;
          end
        end
      end
    join
    errors += mismatches;
    $display("vector butterflies: %0d of %0d match", count - mismatches, count);
  endtask

  initial begin
    int pointer;
    int count;
    $readmemh("tests/cases/xform_cases.mem", cases);
    for (int i = 0; i < 256; i++) begin
      cm[i] = cases[i];
    end

    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    pointer = 257;
    count = cases[256];
    for (int t = 0; t < count; t++) begin
      run_case(pointer, t);
      pointer += 386;
    end
    run_vectors(pointer + 1, cases[pointer]);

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
