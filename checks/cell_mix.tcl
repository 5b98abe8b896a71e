# SLVT share, hold-buffer area and utilization of one level's routed layout

set check_name cell_mix
source checks/common.tcl

set level [env_or CHECK_LEVEL kvg_slice]
set out [env_or CHECK_OUT build/checks/$level/cell_mix]
file mkdir $out

set slvt_limit 25.0
set hold_limit 8.0

# Layout
set def [read_level_layout $level]
set block [ord::get_db_block]

# Counts
# Fill and tap cells carry no logic and count in neither the cells nor their area. Spares, revision cells and
# decaps are counted apart, outside the logic's shares and utilization. Hold buffers are the instances that
# hold repair names hold1, hold2 and so on, delay cells among them.
proc area_of {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cells 0
set slvt 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set macro_area 0.0
set physical_area 0.0
set vt_counts [dict create]
set apart [dict create spare {0 0.0} revision {0 0.0} decap {0 0.0}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [area_of $master]
    set class [cell_class $inst]
    if {$class eq "macro"} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {$class eq "physical"} {
        set physical_area [expr {$physical_area + $area}]
        continue
    }
    if {$class ne "logic"} {
        lassign [dict get $apart $class] count total
        dict set apart $class [list [incr count] [expr {$total + $area}]]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
        fail "cell [$inst getName] of [$master getName] has no threshold suffix"
        continue
    }
    dict incr vt_counts $vt
    if {$vt eq "SL"} {
        incr slvt
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
if {$cells == 0} {
    fail "no standard cells in $def"
    finish
}

puts [format "%s logic cells %d, spares %d (%.1f um2), revision cells %d, decaps %d (%.1f um2)" $level $cells \
    {*}[dict get $apart spare] [lindex [dict get $apart revision] 0] {*}[dict get $apart decap]]

# Share of SLVT cells
set summary [open $out/figures.txt w]
puts $summary "cells $cells slvt $slvt"
set share [expr {100.0 * $slvt / $cells}]
puts [format "%s cells: %d, by threshold %s" $level $cells $vt_counts]
puts [format "%s SLVT: %d cells, %.1f%% (limit %.0f%%)" $level $slvt $share $slvt_limit]
if {$share > $slvt_limit} {
    fail [format "SLVT share %.1f%% over %.0f%%" $share $slvt_limit]
}

# Engine share, the top's cells with eight slices'
if {$level eq "kvg_top"} {
    set slice_figures [need_file [file dirname $out]/../kvg_slice/cell_mix/figures.txt]
    set slice_counts [string trim [read_file $slice_figures]]
    set engine_cells [expr {$cells + 8 * [dict get $slice_counts cells]}]
    set engine_slvt [expr {$slvt + 8 * [dict get $slice_counts slvt]}]
    set engine_share [expr {100.0 * $engine_slvt / $engine_cells}]
    puts [format "engine SLVT: %d of %d cells, %.1f%% (limit %.0f%%)" $engine_slvt $engine_cells $engine_share $slvt_limit]
    if {$engine_share > $slvt_limit} {
        fail [format "engine SLVT share %.1f%% over %.0f%%" $engine_share $slvt_limit]
    }
}
close $summary

# Hold buffers
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s hold buffers: %d cells, %.1f of %.1f um2 of cells, %.2f%% (limit %.0f%%)" $level $hold_count \
    $hold_area $cell_area $hold_share $hold_limit]
if {$hold_share >= $hold_limit} {
    fail [format "hold buffers take %.2f%% of cell area, not under %.0f%%" $hold_share $hold_limit]
}

# Utilization
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "%s utilization: %.1f%% (%.1f um2 of cells over %.1f um2 of core less %.1f um2 of macros), fill and taps %.1f um2" \
    $level [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_area $physical_area]
finish
