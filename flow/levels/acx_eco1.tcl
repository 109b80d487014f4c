# Settings of the ECO level acx_eco1 from release 1.6.1, read after flow/settings.tcl through LEVEL_SETTINGS.
# The level is a new run of the patched copy on the released outline, pins, macro arrangement, regions, power
# grid and spare grid, so every setting not named here is the released block's.

# placement
# Global placement left 19 cells of the sequencer (request registers and their clock gate) in the central
# band, where at most 1% of the band's 1,452 cells may belong to other units. They leave the band at
# legalization instead of joining its fence.
set fence_units_out 1
