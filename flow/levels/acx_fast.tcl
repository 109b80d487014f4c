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
