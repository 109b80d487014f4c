module reset_window (
  input logic core_clk,
  input logic core_rst_n,
  input logic ring_clk,
  input logic ring_rst_n
);

  timeunit 1ns;
  timeprecision 1ps;

  bit core_reset_acted;
  bit ring_reset_acted;

  // a reset has acted once it is low at a rising edge of its clock
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_reset_acted <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_reset_acted <= 1'b1;
    end
  end

  // the block's assertions stay off until both resets have acted, since a random start can set the registers
  // that enable them; dut is the block instance beside this one, reached by an upward name
  initial begin
    $assertoff(0, dut);
    wait (core_reset_acted && ring_reset_acted);
    $asserton(0, dut);
    $display("%m: block assertions on at %0.3f ns", $realtime);
  end

endmodule
