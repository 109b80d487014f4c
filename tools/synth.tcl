set files [lassign $argv top sdc out threads resets]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {[info exists ::env(SYNTH_EXTRA_MACROS)]} {
    lappend macros {*}$::env(SYNTH_EXTRA_MACROS)
}
set_thread_count $threads

# slow corner, macros last since the first file sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# without the technology LEF the library's wire-load model about doubles the area
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

# the kit's dont-use list and no decap
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_decap_*}
# scan replacement swaps plain flops for scan flops after the floorplan, so synthesis must not use a scan
# flop as a multiplexer
set_dont_use {sg13g2_sdf*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers keep their names and are neither merged nor inverted, so that the equivalence and rtl checks
# can pair them with the RTL's
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay as groups for the count, and logic is still optimised across them
set_keep_hierarchy -all -across

set_reset_inputs $resets
# defines of a sizing run, such as another lane count
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $top {*}$defines {*}$files
link_design $top

# an always-enabled clock gate would otherwise go
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_cell]

read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out/stages

report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
write_netlist -flat -paths $out/$top.v
