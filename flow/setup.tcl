source [file join [file dirname [info script]] settings.tcl]

if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
} else {
  set threads 4
}
set_thread_count $threads

source [file join [file dirname [info script]] kit.tcl]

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
  source $::platform_dir/setRC.tcl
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
# group before legalization.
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
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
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
