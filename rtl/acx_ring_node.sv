module acx_ring_node
  import acx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // core register handshake
  output logic        regs_req,
  output logic [2:0]  regs_address,
  output logic        regs_write,
  output logic        regs_write_data,
  input  logic        regs_ack,
  input  logic [31:0] regs_read_data,
  input  logic        core_running
);

  localparam logic [2:0] NODE_ADDRESS = 3'd1;
  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_RING_STATUS = 4'h1;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_REQUEST,
    ENGINE_WAIT
  } engine_state_t;

  logic [1:0][5:0][7:0] frame;
  logic [2:0]           receive_index;
  logic                 receive_slot;
  logic                 received;
  logic [1:0]           slot_full;
  logic [1:0]           slot_done;

  engine_state_t        engine_state;
  logic                 process_slot;
  logic [7:0]           header;
  logic                 pending;
  logic                 own;
  logic                 core_register;
  logic                 complete;
  logic                 not_ready;
  logic                 load;
  logic [31:0]          local_data;
  logic [31:0]          answer_data;
  logic                 ack_sync;
  logic                 running_sync;
  logic                 core_reset_seen;

  logic                 sending;
  logic                 send_slot;
  logic [2:0]           send_index;
  logic                 send_start;
  logic                 send_last;

  // synchronizers from the core
  // both start high after a ring reset: the engine then waits for the real
  // acknowledge to read low, and no core reset is reported that did not happen
  acx_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (regs_ack),
    .q    (ack_sync)
  );

  acx_sync #(
    .RESET_VALUE(1'b1)
  ) u_running_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_running),
    .q    (running_sync)
  );

  // receive
  assign received = ring_in_valid && receive_index == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_index <= 3'd0;
      receive_slot <= 1'b0;
    end else if (ring_in_valid) begin
      if (receive_index == 3'd5) begin
        receive_index <= 3'd0;
        receive_slot <= !receive_slot;
      end else begin
        receive_index <= receive_index + 3'd1;
      end
    end
  end

  // frame store
  always_ff @(posedge clk) begin
    if (ring_in_valid) begin
      frame[receive_slot][receive_index] <= ring_in_data;
    end
    if (complete && own) begin
      if (!header[7]) begin
        frame[process_slot][1] <= answer_data[7:0];
        frame[process_slot][2] <= answer_data[15:8];
        frame[process_slot][3] <= answer_data[23:16];
        frame[process_slot][4] <= answer_data[31:24];
      end
      frame[process_slot][5][1:0] <= {not_ready, 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 2'b00;
      slot_done <= 2'b00;
    end else begin
      if (send_last) begin
        slot_full[send_slot] <= 1'b0;
        slot_done[send_slot] <= 1'b0;
      end
      if (received) begin
        slot_full[receive_slot] <= 1'b1;
      end
      if (complete) begin
        slot_done[process_slot] <= 1'b1;
      end
    end
  end

  // frame decode
  assign header = frame[process_slot][0];
  assign pending = slot_full[process_slot] && !slot_done[process_slot];
  assign own = header[6:4] == NODE_ADDRESS;
  assign core_register = header[3];

  // ring registers
  always_comb begin
    case (header[3:0])
      REG_ID: local_data = {ACX_ID_CODE, ACX_VERSION, 8'(VQ_LANES)};
      REG_RING_STATUS: local_data = {30'd0, !running_sync, core_reset_seen};
      default: local_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b0;
    end else if (!running_sync) begin
      core_reset_seen <= 1'b1;
    end else if (complete && own && header[7] && header[3:0] == REG_RING_STATUS
                 && frame[process_slot][1][0]) begin
      core_reset_seen <= 1'b0;
    end
  end

  // engine, one frame at a time in arrival order
  always_comb begin
    complete = 1'b0;
    load = 1'b0;
    case (engine_state)
      ENGINE_IDLE: begin
        if (pending) begin
          complete = !own || !core_register || !running_sync;
          load = own && core_register && running_sync;
        end
      end
      ENGINE_REQUEST: complete = !running_sync;
      default: complete = ack_sync || !running_sync;
    endcase
  end

  assign not_ready = core_register && !(engine_state == ENGINE_WAIT && ack_sync);

  always_comb begin
    if (!core_register) begin
      answer_data = local_data;
    end else if (not_ready) begin
      answer_data = 32'd0;
    end else begin
      answer_data = regs_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      process_slot <= 1'b0;
      regs_req <= 1'b0;
    end else begin
      if (complete) begin
        process_slot <= !process_slot;
      end
      case (engine_state)
        ENGINE_IDLE: begin
          if (load) begin
            engine_state <= ENGINE_REQUEST;
          end
        end
        ENGINE_REQUEST: begin
          if (!running_sync) begin
            engine_state <= ENGINE_IDLE;
          end else if (!ack_sync) begin
            engine_state <= ENGINE_WAIT;
            regs_req <= 1'b1;
          end
        end
        default: begin
          if (complete) begin
            engine_state <= ENGINE_IDLE;
            regs_req <= 1'b0;
          end
        end
      endcase
    end
  end

  // held request data, loaded a cycle before the request rises and
  // without reset, so a ring reset never changes what the core may be reading
  always_ff @(posedge clk) begin
    if (load) begin
      regs_address <= header[2:0];
      regs_write <= header[7];
      regs_write_data <= frame[process_slot][1][0];
    end
  end

  // send
  // a frame may start with its header in the cycle its answer is written,
  // because the answer bytes are read from the next cycle on
  assign send_start = !sending && slot_full[send_slot] && (slot_done[send_slot] || complete);
  assign send_last = sending && send_index == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_slot <= 1'b0;
      send_index <= 3'd0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= sending || send_start;
      if (sending) begin
        ring_out_data <= frame[send_slot][send_index];
      end else if (send_start) begin
        ring_out_data <= frame[send_slot][0];
      end
      if (send_start) begin
        sending <= 1'b1;
        send_index <= 3'd1;
      end else if (send_last) begin
        sending <= 1'b0;
        send_slot <= !send_slot;
      end else if (sending) begin
        send_index <= send_index + 3'd1;
      end
    end
  end

endmodule
