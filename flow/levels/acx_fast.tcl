# Settings of the 130 MHz grade acx_fast, read after flow/settings.tcl through LEVEL_SETTINGS. The grade keeps
# the released block's outline, pins, macro arrangement, regions, power grid and spare grid, so every setting
# not named here is the released block's.

# floorplan
# Each lane holds its own copy of both search targets (128 scan flops, about 8,200 um2), so the lane gaps
# sized at the released density take 38 um more each. The central band gives that up, since its host
# interface and address generator fill under a third of it at the narrower width.
set central_band_min 130.0

# clock tree
# The frame-buffer read takes most of the cycle, so each frame-buffer macro's clock is held to no later
# than its read registers' earliest, with 30 ps in hand for extraction.
set macro_read_registers {u_fbuf.g_bank*.u_sram.u_macro u_guard.rdata*}
set macro_read_margin 0.03
# From release 1.6.1, with the stream status in the netlist, the north-east quadrant's tree reached 2.758 ns
# at its tap at the slow corner at the block's tree settings, and the final tree had 2.827 ns of insertion,
# over the 2.7 ns allowed. As on the compact and five-lane derivatives, buffers every 350 um and a balance
# within 0.35 ns, of the 0.6 ns of skew allowed, gave 2.430 ns and 0.297 ns of skew on extracted wires.
set tree_buffer_distance 350.0
set tree_max_skew 0.35
