# Flat setup and hold of one corner and mode from the routed netlists and extracted parasitics of both levels

set check_name flat_timing

source checks/design.tcl

# Port reference
# The port budgets count from the mean clock arrival at the level's own registers, the set that the level's
# sign-off averages with each slice timed by its view: every rising-edge register outside the slices, with
# macros and clock gates left out. The sign-off's helper would average the slice flops in as well in a flat
# session, so the constraints are read from a copy that does not source it, and at_mean_arrival below takes
# its place.
proc drives_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

proc own_register_arrivals {clock} {
    set top [sta::top_instance]
    set arrivals [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[$cell parent] ne $top || [get_property $cell is_macro] || [drives_clock $cell]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        dict set arrivals $pin [expr {($early + [get_property $pin arrival_max_rise]) / 2}]
    }
    return $arrivals
}

# In shift mode the clock gates pass no edge until scan_en is moved onto the flops, and the reference would
# then leave out every gated register.
set references [dict create]
proc at_mean_arrival {clock} {
    if {$::mode eq "shift"} {
        hold_shift_at_flops
    }
    # The sign-off's helper propagates the clocks once the tree is built, and the constraints rely on it.
    set_propagated_clock [all_clocks]
    set name [get_name [lindex [get_clocks $clock] 0]]
    set arrivals [own_register_arrivals $name]
    if {![dict size $arrivals]} {
        fail "no register of $::level on $name for the port reference"
        finish
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set nearest ""
    dict for {pin time} $arrivals {
        if {$nearest eq "" || abs($time - $mean) < $offset} {
            set nearest $pin
            set offset [expr {abs($time - $mean)}]
        }
    }
    dict set ::references $name [list $mean [dict size $arrivals] $nearest [dict get $arrivals $nearest]]
    return [list -clock $name -reference_pin $nearest]
}

# Constraints
# The SRAM and register-file views are typical only. The slice's own constraints derate their arcs by 10%,
# and the engine's do not name them, so the flat run adds the same derate to time them as the slice does.
read_sdc_without_port_reference $sdc $out
if {![dict size $references]} {
    fail "the constraints set no port reference"
    finish
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
if {$mode eq "shift"} {
    hold_shift_at_flops
}

# Constraint gaps
# An input port that drives nothing is listed as an unconstrained endpoint, and is no gap. Nor is the clock pin
# of a spare flop or clock gate while it hangs on its group's tie net; a used spare's clock is judged as any.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $out/check_setup.txt
set gaps {}
set unloaded {}
set spare_clocks 0
foreach line [split [read_file $out/check_setup.txt] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There are \d+ (unconstrained endpoints|unclocked register/latch pins)\.$} $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [regexp {(^|/)spare_r\d+c\d+_[a-z0-9]+/[A-Z]+$} $name]
            && [regexp {(^|/)spare_r\d+c\d+_tie\d+_net$} [get_full_name [get_nets -of_objects $pin]]]} {
        incr spare_clocks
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
puts "$level $corner_mode: $spare_clocks clock pins of unused spares on their tie nets"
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

set summary [open $out/summary.txt w]
proc report_line {line} {
    puts $line
    puts $::summary $line
}

# Reference against the port registers
# A port register is one that a data input reaches, or that drives an output, with no register between.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_sources} {
        lappend data_inputs $port
    }
}
set port_cells [dict create]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    if {![get_property $pin is_port]} {
        dict set port_cells [$pin instance] 1
    }
}
dict for {clock reference} $references {
    lassign $reference mean count pin arrival
    set port_arrivals {}
    dict for {register time} [own_register_arrivals $clock] {
        if {[dict exists $port_cells [$register instance]]} {
            lappend port_arrivals $time
        }
    }
    if {![llength $port_arrivals]} {
        fail "no port register on $clock"
        continue
    }
    report_line [format "%s %s reference %s: %.1f ps, mean of %d registers, at %s (%.1f ps); %d port registers\
        from %.1f to %.1f ps, mean %.1f ps" $level $corner_mode $clock $mean $count [get_full_name $pin] $arrival \
        [llength $port_arrivals] [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] \
        [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]]
}

# Worst and total slack
foreach {check delay} {setup max hold min} {
    set path [worst_path -path_delay $delay]
    if {$path eq ""} {
        fail "no $check path found"
        continue
    }
    set worst [get_property $path slack]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    report_line [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, at %s" $level $corner_mode $check $worst $total \
        [get_full_name [get_property $path endpoint]]]
    if {$worst < 0} {
        fail "$check misses by [format %.1f [expr {-$worst}]] ps"
    }
    report_checks -path_delay $delay -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/$check.txt
}

# Port groups
# Ports are grouped by the prefix of their name, the two resets apart. Each group gives its worst setup and hold
# slack from its inputs and to its outputs.
proc slack_at {path} {
    if {$path eq ""} {
        return none
    }
    format "%.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

set groups [dict create]
foreach port [concat $data_inputs [all_outputs]] {
    set name [get_full_name $port]
    if {[string match *rst_n $name]} {
        set group resets
    } elseif {![regexp {^([a-z]+_)} $name -> group]} {
        set group $name
    }
    dict lappend groups [list $group [get_property $port direction]] $port
}
set table [open $out/ports.txt w]
foreach key [lsort [dict keys $groups]] {
    lassign $key group direction
    set ports [dict get $groups $key]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set setup [worst_path $side $ports -path_delay max]
    set hold [worst_path $side $ports -path_delay min]
    if {$setup eq ""} {
        fail "$direction ports $group have no timed path"
    }
    set line [format "%s %s ports %s %ss (%d): setup %s, hold %s" $level $corner_mode $group $direction \
        [llength $ports] [slack_at $setup] [slack_at $hold]]
    puts $line
    puts $table $line
}
close $table

# Paths between the levels
if {[llength $slices]} {
    set slice_pins {}
    foreach slice $slices {
        foreach pin [get_pins $slice/*] {
            if {[get_name $pin] ne "clk"} {
                lappend slice_pins $pin
            }
        }
    }
    foreach {check delay} {setup max hold min} {
        set path [worst_path -from [all_registers -clock_pins] -through $slice_pins -to [all_registers -data_pins] \
            -path_delay $delay]
        if {$path eq ""} {
            fail "no $check path between the levels"
            continue
        }
        report_line [format "%s %s between the levels %s: %.1f ps, %s to %s" $level $corner_mode $check \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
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
    report_line [format "%s %s outputs: %d ports, worst setup slack %.1f ps at %s" $level $corner_mode $count \
        $worst_slack $worst_port]
    if {$worst_slack < 0} {
        fail "output $worst_port misses by [format %.1f [expr {-$worst_slack}]] ps"
    }
}
close $summary
finish
