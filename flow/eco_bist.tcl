source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage_input
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock Metal4-Metal5
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

package require json
set channel [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $channel]]
close $channel

# The patch names nets and cells as the netlist does, with plain brackets, where the database may
# keep them escaped.
proc find_object {kind name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [[ord::get_db_block] find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco: [dict get {Net net Inst cell} $kind] $name of the patch is not in $::env(IN_DB)"
}

proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [pin_location $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  return $points
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# no cell may be added, removed, moved, turned or changed in master
proc check_cells {when} {
  set after [cell_places]
  set changes {}
  dict for {name place} $::cells_before {
    if {![dict exists $after $name]} {
      lappend changes "$name removed"
    } elseif {[dict get $after $name] ne $place} {
      lappend changes "$name changed from {$place} to {[dict get $after $name]}"
    }
  }
  dict for {name place} $after {
    if {![dict exists $::cells_before $name]} {
      lappend changes "$name added as {$place}"
    }
  }
  if {[llength $changes] > 0} {
    puts [join [lrange $changes 0 19] \n]
    error "eco: [llength $changes] cells changed $when, where the base layers must stay as they are"
  }
  puts "eco: [dict size $after] cells, none added, removed, moved or changed $when"
}

# The spares step holds the tie nets dont_touch, and the database refuses to connect a pin to such a
# net or take one off it, so each net or cell that an edit touches is released here and held again
# once the edit is done.
set held {}
proc reconnect {iterm net} {
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::held $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
}

# a constant from the nearest spare tie cell that has a load to spare
proc tie_net {level x y} {
  set master [lindex {sg13g2_tielo sg13g2_tiehi} $level]
  set best ""
  foreach tie $::ties {
    if {[[$tie getMaster] getName] ne $master} {
      continue
    }
    set net NULL
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] - 1 >= $::tie_fanout} {
      continue
    }
    lassign [centre $tie] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "eco: no $master spare with fewer than $::tie_fanout loads"
  }
  return [lindex $best 1]
}

set cells_before [cell_places]
set pins_before [net_pins]

# unused spares
# A spare is free while its output is open and every input is on its own group's tie nets.
set spare_masters {}
foreach {member master} $spare_group {
  if {![[$db findMaster $master] isSequential]} {
    lappend spare_masters $master
  }
}
set spare_masters [lsort -unique $spare_masters]
set free [dict create]
set ties {}
foreach inst [$block getInsts] {
  if {![regexp "^(${spare_prefix}\\d+)_\[a-z\]+\\d*\$" [$inst getName] -> group]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_tielo sg13g2_tiehi}} {
    lappend ties $inst
    continue
  }
  if {$master ni $spare_masters} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set used 1
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${group}_* [$net getName]])} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free $master $inst
  }
}
puts "eco: [llength [concat {*}[dict values $free]]] unused spare gates, [llength $ties] tie cells"

global_route -start_incremental

# patch cells
# Each takes the free spare of its master nearest to the centroid of the pins that it joins: those of
# the existing nets on its inputs, the cells of earlier patch cells that drive it, and the pins that
# the rewires move onto its output.
set rewires [dict get $patch rewire]
set made [dict create]
set used_spares {}
foreach cell [dict get $patch cells] {
  set name [dict get $cell name]
  set master_name [dict get $cell master]
  set pins [dict get $cell pins]
  if {$master_name ni $spare_masters} {
    error "eco: $name is a $master_name, which is not a spare gate ($spare_masters)"
  }
  set master [$db findMaster $master_name]
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {![dict exists $pins [$mterm getName]]} {
      error "eco: $name leaves pin [$mterm getName] of $master_name unconnected"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  foreach pin [dict keys $pins] {
    if {[$master findMTerm $pin] eq "NULL"} {
      error "eco: $name connects pin $pin, which $master_name does not have"
    }
  }
  set output_net [dict get $pins $output]
  if {![string match eco_net_* $output_net] || [dict exists $made $output_net] ||
      [$block findNet $output_net] ne "NULL"} {
    error "eco: $name drives $output_net, which is not a new net"
  }

  set points {}
  dict for {pin net} $pins {
    if {$pin eq $output || $net in {const0 const1}} {
      continue
    }
    if {[dict exists $made $net]} {
      lappend points [centre [dict get $made $net]]
    } elseif {[string match eco_net_* $net]} {
      error "eco: $name reads $net before a patch cell drives it"
    } else {
      lappend points {*}[net_points [find_object Net $net]]
    }
  }
  foreach rewire $rewires {
    if {[dict get $rewire new] eq $output_net} {
      set iterm [[find_object Inst [dict get $rewire instance]] findITerm [dict get $rewire pin]]
      if {$iterm ne "NULL"} {
        lappend points [pin_location $iterm]
      }
    }
  }
  if {[llength $points] == 0} {
    error "eco: $name joins no existing pin, so it has no place to go"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

  set best ""
  if {![dict exists $free $master_name]} {
    dict set free $master_name {}
  }
  foreach inst [dict get $free $master_name] {
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "eco: no free $master_name spare left for $name"
  }
  lassign $best distance inst
  dict set free $master_name [lsearch -all -inline -exact -not [dict get $free $master_name] $inst]

  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      reconnect $iterm NULL
    }
  }
  lassign [centre $inst] spare_x spare_y
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$pin eq $output} {
      set net [odb::dbNet_create $block $net]
      dict set made $output_net $inst
    } elseif {$net in {const0 const1}} {
      set net [tie_net [string index $net end] $spare_x $spare_y]
    } else {
      set net [find_object Net $net]
    }
    reconnect $iterm $net
  }
  lappend used_spares [list $name [$inst getName] $master_name $output [$inst getLocation] $distance]
  puts [format "eco: %s takes %s, %.1f um from the centroid of %d pins" $name [$inst getName] $distance \
    [llength $points]]
}

# rewires
foreach rewire $rewires {
  lassign [lmap key {instance pin old new} {dict get $rewire $key}] instance pin old new
  set iterm [[find_object Inst $instance] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $instance has no pin $pin"
  }
  if {[$iterm getNet] ne [find_object Net $old]} {
    error "eco: $instance/$pin is not on $old"
  }
  if {$new in {const0 const1}} {
    set net [tie_net [string index $new end] {*}[pin_location $iterm]]
  } elseif {[string match eco_net_* $new] && ![dict exists $made $new]} {
    error "eco: $instance/$pin takes $new, which no patch cell drives"
  } else {
    set net [find_object Net $new]
  }
  reconnect $iterm $net
  puts "eco: $instance/$pin from $old to [plain [$net getName]]"
}
foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}
check_cells "by the edit"

# new wires for the touched nets
# Every net that gained or lost a pin, tie nets included, loses its wires and is routed afresh. One
# left with a single pin needs no wire, and it loses its guides too, which would count as an open.
set touched {}
dict for {name terms} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    $net clearGuides
  }
  lappend touched $name
}
puts "eco: [llength $touched] nets to route again"
global_route -end_incremental

# Fill runs as in the route step. No cell has moved, so it finds no gap, and a filler that it did
# add would fail the check after the route.
filler_placement $fill_cells
global_connect
check_placement -verbose

# options of the router's own, from the step's runner
if {![info exists route_options]} {
  set route_options {}
}
set top_layer [lindex [split $route_layers -] end]
detailed_route -output_drc $out_dir/drc.rpt -top_routing_layer $top_layer -verbose 1 {*}$route_options
drt::check_drc -output_file $out_dir/drc_check.rpt
puts "eco: [[$block findMarkerCategory DRC] getMarkerCount] router violations"
check_cells "by the route"

# spares used and nets routed again
set lines [list [format "%-12s %-24s %-16s %-6s %10s %10s" "patch cell" instance master output "x (um)" "y (um)"]]
foreach spare $used_spares {
  lassign $spare name inst master output location
  lappend lines [format "%-12s %-24s %-16s %-6s %10.2f %10.2f" $name $inst $master $output \
    [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}
lappend lines "" "nets routed again: [llength $touched]"
foreach name [lsort -dictionary $touched] {
  lappend lines [plain $name]
}
puts [join $lines \n]
set channel [open $out_dir/eco.rpt w]
puts $channel [join $lines \n]
close $channel

stage_output $design
write_verilog $out_dir/$design.v

puts "eco: [check_antennas -report_file $out_dir/antenna.rpt] antenna violations"

# the end checks judge timing and limits on the extracted wires
extract_corners $out_dir/$design.spef
read_sdc $::env(SDC)
report_slacks "after the edit" "extracted wires"
