`timescale 1ns / 1ps

module fbuf_tb;

  localparam int READ_PATH_CYCLES = 4;
  localparam int REQUEST_READ_LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4 clk = ~clk;

  // transform port, driven as if from address registers
  logic        xf_rd0_en = 1'b0;
  logic [10:0] xf_rd0_addr = '0;
  logic [1:0]  xf_rd0_bank = '0;
  logic        xf_rd1_en = 1'b0;
  logic [10:0] xf_rd1_addr = '0;
  logic [1:0]  xf_rd1_bank = '0;
  logic        xf_wr0_en = 1'b0;
  logic [10:0] xf_wr0_addr = '0;
  logic [1:0]  xf_wr0_bank = '0;
  logic [31:0] xf_wr0_data = '0;
  logic        xf_wr1_en = 1'b0;
  logic [10:0] xf_wr1_addr = '0;
  logic [1:0]  xf_wr1_bank = '0;
  logic [31:0] xf_wr1_data = '0;
  logic [31:0] xf_rdata0;
  logic [31:0] xf_rdata1;

  logic        fb_in_req = 1'b0;
  logic        fb_in_we = 1'b0;
  logic [10:0] fb_in_addr = '0;
  logic [31:0] fb_in_wdata = '0;
  logic        fb_in_gnt;
  logic        fb_in_rvalid;
  logic [31:0] fb_in_rdata;
  logic        fb_seq_req = 1'b0;
  logic        fb_seq_we = 1'b0;
  logic [10:0] fb_seq_addr = '0;
  logic [31:0] fb_seq_wdata = '0;
  logic        fb_seq_gnt;
  logic        fb_seq_rvalid;
  logic [31:0] fb_seq_rdata;

  logic        xform_busy = 1'b0;
  logic        mem_hold = 1'b0;
  logic        mem_idle_fb;

  logic        bist_mode = 1'b0;
  logic [3:0]  bist_macro_men = '0;
  logic        bist_bus_wen = 1'b0;
  logic        bist_bus_ren = 1'b0;
  logic [8:0]  bist_bus_addr = '0;
  logic [31:0] bist_bus_din = '0;
  logic [31:0] bist_bus_bm = '0;
  logic [3:0][31:0] rdata_fb;

  logic        operand_valid;
  logic        operand_vector;
  logic        operand_twiddle;
  logic        operand_reverse;
  logic        operand_scale;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_w;

  acx_fbuf dut (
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
    .fb_in_req     (fb_in_req),
    .fb_in_we      (fb_in_we),
    .fb_in_addr    (fb_in_addr),
    .fb_in_wdata   (fb_in_wdata),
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
    .mem_hold      (mem_hold),
    .mem_idle_fb   (mem_idle_fb),
    .bist_mode     (bist_mode),
    .bist_macro_men(bist_macro_men),
    .bist_bus_wen  (bist_bus_wen),
    .bist_bus_ren  (bist_bus_ren),
    .bist_bus_addr (bist_bus_addr),
    .bist_bus_din  (bist_bus_din),
    .bist_bus_bm   (bist_bus_bm),
    .rdata_fb      (rdata_fb)
  );

  // operand register of the transform engine, loading every cycle
  acx_xform_operand u_operand (
    .clk             (clk),
    .rst_n           (rst_n),
    .fb_rdata0       (xf_rdata0),
    .fb_rdata1       (xf_rdata1),
    .cm_rdata        (32'b0),
    .vb_valid        (1'b0),
    .vb_a            (32'b0),
    .vb_b            (32'b0),
    .vb_w            (32'b0),
    .vb_scale        (1'b0),
    .op_valid        (1'b1),
    .op_twiddle      (1'b0),
    .op_fold         (1'b0),
    .op_fold_previous(1'b0),
    .op_exchange     (1'b0),
    .op_reverse      (1'b0),
    .operand_valid   (operand_valid),
    .operand_vector  (operand_vector),
    .operand_twiddle (operand_twiddle),
    .operand_reverse (operand_reverse),
    .operand_scale   (operand_scale),
    .operand_a       (operand_a),
    .operand_b       (operand_b),
    .operand_w       (operand_w)
  );

  int errors = 0;
  int cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [1:0] bank_of(logic [10:0] address);
    return {^address, address[0]};
  endfunction

  function automatic logic [31:0] pattern(logic [10:0] address, logic [7:0] pass);
    return {pass, 2'b10, address, ~address};
  endfunction

  // an address of the given bank near a start point
  function automatic logic [10:0] address_in(logic [1:0] bank, logic [10:0] start);
    logic [10:0] address;
    address = start;
    while (bank_of(address) != bank) begin
      address = address + 11'd1;
    end
    return address;
  endfunction

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic request(input logic from_in, input logic write, input logic [10:0] address,
                         input logic [31:0] data, output int grant_cycle);
    logic granted;
    if (from_in) begin
      fb_in_req = 1'b1;
      fb_in_we = write;
      fb_in_addr = address;
      fb_in_wdata = data;
    end else begin
      fb_seq_req = 1'b1;
      fb_seq_we = write;
      fb_seq_addr = address;
      fb_seq_wdata = data;
    end
    do begin
      @(negedge clk);
      granted = from_in ? fb_in_gnt : fb_seq_gnt;
      grant_cycle = cycle + 1;
      next_cycle();
    end while (!granted);
    fb_in_req = 1'b0;
    fb_seq_req = 1'b0;
  endtask

  // read through a request port: grant edge to rvalid, and the word
  task automatic request_read(input logic from_in, input logic [10:0] address, input logic [31:0] expected);
    int grant_cycle;
    int latency;
    logic [31:0] word;
    request(from_in, 1'b0, address, 32'b0, grant_cycle);
    latency = -1;
    for (int k = 0; k < 8; k++) begin
      @(negedge clk);
      if (from_in ? fb_in_rvalid : fb_seq_rvalid) begin
        latency = cycle - grant_cycle;
        word = from_in ? fb_in_rdata : fb_seq_rdata;
        break;
      end
    end
    $display("request read, %s port, bank %0d: grant to rvalid %0d cycles", from_in ? "stream" : "sequencer",
             bank_of(address), latency);
    if (latency != REQUEST_READ_LATENCY || word !== expected) begin
      $display("BENCH FAIL request read of %03x: latency %0d, word %08x, expected %08x", address, latency, word, expected);
      errors++;
    end
    next_cycle();
  endtask

  // transform reads: address register edge to operand register
  task automatic transform_read(input logic [10:0] address0, input logic [10:0] address1,
                                input logic [31:0] expected0, input logic [31:0] expected1);
    int latency0;
    int latency1;
    xf_rd0_en = 1'b1;
    xf_rd0_addr = address0;
    xf_rd0_bank = bank_of(address0);
    xf_rd1_en = 1'b1;
    xf_rd1_addr = address1;
    xf_rd1_bank = bank_of(address1);
    latency0 = -1;
    latency1 = -1;
    for (int k = 1; k <= 8; k++) begin
      @(posedge clk);
      #1;
      xf_rd0_en = 1'b0;
      xf_rd1_en = 1'b0;
      if (latency0 < 0 && operand_a === expected0) latency0 = k;
      if (latency1 < 0 && operand_b === expected1) latency1 = k;
    end
    $display("read path, read 0 bank %0d, read 1 bank %0d: %0d and %0d cycles",
             bank_of(address0), bank_of(address1), latency0, latency1);
    if (latency0 != READ_PATH_CYCLES || latency1 != READ_PATH_CYCLES) begin
      $display("BENCH FAIL read path of %03x and %03x", address0, address1);
      errors++;
    end
  endtask

  task automatic transform_write(input logic [10:0] address0, input logic [10:0] address1,
                                 input logic [31:0] data0, input logic [31:0] data1);
    xf_wr0_en = 1'b1;
    xf_wr0_addr = address0;
    xf_wr0_bank = bank_of(address0);
    xf_wr0_data = data0;
    xf_wr1_en = 1'b1;
    xf_wr1_addr = address1;
    xf_wr1_bank = bank_of(address1);
    xf_wr1_data = data1;
    next_cycle();
    xf_wr0_en = 1'b0;
    xf_wr1_en = 1'b0;
  endtask

  task automatic bist_cycle(input logic [3:0] men, input logic write, input logic read,
                            input logic [8:0] row, input logic [31:0] data);
    bist_macro_men = men;
    bist_bus_wen = write;
    bist_bus_ren = read;
    bist_bus_addr = row;
    bist_bus_din = data;
    bist_bus_bm = '1;
    next_cycle();
    bist_macro_men = '0;
    bist_bus_wen = 1'b0;
    bist_bus_ren = 1'b0;
  endtask

  initial begin
    logic [10:0] address [4];
    logic [10:0] second [4];
    int grant_cycle;

    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    next_cycle();
    if (!mem_idle_fb) begin
      $display("BENCH FAIL not idle after reset");
      errors++;
    end

    for (int b = 0; b < 4; b++) begin
      address[b] = address_in(2'(b), 11'(300 * b + 17));
      second[b] = address_in(2'(b), 11'(300 * b + 901));
    end

    // writes through both request ports, then every bank read on each
    for (int b = 0; b < 4; b++) begin
      request(1'b1, 1'b1, address[b], pattern(address[b], 8'h11), grant_cycle);
      request(1'b0, 1'b1, second[b], pattern(second[b], 8'h11), grant_cycle);
    end
    for (int b = 0; b < 4; b++) begin
      request_read(1'b1, address[b], pattern(address[b], 8'h11));
      request_read(1'b0, second[b], pattern(second[b], 8'h11));
    end

    // stream input first when both ask
    fb_in_req = 1'b1;
    fb_in_we = 1'b0;
    fb_in_addr = address[0];
    fb_seq_req = 1'b1;
    fb_seq_we = 1'b0;
    fb_seq_addr = second[1];
    @(negedge clk);
    if (!fb_in_gnt || fb_seq_gnt) begin
      $display("BENCH FAIL stream input not served first");
      errors++;
    end
    next_cycle();
    fb_in_req = 1'b0;
    @(negedge clk);
    if (!fb_seq_gnt) begin
      $display("BENCH FAIL sequencer not served after the stream input");
      errors++;
    end
    next_cycle();
    fb_seq_req = 1'b0;
    repeat (4) next_cycle();

    // no grant while a transform runs or the memories are held
    fb_seq_req = 1'b1;
    fb_seq_addr = address[2];
    xform_busy = 1'b1;
    @(negedge clk);
    if (fb_seq_gnt || mem_idle_fb) begin
      $display("BENCH FAIL grant or idle while the transform is busy");
      errors++;
    end
    xform_busy = 1'b0;
    mem_hold = 1'b1;
    @(negedge clk);
    if (fb_seq_gnt) begin
      $display("BENCH FAIL grant while the memories are held");
      errors++;
    end
    mem_hold = 1'b0;
    fb_seq_req = 1'b0;
    next_cycle();

    // transform writes, both ports in one cycle
    for (int b = 0; b < 4; b++) begin
      transform_write(address[b], second[(b + 1) % 4], pattern(address[b], 8'h22),
                      pattern(second[(b + 1) % 4], 8'h22));
    end

    // every ordered pair of banks on the two transform reads
    for (int b0 = 0; b0 < 4; b0++) begin
      for (int b1 = 0; b1 < 4; b1++) begin
        if (b0 != b1) begin
          transform_read(address[b0], second[b1], pattern(address[b0], 8'h22), pattern(second[b1], 8'h22));
          transform_read(second[b0], address[b1], pattern(second[b0], 8'h22), pattern(address[b1], 8'h22));
        end
      end
    end

    // bist: each bank row holds the word the map gives it
    repeat (2) next_cycle();
    if (!mem_idle_fb) begin
      $display("BENCH FAIL not idle before bist");
      errors++;
    end
    bist_mode = 1'b1;
    repeat (2) next_cycle();
    for (int b = 0; b < 4; b++) begin
      bist_cycle(4'(1 << b), 1'b0, 1'b1, address[b][10:2], 32'b0);
      next_cycle();
      if (rdata_fb[b] !== pattern(address[b], 8'h22)) begin
        $display("BENCH FAIL bist read of bank %0d row %0d: %08x", b, address[b][10:2], rdata_fb[b]);
        errors++;
      end
      bist_cycle(4'(1 << b), 1'b1, 1'b0, second[b][10:2], pattern(second[b], 8'h33));
    end
    next_cycle();
    bist_mode = 1'b0;
    repeat (2) next_cycle();
    for (int b = 0; b < 4; b++) begin
      request_read(1'b0, second[b], pattern(second[b], 8'h33));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
