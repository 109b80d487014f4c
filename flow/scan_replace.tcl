source [file join [file dirname [info script]] setup.tcl]
read_stage_input

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap every flop for its scan twin
# The twins have two more pins, so each flop is rebuilt under its own name and in its own fence rather
# than swapped in place.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  incr swapped
}

set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master_name]} {
    incr plain
  } elseif {$master_name in [dict values $scan_twins]} {
    incr scan
  }
}
puts "scan: $swapped flops replaced, $scan scan flops, $plain plain flops left"
if {$plain > 0 || $scan == 0} {
  error "scan replacement left $plain plain flops and $scan scan flops"
}

stage_output $design
