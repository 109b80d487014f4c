module acx_xform_agu
  import acx_pkg::*;
#(
  parameter int CM_READ_LATENCY = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // control
  input  logic        start,
  input  logic        channel,
  input  logic        last_block_parity,
  output logic        busy,
  output logic        done,
  output logic        pretwiddle_done,

  // frame-buffer address registers
  output logic        xf_rd0_en,
  output logic [10:0] xf_rd0_addr,
  output logic [1:0]  xf_rd0_bank,
  output logic        xf_rd1_en,
  output logic [10:0] xf_rd1_addr,
  output logic [1:0]  xf_rd1_bank,
  output logic        xf_wr0_en,
  output logic [10:0] xf_wr0_addr,
  output logic [1:0]  xf_wr0_bank,
  output logic        xf_wr1_en,
  output logic [10:0] xf_wr1_addr,
  output logic [1:0]  xf_wr1_bank,

  // coefficient-memory requests
  output logic        xf_cm_req,
  output logic [7:0]  xf_cm_addr,

  // operand control for the cycle the read data arrives
  output logic        op_valid,
  output logic        op_twiddle,
  output logic        op_fold,
  output logic        op_fold_previous,
  output logic        op_exchange,
  output logic        op_reverse,

  // result control, with the butterfly result registers
  output logic        result_valid,
  output logic        result_ends_group
);

  localparam logic [1:0] PASS_PRE = 2'd0;
  localparam logic [1:0] PASS_FFT = 2'd1;
  localparam logic [1:0] PASS_POST = 2'd2;

  // a full drain where the writes of one group would meet the next group's
  // reads in every cycle, and two cycles elsewhere so that the stage scale is
  // decided before the next stage's first result (an odd gap breaks the banks)
  localparam logic [2:0] DRAIN_GAP = 3'(FFT_WRITE_DISTANCE);
  localparam logic [2:0] SCALING_GAP = 3'd2;

  localparam int CM_DELAY = 3 - CM_READ_LATENCY;

  typedef struct packed {
    logic       valid;
    logic [1:0] pass;
    logic [2:0] stage;
    logic [6:0] index;
  } step_t;

  logic       active_q;
  logic [1:0] pass_q;
  logic [2:0] stage_q;
  logic [6:0] index_q;
  logic [2:0] wait_q;
  logic       channel_q;
  logic       parity_q;
  logic       busy_q;
  logic       done_q;
  logic       pretwiddle_done_q;

  step_t      step;
  step_t      step_q [0:7];
  logic       step_last;

  logic [10:0] rd0_addr;
  logic [10:0] rd1_addr;
  logic        rd1_en;
  logic [7:0]  cm_addr;
  logic [10:0] wr0_addr;
  logic [10:0] wr1_addr;
  logic        wr1_en;
  logic        last_write;

  function automatic logic [6:0] insert_zero(logic [5:0] value, logic [2:0] position);
    logic [6:0] wide;
    logic [6:0] low_mask;
    wide = {1'b0, value};
    low_mask = (7'd1 << position) - 7'd1;
    return ((wide & ~low_mask) << 1) | (wide & low_mask);
  endfunction

  function automatic logic [5:0] visit(logic [2:0] stage, logic [5:0] index);
    return (stage == 3'd0) ? (index ^ {1'b0, index[5:1]}) : index;
  endfunction

  function automatic logic [1:0] bank_of(logic [10:0] address);
    return {^address, address[0]};
  endfunction

  // step counter
  assign step.valid = active_q && wait_q == 3'd0;
  assign step.pass = pass_q;
  assign step.stage = stage_q;
  assign step.index = index_q;
  assign step_last = (pass_q == PASS_FFT) ? index_q == 7'd63 : index_q == 7'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      pass_q <= PASS_PRE;
      stage_q <= '0;
      index_q <= '0;
      wait_q <= '0;
    end else if (start) begin
      active_q <= 1'b1;
      pass_q <= PASS_PRE;
      stage_q <= '0;
      index_q <= '0;
      wait_q <= '0;
    end else if (wait_q != 3'd0) begin
      wait_q <= wait_q - 3'd1;
    end else if (active_q) begin
      if (!step_last) begin
        index_q <= index_q + 7'd1;
      end else begin
        index_q <= '0;
        case (pass_q)
          PASS_PRE: begin
            pass_q <= PASS_FFT;
            wait_q <= DRAIN_GAP;
          end
          PASS_FFT: begin
            if (stage_q == 3'd6) begin
              pass_q <= PASS_POST;
            end else begin
              stage_q <= stage_q + 3'd1;
              wait_q <= (stage_q == 3'd0) ? DRAIN_GAP : SCALING_GAP;
            end
          end
          default: begin
            active_q <= 1'b0;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      channel_q <= channel;
      parity_q <= last_block_parity;
    end
  end

  // read and coefficient addresses, one cycle ahead of the address registers
  always_comb begin
    logic [6:0] pair;
    logic [6:0] top;
    logic [5:0] order;
    logic [5:0] twiddle;
    logic [5:0] low_mask;
    pair = step.index[0] ? step.index - 7'd1 : 7'd127 - step.index;
    order = visit(step.stage, step.index[5:0]);
    top = insert_zero(order, step.stage);
    low_mask = (6'd1 << step.stage) - 6'd1;
    twiddle = (order & low_mask) << (3'd6 - step.stage);
    rd0_addr = '0;
    rd1_addr = '0;
    rd1_en = 1'b0;
    cm_addr = '0;
    case (step.pass)
      PASS_PRE: begin
        rd0_addr = {2'b00, parity_q, channel_q, pair ^ 7'd1};
        rd1_addr = {2'b00, ~parity_q, channel_q, pair ^ 7'd1};
        rd1_en = 1'b1;
        cm_addr = step.index[0] ? {1'b0, 7'd0 - step.index} : {1'b0, step.index};
      end
      PASS_FFT: begin
        rd0_addr = FB_WORK_BASE | {4'b0, top};
        rd1_addr = FB_WORK_BASE | {4'b0, top | (7'd1 << step.stage)};
        rd1_en = 1'b1;
        cm_addr = CM_TWIDDLE_BASE | {2'b0, twiddle};
      end
      default: begin
        rd0_addr = FB_WORK_BASE | {4'b0, step.index};
        if (step.index == 7'd0) begin
          cm_addr = CM_TWIDDLE_BASE;
        end else if (step.index <= 7'd64) begin
          cm_addr = 8'hBF + {1'b0, step.index};
        end else begin
          cm_addr = 8'h3F - {1'b0, step.index};
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xf_rd0_en <= 1'b0;
      xf_rd1_en <= 1'b0;
    end else begin
      xf_rd0_en <= step.valid;
      xf_rd1_en <= step.valid & rd1_en;
    end
  end

  always_ff @(posedge clk) begin
    xf_rd0_addr <= rd0_addr;
    xf_rd0_bank <= bank_of(rd0_addr);
    xf_rd1_addr <= rd1_addr;
    xf_rd1_bank <= bank_of(rd1_addr);
  end

  // coefficient request timed to meet the read data
  if (CM_DELAY == 0) begin : g_cm_direct
    assign xf_cm_req = step.valid;
    assign xf_cm_addr = cm_addr;
  end else begin : g_cm_delay
    logic [CM_DELAY-1:0]      cm_req_q;
    logic [CM_DELAY-1:0][7:0] cm_addr_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cm_req_q <= '0;
      end else begin
        cm_req_q[0] <= step.valid;
        for (int i = 1; i < CM_DELAY; i++) begin
          cm_req_q[i] <= cm_req_q[i-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      cm_addr_q[0] <= cm_addr;
      for (int i = 1; i < CM_DELAY; i++) begin
        cm_addr_q[i] <= cm_addr_q[i-1];
      end
    end

    assign xf_cm_req = cm_req_q[CM_DELAY-1];
    assign xf_cm_addr = cm_addr_q[CM_DELAY-1];
  end

  // step pipeline alongside the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= 7; i++) begin
        step_q[i] <= '0;
      end
    end else begin
      step_q[0] <= step;
      for (int i = 1; i <= 7; i++) begin
        step_q[i] <= step_q[i-1];
      end
    end
  end

  // operand control, registered for the operand multiplexer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= step_q[2].valid;
    end
  end

  always_ff @(posedge clk) begin
    op_twiddle <= step_q[2].pass != PASS_FFT;
    op_fold <= step_q[2].pass == PASS_PRE;
    op_fold_previous <= step_q[2].index[0];
    op_reverse <= step_q[2].pass == PASS_PRE;
    case (step_q[2].pass)
      PASS_PRE: op_exchange <= ~step_q[2].index[0];
      PASS_FFT: op_exchange <= 1'b0;
      default: op_exchange <= step_q[2].index != 7'd0 && step_q[2].index <= 7'd64;
    endcase
  end

  // write addresses, one cycle ahead of the write registers
  always_comb begin
    logic [6:0] index;
    logic [6:0] top;
    index = step_q[6].index;
    top = insert_zero(visit(step_q[6].stage, index[5:0]), step_q[6].stage);
    wr1_addr = FB_WORK_BASE | {4'b0, top | (7'd1 << step_q[6].stage)};
    wr1_en = 1'b0;
    case (step_q[6].pass)
      PASS_PRE: wr0_addr = FB_WORK_BASE | {4'b0, index[1], index[2], index[3], index[4], index[5], index[6], index[0]};
      PASS_FFT: begin
        wr0_addr = FB_WORK_BASE | {4'b0, top};
        wr1_en = 1'b1;
      end
      default: wr0_addr = FB_OUT_BASE | {3'b0, channel_q, index};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xf_wr0_en <= 1'b0;
      xf_wr1_en <= 1'b0;
    end else begin
      xf_wr0_en <= step_q[6].valid;
      xf_wr1_en <= step_q[6].valid & wr1_en;
    end
  end

  always_ff @(posedge clk) begin
    xf_wr0_addr <= wr0_addr;
    xf_wr0_bank <= bank_of(wr0_addr);
    xf_wr1_addr <= wr1_addr;
    xf_wr1_bank <= bank_of(wr1_addr);
  end

  // results and completion
  assign result_valid = step_q[7].valid;
  assign result_ends_group = step_q[7].valid
                           && ((step_q[7].pass == PASS_PRE && step_q[7].index == 7'd127)
                               || (step_q[7].pass == PASS_FFT && step_q[7].index == 7'd63 && step_q[7].stage != 3'd6));

  assign last_write = step_q[7].valid && step_q[7].pass == PASS_POST && step_q[7].index == 7'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      pretwiddle_done_q <= 1'b0;
    end else begin
      done_q <= last_write;
      pretwiddle_done_q <= step_q[7].valid && step_q[7].pass == PASS_PRE && step_q[7].index == 7'd127;
      if (start) begin
        busy_q <= 1'b1;
      end else if (last_write) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign busy = busy_q;
  assign done = done_q;
  assign pretwiddle_done = pretwiddle_done_q;

endmodule
