# kvg_top final database, then its extracted timing and clock reports

# The final database comes from routing, or from the ECO stage where make names it (FINAL_START).
set start_db $::env(BLOCK_DIR)/5_route.odb
if {[info exists ::env(FINAL_START)]} {
    set start_db $::env(FINAL_START)
}
set clock_tree_built 1
source flow/kvg_top/corners.tcl

# Latency at a slice's clock pin includes the tree inside the slice, which its view gives.
set latency_options -include_internal_latency
source flow/final.tcl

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
