set design acx

# floorplan
# The outline is fixed, so that a new netlist cannot move it. It was derived from the frozen release
# netlist, whose cells after scan replacement and macros fill the core to outline_utilization at
# outline_aspect, with the height rounded up to whole rows and the width to whole sites.
set core_width 2092.32
set core_height 1394.82
set outline_cell_area 772746
set outline_macro_area 741090
set outline_utilization 0.52
set outline_aspect 1.5
# A netlist above utilization_max stops the floorplan. One below utilization_min is only noted,
# because the outline cannot shrink.
set utilization_min 0.51
set utilization_max 0.53
set placed_utilization_max 0.60
# Each margin is a whole number of sites or rows and of track pitches, so rows and tracks start on the
# die corner.
set core_margin_x 10.08
set core_margin_y 11.34
set edge_standoff 40.0
set macro_channel 40.0
set macro_halo 10.0
set row_min_width 14.0
# The lane gaps are sized from the lane area of the netlist, at no less than the planning figure.
set lane_gap_min 115.0
set lane_density 0.6
set lane_cells {u_vq.g_lane*}
set codebook_unit u_vq
set frame_buffer_unit u_fbuf
set coefficient_unit u_coefmem
set coefficient_overhang 150.0
set coefficient_channel 100.0
set central_band_min 150.0
set band_cells {u_host_if.* u_vq.u_agu.*}
set band_region_type EXCLUSIVE
set fence_units_out 0
set search_shared_cells {u_vq.*}
set frame_buffer_channel 60.0
set south_strip 150.0
# macro placement of the level, a script beside flow/floorplan.tcl
set floorplan_arrangement floorplan_acx.tcl

# pins
set pin_table flow/pins.tsv

# power grid
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 100.8
set top_strap_offset 25.2
set macro_strap_width 2.0
set macro_strap_pitch 15.12
set macro_strap_offset 3.0
set chip_strap_pitch 100.8
set chip_strap_offset 50.4

# scan
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains 8
set scan_core_chains 7
set scan_balance 0.10
set scan_band 20.0

# spare cells
# A group is one of each gate of the list on a grid over the rows, twice as dense over the centre channel
# and the central band. Every input is tied, with at most tie_fanout loads a tie cell.
set spare_prefix spare_
set spare_group {
  inv0 sg13g2_inv_2 inv1 sg13g2_inv_2 nand sg13g2_nand2_2 nor sg13g2_nor2_2 mux sg13g2_mux2_2
  xor sg13g2_xor2_1 aoi sg13g2_a21oi_2 buf sg13g2_buf_4 flop0 sg13g2_sdfrbp_1 flop1 sg13g2_sdfrbp_1
}
set spare_tied_high {RESET_B}
set spare_clock_pin CLK
set spare_pitch 270.0
set spare_dense_regions {centre_channel central_band}
set tie_fanout 8

# placement
set place_density 0.70
set place_options {}
set macro_clearance 5.0
set route_layers Metal2-Metal5

# clock tree
# Clock slew is held at every pin of the trees to the 150 ps that sign-off allows at the clock pins at
# the typical corner.
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_slew_max 0.15
set clock_slew_corner typ
set trunk_segment 1000.0
set cluster_span 100.0
set tree_buffer_distance 250.0
# While the trees are built, a clock-path limit of 0.11 ns gives leaves of about the 85 ps of release 1.1.
set tree_build_transition 0.11
# skew within each tree that the tree builder balances to, where it takes one
set tree_max_skew 0.2

# routing
# The repair on the global routes keeps route_setup_margin in hand. Without it the 1.2 placement ended at
# +0.29 ns of setup on extracted wires, where release 1.1 had +0.50 ns.
set route_setup_margin 0.3
# Global routing leaves most of Metal2 and Metal3 to pin access, because crowding them slows detailed
# routing most.
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set eco_hold_margin 0.05
set eco_setup_margin 0.5

# parasitics
# Sign-off extracts the wires once and scales their capacitance by corner, its resistance not, so
# the estimates and the extraction of every step take the same factors.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# level
# The settings above are those of the released block (levels acx and acx_eco1). A derivative on another
# outline names a file of its own settings in LEVEL_SETTINGS, which overrides them.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
