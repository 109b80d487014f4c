lassign $argv mode top findings golden lowered candidate job clocks resets constants libraries threads wall

proc port_names {text} {
    regexp {\(([^)]*)\)} [string range $text 0 [string first ";" $text]] -> list
    return [lmap name [split $list ,] { string trim $name " \t\n\\" }]
}

set file [open $golden]
set golden_ports [port_names [read $file]]
close $file
set file [open $lowered]
set text [read $file]
close $file

# a held input that only the candidate has, such as the scan enable of a new clock gate, is tied to its
# value in a copy of the candidate, because the checker takes only designs with the same ports
set head_end [string first ";" $text]
set head [string range $text 0 $head_end]
set body [string range $text [expr {$head_end + 1}] end]
foreach {name value} $constants {
    if {$name ni [port_names $head] || $name in $golden_ports} {
        continue
    }
    regsub "(\[(,\]\\s*)$name\\s*(,|\\))" $head {\1\2} head
    if {![regsub "(^|\n)(\\s*)input\\s+$name\\s*;" $body "\\1\\2wire $name;\n\\2assign $name = 1'b$value;" body]} {
        puts stderr "release_equiv: $name is not a one-bit input of $lowered"
        exit 1
    }
    puts "release_equiv: $name of the candidate tied to $value"
}
regsub -all {,\s*,} $head {,} head
regsub {,(\s*\))} $head {\1} head
regsub {\(\s*,} $head {(} head
set file [open $candidate w]
puts -nonewline $file $head$body
close $file

# where the reference has an x or an undriven net, either value of it passes
set golden_x free
set file [open $findings]
foreach line [split [read $file] \n] {
    if {[lindex [split $line] 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $file

# the clocks, resets and held inputs that this top has
set clocks [lmap name $clocks { if {$name ni $golden_ports} continue; set name }]
set resets [lmap name $resets { if {$name ni $golden_ports} continue; format {%s: 0} $name }]
set held [lmap {name value} $constants { if {$name ni $golden_ports} continue; format {%s: %s} $name $value }]
if {![llength $clocks]} {
    puts stderr "release_equiv: no clock of the job is a port of $top"
    exit 1
}

set quoted [lmap library $libraries { format '%s' $library }]
set file [open $job w]
puts $file "input_paths:"
puts $file "  - \['in/[file tail $golden]', 'in/[file tail $golden].boxes'\]"
puts $file "  - \['in/[file tail $candidate]', 'in/[file tail $golden].boxes'\]"
puts $file "verilog_design1_top: '$top'"
puts $file "verilog_design2_top: '$top'"
puts $file "liberty_files: \[[join $quoted {, }]\]"
puts $file "coarse_cells: true"
puts $file "fine_cells: both"
puts $file "registers: free"
puts $file "mode: $mode"
if {$mode eq "reset"} {
    if {[llength $resets]} {
        puts $file "reset: {[join $resets {, }]}"
    }
    puts $file "reset_cycles: 4"
}
puts $file "clock: \[[join $clocks {, }]\]"
# the clocks are asynchronous to each other, so glitches and crossings are left to the crossing check
puts $file "control_rule: off"
puts $file "clock_gates: as_enables"
if {[llength $held]} {
    puts $file "constants: {[join $held {, }]}"
}
puts $file "golden_x: $golden_x"
puts $file "threads: $threads"
puts $file "budget_wall_s: $wall"
puts $file "report_json: [file rootname [file tail $job]].json"
close $file
