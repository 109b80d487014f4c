source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage_input
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock Metal4-Metal5
set reports $::env(OUT_DIR)
file mkdir $reports

set_routing_capacity

# global route
# An overflow stops the stage here, before the long detailed route, with the congestion report.
if {[catch {global_route -congestion_report_file $reports/congestion.rpt -guide_file $reports/route.guide} message]} {
  puts "route: global route failed, see $reports/congestion.rpt"
  error $message
}

estimate_parasitics -global_routing
report_slacks "global route" "global routes"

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
# The extracted wires of the first gated netlist loaded four nets up to 7% past their capacitance
# limit at the slow corner, where the global routes had met it, so the repair keeps 10% in hand.
repair_design -cap_margin 10
repair_timing -setup_margin $route_setup_margin -hold_margin 0.05
join_fences
detailed_placement
move_macro_pin_drivers
global_route -end_incremental
estimate_parasitics -global_routing
report_slacks "after the repair" "global routes"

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
extract_corners $reports/$design.spef
read_sdc $::env(SDC)
report_slacks "routed" "extracted wires"
