# kvg_slice views for the top: abstract and timing model of the routed slice, one corner a session

set start_db $::env(BLOCK_DIR)/final.odb
set writing_views 1
set clock_tree_built 1
source flow/kvg_slice/setup.tcl
set view_dir $block_dir/views
file mkdir $view_dir

# Extracted wires, and the port budgets read again against the clock arrival on them
read_spef $block_dir/final.spef
read_sdc_without_drivers $sdc $block_dir

set view $view_dir/kvg_slice_[string tolower $corner].lib
write_timing_model -library_name kvg_slice_[string tolower $corner] -cell_name kvg_slice $view

# Clock tree paths with derates
# The model is written without the derates. The top derates the model's arcs as cell delays, but adds the min
# and max clock tree paths to the arrival at the clock pin as they stand, so the earliest sink came out late
# and the latest early by the derates' share. Both tables are scaled here by the derates, taken as the ratio
# of the earliest early and latest late sink arrival with and without them.
proc sink_extremes {} {
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

lassign [sink_extremes] early late
unset_timing_derate
lassign [sink_extremes] nominal_early nominal_late
set scales [dict create min_clock_tree_path [expr {$early / $nominal_early}] \
    max_clock_tree_path [expr {$late / $nominal_late}]]

set source [open $view]
set lines [split [read $source] "\n"]
close $source
set scale 0
set scaled [dict create]
set kept {}
foreach line $lines {
    if {[regexp {^\s*(pin|bus|timing|internal_power)\s*\(} $line]} {
        set scale 0
    } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        set scale [expr {[dict exists $scales $type] ? [dict get $scales $type] : 0}]
    } elseif {$scale != 0 && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
        set values [lmap value [split $values ,] {format %.2f [expr {$value * $scale}]}]
        set line "$head[join $values ,]$tail"
        dict incr scaled $type
    }
    lappend kept $line
}
foreach type [dict keys $scales] {
    if {![dict exists $scaled $type] || [dict get $scaled $type] != 2} {
        error "views: expected a rise and a fall table of $type in $view"
    }
}
set target [open $view w]
puts -nonewline $target [join $kept "\n"]
close $target
puts [format "views: clock tree paths scaled by %.4f (min) and %.4f (max)" [dict get $scales min_clock_tree_path] \
    [dict get $scales max_clock_tree_path]]

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/kvg_slice.lef
}
