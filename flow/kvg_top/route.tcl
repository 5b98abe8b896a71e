# kvg_top routing to M7, with repair on the global routes, and row fill

set start_db $::env(BLOCK_DIR)/4_cts.odb
set clock_tree_built 1
source flow/kvg_top/corners.tcl
source flow/kvg_top/spine_use.tcl
source flow/kvg_top/clock_groups.tcl

# Pins at the slices' edges
# The floorplan fills every M5 track of the middle channel with pins, and its last track and the first M7 track
# beyond lie within a via's reach of a slice's outline, whose abstract blocks M1 to M6 whole. The router then
# cannot leave such a pin without a spacing fault or a short. Each of these pins moves onto the nearest free M7
# track at least 1 um inside the slice and clear of the grid's straps, on the same edge.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set m7_pitch 64
set m7_offset 16
set clearance [ord::microns_to_dbu 0.1]
set slice_edges {}
foreach inst [macros_of kvg_slice] {
    set box [$inst getBBox]
    lappend slice_edges [list [$box xMin] 1] [list [$box xMax] -1]
}
set used [dict create]
set sizes [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M7"} continue
            dict set used [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] == 0}]] 1
            dict incr sizes [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
        }
    }
}
set pin_size [lindex [lsort -stride 2 -index 1 -integer -decreasing $sizes] 0]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox getTechLayer] eq $m7} {
                lappend straps [list [expr {[$sbox xMin] - 4 * $clearance}] [expr {[$sbox xMax] + 4 * $clearance}]]
            }
        }
    }
}
proc on_strap {x} {
    foreach strap $::straps {
        if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
            return 1
        }
    }
    return 0
}
set moved {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set boxes [$bpin getBoxes]
        if {[llength $boxes] != 1} continue
        set box [lindex $boxes 0]
        if {[[$box getTechLayer] getName] ni {M5 M7}} continue
        set inward ""
        foreach edge $slice_edges {
            lassign $edge x side
            if {[$box xMax] > $x - $clearance && [$box xMin] < $x + $clearance} {
                set inward [list $x $side]
            }
        }
        if {$inward eq ""} continue
        lassign $inward x side
        set track [expr {(($x + $side * [ord::microns_to_dbu 1.0] - $m7_offset) / $m7_pitch) * $m7_pitch + $m7_offset}]
        set bottom [expr {[$box yMin] == 0}]
        while {[dict exists $used [list $track $bottom]] || [on_strap $track]} {
            incr track [expr {$side * $m7_pitch}]
        }
        lassign $pin_size width height
        set y0 [$box yMin]
        set y1 [expr {$y0 + $height}]
        if {[$box yMax] >= [[$block getDieArea] yMax]} {
            set y1 [$box yMax]
            set y0 [expr {$y1 - $height}]
        }
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $m7 [expr {$track - $width / 2}] $y0 [expr {$track + $width / 2}] $y1
        dict set used [list $track $bottom] 1
        lappend moved [$bterm getName]
    }
}
puts "route: [llength $moved] pins moved off the slices' edges onto M7: $moved"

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

# Antennas
# The kit's technology LEF has no antenna rules and the library no diode, so the count is only checked.
set antennas [check_antennas -report_file $reports/route_antenna.txt]
if {$antennas > 0} {
    error "$antennas nets break antenna rules, see $reports/route_antenna.txt"
}

# Row fill
# The clock gates are RVT cells, and a gap beside one takes an RVT filler.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

save_stage $block_dir 5_route
