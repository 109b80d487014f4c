source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_db $::env(IN_DB)
read_corner_rc
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply_pin_layer TopMetal1
if {[info exists ::env(MODE)]} {
  set mode_sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints/$::env(MODE).sdc"}]
}

proc inside {box boxes} {
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

# linear along an axis, and beyond its ends
proc along {axis row x} {
  set high 1
  while {$high < [llength $axis] - 1 && [lindex $axis $high] < $x} {
    incr high
  }
  set low [expr {$high - 1}]
  if {$low < 0} {
    return [lindex $row 0]
  }
  set x0 [lindex $axis $low]
  set y0 [lindex $row $low]
  return [expr {$y0 + ([lindex $row $high] - $y0) * ($x - $x0) / ([lindex $axis $high] - $x0)}]
}

proc numbers {text} {
  set found {}
  foreach {match quoted} [regexp -all -inline {"([^"]*)"} $text] {
    lappend found [split [string map {" " ""} $quoted] ,]
  }
  return $found
}

# clock-to-output tables of a model's outputs, and the loads that any table of each output names
# The writer puts the early figures into the timing groups that have an sdf_cond.
proc clock_to_output_tables {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle

  set templates {}
  set tables {}
  set loads {}
  set stack {}
  set direction ""
  for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^\s*lu_table_template\((\S+)\)\s*\{} $line -> name]} {
      set template {}
      while {![string match "*\}*" [set line [lindex $lines [incr number]]]]} {
        if {[regexp {^\s*(variable_\d)\s*:\s*(\S+);} $line -> key value]} {
          dict set template $key $value
        } elseif {[regexp {^\s*(index_\d)\(} $line -> key]} {
          dict set template $key [lindex [numbers $line] 0]
        }
      }
      dict set templates $name $template
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set direction ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+);} $line -> value] && [lindex $stack end] eq "pin"} {
      set direction $value
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set timing {related_pin "" timing_type "" side late}
    } elseif {[regexp {^\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?;} $line -> key value]} {
      dict set timing $key $value
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
      dict set timing side early
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\((\S+)\)\s*\{} $line -> kind name] && $direction eq "output"} {
      if {[dict get $timing timing_type] ne "rising_edge"} {
        error "handoff: $path: $kind of $pin in a [dict get $timing timing_type] group"
      }
      set template [dict get $templates $name]
      if {[dict get $template variable_1] ne "input_net_transition"
          || [dict get $template variable_2] ne "total_output_net_capacitance"} {
        error "handoff: $path: $kind of $pin is not indexed by clock transition and load"
      }
      set first $number
      set body ""
      while {![regexp {^\s*\}\s*$} [set line [lindex $lines [incr number]]]]} {
        append body $line
      }
      if {[regexp {index_} $body]} {
        error "handoff: $path: $kind of $pin carries axes of its own"
      }
      lappend tables [dict create pin $pin edge [string range $kind 5 end] side [dict get $timing side] \
        clock [dict get $timing related_pin] first $first last $number \
        transitions [dict get $template index_1] loads [dict get $template index_2] values [numbers $body]]
      dict lappend loads $pin {*}[dict get $template index_2]
      continue
    } elseif {[regexp {^\s*(rise|fall)_transition\((\S+)\)\s*\{} $line -> edge name] && $direction eq "output"} {
      dict for {key variable} [dict get $templates $name] {
        if {$variable eq "total_output_net_capacitance"} {
          dict lappend loads $pin {*}[dict get $templates $name [string map {variable index} $key]]
        }
      }
    }
    if {[string match "*\{*" $line]} {
      lappend stack [lindex [regexp -inline {^\s*(\w+)} $line] 1]
    }
    if {[string match "*\}*" $line]} {
      set stack [lrange $stack 0 end-1]
    }
  }
  return [list $lines $tables $loads]
}

# latest and earliest arrival of each edge at an output, from the clock edge
proc output_arrivals {port} {
  set found {}
  foreach edge {rise fall} {
    foreach {path_delay side} {max late min early} {
      set path [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay $path_delay] 0]
      if {$path eq ""} {
        error "handoff: no $side path to a $edge at $port"
      }
      dict set found $edge $side [get_property $path arrival]
    }
  }
  return $found
}

switch $::env(VIEW) {
  abstract {
    # Each routing layer that the block uses is obstructed over the whole outline, since the chip router
    # would otherwise route through the gaps between the block's own wires.
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

    # supply pin layer
    # The abstract puts the TopMetal1 straps under an obstruction as well as into the VDD and VSS pins,
    # and a via that the chip drops onto a strap would then land on a blockage. The obstruction on that
    # layer is left out, once every shape of the block there is found inside a supply pin of its own net.
    set layer [[ord::get_db_tech] findLayer $supply_pin_layer]

    # supply pin shapes
    set pin_boxes {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            dict lappend pin_boxes [[$bterm getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach net {VDD VSS} {
      if {![dict exists $pin_boxes $net]} {
        error "handoff: no $supply_pin_layer pin shape of $net"
      }
    }

    # anything else on the layer: special wires outside the pins, routing, cells
    set strays {}
    foreach net [$block getNets] {
      set own [expr {[dict exists $pin_boxes [$net getName]] ? [dict get $pin_boxes [$net getName]] : {}}]
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
          foreach shape $shapes {
            if {[$shape getTechLayer] eq $layer && ![inside $shape $own]} {
              lappend strays [format "%s special wire at %.2f %.2f" [$net getName] \
                [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}]]
            }
          }
        }
      }
    }
    set wire_shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      $wire_shapes begin $wire
      while {[$wire_shapes next $shape]} {
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set top [$via getTopLayer]
        } else {
          set top [$shape getTechLayer]
        }
        if {$top eq $layer} {
          lappend strays [format "%s routing at %.2f %.2f" [$net getName] \
            [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}]]
          break
        }
      }
    }
    set masters {}
    foreach inst [$block getInsts] {
      dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    dict for {name master} $masters {
      set boxes [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          lappend boxes {*}[$mpin getGeometry]
        }
      }
      foreach box $boxes {
        if {[$box getTechLayer] eq $layer} {
          lappend strays "cell $name"
          break
        }
      }
    }
    if {[llength $strays] > 0} {
      error "handoff: $supply_pin_layer holds more than the supply pins: [join [lrange $strays 0 9] {, }]"
    }

    # obstruction on the layer left out
    set lef [open $out_dir/$design.lef]
    set lines [split [read $lef] "\n"]
    close $lef
    set kept {}
    set section ""
    set dropped 0
    foreach line $lines {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        OBS { set section obs }
        LAYER {
          if {$section eq "obs" || $section eq "dropped"} {
            set section [expr {[lindex $words 1] eq $supply_pin_layer ? "dropped" : "obs"}]
          }
        }
        END { set section "" }
      }
      if {$section eq "dropped"} {
        if {[lindex $words 0] in {RECT POLYGON}} {
          incr dropped
        }
        continue
      }
      lappend kept $line
    }
    set lef [open $out_dir/$design.lef w]
    puts -nonewline $lef [join $kept "\n"]
    close $lef
    puts "handoff: [dict size $pin_boxes] supply pins on $supply_pin_layer,\
      [expr {[llength [dict get $pin_boxes VDD]] + [llength [dict get $pin_boxes VSS]]}] shapes;\
      $dropped obstruction shapes on $supply_pin_layer left out"
  }

  constraints {
    # constraints of one mode, flattened, and the clock arrivals that its port budgets count from
    # The parasitics pass through files of the session's own, since only read_spef brings the
    # couplings to the timer.
    set spef $out_dir/$::env(MODE).spef
    extract_corners $spef
    foreach corner [dict keys $cell_corners] {
      file delete [corner_spef $spef $corner]
    }
    read_sdc $mode_sdc
    write_sdc $out_dir/$::env(MODE).sdc

    set report [open $out_dir/$::env(MODE)_insertion.rpt w]
    puts $report [format "%-9s %-6s %9s %9s %9s %9s  %s" clock corner earliest mean latest reference reference_pin]
    foreach clock {core_clk ring_clk} {
      set reference [lindex [at_mean_arrival $clock] end]
      foreach corner [dict keys $cell_corners] {
        with_output_to_variable text [list report_clock_latency -clock $clock -scenes $corner -digits 4]
        set rising [string range $text [string first "rise -> rise" $text] end]
        if {![regexp -line {^[ \t]*([-0-9.]+)[ \t]+([-0-9.]+) latency$} $rising -> earliest latest]} {
          error "handoff: no $clock latency read at $corner:\n$text"
        }
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $reference]
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] {%f:%f} early late] != 2} {
          error "handoff: no $clock arrival at [get_full_name $reference] at $corner"
        }
        puts $report [format "%-9s %-6s %9.3f %9.3f %9.3f %9.3f  %s" $clock $corner $earliest \
          [mean_clock_arrival $clock $corner] $latest [expr {($early + $late) / 2}] [get_full_name $reference]]
      }
    }
    close $report
  }

  timing {
    # parasitics and timing model of one corner in one mode
    # The functional session extracts the parasitics and the shift session reads its file, so both
    # models of a corner see the same wires. The typical corner's file is the extraction itself, and
    # the other corners' are scaled copies.
    set corner $::env(CORNER)
    set mode $::env(MODE)
    set spef $out_dir/${design}_$corner.spef
    if {$mode eq "func"} {
      set extracted $out_dir/$design.spef
      extract_corners $extracted
      if {[corner_spef $extracted $corner] eq $extracted} {
        file rename -force $extracted $spef
      } else {
        file delete $extracted
      }
    } elseif {[file exists $spef]} {
      read_spef -corner $corner $spef
    } else {
      error "handoff: $spef is missing, and the functional session of $corner writes it"
    }

    # The clock ports' driving cell is left out of the constraints here, because a model counts it into
    # every arc. This router's model came out the same with and without it.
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
    read_sdc $mode_sdc
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell

    # Shift models carry the mode in their name, so that a chip run cannot take one for a functional model.
    set model [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
    write_timing_model -corner $corner -library_name $model $out_dir/$model.lib

    # timer figures for the read-back
    # The model's least clock period counts the block's derates and its clock-to-output arcs do not, as
    # the chip applies its own, so the timer gives each figure the same way.
    set report [open $out_dir/${mode}_${corner}_ports.rpt w]
    puts $report [format "%-24s %-9s %-10s %9s" port clock figure ns]
    foreach clock {core_clk ring_clk} {
      with_output_to_variable text [list report_clock_min_period -clocks $clock]
      if {![regexp -line "^$clock period_min = (\\S+) " $text -> period]} {
        error "handoff: no least period of $clock at $corner:\n$text"
      }
      puts $report [format "%-24s %-9s %-10s %9.4f" $clock $clock min_period $period]
    }
    unset_timing_derate
    foreach clock {core_clk ring_clk} {
      puts $report [format "%-24s %-9s %-10s %9.4f" $clock $clock transition [get_property [get_ports $clock] slew_max]]
    }
    set outputs {}
    foreach port [all_outputs] {
      lappend outputs [get_full_name $port]
    }
    foreach port [lsort -dictionary $outputs] {
      foreach {side figure} {min early max late} {
        set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $side -sort_by_slack] 0]
        if {$path eq ""} {
          continue
        }
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        puts $report [format "%-24s %-9s %-10s %9.4f" $port [get_full_name [get_property $path startpoint_clock]] \
          $figure $arrival]
      }
    }

    # clock-to-output tables from the timer
    # The writer's figures came out up to 5 ps later than the timer's, at the loads of its own axis too,
    # and its axis lacks the port's load. Each output is timed again at every load that its tables name
    # and at the port's load, and each table keeps the writer's rise with the clock transition.
    lassign [clock_to_output_tables $out_dir/$model.lib] lines tables loads
    if {[llength $tables] == 0} {
      error "handoff: no clock-to-output table in $out_dir/$model.lib"
    }
    set timed {}
    set apart {}
    foreach pin [dict keys $loads] {
      set port [get_ports $pin]
      set net [get_nets -of_objects $port]
      set port_load [get_property $net capacitance]
      set_load 0 $port
      set own [get_property $net capacitance]
      set points [lsort -real -unique [concat [dict get $loads $pin] $port_load]]
      foreach point $points {
        if {$point < $own - 1e-6} {
          error "handoff: the model's load $point pF of $pin lies below the $own pF of its own wire"
        }
        set_load [expr {max($point - $own, 0.0)}] $port
        dict set timed $pin $point [output_arrivals $pin]
      }
      set_load [expr {$port_load - $own}] $port
      dict set timed $pin points $points
      dict set timed $pin port_load $port_load
    }

    set replaced {}
    foreach table $tables {
      set pin [dict get $table pin]
      set transitions [dict get $table transitions]
      set at [get_property [get_ports [dict get $table clock]] slew_max]
      set rows {}
      foreach point [dict get $timed $pin points] {
        set column [lmap row [dict get $table values] {along [dict get $table loads] $row $point}]
        set writer [along $transitions $column $at]
        set timer [dict get $timed $pin $point [dict get $table edge] [dict get $table side]]
        if {$point == [dict get $timed $pin port_load]} {
          lappend apart [expr {($writer - $timer) * 1000}]
        }
        for {set row 0} {$row < [llength $column]} {incr row} {
          lset column $row [format %.5f [expr {[lindex $column $row] - $writer + $timer}]]
        }
        lappend rows $column
      }
      set body [list " index_1(\"[join $transitions ,]\");" \
        " index_2(\"[join [lmap point [dict get $timed $pin points] {format %.7g $point}] ,]\");"]
      set quoted {}
      for {set row 0} {$row < [llength $transitions]} {incr row} {
        lappend quoted "\"[join [lmap column $rows {lindex $column $row}] ,]\""
      }
      lappend body " values([join $quoted ",\\\n "]);"
      lappend replaced [dict get $table first] [dict get $table last] $body
    }
    set kept [list [lindex $lines 0] "/* clock-to-output tables of the outputs timed again by flow/handoff.tcl */"]
    set next 1
    foreach {first last body} $replaced {
      lappend kept {*}[lrange $lines $next $first] {*}$body
      set next $last
    }
    lappend kept {*}[lrange $lines $next end]
    set handle [open $out_dir/$model.lib w]
    puts -nonewline $handle [join $kept "\n"]
    close $handle
    set apart [lsort -real $apart]
    puts [format "handoff: %s %s, %d clock-to-output tables of %d outputs from the timer at %d to %d loads;\
      the writer's own were %.2f to %.2f ps off it at the port load" $mode $corner [llength $tables] \
      [dict size $timed] [tcl::mathfunc::min {*}[lmap pin [dict keys $timed] {llength [dict get $timed $pin points]}]] \
      [tcl::mathfunc::max {*}[lmap pin [dict keys $timed] {llength [dict get $timed $pin points]}]] \
      [lindex $apart 0] [lindex $apart end]]

    # Both modes hold scan_en and test_mode by case analysis, so no model has an arc on them. The shift
    # session frees one pin at a time and asks the timer for the setup and hold it needs at the block's
    # pin against each clock edge, with no uncertainty, for the tester to settle it before a pulse.
    if {$mode eq "shift"} {
      set_clock_uncertainty 0 [all_clocks]
      foreach port {scan_en test_mode} {
        unset_case_analysis [get_ports $port]
        foreach clock {core_clk ring_clk} {
          set_input_delay 0 -clock $clock [get_ports $port]
          set period [get_property [get_clocks $clock] period]
          set late [lindex [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max \
            -sort_by_slack] 0]
          set early [lindex [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay min \
            -sort_by_slack] 0]
          if {$late eq "" || $early eq ""} {
            error "handoff: no path from $port to a $clock register at $corner"
          }
          puts $report [format "%-24s %-9s %-10s %9.4f" $port $clock setup [expr {$period - [get_property $late slack]}]]
          puts $report [format "%-24s %-9s %-10s %9.4f" $port $clock hold [expr {-[get_property $early slack]}]]
          puts "handoff: $port against $clock, latest at [get_full_name [get_property $late endpoint]],\
            earliest at [get_full_name [get_property $early endpoint]]"
          unset_input_delay -clock $clock [get_ports $port]
        }
        set_case_analysis 1 [get_ports $port]
      }
    }
    close $report
  }

  default {
    error "handoff: VIEW is abstract, constraints or timing, not $::env(VIEW)"
  }
}
