source [file join [file dirname [info script]] setup.tcl]
read_stage_input

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
lassign $core_box core_lx core_ly core_ux core_uy

# dense regions
# The centre channel runs the core's height between the codebook column, with any macro that starts
# west of its east end, and the westernmost frame-buffer bank, and the central band holds the host
# interface. Both are found from the floorplan, not from the placement.
set column_ux 0.0
foreach inst [unit_macros $codebook_unit] {
  set column_ux [expr {max($column_ux, [lindex [macro_box $inst] 2])}]
}
set codebook_ux $column_ux
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lindex [macro_box $inst] 0] < $codebook_ux} {
    set column_ux [expr {max($column_ux, [lindex [macro_box $inst] 2])}]
  }
}
set frame0_lx [tcl::mathfunc::min {*}[lmap inst [unit_macros $frame_buffer_unit] {lindex [macro_box $inst] 0}]]
set dense [dict create centre_channel [list [expr {$column_ux + $macro_halo}] $core_ly \
  [expr {$frame0_lx - $macro_halo}] $core_uy]]
set band [$block findRegion central_band]
if {$band eq "NULL" || [llength [$band getBoundaries]] != 1} {
  error "spares: no region central_band with one box"
}
set band_box [lindex [$band getBoundaries] 0]
dict set dense central_band [lmap value [list [$band_box xMin] [$band_box yMin] [$band_box xMax] [$band_box yMax]] \
  {expr {double($value) / $dbu}}]
# Each level names the regions that get the dense grid.
set dense [dict filter $dense script {name box} {expr {$name in $spare_dense_regions}}]

proc inside {x y box} {
  lassign $box lx ly ux uy
  return [expr {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy}]
}

# grid points
# The base grid has spare_pitch; each dense region gets a grid of its own at pitch / sqrt(2), spread
# evenly over its box, in place of the base points that fall inside it. Points on a macro or its halo,
# or in a placement blockage, are dropped.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [macro_box $inst] lx ly ux uy
    lappend macro_boxes [list [expr {$lx - $macro_halo}] [expr {$ly - $macro_halo}] [expr {$ux + $macro_halo}] \
      [expr {$uy + $macro_halo}]]
  }
}
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
set points {}
set on_macros 0
for {set y [expr {$core_ly + $spare_pitch / 2}]} {$y < $core_uy} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$core_lx + $spare_pitch / 2}]} {$x < $core_ux} {set x [expr {$x + $spare_pitch}]} {
    set region base
    foreach box $macro_boxes {
      if {[inside $x $y $box]} {
        set region macro
      }
    }
    if {$region eq "macro"} {
      incr on_macros
      continue
    }
    dict for {name box} $dense {
      if {[inside $x $y $box]} {
        set region $name
      }
    }
    if {$region eq "base"} {
      lappend points [list $x $y base]
    }
  }
}
set dense_pitch [expr {$spare_pitch / sqrt(2.0)}]
dict for {name box} $dense {
  lassign $box lx ly ux uy
  set columns [expr {max(1, round(($ux - $lx) / $dense_pitch))}]
  set rows [expr {max(1, round(($uy - $ly) / $dense_pitch))}]
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {$lx + ($i + 0.5) * ($ux - $lx) / $columns}]
      set y [expr {$ly + ($j + 0.5) * ($uy - $ly) / $rows}]
      if {[lsearch -exact [lmap box $macro_boxes {inside $x $y $box}] 1] >= 0} {
        incr on_macros
        continue
      }
      lappend points [list $x $y $name]
    }
  }
}

# group layout
# Two rows: the flops in the lower one, the gates and the tie cells in the upper one.
set members {}
foreach {name master_name} $spare_group {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  lappend members $name $master
}
set tied_inputs 0
set tied_high 0
foreach {name master} $members {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$master isSequential] && [$mterm getName] eq $spare_clock_pin} {
      continue
    }
    if {[$mterm getName] in $spare_tied_high} {
      incr tied_high
    } else {
      incr tied_inputs
    }
  }
}
set low_ties [expr {($tied_inputs + $tie_fanout - 1) / $tie_fanout}]
set high_ties [expr {($tied_high + $tie_fanout - 1) / $tie_fanout}]
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set lower {}
set upper {}
foreach {name master} $members {
  if {[$master isSequential]} {
    lappend lower $name $master
  } else {
    lappend upper $name $master
  }
}
for {set i 0} {$i < $low_ties} {incr i} {
  lappend upper lo$i $tie_low
}
for {set i 0} {$i < $high_ties} {incr i} {
  lappend upper hi$i $tie_high
}
proc row_width {cells} {
  set width 0
  foreach {name master} $cells {
    incr width [$master getWidth]
  }
  return $width
}
set group_width [expr {max([row_width $lower], [row_width $upper])}]

# free rows
# A group needs two abutting row pieces that each hold its width, clear of the groups placed before.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set taken $blockage_boxes
proc row_span {y x width} {
  foreach row $::rows {
    lassign $row row_y row_lx row_ux orient site
    if {$row_y == $y && $x >= $row_lx && $x + $width <= $row_ux} {
      return $row
    }
  }
  return ""
}
proc free_span {x y width height} {
  foreach box $::taken {
    lassign $box lx ly ux uy
    if {$x < $ux && $x + $width > $lx && $y < $uy && $y + 2 * $height > $ly} {
      return 0
    }
  }
  return 1
}

set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_ys [lsort -integer -unique [lmap row $rows {lindex $row 0}]]
set search_steps 4

proc group_origin {x y} {
  global site_width row_height row_ys group_width core search_steps
  set x0 [expr {round($x * $::dbu) - $group_width / 2}]
  set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
  set y0 [expr {[$core yMin] + ((round($y * $::dbu) - [$core yMin]) / $row_height) * $row_height}]
  for {set ring 0} {$ring <= $search_steps} {incr ring} {
    for {set dy -$ring} {$dy <= $ring} {incr dy} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        set gx [expr {$x0 + $dx * 8 * $site_width}]
        set gy [expr {$y0 + $dy * 2 * $row_height}]
        if {[row_span $gy $gx $group_width] ne "" && [row_span [expr {$gy + $row_height}] $gx $group_width] ne "" &&
            [free_span $gx $gy $group_width $row_height]} {
          return [list $gx $gy]
        }
      }
    }
  }
  return ""
}

# groups
set clock_net [[$block findBTerm core_clk] getNet]
set placed 0
set skipped {}
set index 0
foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
  lassign $point x y region
  set origin [group_origin $x $y]
  if {$origin eq ""} {
    lappend skipped [format "%.0f %.0f" $x $y]
    continue
  }
  lassign $origin gx gy
  lappend taken [list $gx $gy [expr {$gx + $group_width}] [expr {$gy + 2 * $row_height}]]
  set group "$spare_prefix$index"
  incr index

  set low_nets {}
  for {set i 0} {$i < $low_ties} {incr i} {
    lappend low_nets [odb::dbNet_create $block ${group}_low$i]
  }
  set high_nets {}
  for {set i 0} {$i < $high_ties} {incr i} {
    lappend high_nets [odb::dbNet_create $block ${group}_high$i]
  }
  set low_loads 0
  set high_loads 0
  foreach {cells row_y} [list $lower $gy $upper [expr {$gy + $row_height}]] {
    set orient [lindex [row_span $row_y $gx $group_width] 3]
    set cell_x $gx
    foreach {name master} $cells {
      set inst [odb::dbInst_create $block $master ${group}_$name]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {[$master getName] eq "sg13g2_tielo"} {
            $iterm connect [lindex $low_nets [string range $name 2 end]]
          } elseif {[$master getName] eq "sg13g2_tiehi"} {
            $iterm connect [lindex $high_nets [string range $name 2 end]]
          }
          continue
        }
        if {[$master isSequential] && [$mterm getName] eq $spare_clock_pin} {
          $iterm connect $clock_net
        } elseif {[$mterm getName] in $spare_tied_high} {
          $iterm connect [lindex $high_nets [expr {$high_loads / $tie_fanout}]]
          incr high_loads
        } else {
          $iterm connect [lindex $low_nets [expr {$low_loads / $tie_fanout}]]
          incr low_loads
        }
      }
    }
  }
  foreach net [concat $low_nets $high_nets] {
    set_dont_touch [$net getName]
  }
  puts [format "spares: %s at %.2f %.2f (%s grid point %.0f %.0f)" $group [expr {double($gx) / $dbu}] \
    [expr {double($gy) / $dbu}] $region $x $y]
  incr placed
}
global_connect

set cells 0
set flops 0
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    incr cells
    if {[[$inst getMaster] isSequential]} {
      if {[[$inst findITerm $spare_clock_pin] getNet] ne $clock_net} {
        error "spares: [$inst getName] is not on core_clk"
      }
      incr flops
    }
  }
}
puts "spares: $placed groups, $cells cells, $flops flops on core_clk; $on_macros grid points on macros,\
  [llength $skipped] without room"
foreach point $skipped {
  puts "spares: no room near $point"
}
if {$placed == 0} {
  error "spares: no group placed"
}

# utilization with the spares, flops at their scan twins' area
set cell_area 0.0
set macro_area 0.0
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
}
set utilization [expr {($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]
puts [format "spares: cells %.0f um2 with the spares, utilization %.1f%%" $cell_area [expr {100.0 * $utilization}]]
if {$utilization > $utilization_max} {
  error [format "utilization of %.1f%% with the spares is over %.0f%%" [expr {100.0 * $utilization}] \
    [expr {100.0 * $utilization_max}]]
}

stage_output $design
