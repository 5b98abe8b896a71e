# kvg_top scan chains: order by place along the spine

# A synchronizer's first stage (the meta register of kvg_sync) never ends a chain, whose scan output would then
# leave the engine straight from an asynchronous capture.
set no_chain_end {*.meta*}

# Orders one chain's flops as a loop that runs out along the lower half of the spine and comes back along the
# upper half, so that both ends lie at the end nearer the scan pins. Each half is walked in columns of
# column_width um, up and down in turn. direction is -1 for a chain that runs west and 1 for one that runs east.
# A flop that matches no_end_pattern (a synchronizer's first stage) never ends the chain.
proc spine_chain_order {flops direction spine_middle column_width no_end_pattern} {
    set width [ord::microns_to_dbu $column_width]
    set middle [ord::microns_to_dbu $spine_middle]
    set legs [dict create lower {} upper {}]
    foreach inst $flops {
        lassign [inst_center $inst] x y
        set leg [expr {$y < $middle ? "lower" : "upper"}]
        dict lappend legs $leg [list $inst [expr {$direction * $x}] $y]
    }
    set walk {}
    foreach leg {lower upper} {
        set columns [dict create]
        foreach flop [dict get $legs $leg] {
            dict lappend columns [expr {[lindex $flop 1] / $width}] $flop
        }
        set keys [lsort -integer [dict keys $columns]]
        if {$leg eq "upper"} {
            set keys [lreverse $keys]
        }
        set up 1
        foreach key $keys {
            set column [lsort -integer -index 2 [dict get $columns $key]]
            if {!$up} {
                set column [lreverse $column]
            }
            lappend walk {*}[lmap flop $column {lindex $flop 0}]
            set up [expr {!$up}]
        }
    }
    chain_end_off $walk $no_end_pattern
}

# The next flop of a scan chain from a net on it, past buffers and the hold cells that routing adds: a flop,
# or end at a scan output port
proc chain_successor {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return end
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set next [chain_successor [[iterm_of $inst Y] getNet]]
            if {$next ne ""} {
                return $next
            }
        }
    }
    return ""
}
