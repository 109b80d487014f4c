source [file join [file dirname [info script]] .. flow kit.tcl]

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${name}_slow_1p08V_125C.lib
}
read_verilog $::env(NETLIST)
link_design acx
read_spef $::env(SPEF)

# port budgets count from the clock tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

proc worst {title from through to} {
  puts "== $title"
  set arguments {-path_delay max -format end -group_path_count 5}
  if {$from ne ""} {
    lappend arguments -from $from
  }
  if {$through ne ""} {
    lappend arguments -through $through
  }
  if {$to ne ""} {
    lappend arguments -to $to
  }
  report_checks {*}$arguments
}

# search lane loop, running best, read paths and the bist read return
set lane_flops [get_cells -quiet {u_vq.g_lane*u_lane.*}]
set best_flops [get_cells -quiet {u_vq.u_best.*}]
set bist_flops [get_cells -quiet {u_bist_ctrl.*}]
set macro_dout [get_pins -quiet {*u_macro/A_DOUT*}]
set read_flops [get_cells -quiet {*u_guard.rdata*}]
foreach {name collection} [list lane $lane_flops best $best_flops bist $bist_flops dout $macro_dout read $read_flops] {
  if {[llength $collection] == 0} {
    error "no objects for $name"
  }
}
worst "search lanes, into lane registers" "" "" $lane_flops
worst "running best" "" "" $best_flops
worst "macro read data" "" $macro_dout ""
worst "macro read data straight into the bist read multiplexer" "" $macro_dout $bist_flops
worst "read registers into the bist read multiplexer" $read_flops "" $bist_flops
worst "whole design" "" "" ""
