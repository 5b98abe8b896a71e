# Setup and hold slack at each data port of the engine, shared by the view's two sessions

# Constraints
# Both sessions count the port budgets from the clock edge at the clock port. The wrapper holds no register of
# its own for the sign-off's port reference, so the reference pin is left out on both sides. A common shift of
# the external delays moves both slacks of a port alike and leaves their gap as it is.
proc at_mean_arrival {clock} {
    list -clock $clock
}

proc read_port_constraints {sdc out} {
    set lines [split [read_file $sdc] "\n"]
    set kept [lsearch -all -inline -not -regexp $lines {^\s*source\s+\S*/signoff/sdc\.tcl\s*$}]
    if {[llength $kept] == [llength $lines]} {
        fail "$sdc does not source the sign-off's port reference"
        finish
    }
    set copy [open $out/constraints.sdc w]
    puts $copy [join $kept "\n"]
    close $copy
    read_sdc $out/constraints.sdc
    set_propagated_clock [all_clocks]
}

proc clock_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return $names
}

# Port table
# One line a port and check: name, direction, check and slack in ps, or none where no path is timed. The timer
# gives an untimed port a slack of about 1e30.
proc write_port_slacks {path} {
    set clocks [clock_ports]
    set table [open $path w]
    set count 0
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clocks} {
            continue
        }
        set direction [get_property $port direction]
        foreach {check property} {setup slack_max hold slack_min} {
            set slack [get_property $port $property]
            if {![string is double -strict $slack]} {
                fail "unreadable $check slack '$slack' at $name"
                continue
            }
            set value [expr {abs($slack) > 1e20 ? "none" : [format %.2f $slack]}]
            puts $table "$name $direction $check $value"
        }
        incr count
    }
    close $table
    return $count
}

proc read_port_slacks {path} {
    set slacks [dict create]
    foreach line [split [string trim [read_file $path]] "\n"] {
        if {[llength $line] != 4 || ([lindex $line 3] ne "none" && ![string is double -strict [lindex $line 3]])} {
            fail "unreadable line in $path: $line"
            finish
        }
        lassign $line name direction check slack
        dict set slacks $name $check [list $direction $slack]
    }
    return $slacks
}
