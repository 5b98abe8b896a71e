# Where a level's area goes: outline, macros and their keep-outs, rows and what fills them, by region

set check_name area_report
source checks/common.tcl

set level [env_or CHECK_LEVEL kvg_slice]
read_level_layout $level
set block [ord::get_db_block]

proc um {dbu} {
    ord::dbu_to_microns $dbu
}
proc box_area {box} {
    expr {[um [$box dx]] * [um [$box dy]]}
}

# Regions as {name xlo ylo xhi yhi} in um, tiling the die without overlap
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_area [expr {$die_width * $die_height}]
set regions {}

if {$level eq "kvg_slice"} {
    set core [$block getCoreArea]
    lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] cx0 cy0 cx1 cy1
    set srams [macros_of fakeram_256x128]
    if {[llength $srams] != 4} {
        fail "expected four prefetch SRAMs, found [llength $srams]"
        finish
    }
    set boxes [lsort -real -index 0 [lmap sram $srams {
        set box [$sram getBBox]
        list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }]]
    lassign [lindex $boxes 0] -> low_bottom low_west_right
    lassign [lindex $boxes 1] low_east_left
    lassign [lindex $boxes 2] -> high_bottom high_west_right
    lassign [lindex $boxes 3] high_east_left
    lappend regions [list "lanes' channel" $low_west_right $low_bottom $low_east_left $cy1]
    lappend regions [list "lanes' channel" $high_west_right $high_bottom $high_east_left $cy1]
    lappend regions [list "core outside the lanes' channel" $cx0 $cy0 $cx1 $cy1]
    lappend regions [list "margin" 0 0 $die_width $die_height]
} else {
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend slices [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    if {[llength $slices] != 8} {
        fail "expected eight slices, found [llength $slices]"
        finish
    }
    set lower [lsort -real -index 0 [lsearch -all -inline -regexp $slices {^\S+ 0(\.0+)? }]]
    set upper [lsort -real -index 0 [lsearch -all -inline -not -regexp $slices {^\S+ 0(\.0+)? }]]
    set spine_bottom [lindex $lower 0 3]
    set spine_top [lindex $upper 0 1]
    foreach slice [concat $lower $upper] {
        lappend regions [list "slices" {*}$slice]
    }
    lappend regions [list "spine" 0 $spine_bottom $die_width $spine_top]
    foreach row [list $lower $upper] {
        lassign [lindex $row 0] west_edge ylo - yhi
        lappend regions [list "west end bay" 0 $ylo $west_edge $yhi]
        for {set column 1} {$column < 4} {incr column} {
            set left [lindex $row [expr {$column - 1}] 2]
            set right [lindex $row $column 0]
            set name [expr {$column == 2 ? "middle channel" : "outer channels"}]
            lappend regions [list $name $left $ylo $right $yhi]
        }
        lappend regions [list "east end bay" [lindex $row 3 2] $ylo $die_width $yhi]
    }
}

proc region_of {x y} {
    global regions
    foreach region $regions {
        lassign $region name xlo ylo xhi yhi
        if {$x >= $xlo - 1e-6 && $x < $xhi + 1e-6 && $y >= $ylo - 1e-6 && $y < $yhi + 1e-6} {
            return $name
        }
    }
    return "outside"
}

# Region areas, with the margin and the core counted once each
set names {}
set outline [dict create]
foreach region $regions {
    lassign $region name xlo ylo xhi yhi
    if {$name ni $names} {
        lappend names $name
        dict set outline $name 0.0
    }
    dict set outline $name [expr {[dict get $outline $name] + ($xhi - $xlo) * ($yhi - $ylo)}]
}
if {$level eq "kvg_slice"} {
    set channel [dict get $outline "lanes' channel"]
    dict set outline "core outside the lanes' channel" [expr {($cx1 - $cx0) * ($cy1 - $cy0) - $channel}]
    dict set outline "margin" [expr {$die_area - ($cx1 - $cx0) * ($cy1 - $cy0)}]
}

# Rows and cells of each region, by the centre of each
set kinds {rows macro logic spare revision decap physical}
set used [dict create]
foreach name $names {
    foreach kind $kinds {
        dict set used $name $kind 0.0
    }
}
proc add_to {name kind area} {
    global used
    if {![dict exists $used $name]} {
        return
    }
    dict set used $name $kind [expr {[dict get $used $name $kind] + $area}]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    add_to [region_of [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
        rows [box_area $box]
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set name [region_of [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {$name eq "slices"} {
        continue
    }
    add_to $name [cell_class $inst] [box_area $box]
}

# Table
puts [format "%s die %.3f x %.3f um, %.0f um2" $level $die_width $die_height $die_area]
puts [format "%-34s %10s %7s %9s %9s %9s %9s %9s %9s" region um2 share rows macros logic spares decaps physical]
set total 0.0
foreach name $names {
    set area [dict get $outline $name]
    set total [expr {$total + $area}]
    set line [format "%-34s %10.0f %6.1f%%" $name $area [expr {100.0 * $area / $die_area}]]
    foreach kind {rows macro logic} {
        append line [format " %9.0f" [dict get $used $name $kind]]
    }
    append line [format " %9.0f" [expr {[dict get $used $name spare] + [dict get $used $name revision]}]]
    foreach kind {decap physical} {
        append line [format " %9.0f" [dict get $used $name $kind]]
    }
    puts $line
}
if {$level eq "kvg_slice"} {
    set rows 0.0
    set macros 0.0
    foreach name $names {
        set rows [expr {$rows + [dict get $used $name rows]}]
        set macros [expr {$macros + [dict get $used $name macro]}]
    }
    set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
    puts [format "%s core %.0f um2: macros %.0f, keep-outs without rows %.0f, rows %.0f" $level $core_area $macros \
        [expr {$core_area - $rows - $macros}] $rows]
}
if {abs($total - $die_area) > 0.5} {
    fail [format "regions add to %.1f um2, not the die's %.1f um2" $total $die_area]
}
finish
