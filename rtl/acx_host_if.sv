module acx_host_if (
  input  logic        clk,
  input  logic        rst_n,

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
  logic [2:0]              outstanding;
  logic [2:0]              outstanding_next;

  logic [QUEUE_DEPTH-1:0][RESULT_BITS-1:0] queue;
  logic [1:0]                              queue_count;
  logic [RESULT_BITS-1:0]                  result_in;
  logic                                    pop;
  logic                                    push;
  logic [1:0]                              push_index;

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

  always_ff @(posedge clk) begin
    if (!main_valid || take) begin
      main_request <= skid_valid ? skid_request : request_in;
    end
    if (accept && main_valid && !(take && !skid_valid)) begin
      skid_request <= request_in;
    end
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
    if (pop) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        queue[i] <= queue[i+1];
      end
    end
    if (push) begin
      queue[push_index] <= result_in;
    end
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
  end

endmodule
