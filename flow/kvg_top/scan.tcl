# kvg_top scan chains: order by place along the spine and stitch onto the top's own scan ports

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
    for {set last [expr {[llength $walk] - 1}]} {$last > 0} {incr last -1} {
        if {![string match $no_end_pattern [[lindex $walk $last] getName]]} break
    }
    concat [lreplace $walk $last $last] [list [lindex $walk $last]]
}

# Wires a chain from scan_in[bit] through SI and QN to scan_out[bit]. The RTL ties the top's own scan outputs
# low, so the tie comes off the port first.
proc stitch_top_chain {walk bit} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$bit\]"]
    foreach inst $walk {
        set si [iterm_of $inst SI]
        $si disconnect
        $si connect $previous
        set previous [[iterm_of $inst QN] getNet]
    }
    set out [$block findBTerm "scan_out\[$bit\]"]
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
