set ports [lassign $argv input output]
set file [open $input]
set text [read $file]
close $file

set head_end [string first ";" $text]
set head [string range $text 0 $head_end]
set body [string range $text [expr {$head_end + 1}] end]
# each named output of the first module becomes a plain wire, which the equivalence check leaves out
foreach port $ports {
    set count [regsub -all "(\[(,\]\\s*)\\\\?$port\\s*(,|\\))" $head {\1\2} head]
    if {$count != 1} {
        puts stderr "strip_ports: $port is not in the port list of $input"
        exit 1
    }
    if {![regsub "(^|\n)(\\s*)output(\\s+\[^;\]*\\m)$port\\s*;" $body "\\1\\2wire\\3$port;" body]} {
        puts stderr "strip_ports: $port is not declared as an output in $input"
        exit 1
    }
}
regsub -all {,\s*,} $head {,} head
regsub {,(\s*\))} $head {\1} head
regsub {\(\s*,} $head {(} head

set file [open $output w]
puts -nonewline $file $head$body
close $file
