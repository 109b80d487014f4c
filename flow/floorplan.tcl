source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach name $sram_macros {
  read_lef $sram_dir/lef/$name.lef
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
read_corner_rc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc on_grid {value grid {origin 0.0} {direction down}} {
  set steps [expr {($value - $origin) / $grid}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$origin + $steps * $grid}]
}

# cell area after scan replacement, and of each search lane
set cell_area 0.0
set macro_area 0.0
set lane_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$master isBlock] && [string match $lane_cells [$inst getName]] &&
      [regexp {\[(\d+)\\?\]} [$inst getName] - lane]} {
    if {![dict exists $lane_area $lane]} {
      dict set lane_area $lane 0.0
    }
    dict set lane_area $lane [expr {[dict get $lane_area $lane] + $area}]
  }
}

# outline
foreach {name value grid} [list core_width $core_width $site_width core_height $core_height $row_height] {
  if {abs($value - [on_grid $value $grid]) > 1e-6} {
    error "$name of $value um is not a whole number of [format %.2f $grid] um steps"
  }
}
set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin_x}]
set die_uy [expr {$core_uy + $core_margin_y}]
puts [format "floorplan: cells %.0f um2 after scan replacement, macros %.0f um2" $cell_area $macro_area]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.2f x %.2f um, %.0f um2, utilization %.1f%%" $core_width $core_height \
  [expr {$core_width * $core_height}] [expr {100.0 * $utilization}]]
if {$utilization > $utilization_max} {
  error [format "utilization of %.1f%% is over %.0f%%" [expr {100.0 * $utilization}] [expr {100.0 * $utilization_max}]]
}
if {$utilization < $utilization_min} {
  puts [format "floorplan: note, the netlist is smaller than the one the outline was derived from,\
    %.1f%% against %.1f%%" [expr {100.0 * $utilization}] \
    [expr {100.0 * ($outline_cell_area + $outline_macro_area) / ($core_width * $core_height)}]]
}

initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site CoreSite
set core [$block getCoreArea]
if {[$core xMin] != round($core_lx * $dbu) || [$core yMin] != round($core_ly * $dbu)} {
  error "core starts at [$core xMin] [$core yMin], not on the requested corner"
}

# routing tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros by unit
set codebook [unit_macros $codebook_unit]
set frame_buffer [unit_macros $frame_buffer_unit]
set coefficient [unit_macros $coefficient_unit]
set lanes [dict size $lane_area]
if {$lanes < 3 || $lanes > 5} {
  error "found cells of $lanes lanes matching $lane_cells, not 3 to 5"
}
if {[llength $codebook] != $lanes || [llength $frame_buffer] != 4 || [llength $coefficient] != 1} {
  error "floorplan expects $lanes codebook, 4 frame-buffer and 1 coefficient macros, found\
    [llength $codebook], [llength $frame_buffer] and [llength $coefficient]"
}
lassign [master_size [lindex $codebook 0]] codebook_width codebook_height
lassign [master_size [lindex $frame_buffer 0]] frame_width frame_height
lassign [master_size [lindex $coefficient 0]] coefficient_width coefficient_height

# lane gaps
# Each gap holds the lanes of its two banks at lane_density, clear of the macro halos. With an odd lane count
# the last lane has a gap of its own.
set lane_groups {}
for {set lane 0} {$lane < $lanes} {incr lane 2} {
  lappend lane_groups [expr {$lane + 1 < $lanes ? [list $lane [expr {$lane + 1}]] : [list $lane]}]
}
set lane_gaps {}
foreach group $lane_groups {
  set group_area [tcl::mathop::+ {*}[lmap lane $group {dict get $lane_area $lane}]]
  set needed [expr {$group_area / ($codebook_width * $lane_density) + 2 * $macro_halo}]
  lappend lane_gaps [expr {max($lane_gap_min, $needed)}]
  if {[llength $group] == 2} {
    puts [format "floorplan: lanes %d and %d, %.0f um2, need a gap of %.2f um" {*}$group $group_area $needed]
  } else {
    puts [format "floorplan: lane %d, %.0f um2, needs a gap of %.2f um" {*}$group $group_area $needed]
  }
}

# macro placement of the level (floorplan_arrangement in the settings): the codebook column's west edge and
# bank rows, and the places of the other macros. It may also give regions of its own.
source [file join [file dirname [info script]] $floorplan_arrangement]

# codebook column, pins toward their lane gap: two facing pairs unless the arrangement gives each bank's
# orientation, and each lane gap between the banks of its lanes unless it names the banks around each gap
if {![info exists codebook_orients]} {
  set codebook_orients {MX R0 MX R0}
}
if {![info exists lane_gap_banks]} {
  set lane_gap_banks $lane_groups
}
if {[llength $codebook_orients] != $lanes || [llength $lane_gap_banks] != [llength $lane_groups]} {
  error "the arrangement gives [llength $codebook_orients] bank orientations and [llength $lane_gap_banks]\
    lane gaps for $lanes lanes"
}
set column {}
foreach inst $codebook orient $codebook_orients bank [lsort -integer [dict keys $lane_area]] {
  lappend column $inst $column_lx [set bank${bank}_y] $orient
}
set placements [concat $column $placements]

foreach {inst x y orient} $placements {
  set lx [expr {round($x * $dbu)}]
  set ly [expr {round($y * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $lx $ly
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != $lx || [$box yMin] != $ly} {
    error "[$inst getName] landed at [$box xMin] [$box yMin], not $lx $ly"
  }
  puts [format "floorplan: %-40s %-32s %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# lane fences
# Each lane gap is a region that its two lanes and the read registers of their banks must stay in, since
# the placer otherwise draws them into the central band after the logic that they share. Other cells may
# still use what the lanes leave.
foreach lane_group $lane_groups banks $lane_gap_banks {
  set low_box [macro_box [lindex $codebook [lindex $banks 0]]]
  set high_box [macro_box [lindex $codebook [lindex $banks 1]]]
  set region [odb::dbRegion_create $block "lane_gap_[join $lane_group _]"]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region [expr {round([lindex $low_box 0] * $dbu)}] \
    [expr {round(([lindex $low_box 3] + $macro_halo) * $dbu)}] [expr {round([lindex $low_box 2] * $dbu)}] \
    [expr {round(([lindex $high_box 1] - $macro_halo) * $dbu)}]
  set group [odb::dbGroup_create $region "[expr {[llength $lane_group] == 2 ? "lanes" : "lane"}]_[join $lane_group _]"]
  set members 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match $lane_cells [$inst getName]] &&
        [regexp {\[(\d+)\\?\]} [$inst getName] - lane] && $lane in $lane_group} {
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: region lane_gap_[join $lane_group _] holds $members cells"
}

# central band fence
# The band between the backs of banks 1 and 2 opens only to the east, so every net from it to a lane
# goes round a bank end. It is an exclusive region for the host interface and the search address
# generator, so the running best and the rest of the search unit's shared logic sit at the east end
# of the column, where the lane results come round the banks.
set band_region [odb::dbRegion_create $block central_band]
$band_region setRegionType $band_region_type
odb::dbBox_create $band_region [expr {round($core_lx * $dbu)}] \
  [expr {round(($bank1_y + $codebook_height + $macro_halo) * $dbu)}] [expr {round($column_ux * $dbu)}] \
  [expr {round(($bank2_y - $macro_halo) * $dbu)}]
set band_group [odb::dbGroup_create $band_region band_cells]
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach pattern $band_cells {
    if {[string match $pattern [$inst getName]]} {
      $band_group addInst $inst
      incr members
      break
    }
  }
}
puts "floorplan: region central_band holds $members cells"

# search unit's shared logic at the east end of the column
# Left free, the placer draws the running best into the west standoff beside bank 3, and the lane
# results then crowd the standoff on their way round the west end of the banks. The search unit's cells
# outside the lanes and the band stay in a region east of the bank ends, from bank 1 to bank 2, as wide
# as they need at the lanes' density.
set shared_cells {}
set shared_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getGroup] ne "NULL" ||
      [lsearch -exact [lmap pattern $search_shared_cells {string match $pattern [$inst getName]}] 1] < 0} {
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  lappend shared_cells $inst
  set shared_area [expr {$shared_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set shared_ly $bank1_y
set shared_uy [expr {$bank2_y + $codebook_height}]
set shared_lx [expr {$column_ux + $macro_halo}]
set shared_ux [on_grid [expr {$shared_lx + $shared_area / (($shared_uy - $shared_ly) * $lane_density)}] \
  $site_width $core_lx up]
set shared_region [odb::dbRegion_create $block search_shared]
$shared_region setRegionType SUGGESTED
odb::dbBox_create $shared_region [expr {round($shared_lx * $dbu)}] [expr {round($shared_ly * $dbu)}] \
  [expr {round($shared_ux * $dbu)}] [expr {round($shared_uy * $dbu)}]
set shared_group [odb::dbGroup_create $shared_region search_shared]
foreach inst $shared_cells {
  $shared_group addInst $inst
}
puts [format "floorplan: region search_shared holds %d cells, %.0f um2, %.2f um wide" [llength $shared_cells] \
  $shared_area [expr {$shared_ux - $shared_lx}]]

# regions of the level's own
if {[info procs level_regions] ne ""} {
  level_regions
}

# keep-outs
# Row pieces shorter than row_min_width beside a macro are removed, since the placer strands cells there.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

stage_output $design
