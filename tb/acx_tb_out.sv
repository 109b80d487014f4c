`timescale 1ns/1ps

module acx_tb_out
  import acx_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tdata,
  input  logic        tvalid,
  output logic        tready,
  input  logic        tlast,
  input  logic [1:0]  tuser
);

  scoreboard   sb;
  logic [31:0] received[$];

  int  ready_mode = 0;
  int  ready_percent = 50;
  int  burst_count = 0;
  bit  checks_on = 0;
  bit  reset_at_edge = 0;
  bit  transfer = 0;
  bit  stall = 0;
  bit  expect_first = 1;
  logic [35:0] stall_word = '0;
  logic [35:0] taken_word = '0;
  int  word_count = 0;
  int  packet_count = 0;
  int  cut_count = 0;
  bit  open_packet = 0;

  initial begin
    tready = 1'b0;
  end

  always @(posedge clk) begin
    reset_at_edge <= !rst_n;
  end

  function automatic bit word_matches(word_t word, logic [31:0] data, logic last, logic [1:0] user);
    return (data & word.mask) === (word.data & word.mask) && user === {word.kind, word.first} && last === word.last;
  endfunction

  function automatic void take_word();
    logic [31:0] data;
    logic        last;
    logic [1:0]  user;
    {user, last, data} = {taken_word[34:33], taken_word[32], taken_word[31:0]};
    word_count++;
    received.push_back(data);
    if (!checks_on) return;

    check(user[0] == expect_first,
          $sformatf("out: word 0x%08x has tuser[0] %0d, expected %0d", data, user[0], expect_first));
    expect_first = last;
    open_packet = !last;
    if (last) packet_count++;

    while (sb.expected_words.size() > 0 && sb.discarded(sb.expected_words[0].seq)
           && !word_matches(sb.expected_words[0], data, last, user)) begin
      void'(sb.expected_words.pop_front());
    end
    if (sb.expected_words.size() == 0) begin
      fail($sformatf("out: unexpected word 0x%08x last %0d user %0d", data, last, user));
      return;
    end
    begin
      word_t word;
      word = sb.expected_words.pop_front();
      check(word_matches(word, data, last, user),
            $sformatf("out: word 0x%08x last %0d user %0d, expected 0x%08x mask 0x%08x last %0d user %0d",
                      data, last, user, word.data, word.mask, word.last, {word.kind, word.first}));
    end
  endfunction

  always @(negedge clk) begin
    bit cut;
    cut = reset_at_edge || !rst_n;
    if (!cut && transfer) begin
      take_word();
    end
    if (!rst_n) begin
      checks_on = 1;
    end

    // a reset empties the output queue, so words of every request taken before it may be missing
    if (cut) begin
      while (sb.expected_words.size() > 0 && sb.state[sb.slot_of(sb.expected_words[0].seq)] != QUEUED) begin
        void'(sb.expected_words.pop_front());
      end
      if (open_packet) cut_count++;
      open_packet = 0;
      expect_first = 1;
      stall = 0;
    end

    if (checks_on && rst_n) begin
      if ($isunknown(tvalid)) begin
        fail("out: m_axis_tvalid unknown");
      end
      if (stall && !cut) begin
        check(tvalid === 1'b1, "out: word withdrawn before it was taken");
        check({tuser, tlast, tdata} === stall_word[34:0] || $isunknown(stall_word[31:0]),
              $sformatf("out: waiting word changed from 0x%09x to 0x%09x", stall_word[34:0], {tuser, tlast, tdata}));
      end
      if (tvalid === 1'b1 && $isunknown({tuser, tlast})) begin
        fail("out: tlast or tuser unknown");
      end
    end

    case (ready_mode)
      0: tready = 1'b1;
      1: tready = ($urandom_range(99) < ready_percent);
      2: begin
        if (burst_count == 0) begin
          tready = !tready;
          burst_count = tready ? $urandom_range(4, 60) : $urandom_range(1, 20);
        end
        burst_count--;
      end
      default: tready = 1'b0;
    endcase

    transfer = (tvalid === 1'b1) && tready;
    stall = (tvalid === 1'b1) && !tready;
    stall_word = {1'b0, tuser, tlast, tdata};
    taken_word = {1'b0, tuser, tlast, tdata};
  end

endmodule
