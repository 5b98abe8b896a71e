# kvg_slice placement at the slow corner with ideal clocks

set start_db $::env(BLOCK_DIR)/2_floorplan.odb
source flow/kvg_slice/setup.tcl
set reports $block_dir/reports
file mkdir $reports

# Global placement
# The band under the macros and the channels hold all the logic, so the density target sits a little above the
# 52% of the floorplan, with taps and the repair buffers still to come.
global_placement -timing_driven -density 0.62

# Spare cells
# The groups go in after the first placement, and the incremental pass spreads the logic around them. Placed
# in the floorplan they cost the slice 11 to 13 ps of setup at SS in the flow's trials, against 8 ps so.
source flow/spares.tcl
set spare_plan [insert_spares kvg_slice]
puts [format "spares: every row site within %.1f um of a group" [spare_coverage $spare_plan]]

# Scan chains
# Four chains stitched by place. No chain may end on a synchronizer's first stage (the meta register of
# kvg_sync), whose output would then leave the slice straight from an asynchronous capture.
set scan_masters {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}
set chains [scan_chain_order $scan_masters 4 4.0 {*.meta*}]
stitch_scan_chains $chains scan_in scan_out
set chain 0
foreach walk $chains {
    puts "scan: chain $chain has [llength $walk] flops, from [[lindex $walk 0] getName] to [[lindex $walk end] getName]"
    incr chain
}
global_placement -timing_driven -incremental -density 0.62

# Electrical repair
# Every port gets a buffer. scan_en reaches every flop, so a fan-out limit gives it a buffer tree.
estimate_parasitics -placement
buffer_ports
set_max_fanout 24 [current_design]
repair_design
detailed_placement

# Timing repair with ideal clocks
estimate_parasitics -placement
repair_timing -setup -sequence "sizeup,swap,buffer,clone,split"
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_stage $reports/place 5 max
fail_on_unconstrained $reports/place_check_setup.txt

save_stage $block_dir 3_place
