module acx_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  // handshake from the ring node
  input  logic        regs_req,
  input  logic [2:0]  regs_address,
  input  logic        regs_write,
  input  logic        regs_write_data,
  output logic        regs_ack,
  output logic [31:0] regs_read_data,
  output logic        core_running,

  // core
  input  logic [31:0] status,
  input  logic        op_count_inc,
  output logic        abort_enable
);

  localparam logic [2:0] REG_CONFIG = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd1;
  localparam logic [2:0] REG_OP_COUNT = 3'd2;

  logic        req_sync;
  logic        armed;
  logic        access;
  logic [31:0] op_count;

  // the synchronizer starts high, so a request that was already raised when
  // the core reset ended is ignored until the ring node has dropped it
  acx_sync #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (regs_req),
    .q    (req_sync)
  );

  assign access = armed && req_sync;

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      regs_ack <= 1'b0;
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
      if (access) begin
        armed <= 1'b0;
        regs_ack <= 1'b1;
      end else if (!req_sync) begin
        armed <= 1'b1;
        regs_ack <= 1'b0;
      end
    end
  end

  // held read data, without reset so a core reset cannot change a word that
  // the ring node is taking
  always_ff @(posedge clk) begin
    if (access) begin
      case (regs_address)
        REG_CONFIG: regs_read_data <= {31'd0, abort_enable};
        REG_STATUS: regs_read_data <= status;
        REG_OP_COUNT: regs_read_data <= op_count;
        default: regs_read_data <= 32'd0;
      endcase
    end
  end

  // registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_enable <= 1'b1;
    end else if (access && regs_write && regs_address == REG_CONFIG) begin
      abort_enable <= regs_write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_count <= 32'd0;
    end else if (op_count_inc) begin
      op_count <= op_count + 32'd1;
    end
  end

endmodule
