# Setup and hold slack at each data port of the engine, shared by the view's two sessions

# Constraints
# Both sessions count the port budgets from the clock edge at the clock port. The wrapper holds no register of
# its own for the sign-off's port reference, so the reference pin is left out on both sides. A common shift of
# the external delays moves both slacks of a port alike and leaves their gap as it is.
proc at_mean_arrival {clock} {
    list -clock $clock
}

# Resets
# The constraints bound the reset ports by set_max_delay -ignore_clock_latency, which an arc that counts from
# the view's clock pin cannot carry. Both sessions bound them instead by the same delay with the clock latency
# counted, so the view's reset arcs are judged like every other input. Hold stays false on them.
proc read_port_constraints {sdc out} {
    read_sdc_without_port_reference $sdc $out
    set_propagated_clock [all_clocks]
    set resets [get_ports {rst_n ring_rst_n}]
    unset_path_exceptions -setup -from $resets
    set_max_delay [get_property [get_clocks clk] period] -from $resets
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
