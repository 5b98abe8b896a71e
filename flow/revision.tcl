# Revision cells: each bit of the ID register's revision field as a tie-high and a tie-low cell side by side

# Synthesis leaves each bit as a tie cell and a buffer in u_reg_file.u_revision.g_bit[K].u_cell. Both are
# removed, and the bit's net is driven by the cell of the pair that has the synthesized tie's value, so that a
# later revision moves one connection in metal. The other cell's output stays open.
source flow/spares.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set bits [dict create]
foreach inst [$block getInsts] {
    if {[regexp {u_revision\.g_bit\\?\[(\d+)\\?\]\.u_cell/} [$inst getName] -> bit]} {
        dict lappend bits $bit $inst
    }
}
if {[dict size $bits] != 8} {
    error "revision: [dict size $bits] revision bits in the netlist, not 8"
}

# Places taken by the fixed cells so far, the spare groups among them
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set spans [row_spans $fixed_boxes]

set revision_cells {}
set revision_nets {}
set value 0
foreach bit [lsort -integer [dict keys $bits]] {
    set insts [dict get $bits $bit]
    set level ""
    set bit_net ""
    set inner_nets {}
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {[string match TIEHI* $master]} {
            set level hi
        } elseif {[string match TIELO* $master]} {
            set level lo
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            set outside 0
            foreach load [$net getITerms] {
                if {[$load getInst] ni $insts} {
                    set outside 1
                }
            }
            if {$outside || [llength [$net getBTerms]]} {
                set bit_net $net
            } else {
                lappend inner_nets $net
            }
        }
    }
    if {$level eq "" || $bit_net eq ""} {
        error "revision: bit $bit has no tie cell or no net to its loads"
    }

    # Loads' centre, from global placement
    set xs {}
    set ys {}
    foreach load [$bit_net getITerms] {
        if {[$load getInst] in $insts} continue
        lassign [inst_center [$load getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    # The engine's placement holds the synthesized tie and buffer as dont_touch until here.
    foreach net [concat $inner_nets [list $bit_net]] {
        $net setDoNotTouch false
    }
    foreach inst $insts {
        $inst setDoNotTouch false
        odb::dbInst_destroy $inst
    }
    foreach net $inner_nets {
        odb::dbNet_destroy $net
    }

    set high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] revision_hi_$bit]
    set low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] revision_lo_$bit]
    if {$level eq "hi"} {
        [iterm_of $high H] connect $bit_net
        set value [expr {$value | (1 << $bit)}]
    } else {
        [iterm_of $low L] connect $bit_net
    }
    set widths [list [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]]
    set reach [ord::microns_to_dbu 60.0]
    set spot [nearest_spot $spans $widths $x $y $reach $reach]
    if {$spot eq ""} {
        error "revision: no free place for bit $bit near its loads"
    }
    place_block $spot [list [list $high $low]]
    lassign $spot left bottom
    set spans [cut_spans $spans [list $left $bottom [expr {$left + [lindex $widths 0]}] \
        [expr {$bottom + [[$high getMaster] getHeight]}]]]
    lappend revision_cells revision_hi_$bit revision_lo_$bit
    lappend revision_nets [$bit_net getName]
    puts [format "revision: bit %d %s on net %s, pair %.2f um from its loads' centre" $bit $level \
        [$bit_net getName] [ord::dbu_to_microns [lindex $spot 3]]]
}
set_dont_touch $revision_cells
set_dont_touch $revision_nets
global_connect
puts [format "revision: value 0x%02x in eight pairs" $value]
