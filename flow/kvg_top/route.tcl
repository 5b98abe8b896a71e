# kvg_top routing to M7, with repair on the global routes, and row fill

set start_db $::env(BLOCK_DIR)/4_cts.odb
set clock_tree_built 1
source flow/kvg_top/corners.tcl
source flow/kvg_top/spine_use.tcl
source flow/kvg_top/clock_groups.tcl

# Pins at the slices' edges
# The floorplan keeps every pin clear of the slices' outlines. One that is not stops the flow here, since the
# router cannot leave it cleanly.
source flow/kvg_top/pins.tcl
fail_on_pins_near_edges kvg_slice $pin_clearance

# Global route
# A tenth of every layer's tracks is held back, as in the slice, for the detailed router's pin access.
set track_adjustment 0.10
set_global_routing_layer_adjustment $routing_layers $track_adjustment
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
report_spine_use $reports/route_spine.txt $track_adjustment
puts [exec cat $reports/route_spine.txt]

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_summary.txt
report_worst_slack -min -digits 1 >> $reports/groute_summary.txt
report_tns -digits 1 >> $reports/groute_summary.txt
report_spine_use $reports/groute_spine.txt $track_adjustment
exec cat $reports/groute_spine.txt >> $reports/groute_summary.txt

# Detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt -verbose 1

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

# Every net of a new, moved or resized cell loses its wires, and the router lays them again.
proc route_changes {before} {
    global reports
    set block [ord::get_db_block]
    set nets 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
                && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr nets
            }
        }
    }
    global_route
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt -verbose 1
    return $nets
}

# Delay matching on extracted routes
# The groups of the top's registers are matched to the slices here, where their arrivals are known, in rounds
# until no group is more than 8 ps early.
for {set round 1} {$round <= 6} {incr round} {
    extract_for_timing
    set targets [column_targets $slice_views]
    set groups [clock_groups]
    foreach group $groups {
        set load [get_pins [lindex $group 0]]
        unset_dont_touch [get_nets -of_objects $load]
        unset_dont_touch [get_cells -of_objects $load]
    }
    set before [cell_snapshot]
    set added [match_round $groups $targets]
    foreach group $groups {
        set load [get_pins [lindex $group 0]]
        set_dont_touch [get_nets -of_objects $load]
        set_dont_touch [get_cells -of_objects $load]
    }
    if {![llength $added]} break
    set_dont_touch $added
    foreach inst $added {
        set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/Y]]
    }
    detailed_placement
    puts "route: delay matching round $round added [llength $added] buffers, [route_changes $before] nets routed again"
}
report_clock_groups $reports/route_groups.txt $slice_views
puts [exec tail -5 $reports/route_groups.txt]

# Hold on extracted wires
# Hold is repaired here alone. On placement or global routes the groups of the clock tree came out up to 60 ps
# off their extracted arrival, in either direction, and repair on those estimates padded some 13,000 cells
# where the extracted routes need far fewer. New wires shift a few paths, so the round repeats until extracted
# hold is met.
proc worst_hold {} {
    set worst 1e9
    foreach corner {SS FF} {
        foreach path [find_timing_paths -corner $corner -path_delay min] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# Port hold margin
# The ports get 12 ps of hold beyond their budgets, since chip integration balances its registers to the
# engine's port clock latency and the repair alone leaves a port path with as little as 3 ps. The constraints
# are read again as they stand once hold is repaired.
set port_hold_margin 12
read_sdc_with_port_hold_margin $sdc $block_dir $port_hold_margin
unset_case_analysis [get_ports scan_en]

# Port nets
# Hold repair is kept off the nets between the pins and their port buffers, so that its delay cells go behind
# the buffer. In front of it they stood at the pin, where the middle channel's foot is full of port buffers,
# and legalization pushed them up to 9 um inside (ring_in_data[2] in release 3.0).
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
        lappend port_nets [$net getName]
    }
}
set_dont_touch $port_nets

for {set round 1} {$round <= 4} {incr round} {
    extract_for_timing
    set worst [worst_hold]
    puts [format "route: hold round %d, worst extracted hold %.1f ps" $round $worst]
    if {$worst >= 0.2} break
    set before [cell_snapshot]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 0.5
    set_dont_use $delay_cells
    detailed_placement
    puts "route: [route_changes $before] nets routed again after hold repair"
}
read_sdc $sdc
unset_case_analysis [get_ports scan_en]

# Antennas and row fill
fail_on_antennas $reports/route_antenna.txt
fill_rows
check_placement -verbose

save_stage $block_dir 5_route
