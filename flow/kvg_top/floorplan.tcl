# kvg_top floorplan: two rows of four slices across the spine, ports by edge, power mesh

set start_netlist $::env(START_NETLIST)
source flow/kvg_top/setup.tcl

set block [ord::get_db_block]
proc microns {dbu} {
    ord::dbu_to_microns $dbu
}
# Slices
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend slices $inst
    }
}
if {[llength $slices] != 8} {
    error "floorplan: expected 8 slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# Sizes
# The die is the 2:1 rectangle of flow/outline.tcl around the slices. A slice origin must sit on the sites
# (0.054 um) and on the M3 and M5 tracks (0.036, 0.048 um) that its pins use, which meet every 0.432 um. Rows go
# in pairs so that the mirrored row keeps its rail order.
source flow/outline.tcl
set row_pair $outline_row_pair
lassign [outline_die $slice_width $slice_height] die_width die_height
lassign [outline_columns $slice_width $die_width] column_xs west_margin east_margin
set spine [expr {$die_height - 2 * $slice_height}]
set channels {}
foreach left [lrange $column_xs 0 2] right [lrange $column_xs 1 3] {
    set channel [expr {$right - $left - $slice_width}]
    if {$channel > 12.0} {
        error "floorplan: channel of $channel um is over 12 um"
    }
    lappend channels [format %.3f $channel]
}
if {min($west_margin, $east_margin) < 0} {
    error "floorplan: the slices do not fit into the die"
}
puts [format "floorplan: die %.3f x %.3f um, slice %.3f x %.3f um, channels %s um, spine %.3f um, margins %.3f / %.3f um" \
    $die_width $die_height $slice_width $slice_height [join $channels " / "] $spine $west_margin $east_margin]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site asap7sc7p5t
source $::env(KIT_TRACKS)
set_routing_layers -signal $routing_layers -clock $routing_layers

# Scan flops
set twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
puts "scan: [swap_scan_flops $twins scan_en] flops swapped for scan flops"

# Slice placement
# Slice s sits in column s mod 4. The upper row keeps its own orientation, so its pin edge faces the spine below
# it, and the lower row is mirrored about the x axis to face the spine from below.
set spine_bottom $slice_height
set spine_top [expr {$die_height - $slice_height}]
foreach inst $slices {
    if {![regexp {u_slice_([0-7])$} [$inst getName] -> slice]} {
        error "floorplan: unexpected block instance [$inst getName]"
    }
    set x [lindex $column_xs [expr {$slice % 4}]]
    if {$slice < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x 0] -orientation MX -exact
    }
    $inst setPlacementStatus LOCKED
}

# Taps, with rows cut 1.08 um short of each slice's pin edge to leave the pin escape free of cells
set slice_halo_x 0.54
set slice_halo_y 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $slice_halo_x -halo_width_y $slice_halo_y

# Keep-outs
# Beside the slices only the middle channel keeps its rows, for the port registers of the north and south
# links and the clock trunk, and the side bays where they are wide enough for taps (14 um), for the fabric end
# in the west and the write-stream end in the east. The rows of the other channels and of narrow bays are
# removed with their taps, since no top logic belongs there. The row pair at the north and south edges goes too,
# because the rails and vias of a row on the die's edge stand a few nanometres past the outline.
set middle_left [expr {[lindex $column_xs 1] + $slice_width}]
set middle_right [lindex $column_xs 2]
set middle [expr {($middle_left + $middle_right) / 2}]
set open_columns [list [list $middle_left $middle_right]]
if {$west_margin >= 14.0} {
    lappend open_columns [list 0 $west_margin]
}
if {$east_margin >= 14.0} {
    lappend open_columns [list [expr {$die_width - $east_margin}] $die_width]
}
proc kept_out {box} {
    global spine_bottom spine_top open_columns die_height row_pair
    set bottom [microns [$box yMin]]
    if {$bottom < $row_pair - 1e-3 || [microns [$box yMax]] > $die_height - $row_pair + 1e-3} {
        return 1
    }
    if {$bottom >= $spine_bottom && $bottom < $spine_top} {
        return 0
    }
    foreach column $open_columns {
        lassign $column left right
        if {[microns [$box xMin]] >= $left - 1e-3 && [microns [$box xMax]] <= $right + 1e-3} {
            return 0
        }
    }
    return 1
}
set removed_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L" && [kept_out [$inst getBBox]]} {
        odb::dbInst_destroy $inst
        incr removed_taps
    }
}
set removed_rows 0
foreach row [$block getRows] {
    if {[kept_out [$row getBBox]]} {
        odb::dbRow_destroy $row
        incr removed_rows
    }
}
puts "floorplan: removed $removed_rows rows and $removed_taps taps beside the slices"

# Power grid
source flow/kvg_top/pdn.tcl

# Pins
# Fabric port west and write stream east, both across the spine; partial link north and descriptors, ring,
# clocks, resets and scan south, both centred on the middle channel. Pins take every track of M5 and M7 there,
# and those beyond the channel lie on M7, which passes over the slices. The pins come from the pin map that
# PIN_MAP names (release 4.1's pins, flow/kvg_top/pin_map.csv) and must keep these rules; with PIN_MAP=rule
# the pin placer places them by the rules (flow/pin_map.tcl).
set spine_low [expr {$spine_bottom + $slice_halo_y}]
set spine_high [expr {$spine_top - $slice_halo_y}]
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
source flow/kvg_top/pins.tcl
set reach [expr {$pin_clearance + 0.016}]
source flow/pin_map.tcl
pin_rule_layers {left {M4 M6} right {M4 M6} bottom {M5 M7} top {M5 M7}}
pin_rule_min_tracks 1
pin_rule_size M4 0.024 0.084
pin_rule_size M5 0.024 0.084
pin_rule_size M6 0.032 0.069
pin_rule_size M7 0.032 0.069
pin_rule_region left $spine_low $spine_high [port_names {fab_*}]
pin_rule_region right $spine_low $spine_high [port_names {wr_*}]
set channel_low [expr {$middle_left + $reach}]
set channel_high [expr {$middle_right - $reach}]
pin_rule_region top $channel_low $channel_high [port_names {part_*}]
pin_rule_region bottom $channel_low $channel_high [port_names {desc_* ring_* rst_n scan_*}]

# The core clock enters at the centre of the south edge and runs up the middle channel to the spine.
set m7_pitch 0.064
set m7_track_offset 0.016
set clock_x [expr {[outline_snap_down [expr {$middle - $m7_track_offset}] $m7_pitch] + $m7_track_offset}]
pin_rule_fixed clk M7 $clock_x 0.5 0.032 1.0

# Pins keep clear of the slices' edges. The closed stretches count from the pins' centres, so they take half the
# widest pin as well.
set die [$block getDieArea]
set closed {}
foreach inst $slices {
    set box [$inst getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
        if {$x > [$die xMin] && $x < [$die xMax]} {
            set stretch [list [expr {[microns $x] - $reach}] [expr {[microns $x] + $reach}]]
            lappend closed bottom $stretch top $stretch
        }
    }
    foreach y [list [$box yMin] [$box yMax]] {
        if {$y > [$die yMin] && $y < [$die yMax]} {
            set stretch [list [expr {[microns $y] - $reach}] [expr {[microns $y] + $reach}]]
            lappend closed left $stretch right $stretch
        }
    }
}
set regions [lsort -unique [lmap {edge stretch} $closed {format "%s:%.3f-%.3f" $edge {*}$stretch}]]
set excludes [concat {*}[lmap region $regions {list -exclude $region}]]
foreach region $regions {
    regexp {^(\w+):([-0-9.]+)-([-0-9.]+)$} $region -> edge low high
    pin_rule_exclude $edge $low $high
}
place_level_pins [concat {place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks} \
    $excludes]
fail_on_pins_near_edges kvg_slice $pin_clearance
check_pins_against_grid 0.072

# Checks and database
fail_on_illegal_macros
save_stage $block_dir 2_floorplan
