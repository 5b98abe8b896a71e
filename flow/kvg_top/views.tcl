# kvg_top views for chip integration: abstract and timing model of the routed engine, one corner a session

source flow/lib.tcl
set start_db [env_or BLOCK_DIR build/kvg_top]/final.odb
set clock_tree_built 1
set writing_views 1
source flow/kvg_top/setup.tcl
set view_dir $block_dir/views
file mkdir $view_dir

# Extracted wires, and the port budgets read again against the clock arrival on them
# The views are written on the sign-off's extraction of this corner, which chip integration times against,
# since the flow's own extraction put the ports up to 15 ps off flat timing (Runs, record 012).
read_spef [env_or VIEW_SPEF $block_dir/final.spef]
read_sdc_without_drivers $sdc $block_dir

# Timing model
# The model's clock tree tables come without the constraints' derates. The slice's own view moves them by the
# ratio of derated to nominal arrival (flow/lib.tcl), but here the latest sinks lie inside the slices, whose
# views carry their derated latency already, and a ratio derated that part again: 16 ps too late at SS (Runs,
# record 012). Each clock's tables are moved instead by the difference of its derated and nominal latency,
# internal latency of the slices included.
proc latency_extremes {clock} {
    with_output_to_variable text {report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 3}
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late]} {
        error "views: no latency of $clock in the clock latency report"
    }
    list $early $late
}

set clocks {clk ring_clk}
set view $view_dir/kvg_top_[string tolower $corner].lib
write_timing_model -library_name kvg_top_[string tolower $corner] -cell_name kvg_top $view
set shifts [dict create]
foreach clock $clocks {
    dict set shifts $clock [latency_extremes $clock]
}
unset_timing_derate
foreach clock $clocks {
    lassign [dict get $shifts $clock] early late
    lassign [latency_extremes $clock] nominal_early nominal_late
    dict set shifts $clock [dict create min_clock_tree_path [expr {$early - $nominal_early}] \
        max_clock_tree_path [expr {$late - $nominal_late}]]
    puts [format "views: %s clock tree paths moved by %+.1f ps (min) and %+.1f ps (max)" $clock \
        [expr {$early - $nominal_early}] [expr {$late - $nominal_late}]]
}

set source [open $view]
set lines [split [read $source] "\n"]
close $source
set pin ""
set shift ""
set moved 0
set kept {}
foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set pin $name
    }
    if {[regexp {^\s*(pin|bus|timing|internal_power)\s*\(} $line]} {
        set shift ""
    } elseif {[regexp {timing_type\s*:\s*(\w+_clock_tree_path)\s*;} $line -> type]} {
        set shift [dict get $shifts $pin $type]
    } elseif {$shift ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
        set line "$head[join [lmap value [split $values ,] {format %.2f [expr {$value + $shift}]}] ,]$tail"
        incr moved
    }
    lappend kept $line
}

# A rise and a fall table of each kind for every clock
if {$moved != 4 * [llength $clocks]} {
    error "views: $moved clock tree tables moved in $view, expected [expr {4 * [llength $clocks]}]"
}
set target [open $view w]
puts -nonewline $target [join $kept "\n"]
close $target

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/kvg_top.lef
}
