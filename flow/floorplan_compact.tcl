# Macro placement and regions of the compact derivative (level acx_compact). Sourced by
# flow/floorplan.tcl with the macros, their sizes and the lane gaps found.

# west column: the released block's two facing pairs, from the south standoff to the north standoff, with
# the central band between the backs of banks 1 and 2
set column_lx [on_grid [expr {$core_lx + $edge_standoff}] $site_width $core_lx up]
set column_ux [expr {$column_lx + $codebook_width}]
set bank0_y [on_grid [expr {$core_ly + $edge_standoff}] $row_height $core_ly up]
set bank1_y [on_grid [expr {$bank0_y + $codebook_height + [lindex $lane_gaps 0]}] $row_height $core_ly up]
set bank3_y [on_grid [expr {$core_uy - $edge_standoff - $codebook_height}] $row_height $core_ly]
set bank2_y [on_grid [expr {$bank3_y - [lindex $lane_gaps 1] - $codebook_height}] $row_height $core_ly]
set central_band [expr {$bank2_y - $bank1_y - $codebook_height}]

# east column: the four frame-buffer banks on the east edge, which carries no pins, above the south
# strip. From the south: bank 3 (pins up), pin channel, bank 2 (pins down), back channel, bank 1 (pins
# up), pin channel, bank 0 (pins down) under the north standoff. The back channel is a macro channel
# and the two pin channels share the rest, each at least as high as its two banks' read registers need
# at pin_channel_density.
set frame_x [on_grid [expr {$core_ux - $frame_width}] $site_width $core_lx]
set frame3_y [on_grid [expr {$core_ly + $south_strip}] $row_height $core_ly up]
set frame0_y [on_grid [expr {$core_uy - $edge_standoff - $frame_height}] $row_height $core_ly]
set channel_area [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [string match $pin_channel_cells [$inst getName]] &&
      [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] - bank]} {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
      set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set pair [expr {$bank / 2}]
    if {![dict exists $channel_area $pair]} {
      dict set channel_area $pair 0.0
    }
    dict set channel_area $pair [expr {[dict get $channel_area $pair] + \
      double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {[dict size $channel_area] != 2} {
  error "found read registers of [dict size $channel_area] bank pairs matching $pin_channel_cells, not 2"
}
set channel_share [expr {($frame0_y - $frame3_y - 3 * $frame_height - $macro_channel) / 2}]
foreach pair {0 1} {
  set needed [expr {[dict get $channel_area $pair] / ($frame_width * $pin_channel_density) + 2 * $macro_halo}]
  puts [format "floorplan: pin channel of banks %d and %d, %.0f um2 of read registers, needs %.2f um, has %.2f um" \
    [expr {2 * $pair}] [expr {2 * $pair + 1}] [dict get $channel_area $pair] $needed $channel_share]
  if {$channel_share < $needed} {
    error "pin channel of [format %.2f $channel_share] um is under the [format %.2f $needed] um needed"
  }
}
set frame2_y [on_grid [expr {$frame3_y + $frame_height + $channel_share}] $row_height $core_ly]
set frame1_y [on_grid [expr {$frame2_y + $frame_height + $macro_channel}] $row_height $core_ly up]

# middle: the coefficient memory at the north edge, pins down, centred between the columns
set coefficient_y [on_grid [expr {$core_uy - $edge_standoff - $coefficient_height}] $row_height $core_ly]
set coefficient_x [on_grid [expr {($column_ux + $frame_x - $coefficient_width) / 2}] $site_width $core_lx]
set middle_width [expr {$frame_x - $column_ux}]

puts [format "floorplan: lane gaps %.2f and %.2f um, central band %.2f um, middle %.2f um" \
  [expr {$bank1_y - $bank0_y - $codebook_height}] [expr {$bank3_y - $bank2_y - $codebook_height}] \
  $central_band $middle_width]
puts [format "floorplan: pin channels %.2f and %.2f um, back channel %.2f um, south strip %.2f um" \
  [expr {$frame2_y - $frame3_y - $frame_height}] [expr {$frame0_y - $frame1_y - $frame_height}] \
  [expr {$frame1_y - $frame2_y - $frame_height}] [expr {$frame3_y - $core_ly}]]
if {$central_band < $central_band_min} {
  error "central band of [format %.2f $central_band] um is under $central_band_min um"
}
foreach {name value} [list "back channel" [expr {$frame1_y - $frame2_y - $frame_height}] \
    "coefficient west channel" [expr {$coefficient_x - $column_ux}] \
    "coefficient east channel" [expr {$frame_x - $coefficient_x - $coefficient_width}]] {
  if {$value < $macro_channel - 1e-6} {
    error "$name of [format %.2f $value] um is under $macro_channel um"
  }
}

set placements [list \
  [lindex $coefficient 0] $coefficient_x $coefficient_y R0 \
  [lindex $frame_buffer 0] $frame_x $frame0_y R0 \
  [lindex $frame_buffer 1] $frame_x $frame1_y MX \
  [lindex $frame_buffer 2] $frame_x $frame2_y R0 \
  [lindex $frame_buffer 3] $frame_x $frame3_y MX]

# pin channels
# Each channel is a region that the read registers of its two banks stay in, from the west edge of the
# banks to the core's east edge, clear of the halos; the pin drivers that repair moves beside the pins
# join it. Other cells may use what the registers leave.
proc level_regions {} {
  global block dbu frame_buffer pin_channel_cells macro_halo core_ux core_lx core_ly core_uy codebook column_lx \
    column_ux

  # strips without cells
  # The standoffs along the codebook column's west end and above it, outside the central band, and the
  # back channel of the frame-buffer column are rows under 30 um wide beside macros. The placer stranded
  # sequencer, ring and transform cells there, and their wires overflowed the few tracks along them.
  set band_box [lindex [[$block findRegion central_band] getBoundaries] 0]
  set back_ly [expr {[lindex [macro_box [lindex $frame_buffer 2]] 3] + $macro_halo}]
  set back_uy [expr {[lindex [macro_box [lindex $frame_buffer 1]] 1] - $macro_halo}]
  set strips [dict create \
    west [list $core_lx $core_ly [expr {$column_lx - $macro_halo}] [expr {double([$band_box yMin]) / $dbu}]] \
    west_north [list $core_lx [expr {double([$band_box yMax]) / $dbu}] [expr {$column_lx - $macro_halo}] $core_uy] \
    back [list [lindex [macro_box [lindex $frame_buffer 1]] 0] $back_ly $core_ux $back_uy] \
    north [list $core_lx [expr {[lindex [macro_box [lindex $codebook 3]] 3] + $macro_halo}] $column_ux $core_uy]]
  set strips [dict filter $strips script {name box} {expr {$name in $::keepout_strips}}]
  foreach strip [dict values $strips] {
    lassign $strip lx ly ux uy
    if {$ux > $lx && $uy > $ly} {
      odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
        [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
      puts [format "floorplan: no cells from %.2f %.2f to %.2f %.2f um" $lx $ly $ux $uy]
    }
  }

  foreach {pair low high} {0 1 0 1 3 2} {
    set low_box [macro_box [lindex $frame_buffer $low]]
    set high_box [macro_box [lindex $frame_buffer $high]]
    set region [odb::dbRegion_create $block "pin_channel_[expr {2 * $pair}]_[expr {2 * $pair + 1}]"]
    $region setRegionType SUGGESTED
    odb::dbBox_create $region [expr {round([lindex $low_box 0] * $dbu)}] \
      [expr {round(([lindex $low_box 3] + $macro_halo) * $dbu)}] [expr {round($core_ux * $dbu)}] \
      [expr {round(([lindex $high_box 1] - $macro_halo) * $dbu)}]
    set group [odb::dbGroup_create $region "read_registers_[expr {2 * $pair}]_[expr {2 * $pair + 1}]"]
    set members 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [string match $pin_channel_cells [$inst getName]] &&
          [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] - bank] && $bank / 2 == $pair} {
        $group addInst $inst
        incr members
      }
    }
    puts "floorplan: region [$region getName] holds $members cells"
  }
}
