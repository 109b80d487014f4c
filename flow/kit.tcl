set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

# sram release list
# The memory release withdraws the 1024x32 single-port macro, so it is left out of every list below
# and a netlist that still uses it fails to link.
set withdrawn_macros {RM_IHPSG13_1P_1024x32_c2_bm_bist}
set sram_macros {}
foreach lef [lsort [glob -nocomplain $sram_dir/lef/RM_IHPSG13_*.lef]] {
  set name [file rootname [file tail $lef]]
  if {$name ni $withdrawn_macros} {
    lappend sram_macros $name
  }
}
if {[llength $sram_macros] == 0} {
  error "no SRAM macros found in $sram_dir/lef"
}

# timing corners
# The kit characterizes its SRAMs at -55 C for the fast corner and its cells at -40 C.
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
