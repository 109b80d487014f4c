module acx_vq_lane
  import acx_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             abort_enable,
  input  logic [1:0][63:0] target,
  input  logic [1:0][29:0] best_key,

  // codeword supply
  input  logic             fetch,
  output logic             fetch_ready,
  input  logic [63:0]      rdata,

  // lane result
  output logic             result_retire,
  output logic             result_candidate,
  output logic             result_parity,
  output logic [29:0]      result_key
);

  localparam logic [9:0] LAST_INDEX = 10'(LANE + (1023 - LANE) / VQ_LANES * VQ_LANES);

  logic              fetch_q;
  logic              fetch_qq;
  logic              held_valid;
  logic [1:0]        queue_count;
  logic [1:0][63:0]  queue;
  logic              head_valid;
  logic [63:0]       head;
  logic              held_taken;
  logic              held_push;
  logic              take;
  logic [1:0]        queue_slot;
  logic [2:0]        outstanding;

  logic [9:0]        next_index;
  logic              next_parity;

  logic              continuing;
  logic [31:0]       compute_upper;
  logic [9:0]        compute_index;
  logic              compute_parity;
  logic [17:0]       compute_partial;
  logic [31:0]       decide_upper;
  logic [9:0]        decide_index;
  logic              decide_parity;
  logic [17:0]       decide_partial;

  logic              compute_valid;
  logic [31:0]       operand;
  logic [31:0]       reference;
  logic signed [8:0] difference [4];
  logic signed [17:0] square [4];
  logic [1:0][16:0]  pair_sum;

  logic              half_valid;
  logic              half_second;
  logic [1:0][16:0]  half_pair;
  logic [17:0]       half_sum;
  logic [29:0]       partial_key;
  logic              abort;
  logic              proceed;

  logic              pipeline_enable;
  logic              lane_clk;

  // reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_q <= 1'b0;
      fetch_qq <= 1'b0;
    end else begin
      fetch_q <= fetch;
      fetch_qq <= fetch_q;
    end
  end

  // pipeline clock
  // the fetch flags stay on the free clock because they open the gate, and the
  // result flags because they clear on the edge after the last decide step,
  // when the gate can already be closed. The gate is also open during reset,
  // because a two-state simulator sees no falling edge on a reset that is low
  // from time 0 and resets the flops behind it only on a clock edge.
  assign pipeline_enable = !rst_n || fetch_q || fetch_qq || held_valid || queue_count != 2'd0 || continuing
                         || half_valid;

  acx_clock_gate u_gate (
    .clk      (clk),
    .enable   (pipeline_enable),
    .scan_en  (scan_en),
    .gated_clk(lane_clk)
  );

  // codeword queue
  // the bank read register holds the youngest codeword and is copied into the
  // queue only when the next read would overwrite it, so three reads can be
  // outstanding with two queue entries
  assign head_valid = queue_count != 2'd0 || held_valid;
  assign head = queue_count != 2'd0 ? queue[0] : rdata;
  assign held_taken = take && queue_count == 2'd0;
  assign held_push = held_valid && !held_taken && fetch_qq;
  assign queue_slot = queue_count - 2'(take && queue_count != 2'd0);
  assign outstanding = 3'(queue_count) + 3'(held_valid) + 3'(fetch_q) + 3'(fetch_qq);
  assign fetch_ready = outstanding < 3'd3 || take;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      queue_count <= '0;
    end else begin
      held_valid <= fetch_qq || (held_valid && !held_taken);
      queue_count <= queue_slot + 2'(held_push);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (take && queue_count != 2'd0) begin
      queue[0] <= queue[1];
    end
    if (held_push) begin
      queue[queue_slot[0]] <= rdata;
    end
  end

  // codeword order in this bank
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= 10'(LANE);
      next_parity <= 1'b0;
    end else if (take) begin
      if (next_index == LAST_INDEX) begin
        next_index <= 10'(LANE);
        next_parity <= !next_parity;
      end else begin
        next_index <= next_index + 10'(VQ_LANES);
      end
    end
  end

  // compute step
  assign take = !continuing && head_valid;
  assign compute_valid = continuing || take;
  assign operand = continuing ? compute_upper : head[31:0];
  assign reference = continuing ? target[compute_parity][63:32] : target[next_parity][31:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      difference[k] = {operand[8*k+7], operand[8*k +: 8]} - {reference[8*k+7], reference[8*k +: 8]};
      square[k] = difference[k] * difference[k];
    end
    pair_sum[0] = 17'(square[0]) + 17'(square[1]);
    pair_sum[1] = 17'(square[2]) + 17'(square[3]);
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= compute_valid;
    end
  end

  // the last add of the half sum is left to the decide step to shorten the compute step
  always_ff @(posedge lane_clk) begin
    half_second <= continuing;
    half_pair <= pair_sum;
  end

  // decide step
  assign half_sum = {1'b0, half_pair[0]} + {1'b0, half_pair[1]};
  assign partial_key = {2'b00, half_sum, decide_index};
  assign abort = abort_enable && partial_key > best_key[decide_parity];
  assign proceed = half_valid && !half_second && !abort;

  // the two codewords trade places every cycle
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      continuing <= 1'b0;
    end else begin
      continuing <= proceed;
    end
  end

  always_ff @(posedge lane_clk) begin
    compute_upper <= decide_upper;
    compute_index <= decide_index;
    compute_parity <= decide_parity;
    compute_partial <= half_sum;
    decide_partial <= compute_partial;
    if (take) begin
      decide_upper <= head[63:32];
      decide_index <= next_index;
      decide_parity <= next_parity;
    end else begin
      decide_upper <= compute_upper;
      decide_index <= compute_index;
      decide_parity <= compute_parity;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_retire <= 1'b0;
      result_candidate <= 1'b0;
    end else begin
      result_retire <= half_valid && (half_second || abort);
      result_candidate <= half_valid && half_second;
    end
  end

  always_ff @(posedge lane_clk) begin
    result_parity <= decide_parity;
    result_key[29:10] <= {2'b00, decide_partial} + {2'b00, half_sum};
    result_key[9:0] <= decide_index;
  end

  // flops are unknown before the first reset, so the checks start at its release
  logic reset_seen;

  // a closed gate must not cost a load that a later cycle reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && !pipeline_enable) begin
      assert (!fetch_qq && !compute_valid && !half_valid)
        else $error("lane %0d pipeline loads with its clock stopped", LANE);
    end
  end

endmodule
