lassign $argv top netlist report
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {[info exists ::env(SYNTH_EXTRA_MACROS)]} {
    lappend macros {*}$::env(SYNTH_EXTRA_MACROS)
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $netlist
link_design -as_written $top

# each cell counts for the unit instance at the head of its name
set kinds {logic flops buffers macros}
set units {}
foreach cell [get_cells *] {
    set type [get_property $cell ref_name]
    set path [split [get_full_name $cell] .]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    if {$type in $macros} {
        set kind macros
    } elseif {[regexp {^sg13g2_(buf|tie|dlygate)} $type]} {
        set kind buffers
    } elseif {[regexp {^sg13g2_s?df} $type]} {
        set kind flops
    } else {
        set kind logic
    }
    if {$unit ni $units} {
        lappend units $unit
        foreach each $kinds {
            set count($unit,$each) 0
        }
        set area($unit) 0.0
    }
    incr count($unit,$kind)
    if {$kind ne "macros"} {
        set area($unit) [expr {$area($unit) + [get_property $cell area]}]
    }
}

# buffers include ties, and the cell area excludes the macros
set file [open $report w]
set format "%-16s %8s %8s %8s %8s %8s %12s"
puts $file [format $format unit cells logic flops buffers macros cell_um2]
set total(area) 0.0
foreach each $kinds {
    set total($each) 0
}
foreach unit [lsort $units] {
    set row {}
    foreach each $kinds {
        lappend row $count($unit,$each)
        incr total($each) $count($unit,$each)
    }
    set cells [expr {$count($unit,logic) + $count($unit,flops) + $count($unit,buffers)}]
    puts $file [format $format $unit $cells {*}$row [format %.0f $area($unit)]]
    set total(area) [expr {$total(area) + $area($unit)}]
}
set cells [expr {$total(logic) + $total(flops) + $total(buffers)}]
puts $file [format $format total $cells $total(logic) $total(flops) $total(buffers) $total(macros) [format %.0f $total(area)]]
close $file
