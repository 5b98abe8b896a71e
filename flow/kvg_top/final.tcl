# kvg_top final database, then its extracted timing and clock reports

# The final database comes from routing, or from the ECO stage where make names it (FINAL_START).
set start_db $::env(BLOCK_DIR)/5_route.odb
if {[info exists ::env(FINAL_START)]} {
    set start_db $::env(FINAL_START)
}
set clock_tree_built 1
source flow/kvg_top/corners.tcl

# Extraction drops the router's patches, so the database and its DEF are written first.
save_stage $block_dir final

# Checks of the routed layout
drt::check_drc -output_file $reports/final_drc.rpt
set antennas [check_antennas -report_file $reports/final_antenna.txt]
check_placement -verbose

# Extraction
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $block_dir/final.spef
read_spef $block_dir/final.spef

# The port budgets count from the mean arrival on the extracted tree.
read_sdc $sdc
unset_case_analysis [get_ports scan_en]

# Reports
set summary [open $reports/final_summary.txt w]
foreach corner {SS FF} {
    set name [string tolower $corner]
    foreach {check delay} {setup max hold min} {
        set path [lindex [lsort -real -command {apply {{a b} {
            expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} \
            [find_timing_paths -corner $corner -path_delay $delay]] 0]
        puts $summary [format "%s %s %.1f ps at %s" $check $corner [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
    report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
        > $reports/final_setup_$name.txt
    report_checks -corner $corner -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
        > $reports/final_hold_$name.txt
    report_clock_latency -corner $corner -include_internal_latency -digits 1 > $reports/final_latency_$name.txt
    report_clock_skew -corner $corner -digits 1 > $reports/final_skew_$name.txt
}
puts $summary "antenna violations $antennas"
close $summary
report_tns -digits 1 >> $reports/final_summary.txt
report_design_area >> $reports/final_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

# Clock arrival at each slice's pin, and flat with the insertion that its view gives
set slices [open $reports/final_slices.txt w]
puts $slices "slice  corner  pin early ps  pin late ps"
foreach inst [macros_of kvg_slice] {
    foreach corner {SS FF} {
        with_output_to_variable text [list report_arrival -scene $corner -digits 1 [$inst getName]/clk]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "final: no clock arrival at [$inst getName]/clk"
        }
        puts $slices [format "%-9s  %s  %11.1f  %11.1f" [$inst getName] $corner $early $late]
    }
}
close $slices
