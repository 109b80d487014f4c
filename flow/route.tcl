source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage_input
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock Metal4-Metal5
set reports $::env(OUT_DIR)
file mkdir $reports

# routing capacity
# Crowding Metal2 slows detailed routing most, so global routing leaves most of it to pin access.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# global route
# An overflow stops the stage here, before the long detailed route, with the congestion report.
if {[catch {global_route -congestion_report_file $reports/congestion.rpt -guide_file $reports/route.guide} message]} {
  puts "route: global route failed, see $reports/congestion.rpt"
  error $message
}

proc report_slack {label} {
  foreach scene [sta::scenes] {
    puts [format "route: %s, %s setup %.3f ns tns %.3f ns, hold %.3f ns tns %.3f ns" $label [$scene name] \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
}
estimate_parasitics -global_routing
report_slack "global route"

# repair on the global routes
# Hold keeps 0.05 ns in hand, since extracted wires read up to that much faster at the fast corner, and
# the SRAM inputs 0.1 ns more through the hold uncertainty of the macro clock pins.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins [$inst getName]/A_CLK [$inst getName]/A_BIST_CLK
  }
}
set_clock_uncertainty -hold 0.15 [get_pins $macro_clock_pins]
global_route -start_incremental
repair_design
repair_timing -setup_margin 0.0 -hold_margin 0.05
join_fences
detailed_placement
move_macro_pin_drivers
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "after the repair"

# antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
join_fences
detailed_placement
check_placement -verbose

# fill before detailed routing
# Decap cells break the Metal1 spacing rule M1.b next to some cells, so only plain fill is placed.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# detailed route
set top_layer [lindex [split $route_layers -] end]
detailed_route -output_drc $reports/drc.rpt -top_routing_layer $top_layer -verbose 1
drt::check_drc -output_file $reports/drc_check.rpt
set violations [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
puts "route: $violations router violations"

stage_output $design
write_verilog $::env(OUT_DIR)/$design.v

puts "route: [check_antennas -report_file $reports/antenna.rpt] antenna violations"

# The end checks judge timing and limits on the extracted wires, not on the global routes that the
# detailed route has replaced.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/$design.spef
read_spef $reports/$design.spef
read_sdc $::env(SDC)
report_slack "routed"
