`timescale 1ns/1ps

module acx_tb_pcm
  import acx_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_ready,
  output logic [31:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tlast
);

  localparam int CAPACITY = 16384;

  logic [31:0] samples [CAPACITY];
  int  limit = 0;
  int  next_index = 0;
  int  position = 0;
  int  valid_percent = 100;
  int  wrong_last_index = -1;
  int  accepted = 0;
  int  cycle = 0;
  int  accept_cycle [CAPACITY];
  bit  checks_on = 0;
  bit  reset_at_edge = 0;
  bit  transfer = 0;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    for (int index = 0; index < CAPACITY; index++) begin
      samples[index] = '0;
      accept_cycle[index] = 0;
    end
  end

  always @(posedge clk) begin
    reset_at_edge <= !rst_n;
  end

  function automatic logic last_of(int index, int block_position);
    return (block_position == 255) ^ (index == wrong_last_index);
  endfunction

  // the next accepted word is sample 0 of block 0
  function automatic void restart_position();
    position = 0;
    if (tvalid) tlast = last_of(next_index, position);
  endfunction

  // a source in reset drops its word
  function automatic void withdraw();
    tvalid = 1'b0;
    transfer = 0;
  endfunction

  function automatic void rewind(int index);
    next_index = index;
    limit = index;
  endfunction

  // count more samples after those already offered
  function automatic void send(int count);
    limit = (limit > next_index ? limit : next_index) + count;
    if (limit > CAPACITY) limit = CAPACITY;
  endfunction

  function automatic void stop();
    limit = next_index + (tvalid ? 1 : 0);
  endfunction

  function automatic bit idle();
    return !tvalid && next_index >= limit;
  endfunction

  task automatic wait_idle(int timeout = 20000);
    int waited;
    waited = 0;
    while (!idle() && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (!idle()) begin
      fail($sformatf("pcm: sample %0d of %0d not taken after %0d cycles", next_index, limit, timeout));
    end
  endtask

  always @(negedge clk) begin
    bit cut;
    cut = reset_at_edge || !rst_n;
    cycle++;
    if (!cut && transfer) begin
      accept_cycle[next_index] = cycle;
      next_index++;
      position = (position + 1) % 256;
      if (checks_on) accepted++;
      tvalid = 1'b0;
    end
    if (!rst_n) begin
      checks_on = 1;
    end

    if (checks_on && rst_n) begin
      if ($isunknown(tready)) begin
        fail("pcm: s_axis_tready unknown");
      end
      if (bist_ready === 1'b1 && tready === 1'b1) begin
        fail("pcm: s_axis_tready high while BIST holds the memories");
      end
    end

    if (!tvalid && next_index < limit && $urandom_range(99) < valid_percent) begin
      tvalid = 1'b1;
      tdata = samples[next_index];
      tlast = last_of(next_index, position);
    end
    if (!tvalid) begin
      tdata = $urandom;
      tlast = 1'($urandom);
    end
    transfer = tvalid && (tready === 1'b1);
  end

endmodule
