`timescale 1ns/1ps

module acx_tb_bist
  import acx_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        bist_en,
  input  logic        bist_ready,
  output logic [3:0]  sel,
  output logic [8:0]  addr,
  output logic [63:0] din,
  output logic [63:0] bm,
  output logic        men,
  output logic        wen,
  output logic        ren,
  input  logic [63:0] dout
);

  localparam int READ_LATENCY = 3;

  bist_operations operations;

  int          edge_count = 0;
  bit          reset_at_edge = 0;
  bit          enable_at_edge = 0;
  bit          checks_on = 0;
  bit          held_known = 0;
  logic [63:0] held_value = '0;
  int          max_entry_cycles = 0;
  int          operation_count = 0;

  initial begin
    operations = new();
    bist_en = 1'b0;
    sel = '0;
    addr = '0;
    din = '0;
    bm = '0;
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    reset_at_edge <= !rst_n;
    enable_at_edge <= bist_en;
  end

  task automatic wait_idle(int timeout = 100000);
    int waited;
    waited = 0;
    while (!operations.idle() && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (!operations.idle()) begin
      fail($sformatf("bist: %0d operations open after %0d cycles",
                     operations.op_queue.size() + operations.reads.size(), timeout));
      operations.op_queue.delete();
      operations.reads.delete();
    end
  endtask

  task automatic read(logic [3:0] macro, logic [8:0] address, output logic [63:0] data);
    int id;
    id = operations.read_any(macro, address);
    wait_idle();
    data = operations.read_data[id % BIST_SLOTS];
  endtask

  task automatic enter(int limit, output int cycles);
    int start;
    @(negedge clk);
    bist_en = 1'b1;
    start = edge_count;
    held_known = 0;
    while (bist_ready !== 1'b1 && edge_count - start < limit + 50) begin
      @(negedge clk);
    end
    cycles = edge_count - start;
    if (cycles > max_entry_cycles) max_entry_cycles = cycles;
    check(bist_ready === 1'b1 && cycles <= limit,
          $sformatf("bist: bist_ready %0s %0d cycles after bist_en, limit %0d",
                    bist_ready === 1'b1 ? "rose" : "still low", cycles, limit));
  endtask

  task automatic leave();
    wait_idle();
    @(negedge clk);
    bist_en = 1'b0;
    @(negedge clk);
    check(bist_ready === 1'b0, "bist: bist_ready still high one edge after bist_en fell");
  endtask

  always @(negedge clk) begin
    if (!rst_n) begin
      checks_on = 1;
    end

    // read data after the third edge, held until the next read's data
    while (operations.reads.size() > 0 && operations.reads[0].edge_taken + READ_LATENCY <= edge_count) begin
      bist_op_t entry;
      entry = operations.reads.pop_front();
      if (entry.edge_taken + READ_LATENCY < edge_count) begin
        fail("bist: read data sampled late");
      end
      operations.read_returned(entry, dout);
      held_known = 1;
      held_value = dout;
    end
    if (checks_on && held_known && bist_ready === 1'b1) begin
      check(dout === held_value, $sformatf("bist: bist_dout changed from 0x%016x to 0x%016x without a read",
                                           held_value, dout));
    end

    if (checks_on && rst_n && !reset_at_edge) begin
      if ($isunknown(bist_ready)) begin
        fail("bist: bist_ready unknown");
      end
      if (!enable_at_edge && bist_ready === 1'b1) begin
        fail("bist: bist_ready high without bist_en");
      end
    end

    // bus
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
    sel = 4'($urandom);
    addr = 9'($urandom);
    din = {$urandom, $urandom};
    bm = {$urandom, $urandom};
    if (bist_en && bist_ready === 1'b1 && operations.op_queue.size() > 0) begin
      bist_op_t entry;
      entry = operations.op_queue.pop_front();
      sel = entry.sel;
      addr = entry.addr;
      din = entry.din;
      bm = entry.bm;
      men = entry.wen || entry.ren;
      wen = entry.wen;
      ren = entry.ren;
      entry.edge_taken = edge_count + 1;
      if (entry.ren) operations.reads.push_back(entry);
      operation_count++;
    end
  end

endmodule
