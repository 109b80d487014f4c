foreach name {IDLE_DEF IDLE_SPEF IDLE_ACTIVITY IDLE_OUT IDLE_LIMIT_MW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "idle power: $name is not set"
  }
}
foreach name {IDLE_DEF IDLE_SPEF IDLE_ACTIVITY} {
  if {![file exists $::env($name)]} {
    error "idle power: $::env($name) not found"
  }
}

source [file join [file dirname [info script]] .. flow kit.tcl]
set out_dir $::env(IDLE_OUT)
set limit_mw $::env(IDLE_LIMIT_MW)
set min_coverage 0.95

read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners typ].lib
foreach name $sram_macros {
  read_liberty $sram_dir/lib/${name}_[dict get $sram_corners typ].lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach name $sram_macros {
  read_lef $sram_dir/lef/$name.lef
}
read_def $::env(IDLE_DEF)

# parasitics before and after the constraints
# The port budgets ask for clock arrivals while the SDC is read, and a net keeps the reduced model of its
# first arrival, so the output loads of the SDC reach the nets only through the second read.
read_spef $::env(IDLE_SPEF)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(IDLE_SDC)] && $::env(IDLE_SDC) ne "" ? $::env(IDLE_SDC) : "constraints/func.sdc"}]
set_propagated_clock [all_clocks]
read_spef $::env(IDLE_SPEF)
report_parasitic_annotation

# activity of each net of the simulation, given to every pin on the net
set activity [dict create]
set table [open $::env(IDLE_ACTIVITY)]
if {[gets $table] ne "net\tdensity\tduty"} {
  error "idle power: $::env(IDLE_ACTIVITY) is not a table of net, density and duty"
}
while {[gets $table line] >= 0} {
  lassign [split $line \t] name density duty
  dict set activity $name [list $density $duty]
}
close $table
set_cmd_units -time ns
set matched 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $activity $name]} {
    continue
  }
  lassign [dict get $activity $name] density duty
  set density_ns [expr {1e-9 * $density}]
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $density_ns -duty $duty
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density $density_ns -duty $duty
  }
  incr matched
}
puts "idle power: [dict size $activity] nets simulated, $matched of them found in the layout"
report_power

# power of each instance, and the activity of every signal pin
set table [open $out_dir/instances.tsv w]
set gates [open $out_dir/gate_pins.tsv w]
set unannotated [open $out_dir/unannotated.txt w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $gates "instance\tpin\tdensity\tduty\torigin"
set total_w 0.0
set pins 0
set from_simulation 0
set from_clock 0
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list $name $cell {*}$power] \t]
  set total_w [expr {$total_w + [lindex $power 3]}]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] in {power ground} || [get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    incr pins
    lassign [get_property $pin activity] density duty origin
    switch $origin {
      user {incr from_simulation}
      clock {incr from_clock}
      default {puts $unannotated [string map {\\ {}} [get_full_name $pin]]}
    }
    if {[string match {sg13g2_*lgcp*} $cell]} {
      puts $gates [join [list $name [get_property $pin lib_pin_name] $density $duty $origin] \t]
    }
  }
}
close $table
close $gates
close $unannotated

set failures {}
set left [expr {$pins - $from_simulation - $from_clock}]
set coverage [expr {$pins > 0 ? double($from_simulation + $from_clock) / $pins : 0.0}]
puts [format "idle power: %d signal pins, %d from the simulation, %d from a clock, %d unannotated (%.2f%% covered)" \
  $pins $from_simulation $from_clock $left [expr {100.0 * $coverage}]]
if {$coverage < $min_coverage} {
  lappend failures [format "activity covers %.2f%% of pins, under %.0f%%" [expr {100.0 * $coverage}] \
    [expr {100.0 * $min_coverage}]]
}
set total_mw [expr {1e3 * $total_w}]
if {$total_mw > $limit_mw} {
  lappend failures [format "over the limit by %.2f mW" [expr {$total_mw - $limit_mw}]]
}

set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL, [join $failures {, }]"}]
puts [format "idle power: %.2f mW (limit %s mW) %s" $total_mw $limit_mw $verdict]
if {[llength $failures] > 0} {
  exit 1
}
