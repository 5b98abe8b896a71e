# kvg_slice routing to M6, with repair on the global routes and on extracted wires, and row fill

set start_db $::env(BLOCK_DIR)/4_cts.odb
set clock_tree_built 1
source flow/kvg_slice/corners.tcl

# Global route
# A tenth of every layer's tracks is held back. With the kit's stock quarter, 20 to 30 gcell edges at the
# mouths of the SRAM channels stayed over capacity, which the detailed router cleared all the same.
set_global_routing_layer_adjustment $routing_layers 0.10
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
# Hold is only mended where it misses here, since the margin is kept on extracted wires below.
unset_dont_use $delay_cells
repair_timing -hold -hold_margin [env_or ROUTE_GROUTE_HOLD_MARGIN 0]
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_summary.txt
report_worst_slack -min -digits 1 >> $reports/groute_summary.txt
report_tns -digits 1 >> $reports/groute_summary.txt

# Detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/route_drc.rpt -verbose 1

# Hold on extracted wires
# Global-route estimates missed an input register of a late clock branch by 20 ps at FF, so hold is repaired
# again on extracted wires. The flow's hold read up to 2.7 ps above the sign-off's on the worst hold paths of
# release 4.0's slice, so the rounds end at 3 ps and pad to 5 ps. The port budgets count from the extracted
# tree's mean arrival, so the constraints are read again after each extraction.
set top_routing_layer M6
source flow/route_repair.tcl
lassign [repair_on_extracted_wires {SS FF} 3 5 5 4 {
    read_sdc $sdc
    unset_case_analysis [get_ports scan_en]
}] rounds added routed
puts "route: hold repair on extracted wires: $rounds rounds, $added cells added, $routed nets routed again"

# Antennas and row fill
fail_on_antennas $reports/route_antenna.txt
fill_rows
check_placement -verbose

save_stage $block_dir 5_route
