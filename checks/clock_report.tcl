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
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $master]} {
        lappend macros [list $name $late $early $master]
    }
}
close $every_sink
if {![llength $macros]} {
    fail "no SRAM clock pin among the sinks of clk"
    finish
}

proc spread {entries} {
    set late [lmap entry $entries {lindex $entry 1}]
    set early [lmap entry $entries {lindex $entry 2}]
    list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]
}

# Insertion and skew by group
set group_rows {}
set everything {}
foreach group [lsort -dictionary [dict keys $groups]] {
    set entries [dict get $groups $group]
    lassign [spread $entries] late_min late_max early_min
    lappend group_rows [list $group [llength $entries] $early_min $late_min $late_max]
    lappend everything {*}$entries
}
lassign [spread $everything] late_min late_max early_min
lappend group_rows [list all [llength $everything] $early_min $late_min $late_max]
set skew [expr {$late_max - $late_min}]
set latest [lindex [lsort -real -index 1 $everything] end]

puts [format "%s %s insertion: %d sinks, %.1f to %.1f ps late, earliest %.1f ps early, %d macro pins" $level $corner \
    [llength $everything] $late_min $late_max $early_min [llength $macros]]
puts [format "%s %s skew: %.1f ps" $level $corner $skew]
if {$late_max > $insertion_limit} {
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
# pin, which the top adds to its arrival there. Slew and arrival at the pin come from the top timed on the
# views (slice_pins.tcl), since flat timing gives the pin those of the buffer behind it, past the slice's own
# input wire, which the view counts already. Flat, each placement's latency is the earliest early and latest
# late arrival at its sinks less the arrival at its pin.
set view [need_file [env_or CHECK_SLICE_VIEWS build/kvg_slice/views]/kvg_slice_[string tolower $corner].lib]
set liberty [read_file $view]
set model_min [liberty_table $liberty min_clock_tree_path]
set model_max [liberty_table $liberty max_clock_tree_path]
if {![llength $model_min] || ![llength $model_max]} {
    fail "no clock tree path in $view"
    finish
}

# {placement {early late slew_min slew_max}} at each slice's clock pin
set pins [dict create]
if {$level eq "kvg_top"} {
    set pin_file [need_file [file dirname $out]/slice_pins_${corner}_$mode/slice_pins.txt]
    set lines [split [string trim [read_file $pin_file]] "\n"]
    if {[lindex $lines 0] ne "view $view"} {
        fail "$pin_file was not timed on $view"
        finish
    }
    foreach line [lrange $lines 1 end] {
        if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
            fail "unreadable line in $pin_file: $line"
            finish
        }
        dict set pins [lindex $line 0] [lrange $line 1 end]
    }
    set placements $slices
} else {
    set port [get_ports clk]
    dict set pins slice [lmap property {arrival_min_rise arrival_max_rise slew_min_rise slew_max_rise} {
        get_property $port $property
    }]
    set placements slice
}

set model_rows {}
set largest_gap 0.0
foreach group $placements {
    if {![dict exists $groups $group] || ![dict exists $pins $group]} {
        fail "no sinks or no clock pin arrival for $group"
        continue
    }
    lassign [dict get $pins $group] pin_early pin_late slew_min slew_max
    lassign [spread [dict get $groups $group]] late_min late_max early_min
    set flat_min [expr {$early_min - $pin_early}]
    set flat_max [expr {$late_max - $pin_late}]
    set modelled_min [look_up $model_min $slew_min]
    set modelled_max [look_up $model_max $slew_max]
    lappend model_rows [list $group $slew_max $pin_early $pin_late $modelled_min $flat_min $modelled_max $flat_max]
    puts [format "%s %s model %s: min %.1f against %.1f flat, max %.1f against %.1f flat" $level $corner $group \
        $modelled_min $flat_min $modelled_max $flat_max]
    foreach {side modelled flat} [list min $modelled_min $flat_min max $modelled_max $flat_max] {
        set gap [expr {abs($modelled - $flat)}]
        set largest_gap [expr {max($largest_gap, $gap)}]
        if {$gap > $model_limit} {
            fail [format "%s: modelled %s latency %.1f ps is %.1f ps off its flat %.1f ps" $group $side $modelled \
                $gap $flat]
        }
    }
}

# Report
# One table of each kind, in ps. The first line names the generator and what it read.
proc verdict {value limit} {
    expr {$value <= $limit ? "pass" : "FAIL"}
}

if {[catch {exec git rev-parse --short HEAD} commit]} {
    set commit unknown
} elseif {![catch {exec git status --porcelain --untracked-files=no} changes] && $changes ne ""} {
    append commit ", with local changes"
}
set inputs [concat [list $slice_dir] [expr {$level eq "kvg_top" ? [list $top_dir] : {}}] [list [file dirname $view]]]
set report [open $out/clock_report.txt w]
if {$level eq "kvg_top"} {
    set scope "flat across both levels"
    set pin_text "are those of the top timed on the slice's views"
} else {
    set scope "the slice alone"
    set pin_text "are those of the ideal clock at the slice's port, as the views are written"
}
puts $report "Generated by checks/clock_report.tcl at commit $commit, [env_or CHECK_RUN "$level $corner $mode"],\
    from [join $inputs {, }]"
puts $report ""
puts $report "Clock clk of $level at $corner in mode $mode, $scope, derates included"
puts $report ""
puts $report "Insertion and skew by group. Every register and SRAM clock pin is a sink. early_min is the earliest"
puts $report "early arrival, late_min and late_max the earliest and latest late arrival, and skew their difference."
puts $report "The group top holds the top's own registers, and the row all every sink of the domain."
puts $report ""
puts $report [format "%-12s %7s %10s %10s %10s %8s" group sinks early_min late_min late_max skew]
foreach row $group_rows {
    lassign $row group count early_min late_min late_max
    puts $report [format "%-12s %7d %10.1f %10.1f %10.1f %8.1f" $group $count $early_min $late_min $late_max \
        [expr {$late_max - $late_min}]]
}
puts $report ""
puts $report "Insertion at each SRAM clock pin"
puts $report ""
puts $report [format "%-52s %-20s %8s %8s" pin macro early late]
foreach entry [lsort -index 0 $macros] {
    lassign $entry name late early master
    puts $report [format "%-52s %-20s %8.1f %8.1f" $name $master $early $late]
}
puts $report ""
puts $report "Slice latency, modelled against flat. The slew and the early and late arrival at the slice's clock pin"
puts $report "$pin_text."
puts $report "The model is the view's min and max clock tree path at that slew, and flat is the earliest early and"
puts $report "latest late sink arrival less the arrival at the pin."
puts $report ""
puts $report [format "%-12s %6s %8s %8s %9s %8s %6s %9s %8s %6s" placement slew pin_early pin_late model_min \
    flat_min gap model_max flat_max gap]
foreach row $model_rows {
    lassign $row group slew pin_early pin_late modelled_min flat_min modelled_max flat_max
    puts $report [format "%-12s %6.1f %8.1f %8.1f %9.1f %8.1f %6.1f %9.1f %8.1f %6.1f" $group $slew $pin_early \
        $pin_late $modelled_min $flat_min [expr {$modelled_min - $flat_min}] $modelled_max $flat_max \
        [expr {$modelled_max - $flat_max}]]
}
puts $report ""
puts $report "Limits of the specification"
puts $report ""
puts $report [format "%-46s %9s %9s %7s" item measured limit result]
puts $report [format "%-46s %9.1f %9.1f %7s" "insertion at the latest sink, late" $late_max $insertion_limit \
    [verdict $late_max $insertion_limit]]
puts $report [format "%-46s %9.1f %9.1f %7s" "skew over the core domain" $skew $skew_limit [verdict $skew $skew_limit]]
puts $report [format "%-46s %9.1f %9.1f %7s" "modelled slice latency, largest gap to flat" $largest_gap $model_limit \
    [verdict $largest_gap $model_limit]]
puts $report ""
puts $report "Verdict: [expr {[llength $::failures] ? "FAIL ([llength $::failures] misses)" : "PASS"}]"
foreach failure $::failures {
    puts $report "  $failure"
}
close $report
puts "$level $corner report: $out/clock_report.txt"
finish
