source [file join [file dirname [info script]] settings.tcl]

# A layout step runs at the layout's thread count, which the Makefile fixes, since the layout repeats
# exactly only at the same count. The checks and the hand-off views run at THREADS.
if {[info exists ::env(LAYOUT_STEP)]} {
  if {![info exists ::env(LAYOUT_THREADS)]} {
    error "LAYOUT_THREADS is not set: the layout repeats only at the thread count that the Makefile fixes"
  }
  set threads $::env(LAYOUT_THREADS)
} elseif {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
} else {
  set threads 4
}
set_thread_count $threads

source [file join [file dirname [info script]] kit.tcl]

# a session of one corner
if {[info exists ::env(CORNER)]} {
  set cell_corners [dict filter $cell_corners key $::env(CORNER)]
}

define_corners {*}[dict keys $cell_corners]
foreach corner [dict keys $cell_corners] {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach name $sram_macros {
    read_liberty -corner $corner $sram_dir/lib/${name}_[dict get $sram_corners $corner].lib
  }
}

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_decap_* sg13g2_antennanp}

proc stage_output {name} {
  file mkdir $::env(OUT_DIR)
  write_db $::env(OUT_DIR)/$name.odb
  write_def $::env(OUT_DIR)/$name.def
}

proc read_stage_input {} {
  read_db $::env(IN_DB)
  read_sdc $::env(SDC)
  read_corner_rc
}

# wire estimates of each corner
# The platform's values are read once for every corner of the session, with the capacitance scaled
# by the corner's factor.
proc read_corner_rc {} {
  rename ::set_layer_rc ::platform_set_layer_rc
  rename ::set_wire_rc ::platform_set_wire_rc
  proc ::set_layer_rc {args} {
    uplevel 1 [list ::platform_set_layer_rc {*}[corner_rc_args $args]]
  }
  proc ::set_wire_rc {args} {
    uplevel 1 [list ::platform_set_wire_rc {*}[corner_rc_args $args]]
  }
  try {
    foreach corner [dict keys $::cell_corners] {
      set ::rc_corner $corner
      source $::platform_dir/setRC.tcl
    }
  } finally {
    rename ::set_layer_rc {}
    rename ::set_wire_rc {}
    rename ::platform_set_layer_rc ::set_layer_rc
    rename ::platform_set_wire_rc ::set_wire_rc
  }
}

proc corner_rc_args {words} {
  set at [lsearch -exact $words -capacitance]
  if {$at >= 0} {
    lset words $at+1 [expr {[lindex $words $at+1] * [dict get $::corner_capacitance $::rc_corner]}]
  }
  return [concat $words -corner $::rc_corner]
}

# The platform's estimates write their own via resistances into the database, where extraction
# takes them from. Sign-off restores the technology LEF's cut resistances before it extracts, and so
# does the flow.
proc lef_cut_resistances {} {
  set resistances {}
  set layer ""
  set channel [open $::tech_lef]
  while {[gets $channel line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        if {[llength $words] == 2} {
          set layer [lindex $words 1]
          set cut 0
        }
      }
      TYPE {
        if {$layer ne "" && [lindex $words 1] eq "CUT"} {
          set cut 1
        }
      }
      RESISTANCE {
        if {$layer ne "" && $cut} {
          dict set resistances $layer [lindex $words 1]
        }
      }
      END {
        if {[lindex $words 1] eq $layer} {
          set layer ""
        }
      }
    }
  }
  close $channel
  if {[dict size $resistances] == 0} {
    error "no cut layer resistance found in $::tech_lef"
  }
  return $resistances
}

# extracted parasitics of every corner
# The wires are extracted once into spef, and each corner other than the typical one reads a copy
# whose capacitance unit carries the corner's factor.
proc corner_spef {spef corner} {
  if {[dict get $::corner_capacitance $corner] == 1.0} {
    return $spef
  }
  return [file rootname $spef]_$corner.spef
}

proc extract_corners {spef} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} [lef_cut_resistances] {
    [$tech findLayer $layer] setResistance $ohms
  }
  set hook tools/hooks/extract.tcl
  if {[file exists $hook]} {
    source $hook
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner [dict keys $::cell_corners] {
    set copy [corner_spef $spef $corner]
    if {$copy eq $spef} {
      continue
    }
    set in [open $spef]
    set out [open $copy w]
    set scaled 0
    while {!$scaled && [gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT (\S+) (\S+)$} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * [dict get $::corner_capacitance $corner]}] $unit"
        set scaled 1
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$scaled} {
      error "$spef has no capacitance unit to scale"
    }
  }
  read_corner_spefs $spef
}

proc read_corner_spefs {spef} {
  foreach corner [dict keys $::cell_corners] {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
}

# slack of every corner, and the slow corner's setup slack on its own line to set beside sign-off's
proc report_slacks {label parasitics} {
  set step $::env(LAYOUT_STEP)
  foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    puts [format "%s: %s, %s setup %.3f ns tns %.3f ns, hold %.3f ns tns %.3f ns" $step $label [$scene name] \
      $setup [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    if {[$scene name] eq "slow"} {
      set slow_setup $setup
    }
  }
  puts [format "%s: %s, setup slack at the slow corner %.3f ns on %s" $step $label $slow_setup $parasitics]
}

proc unit_macros {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$unit.*" [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc macro_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Buffers that placement and repair add belong to no group, and legalization moves them out of a fence
# however far that is. Each one standing inside a fence or in the macro halo around it joins the fence's
# group before legalization. Where a level sets fence_units_out, a cell of another unit (a hierarchical
# name) that placement left in an exclusive region does not join it, so legalization moves it out.
proc join_fences {} {
  set block [ord::get_db_block]
  set margin [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  set joined 0
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    set group [lindex $groups 0]
    set units_out [expr {$::fence_units_out && [$region getRegionType] eq "EXCLUSIVE"}]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
          continue
        }
        if {$units_out && [string first . [$inst getName]] >= 0} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] - $margin && $x < [$box xMax] + $margin &&
            $y >= [$box yMin] - $margin && $y < [$box yMax] + $margin} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  puts "fences: $joined added cells joined their fence"
}

# routing capacity of the level's settings
proc set_routing_capacity {} {
  foreach {layer adjustment} $::routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# a point moved out of every macro, with clearance, to its nearest side
proc clear_of_macros {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set lx [expr {double([$box xMin]) / $dbu - $::macro_clearance}]
    set ly [expr {double([$box yMin]) / $dbu - $::macro_clearance}]
    set ux [expr {double([$box xMax]) / $dbu + $::macro_clearance}]
    set uy [expr {double([$box yMax]) / $dbu + $::macro_clearance}]
    if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} {
      continue
    }
    set moves [list [list [expr {$x - $lx}] $lx $y] [list [expr {$ux - $x}] $ux $y] \
      [list [expr {$y - $ly}] $x $ly] [list [expr {$uy - $y}] $x $uy]]
    lassign [lindex [lsort -real -index 0 $moves] 0] - x y
  }
  return [list $x $y]
}

# centre a cell on a point clear of the macros; detailed placement legalizes it later
proc place_cell_at {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  lassign [clear_of_macros $x $y] x y
  set x [expr {min(max($x, double([$core xMin]) / $dbu + 10.0), double([$core xMax]) / $dbu - 10.0)}]
  set y [expr {min(max($y, double([$core yMin]) / $dbu + 10.0), double([$core yMax]) / $dbu - 10.0)}]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc pin_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# macro pin drivers beside their pins
# A repair cell that alone drives a codebook pin facing a lane gap is legalized out of the crowded gap,
# up to 400 um from the pin, and a weak one then breaks the slew limit. Each such driver moves beside
# its pin, joins the gap's fence and is legalized there.
proc move_macro_pin_drivers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || [$iterm isClocked] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach other [$net getITerms] {
        set driver [$other getInst]
        if {![$other isOutputSignal] || [[$driver getMaster] isBlock] || [$driver getGroup] ne "NULL" ||
            [$driver isFixed] || [llength [$driver getITerms]] > 4} {
          continue
        }
        lassign [pin_location $iterm] pin_x pin_y
        lassign [pin_location $other] x y
        if {abs($pin_x - $x) + abs($pin_y - $y) > 100.0} {
          place_cell_at $driver $pin_x $pin_y
          incr moved
        }
      }
    }
  }
  puts "repair: $moved macro pin drivers moved beside their pins"
  join_fences
  detailed_placement
}
