# Flat insertion and skew of clk at every register and SRAM clock pin, by slice and by macro, at one corner

set check_name clock_report
source checks/design.tcl

# The slice alone is clocked from an ideal pin, as its timing views are written, since the driving cell of its
# constraints would count into every latency. At the top the slice pins are driven by the tree itself.
if {$level eq "kvg_slice"} {
    read_sdc_without_drivers $sdc $out
} else {
    read_sdc $sdc
}

set insertion_limit 600.0
set skew_limit 100.0
set model_limit 25.0

# Sinks
# Register and macro clock pins that clk reaches. Insertion is the late rising arrival, and skew the spread of
# the late arrivals over the whole domain, so that the derates do not count into it.
set sinks [all_registers -clock_pins -clock [get_clocks clk]]
if {![llength $sinks]} {
    fail "no clock pin of clk found"
    finish
}

proc group_of {name} {
    if {[regexp {^(u_slice_\d+)/} $name -> slice]} {
        return $slice
    }
    if {$::level eq "kvg_slice"} {
        return slice
    }
    return top
}

set groups [dict create]
set macros {}
set every_sink [open $out/sinks.txt w]
foreach pin $sinks {
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $every_sink [format "%-64s %8.1f %8.1f" $name $early $late]
    dict lappend groups [group_of $name] [list $name $late $early]
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend macros [list $name $late $early]
    }
}

close $every_sink

proc spread {entries} {
    set late [lmap entry $entries {lindex $entry 1}]
    set early [lmap entry $entries {lindex $entry 2}]
    list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]
}

# Insertion and skew by slice
set table [open $out/clock.txt w]
puts $table [format "%s clk at %s, late rising arrival in ps" $level $corner]
puts $table [format "%-12s %7s %9s %9s %9s %9s" group sinks early_min late_min late_max late_skew]
set everything {}
dict for {group entries} $groups {
    lassign [spread $entries] late_min late_max early_min
    puts $table [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f" $group [llength $entries] $early_min $late_min $late_max \
        [expr {$late_max - $late_min}]]
    lappend everything {*}$entries
}
lassign [spread $everything] late_min late_max early_min
puts $table [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f" all [llength $everything] $early_min $late_min $late_max \
    [expr {$late_max - $late_min}]]

# Insertion by macro
puts $table ""
puts $table [format "%-48s %9s %9s" macro_pin early late]
foreach entry [lsort -index 0 $macros] {
    lassign $entry name late early
    puts $table [format "%-48s %9.1f %9.1f" $name $early $late]
}

set skew [expr {$late_max - $late_min}]
puts [format "%s %s insertion: %d sinks, %.1f to %.1f ps late, earliest %.1f ps early, %d macro pins" $level $corner \
    [llength $everything] $late_min $late_max $early_min [llength $macros]]
puts [format "%s %s skew: %.1f ps" $level $corner $skew]
if {$late_max > $insertion_limit} {
    set latest [lindex [lsort -real -index 1 $everything] end]
    fail [format "insertion %.1f ps at %s over %.0f ps" [lindex $latest 1] [lindex $latest 0] $insertion_limit]
}
if {$skew > $skew_limit} {
    fail [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
}

# Slew on the clock network
# The largest rising slew at any pin that the clock reaches on its way to the sinks.
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [get_fanout -from [get_ports clk]] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
    }
}
puts [format "%s %s clock slew: largest %.1f ps at %s" $level $corner $worst_slew $worst_slew_pin]

# Modelled slice latency
# The slice's timing view gives its clock latency as min and max clock tree paths over the slew at its clock
# pin. Flat, each placement's latency is the earliest early and latest late arrival at its sinks less the
# arrival at its clock pin.
proc liberty_table {text timing_type} {
    set pattern {timing_type\s*:\s*TYPE;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
    if {![regexp [string map [list TYPE $timing_type] $pattern] $text -> template values]} {
        return {}
    }
    set pattern {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}
    if {![regexp [string map [list TEMPLATE $template] $pattern] $text -> index]} {
        return {}
    }
    list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]
}

proc look_up {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

set view [need_file [env_or CHECK_SLICE_VIEWS build/kvg_slice/views]/kvg_slice_[string tolower $corner].lib]
set liberty [read_file $view]
set model_min [liberty_table $liberty min_clock_tree_path]
set model_max [liberty_table $liberty max_clock_tree_path]
if {![llength $model_min] || ![llength $model_max]} {
    fail "no clock tree path in $view"
    finish
}

if {$level eq "kvg_top"} {
    set placements [lmap slice $slices {list $slice [get_pins $slice/clk]}]
} else {
    set placements [list [list slice [get_ports clk]]]
}
puts $table ""
puts $table [format "%-12s %9s %9s %9s %9s %9s" placement pin_slew model_min flat_min model_max flat_max]
foreach placement $placements {
    lassign $placement group pin
    if {![dict exists $groups $group]} {
        fail "no sinks in $group"
        continue
    }
    lassign [spread [dict get $groups $group]] late_min late_max early_min
    set flat_min [expr {$early_min - [get_property $pin arrival_min_rise]}]
    set flat_max [expr {$late_max - [get_property $pin arrival_max_rise]}]
    set slew [get_property $pin slew_max_rise]
    set modelled_min [look_up $model_min [get_property $pin slew_min_rise]]
    set modelled_max [look_up $model_max $slew]
    puts $table [format "%-12s %9.1f %9.1f %9.1f %9.1f %9.1f" $group $slew $modelled_min $flat_min $modelled_max $flat_max]
    puts [format "%s %s model %s: min %.1f against %.1f flat, max %.1f against %.1f flat" $level $corner $group \
        $modelled_min $flat_min $modelled_max $flat_max]
    foreach {side modelled flat} [list min $modelled_min $flat_min max $modelled_max $flat_max] {
        if {abs($modelled - $flat) > $model_limit} {
            fail [format "%s: modelled %s latency %.1f ps is %.1f ps off its flat %.1f ps" $group $side $modelled \
                [expr {abs($modelled - $flat)}] $flat]
        }
    }
}
close $table
finish
