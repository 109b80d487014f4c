source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_db $::env(IN_DB)
source $platform_dir/setRC.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# parasitics
# The kit gives one extraction model, so every corner's file holds the same wires. A session of one
# mode keeps its file only while it runs.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {[info exists ::env(CORNER)]} {
  set spef $out_dir/${design}_$::env(CORNER).spef
} else {
  set spef $out_dir/${design}_$::env(MODE).spef
}
write_spef $spef
read_spef $spef

if {[info exists ::env(MODE)]} {
  # constraints of one mode, flattened, and the abstract
  read_sdc constraints/$::env(MODE).sdc
  write_sdc $out_dir/$::env(MODE).sdc
  write_abstract_lef $out_dir/$design.lef
  file delete $spef
} else {
  # timing model of one corner
  # The model counts the clock ports' driving cell into every arc, so func.sdc is read with the
  # driving cell of the clock source ports left out.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set kept {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni $clock_ports} {
        lappend kept $port
      }
    }
    if {[llength $kept] > 0} {
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
  }
  read_sdc constraints/func.sdc
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  write_timing_model -corner $::env(CORNER) -library_name ${design}_$::env(CORNER) \
    $out_dir/${design}_$::env(CORNER).lib
}
