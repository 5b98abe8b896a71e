# kvg_top: use of the spine's tracks after global routing

# Lower and upper edge of the spine between the two slice rows, in database units
proc spine_span {} {
    set bottom 0
    set top [[[ord::get_db_block] getDieArea] yMax]
    foreach inst [macros_of kvg_slice] {
        set box [$inst getBBox]
        if {[$box yMin] == 0} {
            set bottom [expr {max($bottom, [$box yMax])}]
        } else {
            set top [expr {min($top, [$box yMin])}]
        }
    }
    list $bottom $top
}

# Writes the use of M4 and M6 in the spine, in windows of 7 by 7 database gcells (about 4 um, near the router's
# own gcell), and in whole cuts across the spine, with the count of gcells over capacity on the die's signal
# layers. Use counts wires and the tracks that the grid's straps take. It is given as a share of all tracks:
# the router's capacity leaves out the share held back (adjustment), which is put back here.
proc report_spine_use {file {adjustment 0.0}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    lassign [spine_span] spine_bottom spine_top
    set grid [$block getGCellGrid]
    set columns [$grid getGridX]
    set rows [$grid getGridY]
    set spine_rows {}
    for {set row 0} {$row < [llength $rows]} {incr row} {
        set y [lindex $rows $row]
        if {$y >= $spine_bottom && $y < $spine_top} {
            lappend spine_rows $row
        }
    }
    set window 7
    set report [open $file w]
    puts $report [format "spine from %.2f to %.2f um, windows of %d x %d gcells of %.2f um" \
        [ord::dbu_to_microns $spine_bottom] [ord::dbu_to_microns $spine_top] $window $window \
        [ord::dbu_to_microns [expr {[lindex $columns 1] - [lindex $columns 0]}]]]
    puts $report [format "share of all tracks, with the router's %.0f%% held back put back" [expr {100 * $adjustment}]]
    puts $report "layer  windows  mean %  max %  at x, y um  windows over 85%  worst cut %  at x um"
    set worst_of_all 0.0
    foreach name {M4 M6} {
        set layer [$tech findLayer $name]
        set windows 0
        set total 0.0
        set worst 0.0
        set worst_at {0 0}
        set over 0
        set worst_cut 0.0
        set worst_cut_x 0
        for {set column 0} {$column < [llength $columns]} {incr column $window} {
            set cut_capacity 0.0
            set cut_use 0.0
            for {set first 0} {$first < [llength $spine_rows]} {incr first $window} {
                set capacity 0.0
                set use 0.0
                foreach row [lrange $spine_rows $first [expr {$first + $window - 1}]] {
                    for {set x $column} {$x < min($column + $window, [llength $columns])} {incr x} {
                        set capacity [expr {$capacity + [$grid getCapacity $layer $x $row] / (1.0 - $adjustment)}]
                        set use [expr {$use + [$grid getUsage $layer $x $row]}]
                    }
                }
                set cut_capacity [expr {$cut_capacity + $capacity}]
                set cut_use [expr {$cut_use + $use}]
                if {$capacity == 0} continue
                set percent [expr {100.0 * $use / $capacity}]
                incr windows
                set total [expr {$total + $percent}]
                if {$percent > 85.0} {
                    incr over
                }
                if {$percent > $worst} {
                    set worst $percent
                    set worst_at [list [ord::dbu_to_microns [lindex $columns $column]] \
                        [ord::dbu_to_microns [lindex $rows [lindex $spine_rows $first]]]]
                }
            }
            if {$cut_capacity > 0 && 100.0 * $cut_use / $cut_capacity > $worst_cut} {
                set worst_cut [expr {100.0 * $cut_use / $cut_capacity}]
                set worst_cut_x [ord::dbu_to_microns [lindex $columns $column]]
            }
        }
        puts $report [format "%-5s  %7d  %6.1f  %5.1f  %5.1f, %5.1f  %16d  %11.1f  %7.1f" $name $windows \
            [expr {$total / max($windows, 1)}] $worst {*}$worst_at $over $worst_cut $worst_cut_x]
        set worst_of_all [expr {max($worst_of_all, $worst)}]
    }

    # Gcells over capacity on the signal layers of the die
    set overflow {}
    foreach name {M2 M3 M4 M5 M6 M7} {
        set layer [$tech findLayer $name]
        set count 0
        for {set x 0} {$x < [llength $columns]} {incr x} {
            for {set y 0} {$y < [llength $rows]} {incr y} {
                if {[$grid getUsage $layer $x $y] > [$grid getCapacity $layer $x $y]} {
                    incr count
                }
            }
        }
        lappend overflow "$name $count"
    }
    puts $report "gcells over the router's capacity: [join $overflow {, }]"
    close $report
    return $worst_of_all
}
