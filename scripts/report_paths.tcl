set ::env(CORNER) slow
source [file join [file dirname [info script]] .. flow setup.tcl]

if {![info exists ::env(PATHS_SIGNOFF)] || $::env(PATHS_SIGNOFF) eq ""} {
  error "paths: PATHS_SIGNOFF names no sign-off output folder"
}
set signoff_dir $::env(PATHS_SIGNOFF)
set corner [dict get $cell_corners slow]
set def_file $signoff_dir/layout/final.def
set spef_file $signoff_dir/parasitics/$corner.spef
foreach file [list $def_file $spef_file] {
  if {![file exists $file]} {
    error "paths: $file not found, so sign-off has not extracted this layout into $signoff_dir"
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach name $sram_macros {
  read_lef $sram_dir/lef/$name.lef
}
read_def $def_file

# parasitics and constraints in sign-off's order
# The port budgets ask for clock arrivals while the SDC is read, so the parasitics come first. They are
# read again after the SDC, because a net keeps the reduced model of its first arrival and the SDC's
# output loads would not reach it.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $spef_file
report_parasitic_annotation

proc worst {title args} {
  puts "== $title"
  report_checks -path_delay max -format end -group_path_count 5 {*}$args
  set found [find_timing_paths -path_delay max {*}$args]
  if {[llength $found] == 0} {
    puts "paths: $title: no path"
    return ""
  }
  # one path for each group, so the worst is looked for among them
  set path [lindex $found 0]
  foreach other $found {
    if {[get_property $other slack] < [get_property $path slack]} {
      set path $other
    }
  }
  puts [format "paths: %s: %.3f ns to %s" $title [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
  return [get_property $path slack]
}

# search lane loop, running best, read paths and the bist read return
set lane_flops [get_cells -quiet {u_vq.g_lane*u_lane.*}]
set best_flops [get_cells -quiet {u_vq.u_best.*}]
set bist_flops [get_cells -quiet {u_bist_ctrl.*}]
set macro_dout [get_pins -quiet {*u_macro/A_DOUT*}]
set read_flops [get_cells -quiet {*u_guard.rdata*}]
foreach {name collection} [list lane $lane_flops best $best_flops bist $bist_flops dout $macro_dout read $read_flops] {
  if {[llength $collection] == 0} {
    error "paths: no objects for $name"
  }
}
worst "search lanes into lane registers" -to $lane_flops
worst "running best" -to $best_flops
worst "macro read data" -through $macro_dout
worst "macro read data straight into the bist read multiplexer" -through $macro_dout -to $bist_flops
worst "read registers into the bist read multiplexer" -from $read_flops -to $bist_flops
set slack [worst "whole design"]

# sign-off's own figure for this mode and corner
set report_file $signoff_dir/report.json
set figure setup_slack_func_${corner}_ns
if {![file exists $report_file]} {
  puts [format "paths: worst setup slack %.4f ns, no sign-off report to compare" $slack]
} else {
  set channel [open $report_file]
  set report [read $channel]
  close $channel
  if {[regexp "\"$figure\": *(\[-0-9.eE+\]+)" $report - reference]} {
    puts [format "paths: worst setup slack %.4f ns, sign-off %.4f ns, difference %+.1f ps" $slack $reference \
      [expr {1000.0 * ($slack - $reference)}]]
  } else {
    puts "paths: worst setup slack [format %.4f $slack] ns, sign-off's report has no $figure"
  }
}
