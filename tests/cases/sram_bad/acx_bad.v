module acx_bad (clk, addr, dout);
  input clk;
  input [9:0] addr;
  output [31:0] dout;

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_ADDR(addr),
    .A_DOUT(dout)
  );
endmodule
