# Flat setup and hold of one corner and mode from the routed netlists and extracted parasitics of both levels

set check_name flat_timing

source checks/design.tcl

# Constraints
# The SRAM and register-file views are typical only. The slice's own constraints derate their arcs by 10%,
# and the engine's do not name them, so the flat run adds the same derate to time them as the slice does.
read_sdc $sdc
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
if {$mode eq "shift"} {
    hold_shift_at_flops
}

# Constraint gaps
# An input port that drives nothing is listed as an unconstrained endpoint, and is no gap.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $out/check_setup.txt
set gaps {}
set unloaded {}
foreach line [split [read_file $out/check_setup.txt] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning: There are * unconstrained endpoints." $name]} {
        continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
        lappend unloaded $name
        continue
    }
    lappend gaps $line
}
if {[llength $unloaded]} {
    puts "$level $corner_mode: [llength $unloaded] input ports drive nothing: [lrange $unloaded 0 9]"
}
if {[llength $gaps]} {
    puts [join $gaps "\n"]
    fail "constraint gaps, see $out/check_setup.txt"
}

# The worst path over every path group
proc worst_path {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Worst and total slack
set summary [open $out/summary.txt w]
foreach {check delay} {setup max hold min} {
    set path [worst_path -path_delay $delay]
    if {$path eq ""} {
        fail "no $check path found"
        continue
    }
    set worst [get_property $path slack]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    set line [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, at %s" $level $corner_mode $check $worst $total \
        [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $summary $line
    if {$worst < 0} {
        fail "$check misses by [format %.1f [expr {-$worst}]] ps"
    }
    report_checks -path_delay $delay -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/$check.txt
}

# Output ports
# Every output port's worst setup path, written as a table of slack and arrival at the slow corner.
if {$corner eq "SS" && $mode eq "func"} {
    set table [open $out/outputs.txt w]
    set worst_port ""
    set count 0
    foreach object [all_outputs] {
        set port [get_full_name $object]
        set path [worst_path -to $object -path_delay max]
        if {$path eq ""} {
            fail "output $port has no timed path"
            continue
        }
        set slack [get_property $path slack]
        puts $table [format "%-20s %8.1f %8.1f" $port $slack [get_property $path arrival]]
        if {$worst_port eq "" || $slack < $worst_slack} {
            set worst_port $port
            set worst_slack $slack
        }
        incr count
    }
    close $table
    set line [format "%s %s outputs: %d ports, worst setup slack %.1f ps at %s" $level $corner_mode $count \
        $worst_slack $worst_port]
    puts $line
    puts $summary $line
    if {$worst_slack < 0} {
        fail "output $worst_port misses by [format %.1f [expr {-$worst_slack}]] ps"
    }
}
close $summary
finish
