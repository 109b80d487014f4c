module acx_stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // words from the sequencer
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [31:0] out_data,
  input  logic        out_first,
  input  logic        out_last,
  input  logic        out_kind,

  // coefficients out
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 3;

  logic [34:0]             entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;
  logic                    push;
  logic                    pop;
  logic                    load;
  logic [34:0]             head;

  assign out_ready = fill != DEPTH[POINTER_BITS:0];
  assign push = out_valid & out_ready;

  // m_axis_tready goes straight to the load enable, so a word is never presented twice
  assign load = m_axis_tready | ~m_axis_tvalid;
  assign pop = load & (fill != '0);
  assign head = entries[read_pointer];

  // queue entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        write;
    logic        entry_clk;
    logic [34:0] stored;

    assign write = push && (write_pointer == POINTER_BITS'(entry));

    acx_clock_gate u_gate (
      .clk      (clk),
      .enable   (write),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {out_kind, out_last, out_first, out_data};
    end

    assign entries[entry] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + push - pop;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 2'b00;
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= pop;
      if (pop) begin
        m_axis_tuser <= {head[34], head[32]};
        m_axis_tlast <= head[33];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= head[31:0];
    end
  end

endmodule
