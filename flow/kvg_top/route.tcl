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

# Extraction, snapshots and routing of changed nets, shared with the slice
set top_routing_layer M7
source flow/route_repair.tcl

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

# Port hold margin
# The ports get 12 ps of hold beyond their budgets, since chip integration balances its registers to the
# engine's port clock latency and the repair alone leaves a port path with as little as 3 ps. The constraints
# are read again as they stand once hold is repaired.
set port_hold_margin 12
read_sdc_with_port_hold_margin $sdc $block_dir $port_hold_margin
unset_case_analysis [get_ports scan_en]

# Hold on extracted wires
# Hold is repaired here alone. On placement or global routes the groups of the clock tree came out up to 60 ps
# off their extracted arrival, in either direction, and repair on those estimates padded some 13,000 cells
# where the extracted routes need far fewer. New wires shift a few paths, so the round repeats until extracted
# hold is met.
lassign [repair_on_extracted_wires {SS FF} 0.2 0.5 0 4 {}] rounds added routed
puts "route: hold repair on extracted wires: $rounds rounds, $added cells added, $routed nets routed again"
read_sdc $sdc
unset_case_analysis [get_ports scan_en]

# Antennas and row fill
fail_on_antennas $reports/route_antenna.txt
fill_rows
check_placement -verbose

save_stage $block_dir 5_route
