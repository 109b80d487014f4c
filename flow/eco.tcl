source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage_input
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock Metal4-Metal5
set out_dir $::env(OUT_DIR)
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# pins and places of every net, to find the nets that the repair touched
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# The port budgets are taken again from the clock arrivals on the extracted wires, as sign-off takes
# them, since the registers nearest the mean arrival differ from those of the estimates.
extract_corners $out_dir/eco.spef
read_sdc $::env(SDC)
report_slacks "routed" "extracted wires"

# anything to fix
# Hold with less than eco_hold_margin in hand is repaired too, as a margin against sign-off's own
# extraction, and setup with less than eco_setup_margin, which holds the margin of earlier releases
# where placement alone no longer gives it.
set setup_worst 0.0
set hold_worst 0.0
foreach scene [sta::scenes] {
  set setup_worst [expr {min($setup_worst, [sta::worst_slack_scene $scene max] - $eco_setup_margin * 1e-9)}]
  set hold_worst [expr {min($hold_worst, [sta::worst_slack_scene $scene min] - $eco_hold_margin * 1e-9)}]
}
set limit_violations [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count] +
  [sta::max_fanout_violation_count]}]
puts "eco: $limit_violations pins over a capacitance, slew or fanout limit on the extracted wires"
# Extraction drops the router's patches from the session, so an unchanged layout is copied from the
# routed stage rather than written again.
if {$setup_worst >= 0.0 && $hold_worst >= 0.0 && $limit_violations == 0} {
  puts "eco: setup, hold and limits are met at every corner, the routed layout is kept unchanged"
  file mkdir $out_dir
  foreach extension {odb def v} {
    file copy -force [file rootname $::env(IN_DB)].$extension $out_dir/$design.$extension
  }
} else {
  # repair on the extracted wires
  remove_fillers
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set before [net_pins]

  # As in the earlier stages, the SRAM inputs keep 0.1 ns more hold in hand than the registers.
  set macro_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_clock_pins [$inst getName]/A_CLK [$inst getName]/A_BIST_CLK
    }
  }
  set_clock_uncertainty -hold 0.15 [get_pins $macro_clock_pins]
  global_route -start_incremental

  # Extraction can load a repair buffer a little past its capacitance limit where its global route met
  # it, so the limits are repaired first, with the margin of the route stage.
  repair_design -cap_margin 10

  # The new cells' wires are estimated during the repair and come out about 0.03 ns faster once
  # extracted, so the repair aims that much above the margin that is wanted on the extracted wires.
  repair_timing -setup_margin $eco_setup_margin -hold_margin [expr {$eco_hold_margin + 0.03}]

  # Cells that the repair left alone are locked while the new and resized ones are legalized, so
  # that only their nets need new wires.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_fences
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # new wires for the touched nets
  # The incremental route keeps the wires of every net, so the nets whose pins changed or moved
  # lose theirs here and are routed afresh.
  set after [net_pins]
  set touched 0
  dict for {name terms} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $touched nets to route again"
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  set top_layer [lindex [split $route_layers -] end]
  detailed_route -output_drc $out_dir/drc.rpt -top_routing_layer $top_layer -verbose 1
  drt::check_drc -output_file $out_dir/drc_check.rpt
  puts "eco: [[$block findMarkerCategory DRC] getMarkerCount] router violations"
  puts "eco: [check_antennas -report_file $out_dir/antenna.rpt] antenna violations"
  stage_output $design
  write_verilog $out_dir/$design.v

  extract_corners $out_dir/eco.spef
  read_sdc $::env(SDC)
  report_slacks "after the repair" "extracted wires"
}
