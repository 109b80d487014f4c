lassign $argv top findings job clocks constants libraries threads
set quoted [lmap library $libraries { format '%s' $library }]

# where the reference has an x or an undriven net, either value of it passes
set golden_x free
set file [open $findings]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $file

# golden and candidate lie with the boxes under in/ of the run folder
set file [open $job w]
puts $file "input_paths:"
puts $file "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $file "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $file "verilog_design1_top: '$top'"
puts $file "verilog_design2_top: '$top'"
puts $file "liberty_files: \[[join $quoted {, }]\]"
puts $file "mode: replace"
puts $file "golden_x: $golden_x"
puts $file "coarse_cells: true"
puts $file "clock: \[[join $clocks {, }]\]"
# crossings between the two asynchronous clocks are judged by the crossing check, not here
puts $file "control_rule: off"
if {[llength $constants]} {
    puts $file "constants: {[join [lmap {name value} $constants { format {%s: %s} $name $value }] {, }]}"
}
puts $file "hints: \['in/stages'\]"
puts $file "threads: $threads"
puts $file "budget_wall_s: 3600"
close $file
