module acx_stream_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accept,
  input  logic        flush,

  // pcm in
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  // head of the queue
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        head_last,
  input  logic        pop,
  output logic [4:0]  fill
);

  localparam logic [4:0] DEPTH = 5'd16;

  logic [32:0] entries [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  fill_next;
  logic        push;

  assign push = s_axis_tvalid & s_axis_tready;
  assign fill_next = fill + push - pop;

  assign head_valid = fill != 5'd0;
  assign head_data = entries[read_pointer][31:0];
  assign head_last = entries[read_pointer][32];

  // entries
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        write;
    logic        entry_clk;
    logic [32:0] stored;

    assign write = push && (write_pointer == 4'(entry));

    acx_clock_gate u_gate (
      .clk      (clk),
      .enable   (write),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {s_axis_tlast, s_axis_tdata};
    end

    assign entries[entry] = stored;
  end

  // pointers and registered ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fill <= 5'd0;
      s_axis_tready <= 1'b0;
    end else if (flush) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fill <= 5'd0;
      s_axis_tready <= accept;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fill <= fill_next;
      s_axis_tready <= accept & (fill_next != DEPTH);
    end
  end

endmodule
