# kvg_top: spine nets whose loads lie far from their driver, and the free spare buffers nearest those loads

source flow/lib.tcl
source flow/kvg_top/spine_use.tcl
read_db $::env(LONG_NETS_DB)
set block [ord::get_db_block]
lassign [spine_span] spine_bottom spine_top
set far [ord::microns_to_dbu [env_or LONG_NETS_FAR_UM 50]]

proc place_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Free spare buffers: a BUFx4 spare whose input is still on a tie
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_*_buf4 [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend spares [list [$inst getName] {*}[$inst getLocation]]
        }
    }
}

set rows {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set driver ""
            break
        }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] < 2} continue
    lassign [place_of $driver] x0 y0
    if {$y0 < $spine_bottom || $y0 > $spine_top} continue
    set distant {}
    foreach load $loads {
        lassign [place_of $load] x y
        if {abs($x - $x0) + abs($y - $y0) > $far} {
            lappend distant [list $load $x $y]
        }
    }
    if {[llength $distant] < 2} continue
    set x_mean [expr {[tcl::mathop::+ {*}[lmap load $distant {lindex $load 1}]] / [llength $distant]}]
    set y_mean [expr {[tcl::mathop::+ {*}[lmap load $distant {lindex $load 2}]] / [llength $distant]}]
    set spare none
    set spare_distance 0
    foreach candidate $spares {
        lassign $candidate name x y
        set distance [expr {abs($x - $x_mean) + abs($y - $y_mean)}]
        if {$spare eq "none" || $distance < $spare_distance} {
            set spare $name
            set spare_distance $distance
        }
    }
    lappend rows [list [$net getName] [llength $loads] [llength $distant] \
        [ord::dbu_to_microns [expr {abs($x_mean - $x0) + abs($y_mean - $y0)}]] \
        [[$driver getInst] getName] $spare [ord::dbu_to_microns $spare_distance] \
        [lmap load $distant {pin_name [lindex $load 0]}]]
}

set report [open $::env(LONG_NETS_REPORT) w]
puts $report "net  loads  far loads  far um  driver  nearest free spare buffer  spare um  far loads"
foreach row [lsort -real -decreasing -index 3 [lsort -integer -decreasing -index 2 $rows]] {
    puts $report [format "%s  %d  %d  %.1f  %s  %s  %.1f  %s" {*}[lrange $row 0 6] [join [lindex $row 7]]]
}
close $report
puts "long_nets: [llength $rows] spine nets with two or more loads over [ord::dbu_to_microns $far] um away,\
    [llength $spares] free spare buffers"
