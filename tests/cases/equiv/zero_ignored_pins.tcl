# each rule drives a macro pin with 0 in the cycles in which the kit's behavioural model does not read it,
# using only the enables that the model tests before it reads the pin
set rules {
    A_MEN       {!<A_BIST_EN> && <A_MEN>}
    A_WEN       {!<A_BIST_EN> && <A_MEN> && <A_WEN>}
    A_REN       {!<A_BIST_EN> && <A_MEN> && <A_REN>}
    A_ADDR      {!<A_BIST_EN> && <A_MEN> && (<A_WEN> || <A_REN>) ? <A_ADDR> : '0}
    A_DIN       {!<A_BIST_EN> && <A_MEN> && <A_WEN> ? <A_DIN> & <A_BM> : '0}
    A_BM        {!<A_BIST_EN> && <A_MEN> && <A_WEN> ? <A_BM> : '0}
    A_BIST_MEN  {<A_BIST_EN> && <A_BIST_MEN>}
    A_BIST_WEN  {<A_BIST_EN> && <A_BIST_MEN> && <A_BIST_WEN>}
    A_BIST_REN  {<A_BIST_EN> && <A_BIST_MEN> && <A_BIST_REN>}
    A_BIST_ADDR {<A_BIST_EN> && <A_BIST_MEN> && (<A_BIST_WEN> || <A_BIST_REN>) ? <A_BIST_ADDR> : '0}
    A_BIST_DIN  {<A_BIST_EN> && <A_BIST_MEN> && <A_BIST_WEN> ? <A_BIST_DIN> & <A_BIST_BM> : '0}
    A_BIST_BM   {<A_BIST_EN> && <A_BIST_MEN> && <A_BIST_WEN> ? <A_BIST_BM> : '0}
}

proc fail {message} {
    puts stderr "zero_ignored_pins: $message"
    exit 1
}

if {![llength $argv]} {
    fail "no wrapper given"
}

foreach path $argv {
    set file [open $path]
    set text [read $file]
    close $file

    if {[regexp -all {\mRM_IHPSG13_1P_\w+\s+\w+\s*\(} $text] != 1
            || ![regexp -indices {\mRM_IHPSG13_1P_\w+\s+\w+\s*\(([^;]*)\)\s*;} $text -> span]} {
        fail "no single SRAM macro instance in $path"
    }
    set connections [string range $text {*}$span]

    # the rules need plain nets on the pins, so that no precedence changes
    set nets {}
    foreach pin {A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_ADDR A_BIST_DIN A_BIST_BM
            A_MEN A_WEN A_REN A_ADDR A_DIN A_BM} {
        set pattern "\\.$pin\\s*\\(\\s*(\[A-Za-z_\]\\w*)\\s*\\)"
        if {[regexp -all $pattern $connections] != 1 || ![regexp $pattern $connections -> net]} {
            fail "$pin of $path is not connected to a single plain net"
        }
        lappend nets <$pin> $net
    }

    foreach {pin rule} $rules {
        regexp -indices "\\.$pin\\s*\\((\[^()\]*)\\)" $connections -> place
        set connections [string replace $connections {*}$place [string map $nets $rule]]
    }

    set file [open $path w]
    puts "zero_ignored_pins: [dict size $rules] pins masked in $path"
    puts $file "// pins that the macro ignores are held at 0 by tests/cases/equiv/zero_ignored_pins.tcl"
    puts -nonewline $file [string replace $text {*}$span $connections]
    close $file
}
