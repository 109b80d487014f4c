# Settings of the ECO level acx_eco1 from release 1.6.1, read after flow/settings.tcl through LEVEL_SETTINGS.
# The level is a new run of the patched copy on the released outline, pins, macro arrangement, regions, power
# grid and spare grid, so every setting not named here is the released block's.

# placement
# Global placement left 19 cells of the sequencer (request registers and their clock gate) in the central
# band, where at most 1% of the band's 1,452 cells may belong to other units. They leave the band at
# legalization instead of joining its fence.
set fence_units_out 1

# clock tree
# At the block's tree settings the north-west quadrant's tree reached 2.862 ns at its tap at the slow corner,
# and balancing raised the tree to 2.959 ns of insertion on global routes, over the 2.7 ns allowed. The
# upper net of the south-west tree also ended at 0.208 ns of slew on extracted wires. As on the compact and
# five-lane derivatives, buffers every 350 um and a balance within 0.35 ns, of the 0.6 ns of skew allowed,
# gave 2.509 ns on global routes and at most 0.153 ns of slew at a tree buffer.
set tree_buffer_distance 350.0
set tree_max_skew 0.35
