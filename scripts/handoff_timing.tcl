source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow kit.tcl]
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_CHECK)
set corner $::env(CORNER)
set mode $::env(MODE)
set model [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# the block as the chip sees it: abstract, timing model, a wrapper that wires every port straight through
read_lef $tech_lef
read_lef $views/$design.lef
read_liberty $views/$model.lib
read_verilog $work/chip.v
link_design chip
read_sdc $work/chip_${mode}_$corner.sdc

set failures {}
set master [[ord::get_db] findMaster $design]
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set lib_pins {}
foreach pin [get_lib_pins $model/$design/*] {
  dict set lib_pins [get_property $pin name] [get_property $pin direction]
}
foreach name [lsort [dict keys $lef_pins]] {
  if {![dict exists $lib_pins $name]} {
    lappend failures "abstract pin $name is not in the timing model"
  } elseif {[dict get $lib_pins $name] ne [dict get $lef_pins $name]} {
    lappend failures "$name is [dict get $lef_pins $name] in the abstract, [dict get $lib_pins $name] in the timing model"
  }
}
foreach name [lsort [dict keys $lib_pins]] {
  if {![dict exists $lef_pins $name]} {
    lappend failures "timing model pin $name is not in the abstract"
  }
}
set connected [llength [get_pins u_acx/*]]
if {$connected != [llength [get_ports *]]} {
  lappend failures "$connected of [llength [get_ports *]] ports reach a pin of the block"
}

# setup and hold through every port that the model times
set timed [split [string trim [read [open $work/timed_ports_$mode.txt]]] "\n"]
set slacks [open $work/slack_${mode}_$corner.txt w]
set worst [dict create max {1e9 ""} min {1e9 ""}]
foreach name $timed {
  set line $name
  foreach side {max min} {
    set path [find_timing_paths -through [get_ports $name] -path_delay $side]
    if {[llength $path] == 0} {
      lappend failures "no $side path through $name"
      append line " -"
      continue
    }
    set slack [get_property $path slack]
    append line [format " %.4f" $slack]
    if {$slack < [lindex [dict get $worst $side] 0]} {
      dict set worst $side [list $slack $name]
    }
    if {$slack < 0} {
      lappend failures [format "%s slack %.3f ns through %s" [expr {$side eq "max" ? "setup" : "hold"}] $slack $name]
    }
  }
  puts $slacks $line
}
close $slacks

puts [format "handoff timing: %s %s, %d ports timed, worst setup slack %.3f ns at %s, worst hold slack %.3f ns at %s" \
  $mode $corner [llength $timed] {*}[dict get $worst max] {*}[dict get $worst min]]
report_clock_latency -include_internal_latency -digits 3
report_checks -path_delay max -group_path_count 2
report_checks -path_delay min -group_path_count 2

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "handoff timing: FAIL $mode $corner $failure"
  }
  error "handoff timing: [llength $failures] findings in $mode at $corner"
}
puts "handoff timing: PASS $mode $corner"
