# Spare groups and revision cells of one level's routed layout

source checks/common.tcl
source flow/spares.tcl
set level [env_or CHECK_LEVEL kvg_slice]
set check_name "check-spares of $level"
set tie_fanout_limit 24

# Spares that a metal fix used at this level (CHECK_SPARES_USED_kvg_top, for one), from its change list: these
# are listed and leave their group short, and the reach of the remaining full groups is only reported. On the
# base every spare must be unused.
set used_spares [env_or CHECK_SPARES_USED_$level ""]
set used_found {}

# Layout
set def [read_level_layout $level]
set block [ord::get_db_block]

# Input pins and ports on a net
proc loads_of {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set loads [$net getBTerms]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Groups as planned
# The plan is made again on this layout from its rows, taps and macros, as the floorplan made it.
set plan [spare_plan $level]
if {![llength $plan]} {
    fail "no spare group planned on $def"
    finish
}
set height [[[ord::get_db] findMaster [lindex $spare_rows 0 0 1]] getHeight]
set centers {}
set full 0
set planned_names {}
foreach group $plan {
    lassign $group row column left bottom orients
    set misses [llength $::failures]
    set whole 1
    set y $bottom
    set boxes {}
    foreach cells $spare_rows orient $orients {
        set x $left
        foreach cell $cells {
            lassign $cell kind master tie
            set name [spare_name $row $column $kind]
            lappend planned_names $name
            set width [[[ord::get_db] findMaster $master] getWidth]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                fail "$name is missing"
            } elseif {[[$inst getMaster] getName] ne $master} {
                fail "$name is a [[$inst getMaster] getName], not a $master"
            } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                fail "$name is [$inst getPlacementStatus], not fixed"
            } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
                fail "$name stands at [$inst getLocation] [$inst getOrient], not at $x $y $orient"
            } elseif {$name in $used_spares} {
                lappend used_found $name
                set whole 0
            } else {
                lappend boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
                set ties [spare_name $row $column $tie]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    set net [$iterm getNet]
                    if {[$mterm getIoType] eq "INPUT"} {
                        set driver ""
                        if {$net ne "NULL"} {
                            foreach other [$net getITerms] {
                                if {[$other isOutputSignal]} {
                                    set driver [[$other getInst] getName]
                                }
                            }
                        }
                        if {$driver ne $ties} {
                            fail "$name/[$mterm getName] is not tied by $ties"
                        }
                    } elseif {$tie eq ""} {
                        foreach load [loads_of $net] {
                            if {[catch {$load getInst} load_inst]
                                    || ![string match "[spare_name $row $column {}]*" [$load_inst getName]]} {
                                fail "tie $name drives a pin outside its group"
                            }
                        }
                        if {[llength [loads_of $net]] > $tie_fanout_limit} {
                            fail "tie $name drives [llength [loads_of $net]] inputs, over $tie_fanout_limit"
                        }
                    } elseif {[llength [loads_of $net]]} {
                        fail "$name/[$mterm getName] drives [llength [loads_of $net]] loads"
                    }
                }
            }
            set x [expr {$x + $width}]
        }
        set y [expr {$y + $height}]
    }
    if {[llength $::failures] == $misses && $whole} {
        incr full
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
        lappend centers [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
}

# Cells named as spares outside the plan
set spares 0
set logic 0
set registers {}
foreach inst [$block getInsts] {
    set class [cell_class $inst]
    if {$class eq "spare"} {
        incr spares
        if {[lsearch -exact $planned_names [$inst getName]] < 0} {
            fail "[$inst getName] belongs to no planned group"
        }
    } elseif {$class eq "logic"} {
        incr logic
        if {[regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
            lappend registers $inst
        }
    }
}

# Distance of every register to the nearest full group
set reach [ord::microns_to_dbu $spare_reach]
set worst 0
set worst_name ""
set beyond 0
foreach inst $registers {
    lassign [inst_center $inst] x y
    set nearest 1e18
    foreach center $centers {
        set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_name [$inst getName]
    }
    if {$nearest > $reach} {
        incr beyond
    }
}
if {![llength $registers]} {
    fail "no register in $def"
}
foreach name $used_spares {
    if {$name ni $used_found} {
        fail "$name, named as used, is no planned spare of $level"
    }
}
if {[llength $used_found]} {
    puts "$level spares used by the fix: [join [lsort $used_found] {, }]"
}
if {$beyond && ![llength $used_found]} {
    fail [format "%d registers lie over %.0f um from a full spare group, the worst %.1f um (%s)" $beyond \
        $spare_reach [ord::dbu_to_microns $worst] $worst_name]
}
puts [format "%s spares: %d of %d groups full, %d spare cells, %.2f%% of %d logic cells; worst of %d registers %.1f um from a group (limit %.0f um), %s" \
    $level $full [llength $plan] $spares [expr {100.0 * $spares / max(1, $logic)}] $logic [llength $registers] \
    [ord::dbu_to_microns $worst] $spare_reach $worst_name]

# Revision cells of the engine: a tie-high and tie-low pair a bit, side by side and fixed, the bit's loads on
# the cell of the RTL's value and nothing on the other
if {$level eq "kvg_top"} {
    # A metal fix names its patched copy of the register file, whose revision the layout must now draw.
    set register_file [env_or CHECK_SPARES_RTL rtl/reg_file.sv]
    set value [rtl_revision $register_file]
    set read 0
    for {set bit 0} {$bit < 8} {incr bit} {
        set high [$block findInst revision_hi_$bit]
        set low [$block findInst revision_lo_$bit]
        if {$high eq "NULL" || $low eq "NULL"} {
            fail "revision bit $bit has no pair of tie cells"
            continue
        }
        if {![string match TIEHI* [[$high getMaster] getName]] || ![string match TIELO* [[$low getMaster] getName]]} {
            fail "revision bit $bit is drawn with [[$high getMaster] getName] and [[$low getMaster] getName]"
        }
        foreach inst [list $high $low] {
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                fail "[$inst getName] is not fixed"
            }
        }
        set high_box [$high getBBox]
        set low_box [$low getBBox]
        if {[$high_box yMin] != [$low_box yMin]
                || ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
            fail "revision bit $bit: its two cells do not stand side by side"
        }
        set high_loads [llength [loads_of [[iterm_of $high H] getNet]]]
        set low_loads [llength [loads_of [[iterm_of $low L] getNet]]]
        set expected [expr {($value >> $bit) & 1}]
        if {$high_loads && !$low_loads} {
            set read [expr {$read | (1 << $bit)}]
        } elseif {!($low_loads && !$high_loads)} {
            fail "revision bit $bit: $high_loads loads on the tie-high and $low_loads on the tie-low cell"
            continue
        }
        if {(($read >> $bit) & 1) != $expected} {
            fail "revision bit $bit is drawn [expr {($read >> $bit) & 1}], the RTL gives $expected"
        }
    }
    puts [format "kvg_top revision: 0x%02x drawn in eight pairs, 0x%02x in %s" $read $value $register_file]
}
finish
