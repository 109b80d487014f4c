# Settings of the five-lane derivative acx_lanes5, read after flow/settings.tcl through LEVEL_SETTINGS, whose
# settings the ones here override. The stage scripts are those of the released block.

# floorplan
# The outline is derived as the released block's was, from the plan's estimate of the five-lane netlist's cells
# after scan replacement (787,000 um2) and its ten macros (834,271 um2) at 52% starting utilization and 1.5 to
# 1, with the height rounded up to whole rows (382) and the width to whole sites (4,513). The margins are the
# released block's.
set core_width 2166.24
set core_height 1443.96
set outline_cell_area 787000
set outline_macro_area 834271
set outline_utilization 0.52
set outline_aspect 1.5
set utilization_min 0.51
set utilization_max 0.53
set placed_utilization_max 0.60
set region_density_max 0.70

# Five banks fill the west column from the south standoff to the north standoff, bank 4 at the end named here.
# The coefficient memory stands on the east edge between the frame-buffer rows. In the middle under the north
# frame-buffer row, with the channels below, it closed the middle beside the column, and the route stage could
# not get the north-west quarter's nets out (run record "Five-lane derivative: floorplan candidates").
set floorplan_arrangement floorplan_lanes5.tcl
set last_bank_end south
set coefficient_place east
set coefficient_west_channel 100.0
set coefficient_north_channel 40.0
set north_middle_cells {u_ring_node.* u_core_regs.* u_bist_ctrl.*}

# placement
# The route stage's global route runs at the reduced capacities of routing_adjustments, so placement is
# routability-driven at them and the placement's global route shows what the route stage will find.
set place_options {-routability_driven}

# pins
# Before the level's first routed layout its pins were derived from the released block's table by
# flow/pins_derive.tcl: each keeps its edge, layer, size, order and pitch, the west pins centred on the central
# band, the north pins on the middle and the south pins at the released distance from the south-east corner.
# They are frozen since in a table of their own; pin_template stays for the check of edges and order.
set pin_table flow/levels/acx_lanes5_pins.tsv
set pin_template flow/pins.tsv

# clock tree
# At the block's tree settings the north-west quadrant, whose sinks spread over the codebook column, reached
# 2.755 ns at its tap at the slow corner, and balancing raised the tree to 2.83 ns of insertion on global routes,
# over the 2.7 ns allowed. As on the compact derivative, buffers every 350 um and a balance within 0.35 ns, of
# the 0.6 ns of skew allowed, shorten the chains of single buffers across the quadrant.
set tree_buffer_distance 350.0
set tree_max_skew 0.35
