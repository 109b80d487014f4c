source [file join [file dirname [info script]] setup.tcl]
read_stage_input

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline and signal pins of a pin table, each pin as name, direction, layer and rectangle
proc read_pin_table {path} {
  set table [open $path]
  set outline {}
  set pins {}
  foreach line [split [read $table] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      outline { set outline [lrange $words 1 4] }
      pin {
        if {[lindex $words 2] ne "INOUT"} {
          lappend pins [lrange $words 1 7]
        }
      }
    }
  }
  close $table
  return [list $outline $pins]
}

# a level without a frozen table of its own derives one from the released block's
if {$pin_table eq ""} {
  source [file join [file dirname [info script]] pins_derive.tcl]
}

# frozen pin table
# The pins stay where the chip's copy of the abstract has them, so each signal pin is placed from the
# table and nothing is left to the pin placer. Supply pins come from the power grid.
lassign [read_pin_table $pin_table] outline pins
set frozen [dict create]
foreach pin $pins {
  lassign $pin name direction layer x1 y1 x2 y2
  dict lappend frozen $name [list $layer $x1 $y1 $x2 $y2]
}

set die [$block getDieArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
foreach value $die_box expected $outline {
  if {abs($value - $expected) > 1e-6} {
    error "die $die_box differs from the pin table's outline $outline"
  }
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
foreach name $signal_ports {
  if {![dict exists $frozen $name]} {
    error "port $name has no row in the pin table"
  }
  if {[llength [dict get $frozen $name]] != 1} {
    error "port $name has [llength [dict get $frozen $name]] shapes in the pin table, not one"
  }
}
foreach name [dict keys $frozen] {
  if {$name ni $signal_ports} {
    error "the pin table's $name is no port of the netlist"
  }
}

foreach name $signal_ports {
  lassign [lindex [dict get $frozen $name] 0] layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# every pin exactly as frozen
set moved {}
foreach name $signal_ports {
  lassign [lindex [dict get $frozen $name] 0] layer x1 y1 x2 y2
  set bpins [[$block findBTerm $name] getBPins]
  set boxes {}
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] {*}[lmap value \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]]
    }
  }
  if {$boxes ne [list [list $layer $x1 $y1 $x2 $y2]]} {
    lappend moved "$name at $boxes, frozen at $layer $x1 $y1 $x2 $y2"
  }
}
if {[llength $moved] > 0} {
  error "[llength $moved] pins differ from the pin table, first [lindex $moved 0]"
}
puts "pins: [llength $signal_ports] pins placed from the pin table"

stage_output $design
