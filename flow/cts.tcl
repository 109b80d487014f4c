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
set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}

# register and macro clock pins below a clock net, through buffers and gates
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
      if {[$iterm isClocked] || [[$inst getMaster] isBlock] || $output eq ""} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        lappend nets $output
      }
    }
  }
  return $sinks
}

# mean late arrival of the rising clock edge over pins, at one corner
proc mean_arrival {pins corner} {
  set total 0.0
  set count 0
  foreach name $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $name]]
    if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      set total [expr {$total + $late}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at any of [llength $pins] pins"
  }
  return [expr {$total / $count}]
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
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $gate_cells} {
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
  lappend gated_nets [$gated getName]
}
puts "cts: [llength $gated_nets] clock gates moved to the centres of their registers"

# core_clk trunk
# A root buffer at the south-east clock pin drives a centre buffer, which drives one tap buffer at
# the centre of each quadrant. The four arms from the centre are of equal length.
set clock_net [$block findNet core_clk]
set sinks [$clock_net getITerms]
set port_box [[$block findBTerm core_clk] getBBox]
set pin_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
set pin_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
set spine [odb::dbNet_create $block clk_trunk_spine]
set cross [odb::dbNet_create $block clk_trunk_cross]
set trunk [list \
  [trunk_buffer clk_trunk_root $clock_net $spine $pin_x $pin_y] \
  [trunk_buffer clk_trunk_centre $spine $cross $centre_x $centre_y]]

set taps {}
foreach {quadrant west south} {sw 1 1 se 0 1 nw 1 0 ne 0 0} {
  set x [expr {$west ? ($core_lx + $centre_x) / 2 : ($centre_x + $core_ux) / 2}]
  set y [expr {$south ? ($core_ly + $centre_y) / 2 : ($centre_y + $core_uy) / 2}]
  set net [odb::dbNet_create $block clk_tap_$quadrant]
  $net setSigType CLOCK
  lappend trunk [trunk_buffer clk_trunk_tap_$quadrant $cross $net $x $y]
  dict set taps $west$south $net
}
foreach net [list $spine $cross] {
  $net setSigType CLOCK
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
set_dont_touch [list [$spine getName] [$cross getName]]
join_fences
detailed_placement
estimate_parasitics -placement

# trees below the gates, then below the taps and ring_clk
# The gated trees are built first, so that the tap trees see their delay at each gate's clock pin
# and balance against it. Liberty's fanout limit of 8 binds clock nets too, so leaf clusters hold at
# most 8 sinks.
set tree_options [list -sink_clustering_size 8 -root_buf $trunk_cell \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}]
set hook tools/hooks/cts.tcl
if {[file exists $hook]} {
  source $hook
}
if {[llength $gated_nets] > 0} {
  clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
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

# tap balance
# Each tap's tree is balanced on its own, and a tap whose tree holds the clock gates ends one gate and
# its tree later than the others. The earlier taps get delay buffers ahead of their tap buffer until
# the mean arrival of their sinks at the slow corner is within half a buffer of the latest tap's, as
# it was before the first buffer.
set delay_cell sg13g2_buf_8
set delay_step 0.1
set delays {sw {} se {} nw {} ne {}}
unset_dont_touch [lmap inst [lrange $trunk 2 end] {$inst getName}]
unset_dont_touch [$cross getName]
foreach quadrant {sw se nw ne} {
  dict set tap_sinks $quadrant [tree_sinks [$block findNet clk_tap_$quadrant]]
}
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set means [dict map {quadrant pins} $tap_sinks {mean_arrival $pins slow}]
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts "cts: tap means at the slow corner [dict map {quadrant mean} $means {format %.3f $mean}]"
  set added 0
  dict for {quadrant mean} $means {
    if {$latest - $mean < $delay_step / 2} {
      continue
    }
    set input [get_pins clk_trunk_tap_$quadrant/A]
    set chain [llength [dict get $delays $quadrant]]
    if {$chain > 0} {
      set input [get_pins [lindex [dict get $delays $quadrant] end]/A]
    }
    set tap [$block findInst clk_trunk_tap_$quadrant]
    lassign [pin_location [$tap findITerm A]] x y
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $input -location [list $x $y] \
      -buffer_name clk_trunk_delay_${quadrant}_$chain -net_name clk_trunk_delay_${quadrant}_$chain]
    dict lappend delays $quadrant [get_full_name $buffer]
    incr added
  }
  if {$added == 0} {
    break
  }
  join_fences
  detailed_placement
}
set_dont_touch [concat [lmap inst [lrange $trunk 2 end] {$inst getName}] {*}[dict values $delays]]
set_dont_touch [$cross getName]

# macro clock pins
# The tree builder drives the macro clock pins from a level above the registers' leaves, so they
# arrive early. Each gets delay buffers ahead of it until it is within half a buffer of the mean
# arrival of all sinks at the slow corner.
estimate_parasitics -placement
set target [mean_arrival [concat {*}[dict values $tap_sinks]] slow]
set macro_delays {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {A_CLK A_BIST_CLK} {
    set name [$inst getName]/$pin_name
    for {set chain 0} {$chain < 4} {incr chain} {
      if {$target - [mean_arrival [list $name] slow] < $delay_step / 2} {
        break
      }
      lassign [pin_location [$inst findITerm $pin_name]] x y
      lappend macro_delays [get_full_name [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
        -location [list $x $y] -buffer_name clk_macro_delay -net_name clk_macro_delay]]
      estimate_parasitics -placement
    }
  }
}
if {[llength $macro_delays] > 0} {
  set_dont_touch $macro_delays
  join_fences
  detailed_placement
}
puts "cts: [llength $macro_delays] delay buffers ahead of macro clock pins"

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
puts "cts: latency after the tree"
report_clock_latency -digits 3

# repair after the tree
# The SRAM inputs need 0.1 ns more hold in hand than the registers, so the macro clock pins get that
# much more hold uncertainty while the repairs run. The constraints leave it out.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins [$inst getName]/A_CLK [$inst getName]/A_BIST_CLK
  }
}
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
foreach scene [sta::scenes] {
  puts [format "cts: %s setup %.3f ns tns %.3f ns, hold %.3f ns tns %.3f ns" [$scene name] \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
report_design_area
