module acx_host_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // host request
  input  logic        host_req_valid,
  output logic        host_req_ready,
  input  logic [5:0]  host_req_func,
  input  logic [31:0] host_req_op_a,
  input  logic [31:0] host_req_op_b,
  input  logic [4:0]  host_req_tag,

  // host result
  output logic        host_rsp_valid,
  input  logic        host_rsp_ready,
  output logic [31:0] host_rsp_data,
  output logic [4:0]  host_rsp_tag,

  // sequencer
  output logic        op_valid,
  input  logic        op_ready,
  output logic [5:0]  op_func,
  output logic [31:0] op_a,
  output logic [31:0] op_b,
  output logic [4:0]  op_tag,
  input  logic        res_valid,
  input  logic [31:0] res_data,
  input  logic [4:0]  res_tag
);

  localparam int REQUEST_BITS = 6 + 32 + 32 + 5;
  localparam int RESULT_BITS = 32 + 5;
  localparam int MAX_OUTSTANDING = 4;
  localparam int QUEUE_DEPTH = MAX_OUTSTANDING - 1;

  logic                    accept;
  logic                    take;
  logic                    deliver;
  logic                    load_result;
  logic [REQUEST_BITS-1:0] request_in;
  logic [REQUEST_BITS-1:0] main_request;
  logic [REQUEST_BITS-1:0] skid_request;
  logic                    main_valid;
  logic                    skid_valid;
  logic                    main_valid_next;
  logic                    skid_valid_next;
  logic                    main_load;
  logic                    skid_load;
  logic                    main_clk;
  logic                    skid_clk;
  logic [2:0]              outstanding;
  logic [2:0]              outstanding_next;

  logic [RESULT_BITS-1:0] queue [QUEUE_DEPTH];
  logic [1:0]             queue_count;
  logic [RESULT_BITS-1:0] result_in;
  logic                   pop;
  logic                   push;
  logic [1:0]             push_index;

  assign accept = host_req_valid & host_req_ready;
  assign take = main_valid & op_ready;
  assign deliver = host_rsp_valid & host_rsp_ready;
  assign request_in = {host_req_func, host_req_op_a, host_req_op_b, host_req_tag};

  // request buffer, main entry to the sequencer
  always_comb begin
    main_valid_next = main_valid;
    skid_valid_next = skid_valid;
    if (take) begin
      main_valid_next = skid_valid | accept;
      skid_valid_next = skid_valid & accept;
    end else if (accept) begin
      main_valid_next = 1'b1;
      skid_valid_next = main_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // the main entry loads only what the sequencer will see, not the idle request lines
  assign main_load = (!main_valid || take) && (skid_valid || accept);
  assign skid_load = accept && main_valid && !(take && !skid_valid);

  acx_clock_gate u_main_gate (
    .clk      (clk),
    .enable   (main_load),
    .scan_en  (scan_en),
    .gated_clk(main_clk)
  );

  acx_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_request <= skid_valid ? skid_request : request_in;
  end

  always_ff @(posedge skid_clk) begin
    skid_request <= request_in;
  end

  assign op_valid = main_valid;
  assign {op_func, op_a, op_b, op_tag} = main_request;

  // accepted requests whose result has not left
  always_comb begin
    outstanding_next = outstanding;
    if (accept && !deliver) begin
      outstanding_next = outstanding + 3'd1;
    end else if (deliver && !accept) begin
      outstanding_next = outstanding - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
      host_req_ready <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      host_req_ready <= !skid_valid_next && (outstanding_next < 3'(MAX_OUTSTANDING));
    end
  end

  // result queue behind the result register
  // host_rsp_ready drives the load enable directly, because a registered copy
  // would present every result twice while it is held high
  assign load_result = !host_rsp_valid || host_rsp_ready;
  assign pop = load_result && queue_count != 2'd0;
  assign push = res_valid && !(load_result && queue_count == 2'd0);
  assign push_index = pop ? queue_count - 2'd1 : queue_count;
  assign result_in = {res_data, res_tag};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      host_rsp_valid <= 1'b0;
    end else begin
      if (push) begin
        queue_count <= push_index + 2'd1;
      end else begin
        queue_count <= push_index;
      end
      if (load_result) begin
        host_rsp_valid <= queue_count != 2'd0 || res_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_result) begin
      {host_rsp_data, host_rsp_tag} <= queue_count != 2'd0 ? queue[0] : result_in;
    end
  end

  // queue entries, shifted towards entry 0 on every pop
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic                   write;
    logic                   shift;
    logic                   entry_clk;
    logic [RESULT_BITS-1:0] stored;

    assign write = push && (push_index == 2'(entry));
    assign shift = pop && (entry < QUEUE_DEPTH - 1);

    acx_clock_gate u_gate (
      .clk      (clk),
      .enable   (write || shift),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    if (entry < QUEUE_DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        stored <= write ? result_in : queue[entry+1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        stored <= result_in;
      end
    end

    assign queue[entry] = stored;
  end

  // flops are unknown before the first reset, so the checks start at its release
  logic reset_seen;

  // the accepted-request limit keeps room for every result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && push) begin
      assert (push_index < 2'(QUEUE_DEPTH))
        else $error("result queue overflow");
    end

    // a request that reaches op_valid must have been loaded through the gate
    if (reset_seen && rst_n && (!main_valid || take) && main_valid_next) begin
      assert (main_load)
        else $error("request for the sequencer loaded with its gate closed");
    end
  end

endmodule
