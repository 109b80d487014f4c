module acx_seq_tags (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       push,
  input  logic [4:0] push_tag,
  input  logic       pop,
  output logic [4:0] head_tag,
  output logic       empty
);

  logic [4:0] tags [4];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] filled;
  logic       tags_clk;

  // one gate for all four entries, each under 16 flops
  acx_clock_gate u_gate (
    .clk      (clk),
    .enable   (push),
    .scan_en  (scan_en),
    .gated_clk(tags_clk)
  );

  always_ff @(posedge tags_clk) begin
    tags[write_pointer] <= push_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      filled <= '0;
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
    end
  end

  assign head_tag = tags[read_pointer];
  assign empty = (filled == 3'd0);

  // flops are unknown before the first reset, so the checks start at its release
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      assert (!(push && !pop && (filled == 3'd4)))
        else $error("search tag queue overflow");
      assert (!(pop && empty))
        else $error("search result without a started search");
    end
  end

endmodule
