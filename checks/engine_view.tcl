# The engine's Liberty view against flat timing of its ports, at one corner

set check_name engine_view
source checks/design.tcl
source checks/port_timing.tcl

# The view is written from the routed engine itself, and the slices' views below it from the routed slice, each
# on its own sign-off's extraction, so its arcs can differ from flat only by its tables' interpolation. Timed flat on the extraction that the view was written on, every data port matched within
# 3.3 ps at SS and 3.5 ps at FF (runs/012), and the slice's clock model matches within 2.6 ps. 5 ps leaves
# room for that and no more.
set tolerance 5.0

set view [need_file [env_or CHECK_TOP_VIEWS build/kvg_top/views]/kvg_top_[string tolower $corner].lib]
set view_dir [file dirname $out]/view_ports_${corner}_$mode
set view_table [need_file $view_dir/ports.txt]
set clock_table [need_file $view_dir/clocks.txt]
if {[file mtime $view_table] < [file mtime $view]} {
    fail "$view_table is older than $view"
    finish
}

# {clock {early late slew_min slew_max}} at the view's clock pins in the wrapper
set lines [split [string trim [read_file $clock_table]] "\n"]
if {[lindex $lines 0] ne "view $view"} {
    fail "$clock_table was not timed on $view"
    finish
}
set pins [dict create]
foreach line [lrange $lines 1 end] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
        fail "unreadable line in $clock_table: $line"
        finish
    }
    dict set pins [lindex $line 0] [lrange $line 1 end]
}

# Constraints, with the SRAM derate of the flat check
read_port_constraints $sdc $out
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]

# Port slacks, flat against the view
write_port_slacks $out/flat_ports.txt
set flat [read_port_slacks $out/flat_ports.txt]
set modelled [read_port_slacks $view_table]
if {[lsort [dict keys $flat]] ne [lsort [dict keys $modelled]]} {
    fail "the view's wrapper and the flat engine time other ports"
    finish
}

set summary [open $out/summary.txt w]
proc report_line {line} {
    puts $line
    puts $::summary $line
}

# Port by port
# A positive gap is a view more optimistic than the layout. A port that neither side times is listed, and one
# that only one side times fails. Hold does not apply to the asynchronous resets, and the reserved descriptor
# bits and scan_en in functional mode reach no register. The resets are timed with their clock latency
# counted (checks/port_timing.tcl) and listed apart.
set worst [dict create]
set counts [dict create]
set untimed [dict create]
set table [open $out/ports.txt w]
puts $table [format "%-20s %-6s %-5s %10s %10s %8s" port dir check view flat gap]
foreach name [lsort -dictionary [dict keys $flat]] {
    set misses {}
    foreach check {setup hold} {
        lassign [dict get $flat $name $check] direction flat_slack
        set view_slack [lindex [dict get $modelled $name $check] 1]
        if {$flat_slack eq "none" || $view_slack eq "none"} {
            puts $table [format "%-20s %-6s %-5s %10s %10s %8s" $name $direction $check $view_slack $flat_slack -]
            if {$flat_slack ne $view_slack} {
                lappend misses "$check [expr {$view_slack eq "none" ? "no arc in the view" : "no path flat"}]"
            } else {
                dict lappend untimed $check $name
            }
            continue
        }
        set gap [expr {$view_slack - $flat_slack}]
        puts $table [format "%-20s %-6s %-5s %10.2f %10.2f %8.2f" $name $direction $check $view_slack $flat_slack $gap]
        set kind [expr {[string match *rst_n $name] ? "reset" : $direction}]
        if {![dict exists $worst "$kind $check"] || abs($gap) > abs([lindex [dict get $worst "$kind $check"] 1])} {
            dict set worst "$kind $check" [list $name $gap]
        }
        dict incr counts "$kind $check"
        if {abs($gap) > $tolerance} {
            lappend misses [format "%s view %.1f flat %.1f (%+.1f)" $check $view_slack $flat_slack $gap]
        }
    }
    if {[llength $misses]} {
        fail "$name: [join $misses {, }] ps"
    }
}
close $table
foreach kind [lsort [dict keys $worst]] {
    lassign [dict get $worst $kind] name gap
    report_line [format "kvg_top %s %s: %d ports, worst gap %+.1f ps at %s" $corner $kind [dict get $counts $kind] \
        $gap $name]
}
dict for {check names} $untimed {
    report_line "kvg_top $corner no $check on either side: [llength $names] ports, [lsort -dictionary $names]"
}

# Clock tree paths
# The view gives each clock pin its earliest and latest sink arrival over the slew at the pin. Flat, they are
# the earliest early and latest late arrival at any clock pin of the clock, less the arrival at the view's pin
# in the wrapper, which is the delay of the port's driving cell. The slew is the one at the view's pin.
set liberty [read_file $view]
foreach clock {clk ring_clk} {
    if {![dict exists $pins $clock]} {
        fail "no arrival at the view's pin $clock in $clock_table"
        continue
    }
    if {![regexp "\n    pin\\(\"$clock\"\\) \\{(.*?)\n    \\}" $liberty -> group]} {
        fail "no pin $clock in $view"
        continue
    }
    lassign [dict get $pins $clock] pin_early pin_late slew_min slew_max
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    set flat_min [expr {[tcl::mathfunc::min {*}$early] - $pin_early}]
    set flat_max [expr {[tcl::mathfunc::max {*}$late] - $pin_late}]
    foreach {side type flat_value slew} [list min min_clock_tree_path $flat_min $slew_min \
            max max_clock_tree_path $flat_max $slew_max] {
        set table [liberty_table $group $type $liberty]
        if {![llength $table]} {
            fail "no $type at $clock in $view"
            continue
        }
        set modelled_value [look_up $table $slew]
        set gap [expr {$modelled_value - $flat_value}]
        report_line [format "kvg_top %s %s %s latency: view %.1f ps, flat %.1f ps, %+.1f ps apart, at %.1f ps slew" \
            $corner $clock $side $modelled_value $flat_value $gap $slew]
        if {abs($gap) > $tolerance} {
            fail [format "%s %s latency: view %.1f ps, flat %.1f ps" $clock $side $modelled_value $flat_value]
        }
    }
}
close $summary
finish
