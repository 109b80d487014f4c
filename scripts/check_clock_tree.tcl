source [file join [file dirname [info script]] .. flow setup.tcl]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "clock tree check: $name is not set"
  }
  return $default
}

set def_file [setting CLOCK_CHECK_DEF]
set sdc_file [setting CLOCK_CHECK_SDC]
set mode [setting CLOCK_CHECK_MODE [file rootname [file tail $sdc_file]]]
set parasitics [setting CLOCK_CHECK_SPEF]
set clock_name [setting CLOCK_CHECK_CLOCK core_clk]
set max_insertion [setting CLOCK_CHECK_MAX_INSERTION 2.7]
set max_skew [setting CLOCK_CHECK_MAX_SKEW 0.6]
set macro_clock_pins {A_CLK A_BIST_CLK}

if {[file extension $def_file] eq ".odb"} {
  read_db $def_file
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach name $sram_macros {
    read_lef $sram_dir/lef/$name.lef
  }
  read_def $def_file
}

# clock-path slew limits, as the constraints set them
# The wrapper records every set_max_transition -clock_path while the SDC is read, including files
# that it sources, and passes the command on unchanged.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        lappend ::clock_slew_limits $word
        break
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

if {$parasitics eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "clock tree: parasitics estimated from the placement, not extracted"
} else {
  read_spef $parasitics
}

# sinks: register and macro clock pins
set sinks {}
foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $macro_clock_pins {
    set name "[$inst getName]/$pin_name"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "clock tree check: macro clock pin $name not found"
    }
    dict set sinks [get_full_name $pin] $pin
    incr macro_pins
  }
}
puts "clock tree: $mode mode, $clock_name, [dict size $sinks] clock pins, $macro_pins of them on macros"

# insertion and skew at each corner
# Both are read from the late arrival of the rising edge: insertion is the latest arrival and skew
# the spread between the earliest and the latest.
set failures {}
set head "($clock_name ^) r "
foreach corner [dict keys $cell_corners] {
  set latest -1e9
  set earliest 1e9
  set unclocked {}
  dict for {name pin} $sinks {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] {%f:%f} early late] != 2} {
      lappend unclocked $name
      continue
    }
    if {$late > $latest} {
      set latest $late
      set latest_pin $name
    }
    if {$late < $earliest} {
      set earliest $late
      set earliest_pin $name
    }
  }
  if {[llength $unclocked] > 0} {
    lappend failures "$corner: [llength $unclocked] clock pins without a $clock_name arrival, first [lindex $unclocked 0]"
    continue
  }
  set skew [expr {$latest - $earliest}]
  puts [format "clock tree: %s %s insertion %.3f ns at %s" $mode $corner $latest $latest_pin]
  puts [format "clock tree: %s %s skew %.3f ns, earliest %.3f ns at %s" $mode $corner $skew $earliest $earliest_pin]
  if {$latest > $max_insertion} {
    lappend failures [format "%s: insertion %.3f ns over %.3f ns" $corner $latest $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend failures [format "%s: skew %.3f ns over %.3f ns" $corner $skew $max_skew]
  }
}

# slew at every pin of the clock network
if {[llength $clock_slew_limits] > 0} {
  set slew_limit [tcl::mathfunc::min {*}$clock_slew_limits]
  set network [get_pins -hierarchical -filter "is_clock" *]
  puts "clock tree: [llength $network] clock network pins against a slew limit of $slew_limit ns"
  foreach corner [dict keys $cell_corners] {
    set worst 0.0
    set over 0
    foreach pin $network {
      with_output_to_variable text [list report_slews -corner $corner -digits 4 $pin]
      if {[regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall] == 0} {
        lappend failures "$corner: no slew read at [get_full_name $pin]"
        continue
      }
      set slew [expr {max($rise, $fall)}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $slew_limit} {
        incr over
      }
    }
    puts [format "clock tree: %s %s slew %.3f ns at %s" $mode $corner $worst $worst_pin]
    if {$over > 0} {
      lappend failures [format "%s: %d clock pins over the slew limit of %.3f ns" $corner $over $slew_limit]
    }
  }
} else {
  puts "clock tree: the constraints set no clock-path slew limit"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "clock tree: FAIL $mode $failure"
  }
  error "clock tree check failed in $mode mode"
}
puts "clock tree: PASS $mode mode"
