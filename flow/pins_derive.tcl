# Pin table of a level on another outline, derived from the released block's (pin_template) before the
# level's own is frozen. Each signal pin keeps its edge, layer, size, order and pitch; each edge's pins
# move together by whole track pitches: the west pins to the centre of the central band, the north pins
# to the centre of the middle between the codebook column and the westernmost frame-buffer bank, the
# south pins so that they keep their distance from the south-east corner. Sourced by flow/pins.tcl,
# it writes pins.tsv into OUT_DIR and sets pin_table to it.

set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

lassign [read_pin_table $pin_template] template_outline template_pins
lassign $template_outline - - template_ux template_uy

proc template_edge {x1 y1 x2 y2 ux uy} {
  if {$x1 <= 1e-6} { return west }
  if {$x2 >= $ux - 1e-6} { return east }
  if {$y1 <= 1e-6} { return south }
  if {$y2 >= $uy - 1e-6} { return north }
  error "template pin at $x1 $y1 $x2 $y2 is on no edge"
}

# the anchors, found from the floorplan
set band [$block findRegion central_band]
if {$band eq "NULL"} {
  error "pins: no region central_band to centre the west pins on"
}
set band_box [lindex [$band getBoundaries] 0]
set band_centre [expr {([$band_box yMin] + [$band_box yMax]) / 2.0 / $dbu}]
set column_ux [tcl::mathfunc::max {*}[lmap inst [unit_macros $codebook_unit] {lindex [macro_box $inst] 2}]]
set frame_lx [tcl::mathfunc::min {*}[lmap inst [unit_macros $frame_buffer_unit] {lindex [macro_box $inst] 0}]]
set middle_centre [expr {($column_ux + $frame_lx) / 2}]

set spans [dict create]
foreach pin $template_pins {
  lassign $pin name direction layer x1 y1 x2 y2
  set edge [template_edge $x1 $y1 $x2 $y2 $template_ux $template_uy]
  if {$edge in {west east}} {
    set centre [expr {($y1 + $y2) / 2}]
  } else {
    set centre [expr {($x1 + $x2) / 2}]
  }
  if {![dict exists $spans $edge]} {
    dict set spans $edge [list $centre $centre]
  }
  lassign [dict get $spans $edge] low high
  dict set spans $edge [list [expr {min($low, $centre)}] [expr {max($high, $centre)}]]
}
set shifts [dict create]
dict for {edge span} $spans {
  lassign $span low high
  switch $edge {
    west { set shift [expr {$band_centre - ($low + $high) / 2}]; set pitch 0.42 }
    north { set shift [expr {$middle_centre - ($low + $high) / 2}]; set pitch 0.48 }
    south { set shift [expr {($die_ux - $template_ux)}]; set pitch 0.48 }
    default { error "pins: the template has pins on the $edge edge, which the derivation does not place" }
  }
  dict set shifts $edge [expr {round($shift / $pitch) * $pitch}]
  puts [format "pins: %s pins from %.2f to %.2f um in the template move by %.2f um" $edge $low $high \
    [dict get $shifts $edge]]
}

file mkdir $::env(OUT_DIR)
set pin_table $::env(OUT_DIR)/pins.tsv
set channel [open $pin_table w]
puts $channel "# derived by flow/pins_derive.tcl from $pin_template for this layout's outline"
puts $channel [format "outline 0.000 0.000 %.3f %.3f" $die_ux $die_uy]
foreach pin $template_pins {
  lassign $pin name direction layer x1 y1 x2 y2
  set edge [template_edge $x1 $y1 $x2 $y2 $template_ux $template_uy]
  set shift [dict get $shifts $edge]
  switch $edge {
    west { set y1 [expr {$y1 + $shift}]; set y2 [expr {$y2 + $shift}] }
    north { set x1 [expr {$x1 + $shift}]; set x2 [expr {$x2 + $shift}]
            set y1 [expr {$y1 - $template_uy + $die_uy}]; set y2 $die_uy }
    south { set x1 [expr {$x1 + $shift}]; set x2 [expr {$x2 + $shift}] }
  }
  puts $channel [format "pin %s %s %s %.3f %.3f %.3f %.3f" $name $direction $layer $x1 $y1 $x2 $y2]
}
close $channel
