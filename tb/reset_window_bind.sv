bind acx_tb reset_window u_reset_window (
  .core_clk  (core_clk),
  .core_rst_n(core_rst_n),
  .ring_clk  (ring_clk),
  .ring_rst_n(ring_rst_n)
);
