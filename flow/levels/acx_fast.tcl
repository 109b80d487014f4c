# Settings of the 130 MHz grade acx_fast, read after flow/settings.tcl through LEVEL_SETTINGS. The grade keeps
# the released block's outline, pins, macro arrangement, regions, power grid and spare grid, so every setting
# not named here is the released block's.
