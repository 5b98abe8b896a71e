# Procedures that every check script shares

source flow/lib.tcl

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# A check collects its misses and ends with PASS or FAIL; a missing input ends it at once.
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

proc finish {} {
    if {[llength $::failures]} {
        puts "$::check_name: FAIL ([llength $::failures] misses)"
        exit 1
    }
    puts "$::check_name: PASS"
    exit 0
}

proc need_file {path} {
    if {![file readable $path]} {
        fail "missing $path"
        finish
    }
    return $path
}
