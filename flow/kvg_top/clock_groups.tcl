# kvg_top: the clock tree's groups of registers and their delay against the slices

# The top's registers are brought to 30 ps ahead of the mean insertion of their column's slices, which keeps
# them inside the slices' own spread of clock arrival. A group is a column's directly clocked registers or the
# registers behind one clock gate. Its gap to the target is taken as the mean over SS and FF, so that the trees
# stay together at the fast corner too, where hold is judged. A group that is early gets a chain of BUFx4
# ahead of its root, the cell that the trees are mostly built of, so that the chains scale with the trees
# between corners.

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc view_insertion {lib} {
    set view [open $lib]
    set text [read $view]
    close $view
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;.*?values\\(\"(\[0-9.\]+)," $text -> value($kind)]} {
            error "clock: no ${kind}_clock_tree_path in $lib"
        }
    }
    list $value(min) $value(max)
}

proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no arrival of clk at $pin"
    }
    expr {($early + $late) / 2}
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin $corner]}]
    }
    expr {$sum / [llength $pins]}
}

# Clock pins of the registers that a net reaches through buffers, not through gates
proc register_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend pins {*}[register_clock_pins [[iterm_of $inst Y] getNet]]
        } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

# The columns: {x of the slices' clock pins in dbu, the two slices}, west to east
proc clock_columns {} {
    set taps [dict create]
    foreach inst [macros_of kvg_slice] {
        set pin [[iterm_of $inst clk] getBBox]
        dict lappend taps [expr {([$pin xMin] + [$pin xMax]) / 2}] $inst
    }
    set columns {}
    foreach x [lsort -integer [dict keys $taps]] {
        lappend columns [list $x [dict get $taps $x]]
    }
    return $columns
}

proc nearest_column {x columns} {
    set best 0
    for {set column 1} {$column < [llength $columns]} {incr column} {
        if {abs($x - [lindex $columns $column 0]) < abs($x - [lindex $columns $best 0])} {
            set best $column
        }
    }
    return $best
}

# Groups: {pin that a chain goes ahead of, column, sample of register clock pins}. A gate belongs to the column
# whose tap stands nearest it.
proc clock_groups {} {
    set block [ord::get_db_block]
    set groups {}
    for {set column 0} {$column < 4} {incr column} {
        set root [$block findInst clk_registers_$column]
        lappend groups [list clk_registers_$column/A $column \
            [lrange [register_clock_pins [[iterm_of $root Y] getNet]] 0 7]]
    }
    set core_gates [dict create]
    foreach net [clock_network [[$block findBTerm clk] getNet]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                dict set core_gates [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    set columns [clock_columns]
    dict for {name gate} $core_gates {
        set pins [register_clock_pins [[iterm_of $gate GCLK] getNet]]
        if {[llength $pins]} {
            lappend groups [list "$name/CLK" [nearest_column [lindex [inst_center $gate] 0] $columns] [lrange $pins 0 7]]
        }
    }
    return $groups
}

# Nets of the clock network below a net, through buffers and gates
proc clock_network {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match {BUF*} [[$inst getMaster] getName]]} {
            lappend found {*}[clock_network [[iterm_of $inst Y] getNet]]
        } elseif {[string match {ICG*} [[$inst getMaster] getName]]} {
            lappend found {*}[clock_network [[iterm_of $inst GCLK] getNet]]
        }
    }
    return $found
}

# Targets by column and corner from the mean arrival at the column's two slice clock pins
proc column_targets {slice_views} {
    set insertion [dict create]
    foreach corner {SS FF} {
        lassign [view_insertion $slice_views/kvg_slice_[string tolower $corner].lib] low high
        dict set insertion $corner [expr {($low + $high) / 2}]
    }
    set targets [dict create]
    set column 0
    foreach entry [clock_columns] {
        set pins [lmap inst [lindex $entry 1] {format %s/clk [$inst getName]}]
        foreach corner {SS FF} {
            dict set targets $column $corner [expr {[mean_arrival $pins $corner] + [dict get $insertion $corner] - 30.0}]
        }
        incr column
    }
    return $targets
}

proc group_gap {group targets} {
    lassign $group load column pins
    set sum 0.0
    foreach corner {SS FF} {
        set sum [expr {$sum + [dict get $targets $column $corner] - [mean_arrival $pins $corner]}]
    }
    expr {$sum / 2}
}

# One round of matching: every group more than 8 ps early gets as many BUFx4 as its gap holds at 25 ps each,
# one at least. It returns the new cells.
proc match_round {groups targets} {
    set block [ord::get_db_block]
    set added {}
    foreach group $groups {
        set load [lindex $group 0]
        set gap [group_gap $group $targets]
        if {$gap < 8.0} continue
        set box [[sta::sta_to_db_pin [get_pins $load]] getBBox]
        set location [list [microns [$box xMin]] [microns [$box yMin]]]
        for {set count 0} {$count < max(1, int($gap / 25.0))} {incr count} {
            set index 0
            while {[$block findInst clk_delay_$index] ne "NULL"} {
                incr index
            }
            set name clk_delay_$index
            lappend added [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $load] \
                -location $location -buffer_name $name -net_name ${name}_net]
        }
    }
    return $added
}

proc report_clock_groups {file slice_views} {
    set targets [column_targets $slice_views]
    set report [open $file w]
    puts $report "group                                                             column  SS ps  FF ps  gap ps"
    set gaps {}
    foreach group [clock_groups] {
        lassign $group load column pins
        set gap [group_gap $group $targets]
        lappend gaps $gap
        puts $report [format "%-64s  %6d  %5.1f  %5.1f  %6.1f" $load $column [mean_arrival $pins SS] \
            [mean_arrival $pins FF] $gap]
    }
    foreach column {0 1 2 3} {
        puts $report [format "column %d target SS %.1f ps, FF %.1f ps" $column [dict get $targets $column SS] \
            [dict get $targets $column FF]]
    }
    puts $report [format "gap to target: %.1f to %.1f ps over %d groups" [tcl::mathfunc::min {*}$gaps] \
        [tcl::mathfunc::max {*}$gaps] [llength $gaps]]
    close $report
}
