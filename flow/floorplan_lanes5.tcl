# Macro placement and regions of the five-lane derivative (level acx_lanes5). Sourced by flow/floorplan.tcl
# with the macros, their sizes and the lane gaps found.

if {[llength $codebook] != 5} {
  error "the five-lane arrangement found [llength $codebook] codebook banks"
}

# west column, from the south standoff to the north standoff
# Banks 0 and 1 face across the gap of lanes 0 and 1, and banks 2 and 3 across the gap of lanes 2 and 3, with
# the central band between the backs of banks 1 and 2. Bank 4 stands at the end named by last_bank_end, pins
# toward the gap of lane 4, which it shares with the back of bank 3 (north) or bank 0 (south).
set column_lx [on_grid [expr {$core_lx + $edge_standoff}] $site_width $core_lx up]
set column_ux [expr {$column_lx + $codebook_width}]
set column_ly [on_grid [expr {$core_ly + $edge_standoff}] $row_height $core_ly up]
set column_uy [on_grid [expr {$core_uy - $edge_standoff}] $row_height $core_ly]
lassign $lane_gaps gap_low gap_high gap_last
switch $last_bank_end {
  north {
    set bank0_y $column_ly
    set bank1_y [on_grid [expr {$bank0_y + $codebook_height + $gap_low}] $row_height $core_ly up]
    set bank4_y [expr {$column_uy - $codebook_height}]
    set bank4_y [on_grid $bank4_y $row_height $core_ly]
    set bank3_y [on_grid [expr {$bank4_y - $gap_last - $codebook_height}] $row_height $core_ly]
    set codebook_orients {MX R0 MX R0 R0}
    set lane_gap_banks {{0 1} {2 3} {3 4}}
  }
  south {
    set bank4_y $column_ly
    set bank0_y [on_grid [expr {$bank4_y + $codebook_height + $gap_last}] $row_height $core_ly up]
    set bank1_y [on_grid [expr {$bank0_y + $codebook_height + $gap_low}] $row_height $core_ly up]
    set bank3_y [on_grid [expr {$column_uy - $codebook_height}] $row_height $core_ly]
    set codebook_orients {MX R0 MX R0 MX}
    set lane_gap_banks {{0 1} {2 3} {4 0}}
  }
  default {
    error "last_bank_end is $last_bank_end, not north or south"
  }
}
set bank2_y [on_grid [expr {$bank3_y - $gap_high - $codebook_height}] $row_height $core_ly]
set central_band [expr {$bank2_y - $bank1_y - $codebook_height}]

# east: frame-buffer banks north and south of the datapath, as in the released block
set frame1_x [on_grid [expr {$core_ux - $frame_width}] $site_width $core_lx]
set frame0_x [on_grid [expr {$frame1_x - $frame_buffer_channel - $frame_width}] $site_width $core_lx]
set frame_north_y [on_grid [expr {$core_uy - $edge_standoff - $frame_height}] $row_height $core_ly]
set frame_south_y [on_grid [expr {$core_ly + $south_strip}] $row_height $core_ly up]

# coefficient memory, pins down
# In the middle it stands under the north frame-buffer row and reaches under bank 0 toward the butterfly. On
# the east edge it stands between the frame-buffer rows, level with the middle of the datapath, so that the
# middle stays open from the north edge to the south strip.
switch $coefficient_place {
  middle {
    set coefficient_x [on_grid [expr {$column_ux + $coefficient_west_channel}] $site_width $core_lx up]
    set coefficient_y [on_grid [expr {$frame_north_y - $coefficient_north_channel - $coefficient_height}] \
      $row_height $core_ly]
    set north_middle_ly [expr {$coefficient_y + $coefficient_height}]
  }
  east {
    set coefficient_x [on_grid [expr {$core_ux - $coefficient_width}] $site_width $core_lx]
    set coefficient_y [on_grid [expr {($frame_south_y + $frame_height + $frame_north_y - $coefficient_height) / 2}] \
      $row_height $core_ly]
    set north_middle_ly $frame_north_y
  }
  default {
    error "coefficient_place is $coefficient_place, not middle or east"
  }
}

set placements [list \
  [lindex $coefficient 0] $coefficient_x $coefficient_y R0 \
  [lindex $frame_buffer 0] $frame0_x $frame_north_y R0 \
  [lindex $frame_buffer 1] $frame1_x $frame_north_y R0 \
  [lindex $frame_buffer 2] $frame0_x $frame_south_y MX \
  [lindex $frame_buffer 3] $frame1_x $frame_south_y MX]

# channels and standoffs
# Every channel between two macros that face each other with nothing between, and every standoff from a macro
# to the west, south or north edge that it faces, comes from the places above. The east edge carries no pins,
# so the east frame-buffer banks stand on it.
set boxes [dict create]
foreach {inst x y orient} [concat [list \
    [lindex $codebook 0] $column_lx $bank0_y - [lindex $codebook 1] $column_lx $bank1_y - \
    [lindex $codebook 2] $column_lx $bank2_y - [lindex $codebook 3] $column_lx $bank3_y - \
    [lindex $codebook 4] $column_lx $bank4_y -] $placements] {
  lassign [master_size $inst] width height
  dict set boxes [$inst getName] [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}
set spaces {}
dict for {name box} $boxes {
  lassign $box lx ly ux uy
  set west [expr {$lx - $core_lx}]
  set south [expr {$ly - $core_ly}]
  set north [expr {$core_uy - $uy}]
  set east [expr {$core_ux - $ux}]
  dict for {other other_box} $boxes {
    if {$other eq $name} {
      continue
    }
    lassign $other_box olx oly oux ouy
    if {$oly < $uy && $ouy > $ly} {
      if {$olx >= $ux} {
        set east [expr {min($east, $olx - $ux)}]
      } elseif {$oux <= $lx} {
        set west [expr {min($west, $lx - $oux)}]
      }
    }
    if {$olx < $ux && $oux > $lx} {
      if {$oly >= $uy} {
        set north [expr {min($north, $oly - $uy)}]
      } elseif {$ouy <= $ly} {
        set south [expr {min($south, $ly - $ouy)}]
      }
    }
  }
  foreach side {west south north east} {
    set value [set $side]
    if {$side eq "east" && $value < 1e-6 && abs($ux - $core_ux) < 1e-6} {
      continue
    }
    lappend spaces [list $name $side $value]
  }
}
foreach space $spaces {
  lassign $space name side value
  puts [format "floorplan: %-36s %-5s %8.2f um" $name $side $value]
}
set narrowest [lindex [lsort -real -index 2 $spaces] 0]
if {[lindex $narrowest 2] < $macro_channel - 1e-6} {
  error [format "the %s channel of %s is %.2f um, under %.0f um" [lindex $narrowest 1] [lindex $narrowest 0] \
    [lindex $narrowest 2] $macro_channel]
}
puts [format "floorplan: lane gaps %s um, central band %.2f um, middle %.2f um, narrowest channel %.2f um" \
  [join [lmap gap [list [expr {$bank1_y - $bank0_y - $codebook_height}] \
    [expr {$bank3_y - $bank2_y - $codebook_height}] \
    [expr {$last_bank_end eq "north" ? $bank4_y - $bank3_y - $codebook_height : $bank0_y - $bank4_y - $codebook_height}]] \
    {format %.2f $gap}] ", "] $central_band [expr {$frame0_x - $column_ux}] [lindex $narrowest 2]]
if {$central_band < $central_band_min} {
  error "central band of [format %.2f $central_band] um is under $central_band_min um"
}

# north edge of the middle
# The ring node, core registers and BIST controller stay along the north edge of the middle, under their pins.
proc level_regions {} {
  global block dbu macro_halo column_ux frame0_x north_middle_ly core_uy north_middle_cells
  set region [odb::dbRegion_create $block north_middle]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region [expr {round(($column_ux + $macro_halo) * $dbu)}] \
    [expr {round(($north_middle_ly + $macro_halo) * $dbu)}] \
    [expr {round(($frame0_x - $macro_halo) * $dbu)}] [expr {round($core_uy * $dbu)}]
  set group [odb::dbGroup_create $region north_middle]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $north_middle_cells {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "floorplan: region north_middle holds $members cells"
}
