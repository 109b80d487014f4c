module acx_seq_words (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // space is claimed when a read is granted, so every word in flight has an entry
  input  logic        claim,
  output logic        space,

  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        push_first,
  input  logic        push_last,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_first,
  output logic        out_last
);

  localparam int POINTER_BITS = 3;
  localparam int DEPTH = 1 << POINTER_BITS;

  logic [31:0]             data [DEPTH];
  logic                    first [DEPTH];
  logic                    last [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   filled;
  logic [POINTER_BITS:0]   claimed;
  logic                    pop;

  assign pop = out_valid && out_ready;

  // entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        write;
    logic        entry_clk;
    logic [31:0] stored_data;
    logic        stored_first;
    logic        stored_last;

    assign write = push && (write_pointer == POINTER_BITS'(entry));

    acx_clock_gate u_gate (
      .clk      (clk),
      .enable   (write),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= push_data;
      stored_first <= push_first;
      stored_last <= push_last;
    end

    assign data[entry] = stored_data;
    assign first[entry] = stored_first;
    assign last[entry] = stored_last;
  end

  // pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      filled <= '0;
      claimed <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        filled <= filled + 1'b1;
      end else if (pop && !push) begin
        filled <= filled - 1'b1;
      end
      if (claim && !pop) begin
        claimed <= claimed + 1'b1;
      end else if (pop && !claim) begin
        claimed <= claimed - 1'b1;
      end
    end
  end

  assign space = (claimed != (POINTER_BITS + 1)'(DEPTH));

  assign out_valid = (filled != '0);
  assign out_data = data[read_pointer];
  assign out_first = first[read_pointer];
  assign out_last = last[read_pointer];

  // flops are unknown before the first reset, so the checks start at its release
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      assert (!(push && (filled == (POINTER_BITS + 1)'(DEPTH)) && !pop))
        else $error("output word queue overflow");
    end
  end

endmodule
