# Final database, checks, extraction and the timing reports of both levels. The level's final.tcl loads its
# corners first and sets latency_options, the options of its clock latency reports.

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
# The summary takes the worst path of all path groups, since a level may have several.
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
    report_clock_latency -corner $corner {*}$latency_options -digits 1 > $reports/final_latency_$name.txt
    report_clock_skew -corner $corner -digits 1 > $reports/final_skew_$name.txt
}
puts $summary "antenna violations $antennas"
close $summary
report_tns -digits 1 >> $reports/final_summary.txt
report_design_area >> $reports/final_summary.txt
set summary [open $reports/final_summary.txt a]
puts $summary [cell_count_line]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
