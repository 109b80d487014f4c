set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# driver of a net seen through buffers and inverters, with the clock port or cell that starts it
proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set master_name [[$inst getMaster] getName]
    if {$next eq "" || $master_name in $::scan_masters} {
      return $driver
    }
    set net $next
  }
  return ""
}

proc flop_clock {inst} {
  set source [net_source [[$inst findITerm CLK] getNet]]
  if {$source ne "" && [string match *dbBTerm* $source]} {
    return [$source getName]
  }
  return ""
}

# remove what drove a port once the port leaves its net
proc remove_dead_logic {net} {
  if {[llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set used 0
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || $pin_net eq $net} {
        continue
      }
      if {[$pin isInputSignal]} {
        lappend inputs $pin_net
      } elseif {[$pin isOutputSignal]} {
        set used 1
      }
    }
    if {$used} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_logic $input
  }
}

# flops by clock
set flops {}
set clock_of [dict create]
# Spare flops stay out of the chains, with their scan inputs tied.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![string match $spare_prefix* [$inst getName]]} {
    set clock [flop_clock $inst]
    if {$clock ni {core_clk ring_clk}} {
      error "scan flop [$inst getName] is clocked from '$clock', not core_clk or ring_clk"
    }
    dict set clock_of [$inst getName] $clock
    lappend flops $inst
  }
}

# synchronizer first stages
# A first stage takes its D from another clock domain or a tie cell and drives only the D of the
# second stage. It is stitched directly ahead of its second stage, so no chain ends on it and its Q
# gains no load outside the synchronizer.
set follower [dict create]
foreach inst $flops {
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL" || [llength [$q_net getBTerms]] > 0} {
    continue
  }
  set loads [net_loads $q_net]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    continue
  }
  set second [[lindex $loads 0] getInst]
  set clock [dict get $clock_of [$inst getName]]
  if {![dict exists $clock_of [$second getName]] || [dict get $clock_of [$second getName]] ne $clock} {
    continue
  }
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL"} {
    continue
  }
  set source [net_source $d_net]
  if {$source eq "" || [string match *dbBTerm* $source]} {
    continue
  }
  set source_inst [$source getInst]
  set source_master [[$source_inst getMaster] getName]
  if {[string match sg13g2_tie* $source_master] ||
      ($source_master in $scan_masters && [dict get $clock_of [$source_inst getName]] ne $clock)} {
    dict set follower [$inst getName] $second
  }
}
set second_stages [lmap second [dict values $follower] {$second getName}]
puts "scan: [llength $flops] flops, [dict size $follower] synchronizer first stages"

# placement units, a synchronizer pair counting as one
set units {core_clk {} ring_clk {}}
foreach inst $flops {
  set name [$inst getName]
  if {$name in $second_stages} {
    continue
  }
  set members [list $inst]
  if {[dict exists $follower $name]} {
    lappend members [dict get $follower $name]
  }
  lassign [$inst getLocation] x y
  dict lappend units [dict get $clock_of $name] [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $members]
}

# order by location
# Each chain snakes south through the west half of its strip and back north through the east half,
# so both of its ends lie near the scan pins on the north edge.
proc snake {units band} {
  set xs [lsort -real [lmap unit $units {lindex $unit 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $units {
    lassign $unit x y members
    if {$x < $middle} {
      lappend west [list [expr {-int(floor($y / $band))}] $x $members]
    } else {
      lappend east [list [expr {int(floor($y / $band))}] $x $members]
    }
  }
  set ordered {}
  foreach half [list $west $east] {
    set rows [dict create]
    foreach entry $half {
      dict lappend rows [lindex $entry 0] [lrange $entry 1 2]
    }
    set flip 0
    foreach row [lsort -integer [dict keys $rows]] {
      set row_units [lsort -real -index 0 [dict get $rows $row]]
      if {$flip} {
        set row_units [lreverse $row_units]
      }
      foreach unit $row_units {
        lappend ordered {*}[lindex $unit 1]
      }
      set flip [expr {!$flip}]
    }
  }
  return $ordered
}

# core chains in strips of equal flop count, west to east
set core_units [lsort -real -index 0 [dict get $units core_clk]]
set core_total 0
foreach unit $core_units {
  incr core_total [llength [lindex $unit 2]]
}
set strips [dict create]
set count 0
foreach unit $core_units {
  set strip [expr {min($scan_core_chains - 1, int(double($count) * $scan_core_chains / $core_total))}]
  dict lappend strips $strip $unit
  incr count [llength [lindex $unit 2]]
}
set chains {}
for {set strip 0} {$strip < $scan_core_chains} {incr strip} {
  lappend chains [list core_clk [snake [dict get $strips $strip] $scan_band]]
}
lappend chains [list ring_clk [snake [dict get $units ring_clk] $scan_band]]
if {[llength $chains] != $scan_chains} {
  error "built [llength $chains] chains, not $scan_chains"
}

# stitch
set added_nets 0
file mkdir $::env(OUT_DIR)
set report [open $::env(OUT_DIR)/chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock members
  if {[llength $members] == 0} {
    error "scan chain $index is empty"
  }
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set q_term [$inst findITerm Q]
    set previous [$q_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_q[incr added_nets]"]
      $q_term connect $previous
    }
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL"} {
    remove_dead_logic $old_net
  }
  $out_port connect $previous

  puts $report "chain $index clock $clock length [llength $members] in scan_in\[$index\] out scan_out\[$index\]"
  foreach inst $members {
    puts $report [$inst getName]
  }
  puts "scan: chain $index on $clock, [llength $members] flops"
  incr index
}
close $report
