module acx_vrf (
  input  logic         clk,
  input  logic         scan_en,

  // read ports, data valid in the cycle after the address
  input  logic [2:0]   rd0_addr,
  output logic [127:0] rd0_data,
  input  logic [2:0]   rd1_addr,
  output logic [127:0] rd1_data,
  input  logic [2:0]   rd2_addr,
  output logic [127:0] rd2_data,

  // write ports, one enable per lane pair
  input  logic [3:0]   wr0_pairs,
  input  logic [2:0]   wr0_addr,
  input  logic [127:0] wr0_data,
  input  logic [3:0]   wr1_pairs,
  input  logic [2:0]   wr1_addr,
  input  logic [127:0] wr1_data
);

  logic [127:0] value [8];
  logic [7:0]   select0;
  logic [7:0]   select1;
  logic [7:0]   select2;

  // entries
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic [3:0]   hit0;
    logic [3:0]   hit1;
    logic         write;
    logic         entry_clk;
    logic [127:0] next;
    logic [127:0] stored;

    assign hit0 = (wr0_addr == 3'(entry)) ? wr0_pairs : 4'd0;
    assign hit1 = (wr1_addr == 3'(entry)) ? wr1_pairs : 4'd0;
    assign write = |(hit0 | hit1);

    acx_clock_gate u_gate (
      .clk      (clk),
      .enable   (write),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    // port 1 wins a pair that both ports write
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      always_comb begin
        if (hit1[pair]) begin
          next[32*pair +: 32] = wr1_data[32*pair +: 32];
        end else if (hit0[pair]) begin
          next[32*pair +: 32] = wr0_data[32*pair +: 32];
        end else begin
          next[32*pair +: 32] = stored[32*pair +: 32];
        end
      end
    end

    always_ff @(posedge entry_clk) begin
      stored <= next;
    end

    assign value[entry] = stored;
  end

  // registered read decode keeps the address fanout off the operand path
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      select0[entry] <= (rd0_addr == 3'(entry));
      select1[entry] <= (rd1_addr == 3'(entry));
      select2[entry] <= (rd2_addr == 3'(entry));
    end
  end

  always_comb begin
    rd0_data = '0;
    rd1_data = '0;
    rd2_data = '0;
    for (int entry = 0; entry < 8; entry++) begin
      rd0_data = rd0_data | ({128{select0[entry]}} & value[entry]);
      rd1_data = rd1_data | ({128{select1[entry]}} & value[entry]);
      rd2_data = rd2_data | ({128{select2[entry]}} & value[entry]);
    end
  end

endmodule
