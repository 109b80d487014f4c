module acx_stream_in
  import acx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pcm in
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  // control from the sequencer
  input  logic        stream_enable,
  input  logic        stream_restart,
  input  logic        stream_clear_error,
  input  logic        frame_done,
  input  logic [1:0]  pending_clear,
  output logic [31:0] stream_status,
  output logic        last_block_parity,

  // frame buffer
  output logic        fb_in_req,
  output logic        fb_in_we,
  output logic [10:0] fb_in_addr,
  output logic [31:0] fb_in_wdata,
  input  logic        fb_in_gnt,
  input  logic        fb_in_rvalid,
  input  logic [31:0] fb_in_rdata,

  // window
  output logic        cm_in_req,
  output logic [7:0]  cm_in_addr,
  input  logic        cm_in_gnt,
  input  logic        cm_in_rvalid,
  input  logic [31:0] cm_in_rdata,

  // bist
  input  logic        mem_hold,
  output logic        mem_idle
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    MULTIPLY,
    WRITE_LEFT,
    WRITE_RIGHT
  } state_t;

  state_t      state;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_last;
  logic        pop;
  logic [4:0]  fill;

  logic [7:0]  sample;
  logic [7:0]  block_count;
  logic [6:0]  pair;
  logic [6:0]  fold_row;
  logic        parity;
  logic [1:0]  pending;
  logic        framing_error;
  logic        fold_wait;

  logic        fb_load;
  logic        fb_block_end;
  logic        fb_read_wait;
  logic        cm_read_wait;
  logic        reads_done;
  logic        read_start;
  logic [31:0] raw_sample;
  logic [31:0] window;

  logic        fold_start;
  logic        fold_done;
  logic        fold_busy;
  logic        fold_open;
  logic        fold_clk;
  logic [31:0] fold_left;
  logic [31:0] fold_right;

  acx_stream_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .accept       (stream_enable & ~mem_hold),
    .flush        (stream_restart),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_last    (head_last),
    .pop          (pop),
    .fill         (fill)
  );

  // sample q >= 128 pairs with p = 255 - q, whose fold word sits at row p xor 1
  assign pair = ~sample[6:0];
  assign fold_row = {pair[6:1], ~pair[0]};
  assign parity = block_count[0];
  assign last_block_parity = ~block_count[0];

  // the first fold of a block waits for the previous frame's release
  assign fold_wait = (sample == 8'd128) & (|pending);
  assign reads_done = ~fb_in_req & ~fb_read_wait & ~cm_in_req & ~cm_read_wait;
  assign read_start = (state == IDLE) & head_valid & sample[7] & ~fold_wait & reads_done;

  // sample sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (stream_restart) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (read_start) begin
            state <= READ;
          end
        end
        READ: begin
          if (reads_done) begin
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (fold_done) begin
            state <= WRITE_LEFT;
          end
        end
        WRITE_LEFT: begin
          state <= WRITE_RIGHT;
        end
        default: begin
          if (~fb_in_req) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign pop = ((state == IDLE) & head_valid & ~sample[7] & ~fb_in_req)
             | ((state == WRITE_RIGHT) & ~fb_in_req);

  assign fold_start = (state == READ) & reads_done;

  // fold datapath gate
  // a restart drops the state to idle under a granted read or a running fold, so the
  // gate also stays open until both have drained and the registers load as before
  assign fold_open = read_start | (state != IDLE) | fb_read_wait | cm_read_wait | fold_busy;

  acx_clock_gate u_fold_gate (
    .clk      (clk),
    .enable   (fold_open),
    .scan_en  (scan_en),
    .gated_clk(fold_clk)
  );

  // frame-buffer request register, dropped on grant so that requests never come back to back
  assign fb_load = pop | (state == WRITE_LEFT) | read_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_in_req <= 1'b0;
    end else if (stream_restart) begin
      fb_in_req <= 1'b0;
    end else if (fb_in_req) begin
      fb_in_req <= ~fb_in_gnt;
    end else begin
      fb_in_req <= fb_load;
    end
  end

  always_ff @(posedge clk) begin
    if (fb_load) begin
      fb_block_end <= (state == WRITE_RIGHT) & (sample == 8'd255);
      case (state)
        IDLE: begin
          fb_in_we <= ~sample[7];
          fb_in_addr <= sample[7] ? FB_RAW_BASE + {4'd0, pair} : FB_RAW_BASE + {4'd0, sample[6:0]};
          fb_in_wdata <= head_data;
        end
        WRITE_LEFT: begin
          fb_in_we <= 1'b1;
          fb_in_addr <= FB_FOLD_BASE + {2'b00, parity, 1'b0, fold_row};
          fb_in_wdata <= fold_left;
        end
        default: begin
          fb_in_we <= 1'b1;
          fb_in_addr <= FB_FOLD_BASE + {2'b00, parity, 1'b1, fold_row};
          fb_in_wdata <= fold_right;
        end
      endcase
    end
  end

  // window request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_in_req <= 1'b0;
    end else if (stream_restart) begin
      cm_in_req <= 1'b0;
    end else if (cm_in_req) begin
      cm_in_req <= ~cm_in_gnt;
    end else begin
      cm_in_req <= read_start;
    end
  end

  always_ff @(posedge fold_clk) begin
    if (read_start) begin
      cm_in_addr <= CM_WINDOW_BASE + {1'b0, pair};
    end
  end

  // reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_read_wait <= 1'b0;
      cm_read_wait <= 1'b0;
    end else begin
      if (fb_in_req & fb_in_gnt & ~fb_in_we) begin
        fb_read_wait <= 1'b1;
      end else if (fb_in_rvalid) begin
        fb_read_wait <= 1'b0;
      end
      if (cm_in_req & cm_in_gnt) begin
        cm_read_wait <= 1'b1;
      end else if (cm_in_rvalid) begin
        cm_read_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge fold_clk) begin
    if (fb_in_rvalid) begin
      raw_sample <= fb_in_rdata;
    end
    if (cm_in_rvalid) begin
      window <= cm_in_rdata;
    end
  end

  assign mem_idle = ~fb_read_wait & ~cm_read_wait;

  acx_stream_fold u_fold (
    .clk         (clk),
    .rst_n       (rst_n),
    .datapath_clk(fold_clk),
    .start       (fold_start),
    .sample_p    (raw_sample),
    .sample_q    (head_data),
    .window      (window),
    .done        (fold_done),
    .busy        (fold_busy),
    .fold_left   (fold_left),
    .fold_right  (fold_right)
  );

  // sample and block counters, frame-pending flags, framing error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 8'd0;
      block_count <= 8'd0;
      pending <= 2'b00;
    end else if (stream_restart) begin
      sample <= 8'd0;
      block_count <= 8'd0;
      pending <= 2'b00;
    end else begin
      if (pop) begin
        sample <= sample + 8'd1;
      end
      if (fb_in_req & fb_in_gnt & fb_block_end) begin
        block_count <= block_count + 8'd1;
        pending <= 2'b11;
      end else begin
        pending <= pending & ~pending_clear & ~{2{frame_done}};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else if (stream_clear_error) begin
      framing_error <= 1'b0;
    end else if (pop & (head_last != (sample == 8'd255))) begin
      framing_error <= 1'b1;
    end
  end

  assign stream_status = {8'd0, 3'd0, fill, block_count, 5'd0, framing_error, |pending, stream_enable};

  // flops are unknown before the first reset, so the checks start at its release
  logic reset_seen;

  // read data must arrive inside the fold gate's window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      assert (!((fb_in_rvalid || cm_in_rvalid) && !fold_open))
        else $error("read data returned with the fold gate closed");
    end
  end

endmodule
