source [file join [file dirname [info script]] setup.tcl]
read_stage_input
set_routing_layers -signal $route_layers

# first placement, then scan chains by location
# A level that places for routability (place_options) does so at the routing capacity of the route stage.
if {"-routability_driven" in $place_options} {
  set_routing_capacity
}
global_placement -timing_driven {*}$place_options -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -incremental -timing_driven {*}$place_options -density $place_density
# the global placement before any repair, which the floorplan check reads for the densities
file mkdir $::env(OUT_DIR)
write_def $::env(OUT_DIR)/global.def

# port buffers
buffer_ports -inputs -outputs

# repair and legalize
# Setup is repaired with ideal clocks, because the buffers that placement adds around the lane fences
# come out weak. Legalization moves cells that placement left at the fence edges, so the repairs run
# a second time on the legal placement. Hold waits for the clock tree.
estimate_parasitics -placement
puts "place: setup before repair"
report_worst_slack -max
foreach pass {1 2} {
  repair_design
  repair_timing -setup
  join_fences
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose

stage_output $design
write_verilog $::env(OUT_DIR)/$design.v

# reports
set reports $::env(OUT_DIR)
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $reports/timing_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/hold_fast.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/limits.rpt
report_design_area > $reports/area.rpt
check_setup -verbose > $reports/check_setup.rpt
puts "place: setup after placement"
report_worst_slack -max
report_wns -max
report_tns -max
report_design_area

# congestion from a global route of the placement
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
