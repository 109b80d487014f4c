proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# slack through each pin of RECORD_PINS, setup and hold at the slow and fast corner
if {$::env(RECORD) eq "slack"} {
  source [file join [file dirname [info script]] .. flow setup.tcl]
  set ::clock_tree_built 1
  read_db $::env(RECORD_DB)
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_corner_spefs [file rootname $::env(RECORD_DB)].spef

  set channel [open $::env(RECORD_OUT) w]
  foreach name [read_lines $::env(RECORD_PINS)] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      close $channel
      error "record: no pin $name in $::env(RECORD_DB)"
    }
    set row [list $name]
    foreach corner {slow fast} {
      foreach delay {max min} {
        set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner]
        if {[llength $paths] == 0} {
          lappend row -
        } else {
          lappend row [format %.3f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
        }
      }
    }
    puts $channel [join $row \t]
  }
  close $channel
  puts "record: slack through [llength [read_lines $::env(RECORD_PINS)]] pins of $::env(RECORD_DB)"
  exit
}

# picture of the final layout with the used spares and the nets routed again highlighted, and a label
# by each group of used spares
source [file join [file dirname [info script]] .. flow kit.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach name $sram_macros {
  read_lef $sram_dir/lef/$name.lef
}
read_def $::env(RECORD_DEF)

set spares {}
set nets {}
set section cells
foreach line [lrange [read_lines $::env(RECORD_CELLS)] 1 end] {
  if {$line eq ""} {
    continue
  }
  if {[string match "nets routed again:*" $line]} {
    set section nets
    continue
  }
  if {$section eq "cells"} {
    lappend spares [lrange $line 0 1]
  } else {
    lappend nets $line
  }
}

proc draw_record {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # the report names nets with plain brackets, which the database read from DEF keeps escaped
  foreach name $::nets {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      error "record: no net $name in $::env(RECORD_DEF)"
    }
    gui::highlight_net [$net getName] 2
  }
  set groups {}
  foreach spare $::spares {
    set name [lindex $spare 1]
    gui::highlight_inst $name 0
    regexp {^(.*)_[a-z]+[0-9]*$} $name -> group
    lappend groups $group
  }

  # One label names each group, beside it towards the middle of the die, and moves up a line while it
  # would cover an earlier one. A character of the label is taken as 9.5 pixels wide.
  set width 1600
  set scale [expr {double([$die dx]) / $dbu / $width}]
  set char [expr {9.5 * $scale}]
  set line [expr {20 * $scale}]
  set taken {}
  foreach group [lsort -unique -dictionary $groups] {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {[string match ${group}_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
    set length [expr {[string length $group] * $char}]
    if {[tcl::mathfunc::min {*}$xs] < $middle} {
      set x [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + 5.0}]
      set anchor "left center"
      set left $x
    } else {
      set x [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - 5.0}]
      set anchor "right center"
      set left [expr {$x - $length}]
    }
    set free 0
    while {!$free} {
      set free 1
      foreach box $taken {
        lassign $box lx ly ux uy
        if {$left < $ux && $left + $length > $lx && $y - $line / 2 < $uy && $y + $line / 2 > $ly} {
          set free 0
          set y [expr {$uy + $line / 2}]
        }
      }
    }
    lappend taken [list $left [expr {$y - $line / 2}] [expr {$left + $length}] [expr {$y + $line / 2}]]
    add_label -position [list $x $y] -anchor $anchor -color white -size 14 $group
  }
  save_image -width $width $::env(RECORD_IMAGE)
}
file delete $::env(RECORD_IMAGE)
gui::show draw_record false
if {![file exists $::env(RECORD_IMAGE)]} {
  error "record: no picture written to $::env(RECORD_IMAGE)"
}
puts "record: [llength $spares] spares and [llength $nets] nets drawn in $::env(RECORD_IMAGE)"
