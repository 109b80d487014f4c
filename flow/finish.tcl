source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage_input
set_propagated_clock [all_clocks]
set out_dir $::env(OUT_DIR)
set block [ord::get_db_block]

# layout and netlists
# They are written ahead of extraction, which drops the router's patches from the database.
stage_output $design
set physical_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp}
write_verilog -remove_cells $physical_cells $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_physical.v

# GDS
set used_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend used_macros [[$inst getMaster] getName]
  }
}
set merge_args [list --def $out_dir/$design.def --map $platform_dir/sg13g2.map \
  --lef $tech_lef --lef $cell_lef --gds $platform_dir/gds/sg13g2_stdcell.gds \
  --allow-empty {RM_IHPSG13_1P_BITKIT_16x2_.*} --out $out_dir/$design.gds]
foreach name [lsort -unique $used_macros] {
  lappend merge_args --lef $sram_dir/lef/$name.lef --gds $sram_dir/gds/$name.gds
}
foreach name $withdrawn_macros {
  lappend merge_args --forbid $name
}
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
} else {
  set python python3
}
exec $python [file join [file dirname [info script]] .. scripts merge_gds.py] {*}$merge_args >@ stdout 2>@ stderr

# extracted parasitics, the typical corner's and a scaled copy for each other corner
extract_corners $out_dir/$design.spef
read_sdc $::env(SDC)

# timing
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $out_dir/timing_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $out_dir/hold_fast.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $out_dir/limits.rpt
report_clock_latency -digits 3 > $out_dir/latency.rpt
report_slacks "final" "extracted wires"

# placement and routing
check_placement -verbose
drt::check_drc -output_file $out_dir/drc.rpt
puts "finish: [[$block findMarkerCategory DRC] getMarkerCount] router violations"
puts "finish: [check_antennas -report_file $out_dir/antenna.rpt] antenna violations"
report_design_area
