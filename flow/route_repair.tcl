# Repair on extracted wires after detailed routing, shared by the route stages of both levels. The level sets
# block_dir, reports, delay_cells and top_routing_layer, and loads both corners, before it sources this file.

# Extraction, which timing reads back through a SPEF
proc extract_for_timing {} {
    global block_dir
    extract_parasitics -ext_model_file $::env(KIT_RCX)
    write_spef $block_dir/5_route.spef
    read_spef $block_dir/5_route.spef
}

# Cells and their places, to find what a repair changed
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}

# Cells that are new, moved or resized since the snapshot
proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
                && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        lappend changed $inst
    }
    return $changed
}

# Every net of a changed cell loses its wires, and the router lays those again. Returns the number of nets.
proc route_changes {before} {
    global reports top_routing_layer
    set nets {}
    foreach inst [changed_cells $before] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend nets [$net getName]
        }
    }
    global_route
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
        -output_drc $reports/route_drc.rpt -verbose 1
    return [llength [lsort -unique $nets]]
}

# Nets between the pins and their port buffers
proc port_nets {} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# Worst slack of one kind of check at the given corners, in ps
proc worst_slack_at {corners delay} {
    set worst 1e9
    foreach corner $corners {
        foreach path [find_timing_paths -corner $corner -path_delay $delay] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# Port nets and port buffers, as database objects, that are not yet dont_touch
proc free_port_objects {} {
    set objects {}
    foreach name [port_nets] {
        set net [[ord::get_db_block] findNet $name]
        lappend objects $net
        foreach iterm [$net getITerms] {
            lappend objects [$iterm getInst]
        }
    }
    return [lsort -unique [lmap object $objects {if {[$object isDoNotTouch]} continue; set object}]]
}

# Pins over the slew, capacitance or fan-out limits
proc electrical_violations {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    return [regexp -all {VIOLATED} $text]
}

# Hold repair on extracted wires, in rounds. Each round extracts, runs the level's after_extraction script
# (constraints read again, say), and stops once hold at hold_corners is at least hold_goal with no pin over
# its electrical limits. Otherwise it pads the hold paths to hold_margin, mends slew and load, resizes cells
# where the padding or the new wires took setup at SS under setup_margin, legalizes, and routes the changed
# cells' nets again.
# The port nets and port buffers are held for the rounds: in front of a port buffer the delay cells stood at
# the pin, where legalization pushed them inside (ring_in_data[2] of the engine in release 3.0), and a port
# buffer resized to a delay cell drove its register at 0.40 ns of slew. Clock nets, macros, fixed and
# dont_touch cells stay as they are, since the repair takes none of them, and the resizing moves no cell.
# The stage fails if hold or the limits are still missed after max_rounds repairs, or if setup at SS ends
# under setup_margin and under what it was before the first repair.
# Returns {rounds cells nets}: the rounds that repaired, the cells they added and the nets routed again.
proc repair_on_extracted_wires {hold_corners hold_goal hold_margin setup_margin max_rounds after_extraction} {
    global delay_cells
    set held [free_port_objects]
    foreach object $held {
        $object setDoNotTouch 1
    }
    set start [cell_snapshot]
    set rounds 0
    set nets 0
    for {set round 1} {1} {incr round} {
        extract_for_timing
        uplevel #0 $after_extraction
        set hold [worst_slack_at $hold_corners min]
        set setup [worst_slack_at SS max]
        set violations [electrical_violations]
        puts [format "route: extracted round %d, worst hold %.1f ps at %s, worst setup %.1f ps at SS, %d pins over limits" \
            $round $hold [join $hold_corners /] $setup $violations]
        if {$round == 1} {
            set setup_floor [expr {min($setup, $setup_margin)}]
        }
        if {$hold >= $hold_goal && !$violations} break
        if {$round > $max_rounds} {
            error [format "route: extracted hold %.1f ps against %.1f ps and %d pins over limits after %d rounds" \
                $hold $hold_goal $violations $max_rounds]
        }
        set before [cell_snapshot]
        if {$hold < $hold_goal} {
            unset_dont_use $delay_cells
            repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
            set_dont_use $delay_cells
        }
        repair_design
        if {[worst_slack_at SS max] < $setup_margin} {
            repair_timing -setup -setup_margin $setup_margin -sequence size
        }
        detailed_placement
        set routed [route_changes $before]
        puts "route: round $round routed $routed nets again"
        incr rounds
        incr nets $routed
    }
    foreach object $held {
        $object setDoNotTouch 0
    }
    if {$setup < $setup_floor} {
        error [format "route: extracted setup %.1f ps at SS fell under %.1f ps" $setup $setup_floor]
    }
    set added 0
    set kinds [dict create]
    foreach inst [changed_cells $start] {
        if {![dict exists $start [$inst getName]]} {
            incr added
            dict incr kinds [[$inst getMaster] getName]
        }
    }
    dict for {kind count} $kinds {
        puts "route: added $count $kind"
    }
    return [list $rounds $added $nets]
}
