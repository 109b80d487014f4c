# Settings of the compact derivative (level acx_compact), read after flow/settings.tcl, whose settings
# the ones here override. The stage scripts are those of the released block.

# floorplan
# The outline is set for area recovery, not by the requirements' 52% starting utilization. It is
# derived as the released block's was: the 1.3 netlist's cells after scan replacement (731,334 um2,
# counted by the floorplan step before the spares) and its macros (741,090 um2) fill the core to
# outline_utilization at outline_aspect, with the height rounded up to whole rows (327) and the width
# to whole sites (3,863). The margins are the released block's.
set core_width 1854.24
set core_height 1236.06
set outline_cell_area 731334
set outline_macro_area 741090
set outline_utilization 0.6425
set outline_aspect 1.5
set utilization_min 0.63
set utilization_max 0.66
# whole-core utilization and each region's standard-cell density at global placement, before repair
set placed_utilization_max 0.70
set region_density_max 0.70

# The codebook column is the released block's without the coefficient memory. The frame-buffer banks
# stand in one column on the east edge, above the south strip, and face in pairs across two pin
# channels; the coefficient memory stands at the north edge of the middle between the columns.
set floorplan_arrangement floorplan_compact.tcl
# The central band holds the host interface and the search address generator as in the released block,
# and the butterfly, the largest unit with the fewest nets to the rest (74,000 um2, 327 nets), so that the
# middle keeps room for its routes. The sequencer, which shares 1,116 nets with the register file, stays
# in the middle beside it (runs/compact-floorplan.rst).
set band_cells {u_host_if.* u_vq.u_agu.* u_xform.u_bfly.*}
set band_region_type SUGGESTED
# strips of rows without cells: west and west_north beside the column outside the band, north above the
# column, back between frame-buffer banks 1 and 2
set keepout_strips {west west_north back north}
# A pin channel holds the read registers of its two banks at most at this density.
set pin_channel_density 0.70
set pin_channel_cells {u_fbuf.g_bank*.u_sram.*}
# The south strip under the frame-buffer column holds the stream units under their pins; at the block's
# 150 um they filled it to 73% at global placement.
set south_strip 180.0

# spares
# The dense grid goes over the densest region, the middle between the columns.
set spare_dense_regions {centre_channel}

# placement
# The middle between the columns holds two thirds of the cells at two thirds of its area, and its global
# routes overflowed at the route stage's capacities, so placement is routability-driven at them. Left
# alone, the routability passes raised the target density to 0.71, and the south strip under the
# frame-buffer column, which the streams fill, reached 70.3% at global placement, over the region ceiling.
set place_density 0.66
set place_options {-routability_driven -routability_max_density 0.67}

# clock tree
# At the block's settings the slowest quadrant's tree reached 2.85 ns of insertion at the slow corner on
# extracted wires, over the 2.7 ns allowed: its tree had chains of single buffers, one every 250 um of
# the long nets across the quadrant and more to balance its sinks within 0.2 ns. Buffers every 350 um and
# a balance within 0.35 ns, of the 0.6 ns of skew allowed, gave 2.41 ns on the global routes.
set tree_buffer_distance 350.0
set tree_max_skew 0.35

# routing
# The middle's routes need more of the tracks that the released block leaves to pin access.
set routing_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1}

# pins
# Before its first routed layout that closed, the derivative's pins were derived from the released block's
# table by flow/pins_derive.tcl: each keeps its edge, layer, size, order and pitch, the west pins centred on
# the central band, the north pins on the middle and the south pins at the released distance from the
# south-east corner. They are frozen since in a table of their own; pin_template stays for the check of
# edges and order.
set pin_table flow/levels/acx_compact_pins.tsv
set pin_template flow/pins.tsv
