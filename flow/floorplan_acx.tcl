# Macro placement and regions of the released block (level acx): the codebook column on the west edge
# with the lane gaps and the central band, the frame-buffer banks north and south of the datapath in the
# east, and the coefficient memory above the east end of the column. Sourced by flow/floorplan.tcl with
# the macros, their sizes and the lane areas found.

# west column: two facing pairs, pins toward their lane gap
set column_lx [on_grid [expr {$core_lx + $edge_standoff}] $site_width $core_lx up]
set column_ux [expr {$column_lx + $codebook_width}]
set coefficient_y [on_grid [expr {$core_uy - $edge_standoff - $coefficient_height}] $row_height $core_ly]
set coefficient_x [on_grid [expr {$column_ux + $coefficient_overhang - $coefficient_width}] $site_width $core_lx]
set bank0_y [on_grid [expr {$core_ly + $edge_standoff}] $row_height $core_ly up]
set bank1_y [on_grid [expr {$bank0_y + $codebook_height + [lindex $lane_gaps 0]}] $row_height $core_ly up]
set bank3_y [on_grid [expr {$coefficient_y - $coefficient_channel - $codebook_height}] $row_height $core_ly]
set bank2_y [on_grid [expr {$bank3_y - [lindex $lane_gaps 1] - $codebook_height}] $row_height $core_ly]
set central_band [expr {$bank2_y - $bank1_y - $codebook_height}]

# east: frame-buffer banks north and south of the datapath
set frame1_x [on_grid [expr {$core_ux - $frame_width}] $site_width $core_lx]
set frame0_x [on_grid [expr {$frame1_x - $frame_buffer_channel - $frame_width}] $site_width $core_lx]
set frame_north_y [on_grid [expr {$core_uy - $edge_standoff - $frame_height}] $row_height $core_ly]
set frame_south_y [on_grid [expr {$core_ly + $south_strip}] $row_height $core_ly up]
set centre_width [expr {$frame0_x - max($column_ux, $coefficient_x + $coefficient_width)}]
set datapath_height [expr {$frame_north_y - $frame_south_y - $frame_height}]

puts [format "floorplan: lane gaps %.2f and %.2f um, central band %.2f um, centre %.2f um, datapath %.2f um" \
  [expr {$bank1_y - $bank0_y - $codebook_height}] [expr {$bank3_y - $bank2_y - $codebook_height}] \
  $central_band $centre_width $datapath_height]
if {$central_band < $central_band_min} {
  error "central band of [format %.2f $central_band] um is under $central_band_min um"
}
foreach {name value} [list centre $centre_width datapath $datapath_height] {
  if {$value < $macro_channel} {
    error "$name channel of [format %.2f $value] um is under $macro_channel um"
  }
}

set placements [list \
  [lindex $coefficient 0] $coefficient_x $coefficient_y R0 \
  [lindex $frame_buffer 0] $frame0_x $frame_north_y R0 \
  [lindex $frame_buffer 1] $frame1_x $frame_north_y R0 \
  [lindex $frame_buffer 2] $frame0_x $frame_south_y MX \
  [lindex $frame_buffer 3] $frame1_x $frame_south_y MX]
