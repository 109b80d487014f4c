set ::env(CORNER) slow
source [file join [file dirname [info script]] .. flow setup.tcl]

# A sign-off output folder (PATHS_SIGNOFF) gives the layout and its extracted wires. A stage database
# (PATHS_DB) gives estimated wires instead, from the placement, with the clocks ideal before the tree and
# propagated after it (PATHS_PROPAGATED=1).
set sdc_file constraints/func.sdc
if {[info exists ::env(PATHS_SDC)] && $::env(PATHS_SDC) ne ""} {
  set sdc_file $::env(PATHS_SDC)
}
set signoff_dir ""
if {[info exists ::env(PATHS_DB)] && $::env(PATHS_DB) ne ""} {
  if {![file exists $::env(PATHS_DB)]} {
    error "paths: $::env(PATHS_DB) not found"
  }
  read_db $::env(PATHS_DB)
  set ::clock_tree_built [expr {[info exists ::env(PATHS_PROPAGATED)] && $::env(PATHS_PROPAGATED) eq "1"}]
  read_sdc $sdc_file
  read_corner_rc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  estimate_parasitics -placement
} else {
  if {![info exists ::env(PATHS_SIGNOFF)] || $::env(PATHS_SIGNOFF) eq ""} {
    error "paths: neither PATHS_SIGNOFF nor PATHS_DB names a layout"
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
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_spef $spef_file
  report_parasitic_annotation
}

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
  puts [format "paths: %s: %.3f ns from %s to %s" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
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

# path families of the 130 MHz grade, each on every level
# The running best is split at its register: a lane's result into the best, and the best into the lanes'
# abort compares.
set result_flops [get_cells -quiet {u_vq.g_lane*u_lane.result_key*}]
set half_flops [get_cells -quiet {u_vq.g_lane*u_lane.half_pair*}]
set best_key_flops [get_cells -quiet {u_vq.u_best.best_key* u_vq.u_best.*best_copy*}]
set target_flops [get_cells -quiet {u_vq.target* u_vq.g_lane*target*}]
set lane_gates [get_pins -quiet {u_vq.g_lane*u_lane.u_gate.u_cell/GATE}]
set bist_gate [get_pins -quiet {u_bist_ctrl.u_gate.u_cell/GATE}]
set fbuf_dout [get_pins -quiet {u_fbuf*u_macro/A_DOUT*}]
set pcm_inputs [get_ports -quiet {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set ready_input [get_ports -quiet m_axis_tready]
foreach {name collection} [list result $result_flops half $half_flops best_key $best_key_flops target $target_flops \
    bist_gate $bist_gate fbuf_dout $fbuf_dout pcm $pcm_inputs ready $ready_input] {
  if {[llength $collection] == 0} {
    error "paths: no objects for $name"
  }
}
worst "bist bus clock-gate enable" -to $bist_gate
worst "search lanes compute step" -from $target_flops -to $half_flops
worst "running best, key to best" -from $result_flops -to $best_key_flops
worst "running best, best to decide" -from $best_key_flops -to $lane_flops
worst "lane clock-gate enables" -to $lane_gates
worst "pcm input" -from $pcm_inputs
worst "m_axis_tready" -from $ready_input
worst "frame-buffer read" -through $fbuf_dout

# each lane's compute step, each lane's result into the best, and the BIST bus into each codebook bank
set bist_sources [concat [get_ports -quiet bist_*] $bist_flops]
for {set lane 0} {[llength [get_cells -quiet "u_vq.g_lane\\\[$lane\\\].u_lane.*"]] > 0} {incr lane} {
  set lane_half [get_cells -quiet "u_vq.g_lane\\\[$lane\\\].u_lane.half_pair*"]
  set lane_result [get_cells -quiet "u_vq.g_lane\\\[$lane\\\].u_lane.result_key*"]
  set bank_inputs [get_pins -quiet "u_vq.g_lane\\\[$lane\\\].g_bank.u_bank.u_macro/A_*" -filter "direction == input"]
  foreach {name collection} [list half $lane_half result $lane_result bank $bank_inputs] {
    if {[llength $collection] == 0} {
      error "paths: no objects for $name of lane $lane"
    }
  }
  worst "search lane $lane compute step" -from $target_flops -to $lane_half
  worst "running best, lane $lane key to best" -from $lane_result -to $best_key_flops
  worst "bist bus into codebook bank $lane" -from $bist_sources -to $bank_inputs
}
if {$lane < 3} {
  error "paths: found $lane search lanes"
}

# the worst path into each unit's registers, so that no other family is missed
foreach unit {u_host_if u_seq u_vrf u_norm u_fbuf u_coefmem u_xform u_stream_in u_stream_out u_vq u_ring_node
    u_core_regs u_bist_ctrl} {
  set unit_flops [get_cells -quiet $unit.*]
  if {[llength $unit_flops] == 0} {
    error "paths: no cells in $unit"
  }
  worst "into $unit" -to $unit_flops
}
worst "into the output ports" -to [all_outputs]

# frame-buffer macro clocks against their read registers, latest arrivals at the slow corner
# The macro's access takes most of the cycle, so a macro clock later than its read registers' would come
# off the read path. PATHS_MACRO_CLOCK_RULE=1 makes a later macro clock a failure.
set late_macros 0
foreach macro [get_cells -quiet {u_fbuf.g_bank*.u_sram.u_macro}] {
  set bank [regsub {\.u_macro$} [get_full_name $macro] ""]
  set macro_arrival [get_property [get_pins [get_full_name $macro]/A_CLK] arrival_max_rise]
  set register_arrivals [lmap pin [get_pins -quiet $bank.u_guard.rdata*/CLK] {get_property $pin arrival_max_rise}]
  if {[llength $register_arrivals] == 0} {
    error "paths: no read registers in $bank"
  }
  set earliest [tcl::mathfunc::min {*}$register_arrivals]
  set verdict [expr {$macro_arrival <= $earliest ? "no later" : "later"}]
  if {$verdict eq "later"} {
    incr late_macros
  }
  puts [format "paths: %s clock %.3f ns, its read registers from %.3f ns, %s" $bank $macro_arrival $earliest $verdict]
}
if {[info exists ::env(PATHS_MACRO_CLOCK_RULE)] && $::env(PATHS_MACRO_CLOCK_RULE) eq "1" && $late_macros > 0} {
  error "paths: $late_macros frame-buffer macro clocks arrive after their read registers' earliest"
}

set slack [worst "whole design"]

# sign-off's own figure for this mode and corner
set report_file [expr {$signoff_dir eq "" ? "" : "$signoff_dir/report.json"}]
set figure setup_slack_func_${corner}_ns
if {$report_file eq "" || ![file exists $report_file]} {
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
