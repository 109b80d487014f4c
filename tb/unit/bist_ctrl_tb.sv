module bist_ctrl_tb;

  import acx_pkg::*;

  localparam realtime CORE_PERIOD = 8.695ns;
  localparam int MACROS = 9;
  localparam int READ_LATENCY = 3;
  localparam int IDLE_ENTRY_LIMIT = 20;

  logic                      clk;
  logic                      core_rst_n;
  logic                      rst_n;
  logic                      scan_en;

  logic                      bist_en;
  logic                      bist_ready;
  logic [3:0]                bist_sel;
  logic [8:0]                bist_addr;
  logic [63:0]               bist_din;
  logic [63:0]               bist_bm;
  logic                      bist_men;
  logic                      bist_wen;
  logic                      bist_ren;
  logic [63:0]               bist_dout;

  logic                      mem_hold;
  logic [5:0]                mem_idle;
  logic                      bist_mode;
  logic [8:0]                bist_macro_men;
  logic                      bist_bus_wen;
  logic                      bist_bus_ren;
  logic [8:0]                bist_bus_addr;
  logic [63:0]               bist_bus_din;
  logic [63:0]               bist_bus_bm;
  logic [3:0][31:0]          rdata_fb;
  logic [VQ_LANES-1:0][63:0] rdata_cb;
  logic [31:0]               rdata_cm;

  // functional traffic of the units that own the macros
  logic [MACROS-1:0]         men;
  logic [MACROS-1:0]         wen;
  logic [8:0]                addr;
  logic [63:0]               din;
  logic [5:0]                busy_count[6];

  int                        errors;
  int                        edge_count;
  int                        hold_edge;
  int                        idle_edge;
  int                        mode_edge;
  int                        ready_edge;
  int                        low_edge;
  int                        entries;
  logic                      last_mode;
  logic                      last_ready;
  logic                      last_hold;
  logic                      units_idle_last;

  // reads in flight: due edge and expected word
  int                        read_due[$];
  logic [63:0]               read_word[$];
  logic [63:0]               dout_last;
  logic [63:0]               written[MACROS][16];

  acx_reset_sync u_reset (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .test_mode(1'b0),
    .rst_n_out(rst_n)
  );

  acx_bist_ctrl dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .bist_en           (bist_en),
    .bist_ready        (bist_ready),
    .bist_sel          (bist_sel),
    .bist_addr         (bist_addr),
    .bist_din          (bist_din),
    .bist_bm           (bist_bm),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_dout         (bist_dout),
    .mem_hold          (mem_hold),
    .mem_idle_seq      (mem_idle[0]),
    .mem_idle_stream_in(mem_idle[1]),
    .mem_idle_xform    (mem_idle[2]),
    .mem_idle_fbuf     (mem_idle[3]),
    .mem_idle_coefmem  (mem_idle[4]),
    .mem_idle_vq       (mem_idle[5]),
    .bist_mode         (bist_mode),
    .bist_macro_men    (bist_macro_men),
    .bist_bus_wen      (bist_bus_wen),
    .bist_bus_ren      (bist_bus_ren),
    .bist_bus_addr     (bist_bus_addr),
    .bist_bus_din      (bist_bus_din),
    .bist_bus_bm       (bist_bus_bm),
    .rdata_fb          (rdata_fb),
    .rdata_cb          (rdata_cb),
    .rdata_cm          (rdata_cm)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_fb
    acx_sram_512x32 u_sram (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .men      (men[bank]),
      .wen      (wen[bank]),
      .ren      (!wen[bank]),
      .addr     (addr),
      .din      (din[31:0]),
      .bm       (32'hFFFF_FFFF),
      .bist_en  (bist_mode),
      .bist_men (bist_macro_men[bank]),
      .bist_wen (bist_bus_wen),
      .bist_ren (bist_bus_ren),
      .bist_addr(bist_bus_addr),
      .bist_din (bist_bus_din[31:0]),
      .bist_bm  (bist_bus_bm[31:0]),
      .rdata    (rdata_fb[bank])
    );
  end

  for (genvar lane = 0; lane < VQ_LANES; lane++) begin : g_cb
    acx_sram_256x64 u_sram (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .men      (men[4+lane]),
      .wen      (wen[4+lane]),
      .ren      (!wen[4+lane]),
      .addr     (addr[7:0]),
      .din      (din),
      .bm       ({64{1'b1}}),
      .bist_en  (bist_mode),
      .bist_men (bist_macro_men[4+lane]),
      .bist_wen (bist_bus_wen),
      .bist_ren (bist_bus_ren),
      .bist_addr(bist_bus_addr[7:0]),
      .bist_din (bist_bus_din),
      .bist_bm  (bist_bus_bm),
      .rdata    (rdata_cb[lane])
    );
  end

  acx_sram_256x32 u_cm (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .men      (men[8]),
    .wen      (wen[8]),
    .ren      (!wen[8]),
    .addr     (addr[7:0]),
    .din      (din[31:0]),
    .bm       (32'hFFFF_FFFF),
    .bist_en  (bist_mode),
    .bist_men (bist_macro_men[8]),
    .bist_wen (bist_bus_wen),
    .bist_ren (bist_bus_ren),
    .bist_addr(bist_bus_addr[7:0]),
    .bist_din (bist_bus_din[31:0]),
    .bist_bm  (bist_bus_bm[31:0]),
    .rdata    (rdata_cm)
  );

  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = !clk;
  end

  initial begin
    #(2ms);
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

  function automatic bit exists(input int sel);
    return sel < 4 + VQ_LANES && sel < 8 || sel == 8;
  endfunction

  function automatic logic [63:0] width_mask(input int sel);
    return (sel >= 4 && sel < 8) ? {64{1'b1}} : {32'd0, {32{1'b1}}};
  endfunction

  // unit models: macro enables registered from a grant that mem_hold blocks,
  // and an idle flag that some units raise only after a while
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= '0;
      for (int unit = 0; unit < 6; unit++) begin
        busy_count[unit] <= 6'd0;
      end
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        men[macro] <= !mem_hold && exists(macro) && ($urandom % 3 == 0);
        wen[macro] <= $urandom % 2;
      end
      addr <= 9'd16 + 9'($urandom % 16);
      din <= {$urandom, $urandom};
      for (int unit = 0; unit < 6; unit++) begin
        if (!mem_hold && $urandom % 50 == 0) begin
          busy_count[unit] <= 6'($urandom % 40);
        end else if (busy_count[unit] != 0) begin
          busy_count[unit] <= busy_count[unit] - 6'd1;
        end
      end
    end
  end

  always_comb begin
    for (int unit = 0; unit < 6; unit++) begin
      mem_idle[unit] = busy_count[unit] == 0 && (unit != 3 || men[3:0] == 4'd0)
                     && (unit != 4 || !men[8]) && (unit != 5 || men[7:4] == 4'd0);
    end
  end

  always @(posedge clk) begin
    edge_count++;
  end

  // sequence and read checks, just after each edge
  always @(posedge clk) begin
    logic units_idle;
    units_idle = &mem_idle;
    #1ns;
    if (rst_n) begin
      if (mem_hold && !last_hold) begin
        hold_edge = edge_count;
      end
      if (bist_mode && !last_mode) begin
        mode_edge = edge_count;
        if (!units_idle_last) begin
          $display("ERROR bist_mode rose without a cycle of idle units before it");
          errors++;
        end
        if (!mem_hold) begin
          $display("ERROR bist_mode rose without mem_hold");
          errors++;
        end
      end
      if (bist_ready && !last_ready) begin
        ready_edge = edge_count;
        entries++;
        if (ready_edge != mode_edge + 1 || !bist_mode) begin
          $display("ERROR bist_ready rose %0d edges after bist_mode", ready_edge - mode_edge);
          errors++;
        end
      end
      if (!bist_ready && last_ready) begin
        low_edge = edge_count;
      end
      if (!bist_mode && last_mode && last_ready) begin
        $display("ERROR bist_mode fell together with bist_ready");
        errors++;
      end
      if (!bist_mode && last_mode && edge_count != low_edge + 2 && ready_edge > hold_edge) begin
        $display("ERROR bist_mode fell %0d edges after bist_ready", edge_count - low_edge);
        errors++;
      end
      if (!mem_hold && last_hold && last_mode) begin
        $display("ERROR mem_hold released in bist mode");
        errors++;
      end
      if (!mem_hold && last_hold && ready_edge > hold_edge && edge_count != low_edge + 4) begin
        $display("ERROR mem_hold released %0d edges after bist_ready fell", edge_count - low_edge);
        errors++;
      end
      if (bist_ready && !mem_hold) begin
        $display("ERROR bist_ready without mem_hold");
        errors++;
      end

      // read data on the third edge after the pins were sampled, held otherwise
      if (read_due.size() > 0 && read_due[0] == edge_count) begin
        void'(read_due.pop_front());
        dout_last = read_word.pop_front();
        if (bist_dout !== dout_last) begin
          $display("ERROR bist_dout %h, expected %h", bist_dout, dout_last);
          errors++;
        end
      end else if (bist_dout !== dout_last) begin
        $display("ERROR bist_dout changed without a read");
        errors++;
      end
    end
    units_idle_last = units_idle;
    last_mode = bist_mode;
    last_ready = bist_ready;
    last_hold = mem_hold;
  end

  task automatic bus_idle();
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_sel = $urandom;
    bist_addr = $urandom;
    bist_din = {$urandom, $urandom};
    bist_bm = {$urandom, $urandom};
  endtask

  // one command, sampled at the next edge
  task automatic command(input int sel, input int row, input bit write, input bit read,
                         input logic [63:0] data, input logic [63:0] mask);
    bist_sel = 4'(sel);
    bist_addr = 9'(row);
    bist_din = data;
    bist_bm = mask;
    bist_men = 1'b1;
    bist_wen = write;
    bist_ren = read;
    if (exists(sel) && write) begin
      written[sel][row] = (written[sel][row] & ~mask | data & mask) & width_mask(sel);
    end
    if (read) begin
      read_due.push_back(edge_count + 1 + READ_LATENCY);
      read_word.push_back(exists(sel) ? written[sel][row] : 64'd0);
    end
    @(posedge clk);
    #1ns;
    bus_idle();
  endtask

  task automatic enter();
    int start;
    @(posedge clk);
    #1ns;
    bist_en = 1'b1;
    start = edge_count;
    while (!bist_ready) begin
      @(posedge clk);
      #1ns;
      if (edge_count - start > 200) begin
        $display("BENCH FAIL bist_ready never rose");
        $fatal(1);
      end
    end
  endtask

  task automatic leave();
    @(posedge clk);
    #1ns;
    bist_en = 1'b0;
    @(posedge clk);
    #1ns;
    if (bist_ready) begin
      $display("ERROR bist_ready still high on the edge after bist_en fell");
      errors++;
    end
    repeat (8) @(posedge clk);
    #1ns;
  endtask

  initial begin
    errors = 0;
    edge_count = 0;
    entries = 0;
    hold_edge = 0;
    mode_edge = 0;
    ready_edge = 0;
    low_edge = 0;
    last_mode = 1'b0;
    last_ready = 1'b0;
    last_hold = 1'b0;
    units_idle_last = 1'b0;
    dout_last = 64'd0;
    scan_en = 1'b0;
    bist_en = 1'b0;
    bus_idle();
    core_rst_n = 1'b0;
    #(100ns);
    core_rst_n = 1'b1;
    repeat (50) @(posedge clk);

    // fill a few rows of every macro, then read them back
    enter();
    for (int sel = 0; sel < 16; sel++) begin
      for (int row = 0; row < 16; row++) begin
        command(sel, row, 1'b1, 1'b0, {$urandom, $urandom}, {64{1'b1}});
      end
    end
    for (int sel = 15; sel >= 0; sel--) begin
      for (int row = 0; row < 16; row++) begin
        command(sel, row, 1'b0, 1'b1, 64'd0, 64'd0);
      end
    end
    leave();

    // random traffic with bit masks, gaps and several entries and exits
    for (int round = 0; round < 20; round++) begin
      repeat ($urandom % 60) @(posedge clk);
      enter();
      for (int i = 0; i < 100; i++) begin
        int sel;
        sel = $urandom % 10;
        if (sel == 9) begin
          sel = 9 + $urandom % 7;
        end
        command(sel, $urandom % 16, $urandom % 2, $urandom % 2, {$urandom, $urandom},
                {$urandom, $urandom});
        repeat ($urandom % 3) @(posedge clk);
      end
      leave();
    end

    // bist_en dropped before the macros were handed over
    for (int round = 0; round < 10; round++) begin
      @(posedge clk);
      #1ns;
      bist_en = 1'b1;
      repeat ($urandom % 6) @(posedge clk);
      #1ns;
      bist_en = 1'b0;
      repeat (10) @(posedge clk);
    end

    // entry time with every unit idle, from the edge that samples bist_en
    repeat (60) @(posedge clk);
    force mem_idle = '1;
    enter();
    #1ns;
    $display("bist_ready %0d edges after the edge that sampled bist_en, with idle units",
             ready_edge - hold_edge);
    if (ready_edge - hold_edge != 3 || ready_edge - hold_edge >= IDLE_ENTRY_LIMIT) begin
      $display("ERROR entry with idle units took %0d edges", ready_edge - hold_edge);
      errors++;
    end
    command(8, 3, 1'b0, 1'b1, 64'd0, 64'd0);
    repeat (4) @(posedge clk);
    leave();
    release mem_idle;

    // scan shift keeps every macro off
    scan_en = 1'b1;
    repeat (20) @(posedge clk);
    scan_en = 1'b0;

    repeat (20) @(posedge clk);
    $display("bist entries %0d, read latency %0d", entries, READ_LATENCY);
    if (read_due.size() != 0) begin
      $display("ERROR %0d reads never returned", read_due.size());
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
