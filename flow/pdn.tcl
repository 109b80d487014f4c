source [file join [file dirname [info script]] setup.tcl]
read_stage_input

# supplies
# Each macro's array supply joins VDD, as the block has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal2 is left to the chip, whose straps cross the TopMetal1 pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro grids
# The SRAM supply pins are vertical Metal4 bars, so horizontal Metal5 straps cross every one of them.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -starts_with POWER
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# supply check
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# feed points
# The chip feeds each block strap where one of its TopMetal2 straps crosses it, at chip_strap_pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
file mkdir $::env(OUT_DIR)
set feeds [open $::env(OUT_DIR)/feed_points.txt w]
foreach net_name {VDD VSS} {
  set strap_xs {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1" &&
          [$wire yMin] == [$die yMin] && [$wire yMax] == [$die yMax]} {
        lappend strap_xs [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set strap_xs [lsort -real -unique $strap_xs]
  if {[llength $strap_xs] == 0} {
    error "no TopMetal1 strap of $net_name spans the die"
  }
  set count 0
  for {set y [expr {[$core yMin] / double($dbu) + $chip_strap_offset}]} {$y < [$core yMax] / double($dbu)} \
    {set y [expr {$y + $chip_strap_pitch}]} {
    foreach x $strap_xs {
      puts $feeds [format "%s TopMetal1 %.2f %.2f" $net_name $x $y]
      incr count
    }
  }
  puts [format "pdn: %s has %d TopMetal1 straps from x %.2f to %.2f um, %d feed points" $net_name \
    [llength $strap_xs] [lindex $strap_xs 0] [lindex $strap_xs end] $count]
}
close $feeds

stage_output $design
