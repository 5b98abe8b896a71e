# kvg_top clock trunk and trees, then timing repair with propagated clocks at SS and FF

set start_db $::env(BLOCK_DIR)/3_place.odb
source flow/kvg_top/corners.tcl
source flow/kvg_top/clock_groups.tcl
source flow/kvg_top/scan.tcl
source flow/kvg_top/spine_use.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Once the budgets count from a register, the timer lists the input ports that drive nothing (reserved bits of
# desc_data) as unconstrained endpoints. Those pass, as do the spare cells; anything else stops the flow.
proc check_unconstrained {report} {
    set gaps {}
    foreach name [unconstrained_gaps $report] {
        set port [[ord::get_db_block] findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT"
                && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
            continue
        }
        lappend gaps $name
    }
    if {[llength $gaps]} {
        error "timing constraints have gaps at [llength $gaps] places, see $report"
    }
}

# Geometry
lassign [spine_span] spine_bottom spine_top
set taps [dict create]
foreach inst [macros_of kvg_slice] {
    set pin [[iterm_of $inst clk] getBBox]
    dict lappend taps [expr {([$pin xMin] + [$pin xMax]) / 2}] $inst
}
set spine_middle [microns [expr {($spine_bottom + $spine_top) / 2}]]
set tap_xs [lsort -integer [dict keys $taps]]
if {[llength $tap_xs] != 4} {
    error "clock: expected four slice columns, found [llength $tap_xs]"
}
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
set trunk_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [$pin_box yMax]]

# Sinks of the core clock
set core_net [$clock_port getNet]
set slice_pins {}
set top_sinks {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend slice_pins $iterm
    } else {
        lappend top_sinks $iterm
    }
}
foreach iterm [concat $slice_pins $top_sinks] {
    $iterm disconnect
}
puts "clock: [llength $slice_pins] slice pins and [llength $top_sinks] top sinks on the core clock"

# Trunk
# Every stage is a BUFx16f at a given place, driving one net of at most stage_length um. The cells are
# legalized with the rest and then fixed and kept out of repair. A net takes its driver's name with _net, since
# a netlist may not give a cell and a wire one name.
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set stage_length 90.0
set trunk_cells {}
set trunk_nets {}
proc place_cell {inst x y} {
    set width [microns [[$inst getMaster] getWidth]]
    $inst setLocation [ord::microns_to_dbu [expr {$x - 0.5 * $width}]] [ord::microns_to_dbu [expr {$y - 0.135}]]
    $inst setPlacementStatus PLACED
}
proc trunk_stage {name x y input} {
    global block trunk_master trunk_cells trunk_nets
    set inst [odb::dbInst_create $block $trunk_master $name]
    place_cell $inst $x $y
    [iterm_of $inst A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [iterm_of $inst Y] connect $output
    lappend trunk_cells $inst
    lappend trunk_nets $output
    return $output
}

# A chain of stages from (x0, y0) to (x1, y1), evenly spaced with one at each end. It returns the net of the
# last stage.
proc trunk_chain {name x0 y0 x1 y1 stages input} {
    set net $input
    for {set stage 0} {$stage < $stages} {incr stage} {
        set x [expr {$x0 + ($x1 - $x0) * $stage / ($stages - 1)}]
        set y [expr {$y0 + ($y1 - $y0) * $stage / ($stages - 1)}]
        set net [trunk_stage ${name}_$stage $x $y $net]
    }
    return $net
}

# Up the middle channel from the pin. The last stage's net ends at the spine centre, where both sides start.
set rise [expr {$spine_middle - $pin_y}]
set channel_stages [expr {int(ceil($rise / $stage_length))}]
set channel_top [expr {$spine_middle - $rise / $channel_stages}]
set root [trunk_chain clk_channel $trunk_x [expr {$pin_y + 1.0}] $trunk_x $channel_top [expr {$channel_stages}] \
    $core_net]

# West and east along the spine to a branch point halfway between the two taps of each side. The slices' clock
# pins sit off their centre, so the sides start from a spine root halfway between the branch points rather than
# at the channel, and both are equally long. The branch point's stage drives both taps with equal wire.
set tap_xs_um [lmap x $tap_xs {microns $x}]
set west_point [expr {([lindex $tap_xs_um 0] + [lindex $tap_xs_um 1]) / 2}]
set east_point [expr {([lindex $tap_xs_um 2] + [lindex $tap_xs_um 3]) / 2}]
set spine_root [expr {($west_point + $east_point) / 2}]
set side_stages [expr {1 + int(ceil(($spine_root - $west_point) / $stage_length))}]
set branches [dict create]
dict set branches west [trunk_chain clk_west $spine_root $spine_middle $west_point $spine_middle $side_stages $root]
dict set branches east [trunk_chain clk_east $spine_root $spine_middle $east_point $spine_middle $side_stages $root]

# Column taps
# The tap stands on the spine's centre line under the slices' clock pins and drives both with equal wire.
set tap_nets {}
foreach column {0 1 2 3} x $tap_xs_um {
    set tap [trunk_stage clk_tap_$column $x $spine_middle [dict get $branches [expr {$column < 2 ? "west" : "east"}]]]
    foreach iterm $slice_pins {
        if {[lsearch -exact [dict get $taps [lindex $tap_xs $column]] [$iterm getInst]] >= 0} {
            $iterm connect $tap
        }
    }
    lappend tap_nets $tap
}
puts [format "clock: trunk of %d stages to each tap, %d up the channel and %d along the spine a side" \
    [expr {$channel_stages + $side_stages + 1}] $channel_stages $side_stages]

# Clock gates
# Placement leaves some gates far from their registers, next to the logic of their enables. Each gate moves
# to the centre of its registers, so that the trees behind the gates stay short and alike.
set gates {}
foreach iterm $top_sinks {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach load [[[iterm_of $inst GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lassign [inst_center [$load getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    place_cell $inst [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
        [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    lappend gates $inst
}
detailed_placement

# Column roots
# Each top sink goes to the column whose tap stands nearest. A column has one root buffer at its tap for its
# clock gates and one for the registers that hang on the clock itself.
proc column_root {name x y input {master BUFx4_ASAP7_75t_L}} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    place_cell $inst $x $y
    [iterm_of $inst A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [iterm_of $inst Y] connect $net
    return $inst
}
set roots [dict create]
foreach column {0 1 2 3} x $tap_xs_um tap $tap_nets {
    dict set roots $column gates [column_root clk_gates_$column [expr {$x - 2.0}] $spine_middle $tap]
    dict set roots $column registers [column_root clk_registers_$column [expr {$x + 2.0}] $spine_middle $tap]
}
set counts [dict create]
foreach iterm $top_sinks {
    set inst [$iterm getInst]
    set x [lindex [inst_center $inst] 0]
    set best 0
    foreach column {1 2 3} {
        if {abs($x - [lindex $tap_xs $column]) < abs($x - [lindex $tap_xs $best])} {
            set best $column
        }
    }
    set kind [expr {$inst in $gates ? "gates" : "registers"}]
    $iterm connect [[iterm_of [dict get $roots $best $kind] Y] getNet]
    dict incr counts "$kind $best"
    if {$kind eq "gates"} {
        dict set gate_column [$inst getName] $best
    }
}
puts "clock: top sinks by column: $counts"
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_cells {$inst getName}]

# Trees
# The builder works below the column roots, the ring clock's port and every clock gate, and leaves the trunk
# as it stands. Clock wires are estimated on M5, where most of a tree lies.
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
        set gated [[iterm_of [$iterm getInst] GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend found $gated {*}[gated_nets $gated]
        }
    }
    return $found
}
set tree_nets [list [[$block findBTerm ring_clk] getNet]]
dict for {column pair} $roots {
    dict for {kind inst} $pair {
        lappend tree_nets [[iterm_of $inst Y] getNet]
    }
}
foreach net $tree_nets {
    lappend tree_nets {*}[gated_nets $net]
}
puts "clock: trees on [llength $tree_nets] nets"
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment $routing_layers 0.10
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
    -no_inverters -max_skew 30 -max_slew 40

# Late gates
# A gate whose registers spread far gets a deep tree behind it and ends up late. Such a gate takes its clock
# from a third root at its column's tap instead, which saves the gate tree's stages. The tap's own load, and so
# the slices' clock, stays as it was. Arrivals here are estimates on global routes, which the delay matching
# after routing does not trust: on long clock wires they came out up to 60 ps off the extracted ones.
global_route
estimate_parasitics -global_routing
set targets [column_targets $slice_views]
set early_gates 0
foreach group [clock_groups] {
    lassign $group load column pins
    if {![string match */CLK $load] || [group_gap $group $targets] > -10.0} continue
    if {![dict exists $roots $column early]} {
        set x [lindex $tap_xs_um $column]
        dict set roots $column early [column_root clk_early_$column $x [expr {$spine_middle + 0.27}] \
            [lindex $tap_nets $column] BUFx12f_ASAP7_75t_L]
    }
    set clock_pin [sta::sta_to_db_pin [get_pins $load]]
    $clock_pin disconnect
    $clock_pin connect [[iterm_of [dict get $roots $column early] Y] getNet]
    incr early_gates
}
puts "clock: $early_gates late gates moved onto a root of their own at the tap"
detailed_placement

# Scan chains by clock leaf
# Placement stitched each chain by place alone, so that neighbours in a chain hang on different branches of the
# tree. The derates on those branches then leave most scan links a few ps short of hold, which took 7,000 hold
# cells. Each chain keeps its flops and its ends, and is ordered again so that the flops of one clock leaf
# follow each other: leaves in the order of their flops' mean place in the old chain, flops within a leaf in
# their old order. A flop of a synchronizer's first stage never ends a chain.
foreach bit {32 33 34 35 36 37 38 39 40} {
    set in_net [port_net "scan_in\[$bit\]"]
    set first [chain_successor $in_net]
    set head [[iterm_of $first SI] getNet]
    set chain {}
    for {set flop $first} {$flop ne "end"} {set flop [chain_successor [[iterm_of $flop QN] getNet]]} {
        if {$flop eq "" || [llength $chain] > 20000} {
            error "clock: scan chain $bit is broken after [llength $chain] flops"
        }
        lappend chain $flop
    }
    set out_net [port_net "scan_out\[$bit\]"]
    set tail $out_net
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tail [iterm_of [$iterm getInst] A]
        }
    }

    set ranks [dict create]
    set index 0
    foreach flop $chain {
        dict lappend ranks [[[iterm_of $flop CLK] getNet] getName] $index
        incr index
    }
    set keyed {}
    set index 0
    foreach flop $chain {
        set indices [dict get $ranks [[[iterm_of $flop CLK] getNet] getName]]
        lappend keyed [list [expr {double([tcl::mathop::+ {*}$indices]) / [llength $indices]}] $index $flop]
        incr index
    }
    set order [chain_end_off [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}] \
        $no_chain_end]

    set previous $head
    foreach flop $order {
        set si [iterm_of $flop SI]
        $si disconnect
        $si connect $previous
        set previous [[iterm_of $flop QN] getNet]
    }
    # The scan output's port buffer is held against repair since placement, not against the new order.
    if {$tail ne $out_net} {
        [$tail getInst] setDoNotTouch 0
    }
    $tail disconnect
    $tail connect $previous
    if {$tail ne $out_net} {
        [$tail getInst] setDoNotTouch 1
    }
    puts "clock: scan chain $bit of [llength $order] flops over [dict size $ranks] clock leaves"
}

# Buffers that only drove a scan link of the old order drive nothing now.
set removed 0
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[iterm_of $inst Y] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]]} continue
        if {[llength [lsearch -all -inline -not [lmap iterm [$output getITerms] {$iterm isInputSignal}] 0]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
}
puts "clock: $removed buffers of old scan links removed"
detailed_placement

# The tree stays as built: repair would otherwise size its buffers for area.
set tree_cells {}
foreach port {clk ring_clk} {
    foreach net [clock_network [[$block findBTerm $port] getNet]] {
        set_dont_touch [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend tree_cells [[$iterm getInst] getName]
            }
        }
    }
}
set_dont_touch $tree_cells
puts "clock: [llength $tree_cells] tree cells"

# Tree report on global routes
global_route
estimate_parasitics -global_routing
report_clock_groups $reports/cts_groups.txt $slice_views

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]

# Port buffers
# Repair took the buffer off part_valid as if it served no purpose, and sign-off wants one at every port.
# Placement kept them already; the tree's cells on the clock ports are left out.
source flow/kvg_top/port_buffers.tcl
set port_buffers [port_buffer_names $tree_cells]
set_dont_touch $port_buffers
puts "clock: [llength $port_buffers] port buffers kept"

# Timing repair
# Hold waits for the extracted routes, where the trees' arrivals are known.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
foreach corner {SS FF} {
    report_clock_latency -corner $corner -digits 1 > $reports/cts_latency_[string tolower $corner].txt
    report_clock_skew -corner $corner -digits 1 > $reports/cts_skew_[string tolower $corner].txt
}
report_stage $reports/cts 20 {max min}
check_unconstrained $reports/cts_check_setup.txt

save_stage $block_dir 4_cts
