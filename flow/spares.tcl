# Spare cell groups for metal-only changes, and the search for legal places of small fixed blocks

# Group rows, bottom first: {kind master tie}. AO22 with one of the group's inverters makes the 2-to-1 mux
# that the kit lacks, and the hold cells give a new short path its delay. Each tie drives at most 21 inputs,
# under the fan-out limit of 24 that repair works to, since the kit's Liberty gives a tie cell no capacitance
# limit.
set spare_rows {
    {{flop0 SDFHx1_ASAP7_75t_L tie0} {tie0 TIELOx1_ASAP7_75t_L {}} {flop1 SDFHx1_ASAP7_75t_L tie0}}
    {{icg ICGx1_ASAP7_75t_R tie0} {nand2 NAND2x1_ASAP7_75t_L tie0} {nand3 NAND3x1_ASAP7_75t_L tie0}
     {nor2 NOR2x1_ASAP7_75t_L tie0} {tie1 TIELOx1_ASAP7_75t_L {}} {nor3 NOR3x1_ASAP7_75t_L tie1}
     {aoi21 AOI21x1_ASAP7_75t_L tie1}}
    {{oai21 OAI21x1_ASAP7_75t_L tie1} {ao22 AO22x1_ASAP7_75t_L tie1} {xor2 XOR2x1_ASAP7_75t_L tie1}
     {inv0 INVx2_ASAP7_75t_L tie1} {inv1 INVx2_ASAP7_75t_L tie1} {buf2 BUFx2_ASAP7_75t_L tie1}
     {buf4 BUFx4_ASAP7_75t_L tie1} {hold0 HB1xp67_ASAP7_75t_L tie1} {hold1 HB1xp67_ASAP7_75t_L tie1}}
}

# Grid of each level: pitch and the phase of the points from the core's centre, in pitches. Every register
# must lie within spare_reach um of a group's centre (Manhattan).
# The slice's grid gives about 2% of its cells as spares. The engine's fits its outline (fit_spine): a column on
# the middle channel and whole pitches of at most 28 um from there to within end um of each end, and two rows
# in the spine, a quarter of its height from each edge. Phased on the middle alone, a narrower die left the
# spine's ends 25 um from the last column.
set spare_reach 30.0
set spare_grids {
    kvg_slice {pitch {16.0 16.0} phase {0.5 0.5}}
    kvg_top {pitch {28.0 28.62} phase {0.0 0.5} fit_spine {end 4.0}}
}

# Grid pitches {x y} in dbu of a level on the current layout
proc spare_grid_steps {design} {
    global spare_grids
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    lassign [dict get $spare_grids $design pitch] pitch_x pitch_y
    set step_x [ord::microns_to_dbu $pitch_x]
    set step_y [ord::microns_to_dbu $pitch_y]
    if {[dict exists $spare_grids $design fit_spine]} {
        set end [ord::microns_to_dbu [dict get $spare_grids $design fit_spine end]]
        set half [expr {[$core dx] / 2 - $end}]
        set step_x [expr {int($half / ceil(double($half) / $step_x))}]
        # The spine from the slices themselves: read from a DEF, the core is the rows' extent, which stops
        # short of the die's edges.
        set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
        set spine_bottom [$core yMin]
        set spine_top [$core yMax]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                if {[$box yMax] <= $center_y} {
                    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
                } else {
                    set spine_top [expr {min($spine_top, [$box yMin])}]
                }
            }
        }
        set step_y [expr {($spine_top - $spine_bottom) / 2}]
    }
    list $step_x $step_y
}

proc spare_name {row column kind} {
    return "spare_r${row}c${column}_$kind"
}

# Rows and obstacles
# The free spans of every row by its lower edge, from the rows less the tap and end cells, the macros, the hard
# blockages and the boxes given (dbu).
proc row_spans {extra_boxes} {
    set block [ord::get_db_block]
    set spans [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        if {![dict exists $spans $y]} {
            dict set spans $y [list [$box dy] {}]
        }
        dict set spans $y [list [$box dy] [concat [lindex [dict get $spans $y] 1] \
            [list [list [$box xMin] [$box xMax] [$row getOrient]]]]]
    }
    set boxes $extra_boxes
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [string match TAPCELL* [$master getName]]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $boxes {
        set spans [cut_spans $spans $box]
    }
    return $spans
}

# Takes a box out of the rows that it overlaps
proc cut_spans {spans box} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    lassign $box bx0 by0 bx1 by1
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set first [expr {[$core yMin] + int(floor(double($by0 - [$core yMin]) / $height)) * $height}]
    for {set y $first} {$y < $by1} {incr y $height} {
        if {![dict exists $spans $y]} continue
        lassign [dict get $spans $y] row_height free
        if {$y + $row_height <= $by0} continue
        set cut {}
        foreach piece $free {
            lassign $piece a b orient
            if {$bx1 <= $a || $bx0 >= $b} {
                lappend cut $piece
                continue
            }
            if {$bx0 > $a} { lappend cut [list $a $bx0 $orient] }
            if {$bx1 < $b} { lappend cut [list $bx1 $b $orient] }
        }
        dict set spans $y [list $row_height $cut]
    }
    return $spans
}

# Free x ranges common to the rows from y upwards, n rows in all: {a b orient_of_each_row}
proc common_spans {spans y count} {
    set ranges {{-1e18 1e18}}
    set orients {}
    for {set index 0} {$index < $count} {incr index} {
        if {![dict exists $spans $y]} {
            return {}
        }
        lassign [dict get $spans $y] height free
        set next {}
        foreach range $ranges {
            lassign $range a b
            foreach piece $free {
                lassign $piece c d orient
                set low [expr {max($a, $c)}]
                set high [expr {min($b, $d)}]
                if {$high > $low} {
                    lappend next [list $low $high]
                }
            }
        }
        set ranges $next
        lappend orients [lindex $free 0 2]
        set y [expr {$y + $height}]
    }
    lmap range $ranges {concat $range [list $orients]}
}

# The legal place nearest (x, y) for a block of widths (one per row, dbu), within reach_x and reach_y of the
# point: {left bottom orients distance}, or {} where none is free.
proc nearest_spot {spans widths x y reach_x reach_y} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set origin [[$block getCoreArea] xMin]
    set count [llength $widths]
    set width [tcl::mathfunc::max {*}$widths]
    set best {}
    foreach bottom [dict keys $spans] {
        set height [lindex [dict get $spans $bottom] 0]
        set center_y [expr {$bottom + $count * $height / 2}]
        if {abs($center_y - $y) > $reach_y} continue
        foreach range [common_spans $spans $bottom $count] {
            lassign $range a b orients
            set low [expr {$origin + int(ceil(double($a - $origin) / $site_width)) * $site_width}]
            set high [expr {$origin + int(floor(double($b - $width - $origin) / $site_width)) * $site_width}]
            if {$high < $low} continue
            set left [expr {$origin + round(double($x - $width / 2 - $origin) / $site_width) * $site_width}]
            set left [expr {min(max($left, $low), $high)}]
            set distance [expr {abs($left + $width / 2 - $x) + abs($center_y - $y)}]
            if {abs($left + $width / 2 - $x) > $reach_x} continue
            if {$best eq "" || $distance < [lindex $best 3]} {
                set best [list $left $bottom $orients $distance]
            }
        }
    }
    return $best
}

# Places rows of instances as one block at spot, fixed
proc place_block {spot rows_of_insts} {
    lassign $spot left bottom orients
    set y $bottom
    foreach insts $rows_of_insts orient $orients {
        set x $left
        foreach inst $insts {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
        set y [expr {$y + [[[lindex $insts 0] getMaster] getHeight]}]
    }
}

# Planned grid points of a level: {row column x y} in dbu, with the reach of each point's own cell
proc spare_grid_points {design} {
    global spare_grids
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    lassign [dict get $spare_grids $design phase] phase_x phase_y
    lassign [spare_grid_steps $design] step_x step_y
    set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set first_x [expr {$center_x + round($phase_x * $step_x) - $step_x * int(ceil(double($center_x - [$core xMin]) / $step_x))}]
    set first_y [expr {$center_y + round($phase_y * $step_y) - $step_y * int(ceil(double($center_y - [$core yMin]) / $step_y))}]
    set points {}
    set row 0
    for {set y $first_y} {$y < [$core yMax]} {incr y $step_y} {
        if {$y < [$core yMin]} continue
        set column 0
        for {set x $first_x} {$x < [$core xMax]} {incr x $step_x} {
            if {$x < [$core xMin]} continue
            lappend points [list $row $column $x $y]
            incr column
        }
        incr row
    }
    list $points [expr {$step_x / 2}] [expr {$step_y / 2}]
}

# The places of the groups as the floorplan leaves them: {row column left bottom orients}. The search sees
# only rows, taps, macros and blockages, never the placed logic, so the check can plan the same groups again on
# a finished layout.
proc spare_plan {design} {
    global spare_rows
    set db [ord::get_db]
    set widths {}
    foreach cells $spare_rows {
        set width 0
        foreach cell $cells {
            incr width [[$db findMaster [lindex $cell 1]] getWidth]
        }
        lappend widths $width
    }
    set height [[$db findMaster [lindex $spare_rows 0 0 1]] getHeight]
    lassign [spare_grid_points $design] points reach_x reach_y
    set spans [row_spans {}]
    set plan {}
    foreach point $points {
        lassign $point row column x y
        set spot [nearest_spot $spans $widths $x $y $reach_x $reach_y]
        if {$spot eq ""} continue
        lassign $spot left bottom orients
        lappend plan [list $row $column $left $bottom $orients]
        set spans [cut_spans $spans [list $left $bottom [expr {$left + [tcl::mathfunc::max {*}$widths]}] \
            [expr {$bottom + [llength $widths] * $height}]]]
    }
    return $plan
}

# Builds the planned groups, each input tied low, outputs open, all fixed. Gates, ties and tie nets are kept
# from repair by dont_touch. The flops are not, since a dont_touch flop stops the tree builder; with tied
# inputs and open outputs nothing repairs them.
proc insert_spares {design} {
    global spare_rows
    set block [ord::get_db_block]
    set db [ord::get_db]
    set plan [spare_plan $design]
    set kept {}
    set kept_nets {}
    set cells 0
    foreach group $plan {
        lassign $group row column left bottom orients
        set ties [dict create]
        set rows_of_insts {}
        foreach cells_of_row $spare_rows {
            set insts {}
            foreach cell $cells_of_row {
                lassign $cell kind master tie
                set inst [odb::dbInst_create $block [$db findMaster $master] [spare_name $row $column $kind]]
                lappend insts $inst
                incr cells
                if {$tie eq ""} {
                    set net [odb::dbNet_create $block "[spare_name $row $column $kind]_net"]
                    foreach iterm [$inst getITerms] {
                        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                            $iterm connect $net
                        }
                    }
                    dict set ties $kind $net
                    lappend kept_nets [$net getName]
                }
                if {$kind ni {flop0 flop1}} {
                    lappend kept [$inst getName]
                }
            }
            lappend rows_of_insts $insts
        }
        foreach insts $rows_of_insts cells_of_row $spare_rows {
            foreach inst $insts cell $cells_of_row {
                set tie [lindex $cell 2]
                if {$tie eq ""} continue
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                        $iterm connect [dict get $ties $tie]
                    }
                }
            }
        }
        place_block [list $left $bottom $orients] $rows_of_insts
    }
    set_dont_touch $kept
    set_dont_touch $kept_nets
    global_connect
    puts [format "spares: %d groups of %d cells, %d cells, on a %s um grid" [llength $plan] \
        [expr {$cells / max(1, [llength $plan])}] $cells [lmap step [spare_grid_steps $design] {ord::dbu_to_microns $step}]]
    return $plan
}

# Worst distance from any row site to the nearest group centre, sampled every 1.08 um along each row pair
proc spare_coverage {plan} {
    set block [ord::get_db_block]
    set centers {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_r\d+c\d+)_} [$inst getName] -> group]} continue
        set box [$inst getBBox]
        dict lappend centers $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set points {}
    dict for {group boxes} $centers {
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
        lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    set step [ord::microns_to_dbu 1.08]
    set worst 0
    set index 0
    foreach row [$block getRows] {
        if {[incr index] % 2} continue
        set box [$row getBBox]
        set y [expr {[$box yMin]}]
        for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
            set nearest 1e18
            foreach point $points {
                set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            set worst [expr {max($worst, $nearest)}]
        }
    }
    return [ord::dbu_to_microns $worst]
}
