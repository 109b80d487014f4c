source [file join [file dirname [info script]] setup.tcl]
read_stage_input

# Clock nets above the leaves, the trunk included, run on Metal4 and Metal5, whose resistance is
# a quarter of Metal2's.
set_routing_layers -signal $route_layers -clock Metal4-Metal5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($core_lx + $core_ux) / 2}]
set centre_y [expr {($core_ly + $core_uy) / 2}]

# The fences have done their work once the cells are placed. The tree builder keeps its cells out of
# every fence, so the clock cells of the lanes, the band and the shared logic would land beyond the bank
# ends with long wires, and legalization would move repair cells out of the lane gaps. Every fence is
# lifted here, and the cells keep their places.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

set trunk_cell sg13g2_buf_16
set small_tree_cell sg13g2_buf_8

# register and macro clock pins below a clock net, through buffers and clock gates
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output ""
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set output [$pin getNet]
        }
      }
      set gate [expr {[[$inst getMaster] getName] in $::clock_gate_cells}]
      if {([$iterm isClocked] && !$gate) || [[$inst getMaster] isBlock] || $output eq ""} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        lappend nets $output
      }
    }
  }
  return $sinks
}

# earliest, middle and latest late arrival of the rising clock edge over pins, at one corner
proc arrival_range {pins corner} {
  set earliest 1e9
  set latest -1e9
  foreach name $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $name]]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      error "no clock arrival at $name"
    }
    set earliest [expr {min($earliest, $late)}]
    set latest [expr {max($latest, $late)}]
  }
  return [list $earliest [expr {($earliest + $latest) / 2}] $latest]
}

proc trunk_buffer {name input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::trunk_cell] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place_cell_at $inst $x $y
  return $inst
}

# clock gates beside their registers
# Each gate moves to the centre of its loads, so that its own tree stays short and it joins the
# trunk tap of the quadrant that holds its registers.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gate_cells} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
  }
  if {$loads > 0} {
    place_cell_at $inst [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  }
  dict set gates [$gated getName] $inst
}
set gated_nets [dict keys $gates]
puts "cts: [llength $gated_nets] clock gates moved to the centres of their registers"

# core_clk trunk
# A root buffer at the south-east clock pin drives the spine to the centre of the core. There one arm
# buffer for each quadrant drives its own arm to a tap buffer at the centre of the quadrant's sinks, and
# the taps are balanced by delay buffers once the trees stand. Each arm is a net of two pins, which the
# router takes straight to its tap. Arms that shared one net formed a single Steiner tree, and the
# router led the south-west arm round the west end of the codebook column, 0.9 ns after the centre
# instead of the 0.2 ns estimated. Repeaters cut the spine into pieces of at most trunk_segment, since
# one buffer left a slew of 0.36 ns at its far end.
set clock_net [$block findNet core_clk]
set sinks [$clock_net getITerms]
set port_box [[$block findBTerm core_clk] getBBox]
set pin_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
set pin_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
set trunk {}
set trunk_nets {}
proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  lappend ::trunk_nets $name
  return $net
}

set spine [trunk_net clk_trunk_spine]
lappend trunk [trunk_buffer clk_trunk_root $clock_net $spine $pin_x $pin_y]
set pieces [expr {int(ceil((abs($centre_x - $pin_x) + abs($centre_y - $pin_y)) / $trunk_segment))}]
for {set piece 1} {$piece < $pieces} {incr piece} {
  set share [expr {double($piece) / $pieces}]
  set next [trunk_net clk_trunk_spine_$piece]
  lappend trunk [trunk_buffer clk_trunk_repeater_$piece $spine $next \
    [expr {$pin_x + $share * ($centre_x - $pin_x)}] [expr {$pin_y + $share * ($centre_y - $pin_y)}]]
  set spine $next
}

set centroids {}
foreach iterm $sinks {
  lassign [pin_location $iterm] x y
  dict lappend centroids [expr {$x < $centre_x}][expr {$y < $centre_y}] [list $x $y]
}
set taps {}
foreach {quadrant west south} {sw 1 1 se 0 1 nw 1 0 ne 0 0} {
  set points [dict get $centroids $west$south]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  puts [format "cts: tap %s at %.1f %.1f um, the centre of its sinks" $quadrant $x $y]
  set arm [trunk_net clk_arm_$quadrant]
  set net [odb::dbNet_create $block clk_tap_$quadrant]
  $net setSigType CLOCK
  lappend trunk [trunk_buffer clk_trunk_arm_$quadrant $spine $arm $centre_x $centre_y]
  lappend trunk [trunk_buffer clk_trunk_tap_$quadrant $arm $net $x $y]
  dict set taps $west$south $net
}
global_connect

# sinks to the tap of their quadrant
set tap_loads {}
foreach iterm $sinks {
  lassign [pin_location $iterm] x y
  set key [expr {$x < $centre_x}][expr {$y < $centre_y}]
  set net [dict get $taps $key]
  $iterm disconnect
  $iterm connect $net
  dict incr tap_loads [$net getName]
}
foreach {name count} $tap_loads {
  puts "cts: $name drives $count sinks"
}

# The trunk is drawn by this script, so repairs must not size or remove it.
set_dont_touch [lmap inst $trunk {$inst getName}]
set_dont_touch $trunk_nets
join_fences
detailed_placement
estimate_parasitics -placement

# trees below the gates, then below the taps and ring_clk
# The gated trees are built first, so that the tap trees see their delay at each gate's clock pin
# and balance against it. Liberty's fanout limit of 8 binds clock nets too, so leaf clusters hold at
# most 8 sinks. Clusters span at most cluster_span and tree buffers stand at most tree_buffer_distance
# apart, because the routes of longer upper nets left 0.16 ns of slew at the typical corner. Each gate
# drives a small buffer beside it, which drives the root of its tree, since repair sized the roots up
# to sg13g2_buf_16 and a gate that drove one directly had up to 0.18 ns of slew at the slow corner.
# The trees are built without sg13g2_buf_2. The builder used it above the leaves on nets of up to
# 450 um, one of which reached 0.24 ns at the slow corner on extracted wires, and its slow stages
# added 0.1 ns of insertion.
set tree_options [list -sink_clustering_size 8 -sink_clustering_max_diameter $cluster_span \
  -distance_between_buffers $tree_buffer_distance -root_buf $trunk_cell \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}]
set gate_buffer_cell sg13g2_buf_4
set hook tools/hooks/cts.tcl
if {[file exists $hook]} {
  source $hook
}

# The builder aims the leaves at about three quarters of the clock-path transition limit. Under the
# 0.2 ns of the constraints they came out weak enough to add about 0.2 ns of insertion at the slow
# corner, so the trees are built under tree_build_transition, and the constraints are read again
# after the padding.
set_max_transition $tree_build_transition -clock_path [all_clocks]

if {[llength $gated_nets] > 0} {
  clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
  set gate_buffers {}
  dict for {name gate} $gates {
    lassign [pin_location [$gate findITerm GCLK]] x y
    lappend gate_buffers [get_full_name [insert_buffer -net $name -buffer_cell $gate_buffer_cell \
      -location [list $x $y] -buffer_name clk_gate_buffer -net_name clk_gate_buffer]]
  }
  set_dont_touch $gate_buffers
}
clock_tree_synthesis -clk_nets [concat [lmap net [dict values $taps] {$net getName}] ring_clk] {*}$tree_options

# a clock port that still reaches a sink without a buffer gets one
# The tree builder may leave a clock of ten registers or fewer without a tree.
foreach port {core_clk ring_clk} {
  set net [[$block findBTerm $port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked] || [[[$iterm getInst] getMaster] isBlock]} {
      incr direct
    }
  }
  if {$direct > 0} {
    insert_buffer -net $port -buffer_cell $small_tree_cell -buffer_name ${port}_tree -net_name ${port}_tree
    puts "cts: $port drove $direct sinks directly, buffer added"
  }
}
report_cts -out_file $::env(OUT_DIR)/cts.rpt

# leaf buffers beside their registers
# The tree builder keeps its cells out of the lane fences, so the leaf buffers of the lane registers
# land outside their gap with long wires. Each leaf buffer moves to the centre of its registers and
# joins the fence there before legalization.
set moved 0
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {![string match clkbuf_* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  set leaf 1
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![$iterm isClocked]} {
      set leaf 0
      break
    }
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  if {$leaf && $loads > 0} {
    place_cell_at $inst [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    incr moved
  }
}
puts "cts: $moved leaf buffers moved to the centres of their registers"
join_fences
detailed_placement

# register and macro clock pins of each tap
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins [$inst getName]/A_CLK [$inst getName]/A_BIST_CLK
  }
}
set register_pins {}
foreach quadrant {sw se nw ne} {
  set pins {}
  foreach name [tree_sinks [$block findNet clk_tap_$quadrant]] {
    if {$name ni $macro_clock_pins} {
      lappend pins $name
    }
  }
  dict set tap_registers $quadrant $pins
  lappend register_pins {*}$pins
}

# The trees are built on the estimates from placement, while the global routes of their upper nets go
# round the macros and the crowded lane gaps. The taps and macro pins are padded on the estimates from
# a global route, which came within 0.1 ns of the extracted arrivals on the release layout, and each
# round of padding is routed incrementally.
set_routing_capacity
global_route -allow_congestion
estimate_parasitics -global_routing

proc pad_pin {pin name x y} {
  set buffer [insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $pin] -location [list $x $y] \
    -buffer_name $name -net_name $name]
  return [get_full_name $buffer]
}

# tap balance
# Each tap's tree is balanced on its own, and the taps differ by the length of their arms, the depth of
# their trees and the clock gates that they hold. The earlier taps get delay buffers ahead of their tap
# buffer until the middle of their register arrivals at the slow corner is within half a buffer of the
# latest tap's, as it was before the first buffer.
set delay_cell sg13g2_buf_8
set delay_step 0.1
set delays {sw {} se {} nw {} ne {}}
set tap_cells [lmap quadrant {sw se nw ne} {string cat clk_trunk_tap_ $quadrant}]
set arm_nets [lmap quadrant {sw se nw ne} {string cat clk_arm_ $quadrant}]
unset_dont_touch $tap_cells
unset_dont_touch $arm_nets
for {set round 0} {$round < 8} {incr round} {
  set middles [dict map {quadrant pins} $tap_registers {lindex [arrival_range $pins slow] 1}]
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $middles]]
  }
  puts "cts: tap middles at the slow corner [dict map {quadrant middle} $middles {format %.3f $middle}]"
  global_route -start_incremental
  set added 0
  dict for {quadrant middle} $middles {
    if {$latest - $middle < $delay_step / 2} {
      continue
    }
    set chain [dict get $delays $quadrant]
    set pin [expr {[llength $chain] > 0 ? "[lindex $chain end]/A" : "clk_trunk_tap_$quadrant/A"}]
    lassign [pin_location [[$block findInst clk_trunk_tap_$quadrant] findITerm A]] x y
    dict lappend delays $quadrant [pad_pin $pin clk_trunk_delay_${quadrant}_[llength $chain] $x $y]
    incr added
  }
  join_fences
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {$added == 0} {
    break
  }
}
set tap_delays [concat {*}[dict values $delays]]
set_dont_touch [concat $tap_cells $tap_delays]
set_dont_touch $arm_nets

# macro clock pins
# The tree builder drives the macro clock pins from a level above the registers' leaves, so they
# arrive early. Each gets delay buffers ahead of it until it is within half a buffer of the middle of
# the register arrivals at the slow corner.
set target [lindex [arrival_range $register_pins slow] 1]

# A level may hold a macro's clock to no later than its read registers (macro_read_registers, pairs of a
# macro pattern and the registers' pattern beside the macro's instance), so that the whole read keeps
# its cycle: a macro then stops half a buffer and macro_read_margin short of its earliest read register.
set pin_targets {}
foreach name $macro_clock_pins {
  set inst_name [lindex [split $name /] 0]
  dict set pin_targets $name $target
  if {![info exists macro_read_registers]} {
    continue
  }
  foreach {macro_pattern register_pattern} $macro_read_registers {
    if {![string match $macro_pattern $inst_name]} {
      continue
    }
    set parent [join [lrange [split $inst_name .] 0 end-1] .]
    set read_pins [lmap pin [get_pins -quiet $parent.$register_pattern/CLK] {get_full_name $pin}]
    if {[llength $read_pins] == 0} {
      error "cts: no read registers $parent.$register_pattern beside $inst_name"
    }
    set read_earliest [lindex [arrival_range $read_pins slow] 0]
    dict set pin_targets $name [expr {min($target, $read_earliest - $delay_step / 2 - $macro_read_margin)}]
  }
}
if {[info exists macro_read_registers]} {
  foreach {name pin_target} $pin_targets {
    puts [format "cts: %s aimed at %.3f ns" $name $pin_target]
  }
}

set macro_delays {}
for {set round 0} {$round < 6} {incr round} {
  global_route -start_incremental
  set added 0
  foreach name $macro_clock_pins {
    if {[dict get $pin_targets $name] - [lindex [arrival_range [list $name] slow] 1] < $delay_step / 2} {
      continue
    }
    lassign [split $name /] inst_name pin_name
    lassign [pin_location [[$block findInst $inst_name] findITerm $pin_name]] x y
    lappend macro_delays [pad_pin $name clk_macro_delay $x $y]
    incr added
  }
  join_fences
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {$added == 0} {
    break
  }
}
if {[llength $macro_delays] > 0} {
  set_dont_touch $macro_delays
}

# padding and the tree at every corner
set padding [concat $tap_delays $macro_delays]
set padding_area 0.0
foreach name $padding {
  lassign [master_size [$block findInst $name]] width height
  set padding_area [expr {$padding_area + $width * $height}]
}
puts [format "cts: %d padding buffers, %d ahead of taps and %d ahead of macro clock pins, %.0f um2" \
  [llength $padding] [llength $tap_delays] [llength $macro_delays] $padding_area]
foreach corner [dict keys $cell_corners] {
  lassign [arrival_range [concat $register_pins $macro_clock_pins] $corner] earliest - latest
  puts [format "cts: %s insertion %.3f ns, skew %.3f ns over %d register and macro clock pins, global routes" \
    $corner $latest [expr {$latest - $earliest}] [expr {[llength $register_pins] + [llength $macro_clock_pins]}]]
}

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
puts "cts: latency after the tree"
report_clock_latency -digits 3

# repair after the tree
# The SRAM inputs need 0.1 ns more hold in hand than the registers, so the macro clock pins get that
# much more hold uncertainty while the repairs run. The constraints leave it out.
set_clock_uncertainty -hold 0.15 [get_pins $macro_clock_pins]
repair_design
repair_timing -setup_margin 0.0 -hold_margin 0.03
join_fences
detailed_placement

# Hold cells that legalization moved away from a crowded lane gap leave long weak wires, which a
# second repair of slew buffers. The new buffers can lengthen the reset tree, so setup is repaired
# once more after them.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0
join_fences
detailed_placement

# macro pin drivers beside their pins, after the slew repair and again after the hold repair
move_macro_pin_drivers
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin 0.03
move_macro_pin_drivers
global_connect
check_placement -verbose

stage_output $design
write_verilog $::env(OUT_DIR)/$design.v

# reports
set reports $::env(OUT_DIR)
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $reports/timing_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $reports/hold_fast.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/limits.rpt
report_clock_latency -digits 3 > $reports/latency.rpt
report_slacks "after the tree" "placement estimates"
report_design_area
