module acx_bist_ctrl
  import acx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // bist pins
  input  logic                      bist_en,
  output logic                      bist_ready,
  input  logic [3:0]                bist_sel,
  input  logic [8:0]                bist_addr,
  input  logic [63:0]               bist_din,
  input  logic [63:0]               bist_bm,
  input  logic                      bist_men,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  output logic [63:0]               bist_dout,

  // units
  output logic                      mem_hold,
  input  logic                      mem_idle_seq,
  input  logic                      mem_idle_stream_in,
  input  logic                      mem_idle_xform,
  input  logic                      mem_idle_fbuf,
  input  logic                      mem_idle_coefmem,
  input  logic                      mem_idle_vq,

  // macro bist ports
  output logic                      bist_mode,
  output logic [4+VQ_LANES:0]       bist_macro_men,
  output logic                      bist_bus_wen,
  output logic                      bist_bus_ren,
  output logic [8:0]                bist_bus_addr,
  output logic [63:0]               bist_bus_din,
  output logic [63:0]               bist_bus_bm,
  input  logic [3:0][31:0]          rdata_fb,
  input  logic [VQ_LANES-1:0][63:0] rdata_cb,
  input  logic [31:0]               rdata_cm
);

  // codebook banks 0 to 3 take selects 4 to 7 and a fifth bank takes 9, so that the
  // frame-buffer, coefficient and first four codebook selects are the same at every lane count
  localparam int MACROS = 4 + VQ_LANES + 1;
  localparam int CB_LOW_BANKS = (VQ_LANES < 4) ? VQ_LANES : 4;

  if (VQ_LANES < 3 || VQ_LANES > 5) begin : g_lanes_check
    $fatal(1, "VQ_LANES = %0d is not supported: codebook banks and BIST selects exist for 3 to 5 lanes",
           VQ_LANES);
  end

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_HOLD,
    STATE_QUIET_IN,
    STATE_MODE_IN,
    STATE_READY,
    STATE_DRAIN,
    STATE_QUIET_OUT,
    STATE_MODE_OUT,
    STATE_RELEASE
  } state_t;

  state_t      state;
  logic        units_idle;
  logic        bus_men;
  logic [3:0]  bus_sel;
  logic        read_delay1;
  logic        read_delay2;
  logic [3:0]  sel_delay1;
  logic [3:0]  sel_delay2;
  logic [63:0] read_word;
  logic        bus_enable;
  logic        bus_clk;

  assign units_idle = mem_idle_seq & mem_idle_stream_in & mem_idle_xform & mem_idle_fbuf
                    & mem_idle_coefmem & mem_idle_vq;

  // entry and exit sequence
  // every macro enable stays low in the cycle before, the cycle of and the
  // cycle after each bist_mode change, as the macro datasheet requires
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      mem_hold <= 1'b0;
      bist_mode <= 1'b0;
      bist_ready <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (bist_en) begin
            state <= STATE_HOLD;
            mem_hold <= 1'b1;
          end
        end
        STATE_HOLD: begin
          if (!bist_en) begin
            state <= STATE_IDLE;
            mem_hold <= 1'b0;
          end else if (units_idle) begin
            state <= STATE_QUIET_IN;
          end
        end
        STATE_QUIET_IN: begin
          state <= STATE_MODE_IN;
          bist_mode <= 1'b1;
        end
        STATE_MODE_IN: begin
          if (bist_en) begin
            state <= STATE_READY;
            bist_ready <= 1'b1;
          end else begin
            state <= STATE_QUIET_OUT;
          end
        end
        STATE_READY: begin
          if (!bist_en) begin
            state <= STATE_DRAIN;
            bist_ready <= 1'b0;
          end
        end
        STATE_DRAIN: begin
          state <= STATE_QUIET_OUT;
        end
        STATE_QUIET_OUT: begin
          state <= STATE_MODE_OUT;
          bist_mode <= 1'b0;
        end
        STATE_MODE_OUT: begin
          state <= STATE_RELEASE;
        end
        default: begin
          state <= STATE_IDLE;
          mem_hold <= 1'b0;
        end
      endcase
    end
  end

  // bus clock
  // bist_en opens the gate, and the state register, which samples it on the free
  // clock, holds it open until the exit sequence has ended. While it is closed the
  // bus registers keep stale pin values, which nothing reads with bist_mode and
  // the macro enables low. The gate is also open during reset, because a two-state
  // simulator sees no falling edge on a reset that is low from time 0 and resets
  // bist_dout and the bus enables only on a clock edge.
  assign bus_enable = !rst_n || bist_en || state != STATE_IDLE;

  acx_clock_gate u_gate (
    .clk      (clk),
    .enable   (bus_enable),
    .scan_en  (scan_en),
    .gated_clk(bus_clk)
  );

  // bus registers at the pins
  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_men <= 1'b0;
      bist_bus_wen <= 1'b0;
      bist_bus_ren <= 1'b0;
    end else begin
      bus_men <= bist_men & bist_ready;
      bist_bus_wen <= bist_wen;
      bist_bus_ren <= bist_ren;
    end
  end

  always_ff @(posedge bus_clk) begin
    bus_sel <= bist_sel;
    bist_bus_addr <= bist_addr;
    bist_bus_din <= bist_din;
    bist_bus_bm <= bist_bm;
  end

  // macro select: frame-buffer banks, codebook banks, coefficient memory
  function automatic logic [3:0] macro_select(int index);
    if (index < 4 + CB_LOW_BANKS) return 4'(index);
    if (index == MACROS - 1) return 4'd8;
    return 4'd9;
  endfunction

  always_comb begin
    for (int i = 0; i < MACROS; i++) begin
      bist_macro_men[i] = bus_men && bus_sel == macro_select(i);
    end
  end

  // read data, two cycles behind the bus registers
  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay1 <= 1'b0;
      read_delay2 <= 1'b0;
    end else begin
      read_delay1 <= bus_men & bist_bus_ren;
      read_delay2 <= read_delay1;
    end
  end

  always_ff @(posedge bus_clk) begin
    sel_delay1 <= bus_sel;
    sel_delay2 <= sel_delay1;
  end

  always_comb begin
    read_word = 64'd0;
    if (sel_delay2 < 4'd4) begin
      read_word[31:0] = rdata_fb[sel_delay2[1:0]];
    end else if (sel_delay2 < 4'(4 + CB_LOW_BANKS)) begin
      read_word = rdata_cb[sel_delay2 - 4'd4];
    end else if (sel_delay2 == 4'd8) begin
      read_word[31:0] = rdata_cm;
    end else if (VQ_LANES == 5 && sel_delay2 == 4'd9) begin
      read_word = rdata_cb[VQ_LANES-1];
    end
  end

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= 64'd0;
    end else if (read_delay2) begin
      bist_dout <= read_word;
    end
  end

  // flops are unknown before the first reset, so the checks start at its release
  logic reset_seen;

  // no macro enable or read in flight while the bus clock is stopped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && !bus_enable) begin
      assert (!bist_ready && !bus_men && !read_delay1 && !read_delay2)
        else $error("bist bus registers load with their clock stopped");
    end
  end

endmodule
