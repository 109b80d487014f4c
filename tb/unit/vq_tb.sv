module vq_tb;

  import acx_pkg::*;

  localparam int READ_LATENCY = 5;
  localparam int CASES = 9;
  localparam int MAX_SEARCHES = 8;
  localparam int FULL_SEARCH = 2 * LANE_CODEWORDS;
  localparam int IDLE_ACCEPT = 1;
  localparam int IDLE_WINNER = 2;

  logic                      clk;
  logic                      rst_n;
  logic                      scan_en;

  logic                      vq_start;
  logic                      vq_start_ready;
  logic [63:0]               vq_target;
  logic                      vq_result_valid;
  logic                      vq_result_ready;
  logic [9:0]                vq_result_index;
  logic [19:0]               vq_result_distance;
  logic                      vq_busy;
  logic                      abort_enable;

  logic                      cb_seq_req;
  logic                      cb_seq_gnt;
  logic                      cb_seq_we;
  logic [9:0]                cb_seq_addr;
  logic                      cb_seq_half;
  logic [31:0]               cb_seq_wdata;
  logic                      cb_seq_rvalid;
  logic [31:0]               cb_seq_rdata;

  logic                      mem_hold;
  logic                      mem_idle;
  logic                      bist_mode;
  logic [VQ_LANES-1:0]       bist_macro_men;
  logic                      bist_bus_wen;
  logic                      bist_bus_ren;
  logic [8:0]                bist_bus_addr;
  logic [63:0]               bist_bus_din;
  logic [63:0]               bist_bus_bm;
  logic [VQ_LANES-1:0][63:0] rdata_cb;

  acx_vq dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .vq_start          (vq_start),
    .vq_start_ready    (vq_start_ready),
    .vq_target         (vq_target),
    .vq_result_valid   (vq_result_valid),
    .vq_result_ready   (vq_result_ready),
    .vq_result_index   (vq_result_index),
    .vq_result_distance(vq_result_distance),
    .vq_busy           (vq_busy),
    .abort_enable      (abort_enable),
    .cb_seq_req        (cb_seq_req),
    .cb_seq_gnt        (cb_seq_gnt),
    .cb_seq_we         (cb_seq_we),
    .cb_seq_addr       (cb_seq_addr),
    .cb_seq_half       (cb_seq_half),
    .cb_seq_wdata      (cb_seq_wdata),
    .cb_seq_rvalid     (cb_seq_rvalid),
    .cb_seq_rdata      (cb_seq_rdata),
    .mem_hold          (mem_hold),
    .mem_idle          (mem_idle),
    .bist_mode         (bist_mode),
    .bist_macro_men    (bist_macro_men),
    .bist_bus_wen      (bist_bus_wen),
    .bist_bus_ren      (bist_bus_ren),
    .bist_bus_addr     (bist_bus_addr),
    .bist_bus_din      (bist_bus_din),
    .bist_bus_bm       (bist_bus_bm),
    .rdata_cb          (rdata_cb)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // cases written by model/gen_vq_cases.py
  string case_name [CASES] = '{"noabort", "forced", "disabled", "random", "equal", "lastrow", "drift", "idle",
                                "lastidle"};
  string case_codebook [CASES] = '{"noabort", "forced", "random", "random", "equal", "lastrow", "drift", "random",
                                    "lastidle"};
  bit    case_by_lanes [CASES] = '{0, 0, 0, 0, 0, 1, 1, 0, 1};

  logic [63:0]  codebook [1024];
  logic [175:0] searches [MAX_SEARCHES + 1];
  int           errors;
  int           cycle;
  int           lone_noabort;
  int           lone_forced;
  int           full_search;
  logic [63:0]  last_target [2];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // a lane's pipeline gate passes an edge only if its enable is high before that edge
  logic [VQ_LANES-1:0] lane_open;

  for (genvar l = 0; l < VQ_LANES; l++) begin : g_lane_open
    assign lane_open[l] = dut.g_lane[l].u_lane.pipeline_enable;
  end

  // host codebook access
  task automatic codebook_access(input logic write, input logic [9:0] codeword, input logic half,
                                 input logic [31:0] data, output logic [31:0] rdata);
    int granted;
    cb_seq_req = 1'b1;
    cb_seq_we = write;
    cb_seq_addr = codeword;
    cb_seq_half = half;
    cb_seq_wdata = data;
    do begin
      @(posedge clk);
    end while (!cb_seq_gnt);
    granted = cycle;
    @(negedge clk);
    cb_seq_req = 1'b0;
    cb_seq_wdata = 32'hx;
    if (!write) begin
      do begin
        @(posedge clk);
      end while (!cb_seq_rvalid);
      rdata = cb_seq_rdata;
      if (cycle - granted != READ_LATENCY) begin
        errors++;
        $display("error: codebook read took %0d cycles", cycle - granted);
      end
      @(negedge clk);
    end
  endtask

  task automatic load_codebook(input string file);
    logic [31:0] unused;
    $readmemh(file, codebook);
    for (int i = 0; i < 1024; i++) begin
      for (int half = 0; half < 2; half++) begin
        codebook_access(1'b1, 10'(i), half[0], codebook[i][32*half +: 32], unused);
      end
    end
  endtask

  task automatic read_back(input int count);
    logic [31:0] rdata;
    for (int n = 0; n < count; n++) begin
      int i;
      int half;
      i = $urandom_range(1023);
      half = $urandom_range(1);
      codebook_access(1'b0, 10'(i), half[0], 32'd0, rdata);
      if (rdata !== codebook[i][32*half +: 32]) begin
        errors++;
        $display("error: codeword %0d half %0d reads %h, expected %h", i, half, rdata, codebook[i][32*half +: 32]);
      end
    end
  endtask

  // searches back to back with the start always offered, or each offered a gap of cycles after the previous
  // result is taken, with the inverted target on the bus while no start is offered. Results are checked with
  // their cycles.
  task automatic run_searches(input string name, input string file);
    int count;
    int hold;
    int gap;
    int requires;
    int started;
    int finished;
    int waited;
    int first;
    int taken;
    int accept [MAX_SEARCHES];
    int result [MAX_SEARCHES];
    int idle_accepts [2];
    int idle_winners [2];
    int quiet_winners [2];
    $readmemh(file, searches);
    count = int'(searches[0][175:112]);
    abort_enable = searches[0][80];
    hold = int'(searches[0][79:64]);
    gap = int'(searches[0][63:32]);
    requires = int'(searches[0][31:0]);
    started = 0;
    finished = 0;
    waited = 0;
    taken = 0;
    idle_accepts = '{0, 0};
    idle_winners = '{0, 0};
    quiet_winners = '{0, 0};
    @(negedge clk);
    first = cycle;
    while (finished < count) begin
      if (gap == 0) begin
        vq_start = started < count;
        vq_target = searches[started + 1][175:112];
      end else begin
        vq_start = started < count && (started == 0 || (finished == started && cycle - first >= taken + gap));
        vq_target = searches[(started < count ? started : count - 1) + 1][175:112] ^ {64{!vq_start}};
      end
      vq_result_ready = vq_result_valid && waited == hold;
      @(posedge clk);
      if (vq_start && vq_start_ready) begin
        logic parity;
        parity = $sampled(dut.start_parity);
        if ($sampled(lane_open) == '0 && vq_target !== last_target[parity]) begin
          idle_accepts[parity]++;
        end
        last_target[parity] = vq_target;
        accept[started] = cycle - first;
        started++;
      end
      if (gap != 0 && finished < count) begin
        logic [VQ_LANES-1:0]       candidates;
        logic [VQ_LANES-1:0]       parities;
        logic [VQ_LANES-1:0][29:0] keys;
        candidates = $sampled(dut.lane_candidate);
        parities = $sampled(dut.lane_parity);
        keys = $sampled(dut.lane_key);
        for (int l = 0; l < VQ_LANES; l++) begin
          if (candidates[l] && keys[l] == {searches[finished + 1][99:80], searches[finished + 1][73:64]}) begin
            if (!$sampled(lane_open[l])) idle_winners[parities[l]]++;
            if ($sampled(lane_open) == '0) quiet_winners[parities[l]]++;
          end
        end
      end
      if (vq_result_valid && waited == 0) begin
        result[finished] = cycle - first;
      end
      if (vq_result_valid && vq_result_ready) begin
        logic [175:0] expected;
        expected = searches[finished + 1];
        taken = cycle - first;
        if (vq_result_distance !== expected[99:80] || vq_result_index !== expected[73:64]) begin
          errors++;
          $display("error: %s search %0d gives distance %0d index %0d, expected %0d and %0d", name, finished,
                   vq_result_distance, vq_result_index, expected[99:80], expected[73:64]);
        end
        if (accept[finished] != int'(expected[63:32]) || result[finished] != int'(expected[31:0])) begin
          errors++;
          $display("error: %s search %0d accepted at %0d with result at %0d, expected %0d and %0d", name, finished,
                   accept[finished], result[finished], expected[63:32], expected[31:0]);
        end
        finished++;
        waited = 0;
      end else if (vq_result_valid) begin
        waited++;
      end
      @(negedge clk);
    end
    vq_start = 1'b0;
    vq_result_ready = 1'b0;
    $display("%s: %0d searches, results at cycles %0d to %0d", name, count, result[0], result[count - 1]);
    if (gap != 0) begin
      $display("%s: accepted on idle lanes with a new target, %0d of parity 0 and %0d of parity 1", name,
               idle_accepts[0], idle_accepts[1]);
      $display("%s: winners taken with their lane idle, %0d of parity 0 and %0d of parity 1", name,
               idle_winners[0], idle_winners[1]);
      $display("%s: winners taken with every lane idle, %0d of parity 0 and %0d of parity 1", name,
               quiet_winners[0], quiet_winners[1]);
    end
    for (int p = 0; p < 2; p++) begin
      if ((requires & IDLE_ACCEPT) != 0 && idle_accepts[p] == 0) begin
        errors++;
        $display("error: %s accepts no search of parity %0d on idle lanes with a new target", name, p);
      end
      if ((requires & IDLE_WINNER) != 0 && idle_winners[p] == 0) begin
        errors++;
        $display("error: %s takes no winner of parity %0d with its lane idle", name, p);
      end
    end
    if (name == "noabort") begin
      lone_noabort = result[0] - accept[0] - 1;
      full_search = (result[count - 1] - result[0]) / (count - 1);
    end
    if (name == "forced") begin
      lone_forced = result[0] - accept[0] - 1;
    end
    repeat (4) @(negedge clk);
    if (vq_busy || !mem_idle) begin
      errors++;
      $display("error: %s leaves the search unit busy", name);
    end
  endtask

  // hold during a search, then one write and read on the bist port
  task automatic bist_pass();
    logic [63:0] pattern;
    int lane;
    int row;
    logic [31:0] rdata;
    pattern = 64'h0123_4567_89ab_cdef;
    lane = VQ_LANES - 1;
    row = 17;
    abort_enable = 1'b1;
    vq_target = 64'd0;
    vq_start = 1'b1;
    do begin
      @(posedge clk);
    end while (!vq_start_ready);
    @(negedge clk);
    vq_start = 1'b0;
    repeat (20) @(negedge clk);
    mem_hold = 1'b1;
    cb_seq_req = 1'b1;
    vq_start = 1'b1;
    vq_result_ready = 1'b1;
    while (!mem_idle) begin
      @(posedge clk);
      if (vq_start_ready || cb_seq_gnt) begin
        errors++;
        $display("error: request taken while memory is held");
      end
      @(negedge clk);
    end
    cb_seq_req = 1'b0;
    vq_start = 1'b0;
    @(negedge clk);
    vq_result_ready = 1'b0;
    bist_mode = 1'b1;
    repeat (2) @(negedge clk);
    bist_macro_men[lane] = 1'b1;
    bist_bus_wen = 1'b1;
    bist_bus_addr = 9'(row);
    bist_bus_din = pattern;
    bist_bus_bm = '1;
    @(negedge clk);
    bist_bus_wen = 1'b0;
    bist_bus_ren = 1'b1;
    @(negedge clk);
    bist_macro_men[lane] = 1'b0;
    bist_bus_ren = 1'b0;
    repeat (2) @(negedge clk);
    if (rdata_cb[lane] !== pattern) begin
      errors++;
      $display("error: bist read of bank %0d gives %h", lane, rdata_cb[lane]);
    end
    bist_mode = 1'b0;
    @(negedge clk);
    mem_hold = 1'b0;
    @(negedge clk);
    codebook_access(1'b0, 10'(row * VQ_LANES + lane), 1'b1, 32'd0, rdata);
    if (rdata !== pattern[63:32]) begin
      errors++;
      $display("error: codeword written by bist reads %h", rdata);
    end
  endtask

  initial begin
    string prefix;
    string lanes;
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    vq_start = 1'b0;
    vq_target = 64'd0;
    vq_result_ready = 1'b0;
    abort_enable = 1'b1;
    cb_seq_req = 1'b0;
    cb_seq_we = 1'b0;
    cb_seq_addr = 10'd0;
    cb_seq_half = 1'b0;
    cb_seq_wdata = 32'd0;
    mem_hold = 1'b0;
    bist_mode = 1'b0;
    bist_macro_men = '0;
    bist_bus_wen = 1'b0;
    bist_bus_ren = 1'b0;
    bist_bus_addr = 9'd0;
    bist_bus_din = 64'd0;
    bist_bus_bm = 64'd0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    lanes = $sformatf("l%0d", VQ_LANES);
    for (int c = 0; c < CASES; c++) begin
      if (c == 0 || case_codebook[c] != case_codebook[c - 1]) begin
        prefix = {"tests/cases/vq_", case_codebook[c]};
        load_codebook(case_by_lanes[c] ? {prefix, "_", lanes, "_codebook.hex"} : {prefix, "_codebook.hex"});
        read_back(8);
      end
      run_searches(case_name[c], {"tests/cases/vq_", case_name[c], "_", lanes, "_searches.hex"});
    end
    bist_pass();

    $display("cycles per full search without aborts: %0d", full_search);
    $display("cycles per lane codeword: %0d.%02d", full_search / LANE_CODEWORDS,
             (full_search * 100 / LANE_CODEWORDS) % 100);
    $display("lone search latency: %0d cycles without aborts, %0d with codeword 0 matching", lone_noabort, lone_forced);
    if (full_search != FULL_SEARCH) begin
      errors++;
      $display("error: a full search takes %0d cycles, expected %0d", full_search, FULL_SEARCH);
    end
    if (lone_forced >= lone_noabort) begin
      errors++;
      $display("error: aborts do not shorten the search");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("vq_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
