# Procedures shared by the layout flows of both levels

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Views
proc read_layout_views {} {
    read_lef $::env(KIT_TECH_LEF)
    foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
        read_lef $lef
    }
}

proc read_timing_views {corner} {
    foreach lib [concat $::env(KIT_LIBS_$corner) $::env(KIT_MACRO_LIBS)] {
        read_liberty $lib
    }
}

# Reads an SDC without its set_driving_cell lines, for the views of a hardened block. The timing model would
# otherwise count the driver of the clock port into every arc.
proc read_sdc_without_drivers {sdc work_dir} {
    set source [open $sdc]
    set kept [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell\s}]
    close $source
    set copy [file join $work_dir [file rootname [file tail $sdc]]_no_drivers.sdc]
    set target [open $copy w]
    puts $target [join $kept "\n"]
    close $target
    read_sdc $copy
}

# Reads an SDC whose minimum port delays of 0 become -margin ps, so that hold repair leaves that much hold at
# every port: inputs then may change margin earlier, and outputs must hold margin longer.
proc read_sdc_with_port_hold_margin {sdc work_dir margin} {
    set source [open $sdc]
    set lines [split [read $source] "\n"]
    close $source
    set moved 0
    set kept {}
    foreach line $lines {
        if {[regexp {^(\s*set_input_delay\s.*-min\s+)0(\s.*)$} $line -> head tail]} {
            set line "$head-$margin$tail"
            incr moved
        } elseif {[regexp {^(\s*set_output_delay\s.*-min\s+)0(\s.*)$} $line -> head tail]} {
            set line "$head-$margin$tail"
            incr moved
        }
        lappend kept $line
    }
    if {!$moved} {
        error "no minimum port delay of 0 in $sdc"
    }
    set copy [file join $work_dir [file rootname [file tail $sdc]]_hold_margin.sdc]
    set target [open $copy w]
    puts $target [join $kept "\n"]
    close $target
    read_sdc $copy
    puts "constraints: $moved minimum port delays moved by $margin ps for hold repair"
}

# Cell classes: the spare groups, the revision cells and decaps count apart from the logic, and fill, tap and
# macros in none of them.
proc cell_class {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match DECAP* $name]} {
        return decap
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [string match FILLER* $name] || [string match TAPCELL* $name]} {
        return physical
    }
    if {[string match spare_* [$inst getName]]} {
        return spare
    }
    if {[string match revision_* [$inst getName]]} {
        return revision
    }
    return logic
}

# {class {count area}} of every class
proc cell_classes {} {
    set classes [dict create]
    foreach class {logic spare revision decap physical macro} {
        dict set classes $class {0 0.0}
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        lassign [dict get $classes [cell_class $inst]] count total
        dict set classes [cell_class $inst] [list [incr count] [expr {$total + $area}]]
    }
    return $classes
}

proc cell_count_line {} {
    set classes [cell_classes]
    set parts {}
    foreach {class label} {logic "logic cells" spare spares revision "revision cells" decap decaps} {
        lassign [dict get $classes $class] count area
        lappend parts [format "%s %d (%.1f um2)" $label $count $area]
    }
    return "cells: [join $parts {, }]"
}

# Pictures have no selection outside the GUI, so each spare group is marked by an M7 obstruction around it,
# made in the picture's session only.
proc mark_spare_groups {} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_r\d+c\d+)_} [$inst getName] -> group]} continue
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $groups $group]} {
            lassign [dict get $groups $group] x0 y0 x1 y1
            set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set groups $group $edges
    }
    set layer [[ord::get_db_tech] findLayer M7]
    set margin [ord::microns_to_dbu 0.4]
    dict for {group edges} $groups {
        lassign $edges x0 y0 x1 y1
        odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
            [expr {$x1 + $margin}] [expr {$y1 + $margin}]
    }
    puts "picture: [dict size $groups] spare groups marked"
}

proc save_stage {dir name} {
    write_db $dir/$name.odb
    write_def $dir/$name.def
    write_verilog $dir/$name.v
}

# Setup and hold paths, the summary with the worst slack of each of slack_delays, and the electrical
# violators of a stage, in files that begin with prefix
proc report_stage {prefix hold_paths slack_delays} {
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.txt
    report_checks -path_delay min -group_path_count $hold_paths -digits 1 > ${prefix}_hold.txt
    report_worst_slack -[lindex $slack_delays 0] -digits 1 > ${prefix}_summary.txt
    foreach delay [lrange $slack_delays 1 end] {
        report_worst_slack -$delay -digits 1 >> ${prefix}_summary.txt
    }
    report_tns -digits 1 >> ${prefix}_summary.txt
    report_design_area >> ${prefix}_summary.txt
    set summary [open ${prefix}_summary.txt a]
    puts $summary [cell_count_line]
    close $summary
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
}

# Row fill with decaps
# The clock gates are RVT cells and some logic SLVT, and a gap beside one takes fill of its threshold. The placer
# fills each gap from the widest master down whatever the order given, so every gap of four sites or more gets
# a decap. DECAPx2 is left out because it is as wide as DECAPx2b, which holds more charge, and the placer's
# choice between masters of one width is not defined.
proc fill_rows {} {
    set masters {}
    foreach vt {L R SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2b DECAPx1 FILLER FILLERxp5} {
            lappend masters ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $masters
    global_connect
}

# Macros
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The kit's macros have their M4 pins 0.060 um plus whole 0.048 um pitches above their lower edge, and the M4
# tracks lie at 0.012 um plus whole pitches, so a macro stands on a multiple of 0.048 um or its pins miss
# the tracks and the router finds no access to them.
proc place_macro_fixed {inst x y orient} {
    set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Output ports that a macro's read data reach within a few stages of logic and registers. The floorplan sorts
# the SRAMs into the bit lanes of the data path by it.
proc ports_reached_from {inst mterm_pattern depth} {
    set frontier {}
    foreach iterm [$inst getITerms] {
        if {[string match $mterm_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    set seen [dict create]
    set ports {}
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend ports [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[[$load getMaster] isBlock]} continue
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    lsort -unique $ports
}

# Scan insertion
proc iterm_of {inst name} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $name} {
            return $iterm
        }
    }
    return "NULL"
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Replaces each plain flop by its scan twin (a dict of masters), keeping name, place and nets. SE goes to the
# scan enable and SI to the flop's own output until the chains are stitched. swapMaster refuses masters with
# other pins, so the instance is made anew.
proc swap_scan_flops {twins enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $enable_port]
    set count 0
    foreach inst [$block getInsts] {
        set old_master [[$inst getMaster] getName]
        if {![dict exists $twins $old_master]} continue
        set master [$db findMaster [dict get $twins $old_master]]
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            [iterm_of $scan $pin] connect $net
        }
        [iterm_of $scan SE] connect $enable
        [iterm_of $scan SI] connect [dict get $nets QN]
        incr count
    }
    return $count
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Moves the last flop of a chain that does not match no_end_pattern to its end
proc chain_end_off {walk no_end_pattern} {
    for {set last [expr {[llength $walk] - 1}]} {$last > 0} {incr last -1} {
        if {![string match $no_end_pattern [[lindex $walk $last] getName]]} break
    }
    concat [lreplace $walk $last $last] [list [lindex $walk $last]]
}

# Orders the scan flops into chains by place: the flops are cut into as many vertical strips as chains, of equal
# counts, and each strip into columns that the chain walks up and down, so that it starts and ends at the
# south edge, where the scan ports are. Spare flops stay off the chains. A flop that matches no_end_pattern (a synchronizer's first stage) never
# ends a chain. Each chain is one clock domain, since a level has one scan clock.
proc scan_chain_order {masters chains column_width no_end_pattern} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters && ![string match spare_* [$inst getName]]} {
            lassign [inst_center $inst] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set width [ord::microns_to_dbu $column_width]
    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
        set left [lindex $strip 0 1]
        set columns [dict create]
        foreach flop $strip {
            dict lappend columns [expr {([lindex $flop 1] - $left) / $width}] $flop
        }
        set walk {}
        set up 1
        foreach column [lsort -integer [dict keys $columns]] {
            set sorted [lsort -integer -index 2 [dict get $columns $column]]
            if {!$up} {
                set sorted [lreverse $sorted]
            }
            lappend walk {*}[lmap flop $sorted {lindex $flop 0}]
            set up [expr {!$up}]
        }
        if {$up} {
            set walk [lreverse $walk]
        }
        lappend order [chain_end_off $walk $no_end_pattern]
    }
    return $order
}

# Wires each chain from in_port[bit] through SI and QN to out_port[bit], the bits counting from 0 unless given.
# The RTL ties the scan outputs low, so the tie is taken off the port first. The kit's scan flops have QN
# alone, so every stage inverts the shifted bit.
proc stitch_scan_chains {order in_port out_port {bits {}}} {
    set block [ord::get_db_block]
    if {![llength $bits]} {
        set bits [lsearch -all $order *]
    }
    foreach walk $order chain $bits {
        set previous [port_net "$in_port\[$chain\]"]
        foreach inst $walk {
            set si [iterm_of $inst SI]
            $si disconnect
            $si connect $previous
            set previous [[iterm_of $inst QN] getNet]
        }
        set out [$block findBTerm "$out_port\[$chain\]"]
        set tied [$out getNet]
        if {$tied ne "NULL"} {
            $out disconnect
            if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] == 1} {
                foreach iterm [$tied getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tied
            }
        }
        $out connect $previous
    }
}

# Checks that stop the flow
# The spare flops and clock gates have their clock pins tied, so the report lists them as unclocked. A pin
# passes only while it hangs on its group's tie net, so a used spare whose clock was left off still fails:
# every other line but the headings is a gap.
proc on_spare_tie {pin_name} {
    if {![regexp {^(spare_r\d+c\d+_\w+)/(\w+)$} $pin_name -> inst_name pin]} {
        return 0
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        return 0
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    regexp {^spare_r\d+c\d+_tie\d+_net$} [[$iterm getNet] getName]
}

proc unconstrained_gaps {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
    set gaps {}
    set spares 0
    foreach line [split [exec cat $report] "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning: There*" $name]} continue
        if {[on_spare_tie $name]} {
            incr spares
            continue
        }
        lappend gaps $name
    }
    puts "constraints: $spares spare pins without clock or constraint passed"
    return $gaps
}

proc fail_on_unconstrained {report} {
    set gaps [unconstrained_gaps $report]
    if {[llength $gaps]} {
        puts [join $gaps "\n"]
        error "timing constraints have gaps at [llength $gaps] places, see $report"
    }
}

# The kit's technology LEF has no antenna rules and the library no diode, so the count is only checked.
proc fail_on_antennas {report} {
    set antennas [check_antennas -report_file $report]
    if {$antennas > 0} {
        error "$antennas nets break antenna rules, see $report"
    }
}

proc fail_on_illegal_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            error "macro [$inst getName] is not placed and fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro [$inst getName] lies outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macros [$inst getName] and $other overlap"
            }
        }
        lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc fail_on_open_supplies {nets} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
    foreach net $nets {
        check_power_grid -net $net
    }
}
