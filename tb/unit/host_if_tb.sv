module host_if_tb;

  localparam realtime CORE_PERIOD = 8.695ns;
  localparam int CYCLES = 40000;
  localparam int MAX_OUTSTANDING = 4;

  typedef struct packed {
    logic [5:0]  func;
    logic [31:0] op_a;
    logic [31:0] op_b;
    logic [4:0]  tag;
  } request_t;

  logic        clk;
  logic        core_rst_n;
  logic        rst_n;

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

  logic        op_valid;
  logic        op_ready;
  logic [5:0]  op_func;
  logic [31:0] op_a;
  logic [31:0] op_b;
  logic [4:0]  op_tag;
  logic        res_valid;
  logic [31:0] res_data;
  logic [4:0]  res_tag;

  int          errors;
  int          cycle;
  int          sequence_number;
  int          accepted;
  int          delivered;
  int          delivered_total;
  int          resets;
  int          full_cycles;

  // accepted requests not yet passed on, and passed requests without a result
  request_t    waiting[$];
  request_t    passed[$];

  // sequencer model: results in order after a random latency
  request_t    executing[$];
  int          due[$];

  // stimulus modes, changed every few hundred cycles
  int          request_mode;
  int          result_mode;
  int          op_mode;

  logic        rsp_valid_last;
  logic        rsp_ready_last;
  logic [36:0] rsp_last;
  logic        op_valid_last;
  logic        op_ready_last;
  request_t    op_last;

  acx_reset_sync u_reset (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .test_mode(1'b0),
    .rst_n_out(rst_n)
  );

  acx_host_if dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_func       (op_func),
    .op_a          (op_a),
    .op_b          (op_b),
    .op_tag        (op_tag),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_tag       (res_tag)
  );

  function automatic logic [31:0] result_of(request_t request);
    return request.op_a ^ {request.op_b[15:0], request.op_b[31:16]} ^ {26'd0, request.func};
  endfunction

  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = !clk;
  end

  initial begin
    #(5ms);
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

  // checks and models, sampled at each edge
  always @(posedge clk) begin
    request_t request;
    cycle <= cycle + 1;

    // nothing is offered or taken while the core is in reset
    if (!rst_n) begin
      if (host_req_ready !== 1'b0 || host_rsp_valid !== 1'b0) begin
        $display("ERROR ready or result valid high during reset");
        errors++;
      end
    end else begin

      // result handshake holds while it waits
      if (rsp_valid_last && !rsp_ready_last) begin
        if (!host_rsp_valid || {host_rsp_data, host_rsp_tag} !== rsp_last) begin
          $display("ERROR result changed while waiting at cycle %0d", cycle);
          errors++;
        end
      end
      if (op_valid_last && !op_ready_last) begin
        if (!op_valid || {op_func, op_a, op_b, op_tag} !== op_last) begin
          $display("ERROR request to the sequencer changed while waiting");
          errors++;
        end
      end

      // requests
      if (host_req_valid && host_req_ready) begin
        request = {host_req_func, host_req_op_a, host_req_op_b, host_req_tag};
        waiting.push_back(request);
        accepted++;
        if (accepted - delivered > MAX_OUTSTANDING) begin
          $display("ERROR %0d requests outstanding", accepted - delivered);
          errors++;
        end
      end
      if (accepted - delivered == MAX_OUTSTANDING) begin
        full_cycles++;
      end
      if (op_valid && op_ready) begin
        if (waiting.size() == 0) begin
          $display("ERROR sequencer request without a host request");
          errors++;
        end else begin
          request = waiting.pop_front();
          if ({op_func, op_a, op_b, op_tag} !== request) begin
            $display("ERROR sequencer request out of order: %h, expected %h",
                     {op_func, op_a, op_b, op_tag}, request);
            errors++;
          end
          passed.push_back(request);
          executing.push_back(request);
          due.push_back(cycle + 1 + $urandom % ((op_mode == 0) ? 2 : 24));
        end
      end

      // results
      if (host_rsp_valid && host_rsp_ready) begin
        if (passed.size() == 0) begin
          $display("ERROR result without a request");
          errors++;
        end else begin
          request = passed.pop_front();
          if (host_rsp_tag !== request.tag || host_rsp_data !== result_of(request)) begin
            $display("ERROR result %h tag %h, expected %h tag %h", host_rsp_data, host_rsp_tag,
                     result_of(request), request.tag);
            errors++;
          end
          delivered++;
          delivered_total++;
        end
      end
    end

    rsp_valid_last <= host_rsp_valid;
    rsp_ready_last <= host_rsp_ready;
    rsp_last <= {host_rsp_data, host_rsp_tag};
    op_valid_last <= op_valid;
    op_ready_last <= op_ready;
    op_last <= {op_func, op_a, op_b, op_tag};
  end

  // sequencer model outputs, one result per cycle in order
  always @(posedge clk) begin
    #1ns;
    res_valid = 1'b0;
    res_data = $urandom;
    res_tag = $urandom;
    if (!rst_n) begin
      executing.delete();
      due.delete();
    end else if (executing.size() > 0 && due[0] <= cycle) begin
      request_t request;
      request = executing.pop_front();
      void'(due.pop_front());
      res_valid = 1'b1;
      res_data = result_of(request);
      res_tag = request.tag;
    end
    case (op_mode)
      0: op_ready = 1'b1;
      1: op_ready = ($urandom % 4) != 0;
      default: op_ready = ($urandom % 4) == 0;
    endcase
  end

  // host side
  always @(posedge clk) begin
    bit taken;
    taken = host_req_valid && host_req_ready;
    #1ns;
    if (!host_req_valid || taken) begin
      case (request_mode)
        0: host_req_valid = 1'b1;
        1: host_req_valid = ($urandom % 2) == 0;
        2: host_req_valid = ($urandom % 8) == 0;
        default: host_req_valid = 1'b0;
      endcase
      host_req_func = $urandom;
      host_req_op_a = sequence_number;
      host_req_op_b = $urandom;
      host_req_tag = $urandom;
      sequence_number++;
    end
    case (result_mode)
      0: host_rsp_ready = 1'b1;
      1: host_rsp_ready = ($urandom % 2) == 0;
      2: host_rsp_ready = ($urandom % 10) == 0;
      default: host_rsp_ready = 1'b0;
    endcase
  end

  initial begin
    errors = 0;
    cycle = 0;
    sequence_number = 0;
    accepted = 0;
    delivered = 0;
    delivered_total = 0;
    resets = 0;
    full_cycles = 0;
    request_mode = 0;
    result_mode = 0;
    op_mode = 0;
    host_req_valid = 1'b0;
    host_rsp_ready = 1'b0;
    op_ready = 1'b0;
    res_valid = 1'b0;
    core_rst_n = 1'b0;
    #(100ns);
    core_rst_n = 1'b1;

    for (int block = 0; block < CYCLES / 250; block++) begin
      request_mode = $urandom % 3;
      result_mode = $urandom % 4;
      op_mode = $urandom % 3;
      if (block % 2 == 0) begin
        request_mode = 0;
        result_mode = 0;
      end
      repeat (250) @(posedge clk);

      // core reset in mid-traffic, at a random point of a cycle
      if (block % 20 == 19) begin
        #(1.0ns * ($urandom % 8000) / 1000.0);
        core_rst_n = 1'b0;
        #(16 * CORE_PERIOD);
        @(posedge clk);
        waiting.delete();
        passed.delete();
        accepted = 0;
        delivered = 0;
        #1ns;
        core_rst_n = 1'b1;
        resets++;
      end
    end

    // drain
    request_mode = 3;
    result_mode = 0;
    op_mode = 0;
    repeat (200) @(posedge clk);
    if (passed.size() != 0 || waiting.size() != 0) begin
      $display("ERROR %0d requests never returned", passed.size() + waiting.size());
      errors++;
    end

    $display("requests %0d, results %0d, core resets %0d, cycles with %0d outstanding %0d",
             sequence_number, delivered_total, resets, MAX_OUTSTANDING, full_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
