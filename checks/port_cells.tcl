# First cell of every engine port against its pin, on the routed layout

set check_name port_cells
source checks/common.tcl

set top_dir [env_or CHECK_TOP_DIR build/signoff/kvg_top]
set out [env_or CHECK_OUT build/checks/kvg_top/port_cells]
file mkdir $out
file delete $out/ports.txt
set def [need_file $top_dir/layout/final.def]
set slice_lef [need_file [env_or CHECK_SLICE_VIEWS build/kvg_slice/views]/kvg_slice.lef]
set config [need_file signoff/kvg_top.common.toml]

# Bounds in um
# The ring clock's first cell is the ring tree's root, which may stand anywhere among the ring node's registers
# in the middle channel below the spine, so its bound is the slice's height (below).
set port_bound 10.0

# Inputs that may drive nothing, the sign-off's allowed unread inputs
set lines [split [read_file $config] "\n"]
set unread {}
set index [lsearch -regexp $lines {^\s*what\s*=\s*"unread_input"\s*$}]
if {$index >= 0 && [regexp {^\s*names\s*=\s*\[(.*)\]\s*$} [lindex $lines $index+1] -> names]} {
    set unread [lmap {match name} [regexp -all -inline {"([^"]+)"} $names] {set name}]
}
if {![llength $unread]} {
    fail "no names of unread inputs after what = \"unread_input\" in $config"
    finish
}

# Layout
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
read_lef $slice_lef
read_def $def
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "kvg_top"} {
    fail "$def holds no kvg_top"
    finish
}
set slices [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "kvg_slice" ? $inst : [continue]}}]
if {[llength $slices] != 8} {
    fail "$def holds [llength $slices] slices, not 8"
    finish
}
set ring_clock_bound [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getHeight]]

# Gap between two boxes, in um
proc gap {a b} {
    set dx [expr {max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set dy [expr {max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    ord::dbu_to_microns [expr {$dx + $dy}]
}

# Distances
# Every cell on the port's net counts, so a port whose net reaches several cells is judged by the nearest.
set rows {}
set classes [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net isSpecial]} continue
    set port [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {$port eq "ring_clk"} {
        set class ring_clk
        set bound $ring_clock_bound
    } elseif {$port eq "clk"} {
        set class clk
        set bound $port_bound
    } else {
        set class $direction
        set bound $port_bound
    }
    set first ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set distance [gap [$bterm getBBox] [[$iterm getInst] getBBox]]
            if {$first eq "" || $distance < [lindex $first 0]} {
                set first [list $distance [$iterm getInst]]
            }
        }
    }
    if {$first eq ""} {
        if {$direction eq "input" && $port in $unread} {
            dict lappend classes unread $port
            continue
        }
        fail "$port: no cell on its net"
        continue
    }
    lassign $first distance inst
    lappend rows [list $port $class $distance [$inst getName] [[$inst getMaster] getName] $bound]
    dict lappend classes $class $distance
    if {$distance > $bound} {
        fail [format "%s: first cell %s (%s) stands %.2f um from the pin, bound %.2f um" $port [$inst getName] \
            [[$inst getMaster] getName] $distance $bound]
    }
}
if {![llength $rows]} {
    fail "no signal port in $def"
    finish
}

# Table, farthest first
set rows [lsort -real -decreasing -index 2 $rows]
set table [open $out/ports.txt w]
foreach row $rows {
    puts $table [format "%-20s %-8s %8.3f  %-20s %-22s %8.2f" {*}$row]
}
close $table

dict for {class values} $classes {
    if {$class eq "unread"} {
        puts [format "kvg_top %-8s %4d inputs drive nothing, allowed as unread: %s" $class [llength $values] \
            [join $values]]
        continue
    }
    set bound [expr {$class eq "ring_clk" ? $ring_clock_bound : $port_bound}]
    set farthest [lrange [lsearch -all -inline -index 1 $rows $class] 0 2]
    puts [format "kvg_top %-8s %4d ports, farthest %.3f um (bound %.2f um): %s" $class [llength $values] \
        [tcl::mathfunc::max {*}$values] $bound [join [lmap row $farthest {format "%s %.3f" [lindex $row 0] [lindex $row 2]}] ", "]]
}
finish
