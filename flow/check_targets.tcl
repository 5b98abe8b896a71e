# Holds the placed slice to its floorplan and scan targets; exits 1 on the first list of misses

source flow/lib.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set misses {}
proc miss {text} {
    lappend ::misses $text
}
proc um {dbu} {
    ord::dbu_to_microns $dbu
}

set die [$block getDieArea]
set core [$block getCoreArea]
set row_height 0.27

# Utilization: logic cells over core less macros, 52% at the floorplan, at most 58% once placement has
# added port, fan-out and timing buffers, which leaves room for the clock tree and hold repair. Spare cells
# count apart and not in the utilization, since synthesis, which sizes the core, has none.
set macros {}
set cells {}
set spare_flops {}
foreach inst [$block getInsts] {
    set class [cell_class $inst]
    if {$class eq "macro"} {
        lappend macros $inst
    } elseif {$class ne "physical"} {
        lappend cells $inst
    }
    if {$class eq "spare" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend spare_flops $inst
    }
}
set classes [cell_classes]
set cell_area [lindex [dict get $classes logic] 1]
set macro_area [lindex [dict get $classes macro] 1]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.1f%% (%.0f um2 of logic cells, %.0f um2 of macros, core %.2f x %.2f um)" \
    $utilization $cell_area $macro_area [um [$core dx]] [um [$core dy]]]
puts "utilization: [cell_count_line]"
if {$utilization < 51.0 || $utilization > 58.0} {
    miss [format "utilization %.1f%% lies outside 51 to 58%%" $utilization]
}
set rows [expr {round([um [$core dy]] / $row_height)}]
if {$rows % 2} {
    miss "the core has an odd number of rows ($rows)"
}

# Macros: every one placed and fixed against the north edge of the core. The 256x128 SRAMs stand in facing
# pairs, a mirrored one (pins east) and an upright one (pins west) across one channel. Table SRAM and register
# file are mirrored, with their pins to the east.
set srams {}
foreach inst $macros {
    set name [[$inst getMaster] getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "macro [$inst getName] is not fixed"
    }
    if {$name eq "fakeram_256x128"} {
        lappend srams [list [$box xMin] $orient $inst]
        # Within one M4 track pitch (0.048 um), to which the floorplan snaps each macro
        if {[$core yMax] - [$box yMax] < 0 || [um [expr {[$core yMax] - [$box yMax]}]] >= 0.048} {
            miss "SRAM [$inst getName] does not stand against the north edge"
        }
    } elseif {$orient ne "MY"} {
        miss "macro [$inst getName] is $orient, not MY with its pins to the east"
    }
}
set srams [lsort -integer -index 0 $srams]
if {[llength $srams] != 4} {
    miss "[llength $srams] prefetch SRAMs, not 4"
} else {
    foreach {west east} $srams {
        lassign $west west_x west_orient west_inst
        lassign $east east_x east_orient east_inst
        if {$west_orient ne "MY" || $east_orient ne "R0"} {
            miss "SRAMs [$west_inst getName] ($west_orient) and [$east_inst getName] ($east_orient) do not face each other"
        }
    }
}

# Keep-outs: no standard cell within 1.08 um beside or 0.54 um below a macro
set halo_x [ord::microns_to_dbu 1.08]
set halo_y [ord::microns_to_dbu 0.54]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set y1 [$box yMax]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
            incr intruders
            if {$intruders <= 5} {
                puts "keep-out: [$cell getName] beside [$inst getName]"
            }
        }
    }
}
if {$intruders} {
    miss "$intruders cells inside the macros' keep-outs"
}

# Pins: signals on the south edge on M3 or M5, supplies on M6
set signal_pins 0
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne "M6"} {
                    miss "supply pin [$bterm getName] on $layer"
                }
            } elseif {[$box yMin] != [$die yMin]} {
                miss "pin [$bterm getName] is not on the south edge"
            } elseif {$layer ni {M3 M5}} {
                miss "pin [$bterm getName] on $layer"
            }
        }
    }
    if {!$supply} {
        incr signal_pins
        if {![llength [$bterm getBPins]]} {
            miss "pin [$bterm getName] is not placed"
        }
    }
}
puts "pins: $signal_pins signal pins checked"

# Routing layers M2 to M6
set lowest [[[ord::get_db_tech] findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
puts "routing layers: $lowest to $highest"
if {$lowest ne "M2" || $highest ne "M6"} {
    miss "routing layers are $lowest to $highest, not M2 to M6"
}

# Scan: four chains from scan_in[k] to scan_out[k] through every scan flop but the spares once, of near equal length, none
# ending on a synchronizer's first stage (kvg_sync's meta register), and scan_en reaching every SE pin through
# buffers alone. Repair may have put buffers or inverter pairs into any of these nets.
proc next_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}
proc buffer_tree {net} {
    set nets [list $net]
    set leaves {}
    foreach iterm [next_loads $net] {
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lassign [buffer_tree [$out getNet]] more_nets more_leaves
                    lappend nets {*}$more_nets
                    lappend leaves {*}$more_leaves
                }
            }
        } else {
            lappend leaves $iterm
        }
    }
    list $nets $leaves
}
proc through_buffers {net} {
    lindex [buffer_tree $net] 1
}
proc reaches_port {net name} {
    foreach tree_net [lindex [buffer_tree $net] 0] {
        foreach bterm [$tree_net getBTerms] {
            if {[$bterm getName] eq $name} {
                return 1
            }
        }
    }
    return 0
}

set scan_flops {}
foreach cell $cells {
    if {[string match SDFH* [[$cell getMaster] getName]] && $cell ni $spare_flops} {
        dict set scan_flops [$cell getName] 0
    }
}
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {1} {
        set si {}
        foreach iterm [through_buffers $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend si $iterm
            }
        }
        if {[llength $si] == 0} break
        if {[llength $si] > 1} {
            miss "chain $chain forks at net [$net getName]"
            break
        }
        set flop [[lindex $si 0] getInst]
        if {[dict get $scan_flops [$flop getName]]} {
            miss "chain $chain passes [$flop getName] twice"
            break
        }
        dict set scan_flops [$flop getName] 1
        incr length
        set last [$flop getName]
        foreach out [$flop getITerms] {
            if {[[$out getMTerm] getName] eq "QN"} {
                set net [$out getNet]
            }
        }
    }
    set ends [reaches_port $net "scan_out\[$chain\]"]
    if {!$ends} {
        miss "chain $chain does not end on scan_out\[$chain\]"
    }
    if {[string match *.meta* $last]} {
        miss "chain $chain ends on the synchronizer stage $last"
    }
    puts "scan: chain $chain has $length flops and ends at $last"
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
puts "scan: [llength $spare_flops] spare flops left off the chains"
if {$unchained} {
    miss "$unchained scan flops are on no chain"
}
if {[llength $lengths] == 4 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 + [tcl::mathfunc::max {*}$lengths] / 100} {
    miss "chain lengths $lengths differ by more than 1%"
}
set plain 0
foreach cell $cells {
    if {[string match DFF* [[$cell getMaster] getName]]} {
        incr plain
    }
}
if {$plain} {
    miss "$plain flops have no scan twin"
}
set enables 0
foreach iterm [through_buffers [[$block findBTerm scan_en] getNet]] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
        incr enables
    }
}
set scan_en_loads [llength [next_loads [[$block findBTerm scan_en] getNet]]]
puts "scan: scan_en reaches $enables SE pins, $scan_en_loads loads on the port's net"
if {$enables < [dict size $scan_flops]} {
    miss "scan_en reaches $enables SE pins of [dict size $scan_flops] scan flops"
}
if {$scan_en_loads > 24} {
    miss "scan_en drives $scan_en_loads loads from its port, without a buffer tree"
}

if {[llength $misses]} {
    foreach text $misses {
        puts "MISS $text"
    }
    puts "targets: [llength $misses] missed"
    exit 1
}
puts "targets: all met"
