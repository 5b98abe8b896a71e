# Timing model and abstract of a hardened block, shared by the views of both levels

# Earliest and latest arrival of a clock at its sinks, from the clock pin, with the internal latency of any
# hardened block below counted
proc latency_extremes {clock} {
    with_output_to_variable text {report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 3}
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late]} {
        error "views: no latency of $clock in the clock latency report"
    }
    list $early $late
}

# Writes the model of one corner, and the abstract at SS, into view_dir.
# The model's clock tree tables come without the constraints' derates, but a parent derates only the model's
# delay arcs and adds the clock tree paths as they stand. Each clock's tables are therefore moved by the
# difference of its derated and nominal latency. A ratio of the two would derate again the latency of a
# hardened block below, whose own view carries its derates already (16 ps too late at the top's SS corner).
# The derates are gone from the session afterwards.
proc write_block_views {cell corner view_dir clocks} {
    file mkdir $view_dir
    set view $view_dir/${cell}_[string tolower $corner].lib
    write_timing_model -library_name ${cell}_[string tolower $corner] -cell_name $cell $view

    set shifts [dict create]
    foreach clock $clocks {
        dict set shifts $clock [latency_extremes $clock]
    }
    unset_timing_derate
    foreach clock $clocks {
        lassign [dict get $shifts $clock] early late
        lassign [latency_extremes $clock] nominal_early nominal_late
        dict set shifts $clock [dict create min_clock_tree_path [expr {$early - $nominal_early}] \
            max_clock_tree_path [expr {$late - $nominal_late}]]
        puts [format "views: %s %s clock tree paths moved by %+.1f ps (min) and %+.1f ps (max)" $corner $clock \
            [expr {$early - $nominal_early}] [expr {$late - $nominal_late}]]
    }

    set source [open $view]
    set lines [split [read $source] "\n"]
    close $source
    set pin ""
    set shift ""
    set moved 0
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
        }
        if {[regexp {^\s*(pin|bus|timing|internal_power)\s*\(} $line]} {
            set shift ""
        } elseif {[regexp {timing_type\s*:\s*(\w+_clock_tree_path)\s*;} $line -> type]} {
            if {![dict exists $shifts $pin]} {
                error "views: a clock tree path at $pin, which is no clock of $clocks"
            }
            set shift [dict get $shifts $pin $type]
        } elseif {$shift ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
            set line "$head[join [lmap value [split $values ,] {format %.2f [expr {$value + $shift}]}] ,]$tail"
            incr moved
        }
        lappend kept $line
    }

    # A rise and a fall table of each kind for every clock
    if {$moved != 4 * [llength $clocks]} {
        error "views: $moved clock tree tables moved in $view, expected [expr {4 * [llength $clocks]}]"
    }
    set target [open $view w]
    puts -nonewline $target [join $kept "\n"]
    close $target

    if {$corner eq "SS"} {
        write_abstract_lef -bloat_occupied_layers $view_dir/$cell.lef
    }
}
