# Decap count, capacitance and leakage of one level's final database, and the decap charge near its hot spots

set check_name decap_report
source checks/common.tcl

set db_path [need_file $::env(DECAP_DB)]
set table_path [need_file $::env(DECAP_TABLE)]
set reach 10.0

# Cell table
set cells [dict create]
foreach line [split [read_file $table_path] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "cell,*" $line]} continue
    set fields [split $line ","]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 2]]
            || ![string is double -strict [lindex $fields 3]]} {
        fail "cannot read table line '$line'"
        finish
    }
    dict set cells [lindex $fields 0] [lrange $fields 1 end]
}
if {![dict size $cells]} {
    fail "no cells in $table_path"
    finish
}

read_db $db_path
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Decaps and areas
set decaps {}
set decap_cap 0.0
set decap_leakage 0.0
set decap_area 0.0
set cell_area 0.0
set filler_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match FILLER* $name]} {
        set filler_area [expr {$filler_area + $area}]
    }
    if {![string match DECAP* $name]} continue
    if {![dict exists $cells $name]} {
        fail "$name is not in $table_path"
        continue
    }
    lassign [dict get $cells $name] width cap leakage_tt
    lappend decaps [list [box_of $inst] $cap]
    set decap_cap [expr {$decap_cap + $cap}]
    set decap_leakage [expr {$decap_leakage + $leakage_tt}]
    set decap_area [expr {$decap_area + $area}]
}

puts [format "%s: %d decaps, %.1f pF, leakage %.2f uW at TT" [$block getName] [llength $decaps] \
    [expr {$decap_cap / 1e3}] [expr {$decap_leakage / 1e3}]]
puts [format "decap area %.1f um2: %.1f%% of the standard-cell area with fill (%.1f um2), %.1f%% without plain fillers" \
    $decap_area [expr {100 * $decap_area / $cell_area}] $cell_area \
    [expr {100 * $decap_area / ($cell_area - $filler_area)}]]

# Decaps that the fill would hold
# The fill's placer fills a gap greedily from the widest master, so each run of fill is refilled that way here.
set decap_sizes {DECAPx10 DECAPx6 DECAPx4 DECAPx2b DECAPx1}
set rows [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [regsub {.*_ASAP7_75t_} $name ""]]
    }
}
set fitted {}
set fit_cap 0.0
set fill_sites 0
dict for {y runs} $rows {
    set end ""
    set gaps {}
    foreach run [lsort -integer -index 0 $runs] {
        lassign $run x_min x_max threshold
        if {$x_min ne $end} {
            lappend gaps [list $x_min 0 $threshold]
        }
        lset gaps end 1 [expr {[lindex $gaps end 1] + ($x_max - $x_min) / $site_width}]
        set end $x_max
    }
    foreach gap $gaps {
        lassign $gap x sites threshold
        incr fill_sites $sites
        foreach size $decap_sizes {
            set cell ${size}_ASAP7_75t_$threshold
            if {![dict exists $cells $cell]} {
                fail "$cell is not in $table_path"
                finish
            }
            lassign [dict get $cells $cell] width cap
            set width [expr {round($width * [$block getDbUnitsPerMicron] / $site_width)}]
            while {$sites >= $width} {
                set x_end [expr {$x + $width * $site_width}]
                lappend fitted [list [list $x $y $x_end [expr {$y + $row_height}]] $cap]
                set fit_cap [expr {$fit_cap + $cap}]
                set x $x_end
                incr sites -$width
            }
        }
    }
}
puts [format "fill: %d sites; decaps filling every gap that holds one: %d, %.1f pF" $fill_sites [llength $fitted] \
    [expr {$fit_cap / 1e3}]]

# A level without decaps fails, and the figures below are then those of its fill refilled with decaps.
if {![llength $decaps]} {
    fail "no decap cells in $db_path"
    puts "figures below: the fill refilled with decaps"
    set decaps $fitted
}

# Decap charge near a box
# Decaps are binned by the reach, so a box looks only at the bins around it.
set bin [ord::microns_to_dbu $reach]
set bins [dict create]
for {set index 0} {$index < [llength $decaps]} {incr index} {
    lassign [lindex $decaps $index 0] x y
    dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $index
}

proc decaps_near {x_min y_min x_max y_max} {
    global bins bin decaps
    set reach $bin
    set found {}
    for {set column [expr {($x_min - $reach) / $bin - 1}]} {$column <= ($x_max + $reach) / $bin} {incr column} {
        for {set row [expr {($y_min - $reach) / $bin - 1}]} {$row <= ($y_max + $reach) / $bin} {incr row} {
            if {![dict exists $bins "$column $row"]} continue
            foreach index [dict get $bins "$column $row"] {
                lassign [lindex $decaps $index 0] left bottom right top
                set dx [expr {max(0, max($left - $x_max, $x_min - $right))}]
                set dy [expr {max(0, max($bottom - $y_max, $y_min - $top))}]
                if {hypot($dx, $dy) <= $reach} {
                    lappend found $index
                }
            }
        }
    }
    return $found
}

proc cap_of {indices} {
    global decaps
    set total 0.0
    foreach index [lsort -unique -integer $indices] {
        set total [expr {$total + [lindex $decaps $index 1]}]
    }
    return $total
}

# Clock tree's first levels
# From each clock port down three stages of buffers, inverters and clock gates.
set clock_depth 3
foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} continue
    set nets [list [$bterm getNet]]
    for {set level 1} {$level <= $clock_depth} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {![regexp {^(BUF|INV|HB|ICG)} [$master getName]]} continue
                set near [decaps_near {*}[box_of $inst]]
                puts [format "clock %s level %d %s (%s): %.1f fF within %.0f um" $port $level [$inst getName] \
                    [$master getName] [cap_of $near] $reach]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
}

# SRAM pin edges
# The pin edge is the macro side nearest to the bounding box of its signal pins.
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "kvg_slice"} continue
    set pins [odb::Rect]
    $pins mergeInit
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        $pins merge [$iterm getBBox]
    }
    lassign [box_of $inst] x_min y_min x_max y_max
    set edges [list \
        [list west [expr {[$pins xMin] - $x_min}] $x_min $y_min $x_min $y_max] \
        [list east [expr {$x_max - [$pins xMax]}] $x_max $y_min $x_max $y_max] \
        [list south [expr {[$pins yMin] - $y_min}] $x_min $y_min $x_max $y_min] \
        [list north [expr {$y_max - [$pins yMax]}] $x_min $y_max $x_max $y_max]]
    set edge [lindex [lsort -real -index 1 $edges] 0]
    set side [lindex $edge 0]
    set near [decaps_near {*}[lrange $edge 2 end]]
    puts [format "macro %s (%s) %s pin edge: %.1f fF within %.0f um" [$inst getName] [$master getName] $side \
        [cap_of $near] $reach]
}

# Spine repeaters
# The spine is the band between the two rows of slices. Its repeaters are the buffers there that drive no clock
# net. Hold cells and inverters are left out.
set slices [macros_of kvg_slice]
if {[llength $slices]} {
    set spine_bottom 0
    set spine_top [[$block getDieArea] yMax]
    foreach slice $slices {
        set box [$slice getBBox]
        if {[$box yMin] == 0} {
            set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
        } else {
            set spine_top [expr {min($spine_top, [$box yMin])}]
        }
    }
    set repeaters 0
    set each {}
    set all {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]]} continue
        lassign [box_of $inst] x_min y_min x_max y_max
        if {$y_min < $spine_bottom || $y_max > $spine_top} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {$clock} continue
        incr repeaters
        set near [decaps_near $x_min $y_min $x_max $y_max]
        lappend each [cap_of $near]
        lappend all {*}$near
    }
    if {$repeaters} {
        set each [lsort -real $each]
        puts [format "spine: %d repeaters, decap within %.0f um of each %.1f fF least, %.1f median, %.1f most; %.1f pF near any" \
            $repeaters $reach [lindex $each 0] [lindex $each [expr {$repeaters / 2}]] [lindex $each end] \
            [expr {[cap_of $all] / 1e3}]]
    } else {
        fail "no repeaters found in the spine"
    }
}

finish
