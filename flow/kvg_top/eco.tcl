# kvg_top functional ECO: the changed cones of the new netlist patched into a routed engine

set start_db $::env(ECO_START)
set clock_tree_built 1
source flow/kvg_top/corners.tcl
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set eco_log [open $reports/eco_changes.txt w]

# Start cells
# Names, places, masters and placement status of every cell of the released layout, to tell later what moved.
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] \
        [$inst getPlacementStatus]]
}

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no master $name"
    }
    return $master
}

proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the released layout"
    }
    return $inst
}

proc iterm_named {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on [$inst getName]"
    }
    return $iterm
}

proc patch_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

# Tie cells for constant leaves, one for each value
proc tie_net {value} {
    global new_cells
    set name eco_tie_$value
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set master [master_of [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
        set inst [odb::dbInst_create $block $master $name]
        lappend new_cells $inst
        connect_pin [iterm_named $inst [expr {$value ? "H" : "L"}]] [patch_net eco_net_tie_$value]
    }
    return [patch_net eco_net_tie_$value]
}

# A source of the patch: a patch net, an output pin of the layout, an input port or a constant
proc source_net {source} {
    switch [lindex $source 0] {
        net { return [patch_net [lindex $source 1]] }
        pin {
            set net [[iterm_named [inst_named [lindex $source 1]] [lindex $source 2]] getNet]
            if {$net eq "NULL"} {
                error "eco: [lindex $source 1]/[lindex $source 2] drives no net"
            }
            return $net
        }
        port {
            # An input port keeps its one buffer, so the patch reads the buffer's output.
            set bterm [[ord::get_db_block] findBTerm [lindex $source 1]]
            if {$bterm eq "NULL"} {
                error "eco: no port [lindex $source 1]"
            }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                foreach iterm [[[lindex $loads 0] getInst] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        return [$iterm getNet]
                    }
                }
            }
            return $net
        }
        const { return [tie_net [lindex $source 1]] }
        default { error "eco: unknown source $source" }
    }
}

# Connections
# The clock tree's nets and the delay-matching buffers are dont_touch in the released database. The patch
# lifts that for the one connection it makes and puts it back.
proc connect_pin {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc disconnect_pin {iterm} {
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
    return $net
}

set new_cells {}
set touched_nets {}
set held_cells {}

# New registers
# Each is clocked from the leaf net of the register that the patch names beside it, so that it joins the
# tree where its neighbours are. They stay plain flops on no scan chain: a chain through them would rewire
# released scan inputs and change chain lengths, and most of them are synchronizer stages.
foreach entry $eco_registers {
    lassign $entry name master neighbour outputs
    set inst [odb::dbInst_create $block [master_of $master] $name]
    lappend new_cells $inst
    set clock [[iterm_named [inst_named $neighbour] CLK] getNet]
    connect_pin [iterm_named $inst CLK] $clock
    lappend touched_nets $clock
    foreach {pin source} $outputs {
        connect_pin [iterm_named $inst $pin] [source_net $source]
    }
    puts $eco_log "register added $name ($master), clocked beside $neighbour on [$clock getName]"
}

# Cone cells
foreach entry $eco_cells {
    lassign $entry name master origin connections
    set inst [odb::dbInst_create $block [master_of $master] $name]
    lappend new_cells $inst
    foreach {pin source} $connections {
        connect_pin [iterm_named $inst $pin] [source_net $source]
    }
}

# Roots: each changed pin leaves its old driver for the new cone
foreach entry $eco_roots {
    lassign $entry name pin source
    set iterm [iterm_named [inst_named $name] $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend touched_nets [disconnect_pin $iterm]
    }
    connect_pin $iterm [source_net $source]
    puts $eco_log "root $name/$pin from [[$iterm getNet] getName]"
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend touched_nets [$iterm getNet]
        }
    }
}

# Dead logic
# Combinational cells and buffers whose outputs no longer reach any load are removed, in rounds, since each
# removal can leave the cells ahead of it dead too. Registers, clock gates and macros stay.
proc is_dead {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

set removed {}
set candidates [lsort -unique $touched_nets]
while {[llength $candidates]} {
    set next {}
    foreach net $candidates {
        if {[catch {$net getName}]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [lsearch -exact $new_cells $driver] >= 0 || ![is_dead $driver]} continue
        $driver setDoNotTouch 0
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && ![$input isSpecial] && [$iterm isInputSignal]} {
                lappend next $input
            }
        }
        lappend removed [$driver getName]
        puts $eco_log "removed [$driver getName] ([[$driver getMaster] getName])"
        odb::dbInst_destroy $driver
    }
    set candidates [lsort -unique $next]
    set touched_nets [concat $touched_nets $next]
}
set dead_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr dead_nets
    }
}
puts "eco: [llength $new_cells] cells added, [llength $removed] removed, $dead_nets nets without pins removed"

# Placement
# Each new cell starts at the mean of the cells it connects to, in rounds so that cells joined only to other
# new cells follow them, and the legalizer then moves only new cells, every start cell being locked. The fill
# within a few rows of each new cell gives way and is placed again afterwards.
proc connected_places {inst placed} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
            lappend points [dict get $placed [$neighbour getName]]
        }
    }
    return $points
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [[$inst getMaster] getType] eq "CORE"} {
        dict set placed [$inst getName] [$inst getLocation]
    }
}
set waiting $new_cells
for {set round 0} {$round < 20 && [llength $waiting]} {incr round} {
    set still {}
    foreach inst $waiting {
        set points [connected_places $inst $placed]
        if {![llength $points]} {
            lappend still $inst
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set x [expr {int($x / [llength $points])}]
        set y [expr {int($y / [llength $points])}]
        $inst setLocation $x $y
        dict set placed [$inst getName] [list $x $y]
    }
    set waiting $still
}
if {[llength $waiting]} {
    error "eco: [llength $waiting] new cells connect to nothing placed"
}

proc clear_fill {cells x_window y_window} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        foreach cell $cells {
            lassign [$cell getLocation] x y
            if {abs([$box xMin] - $x) < $x_window && abs([$box yMin] - $y) < $y_window} {
                odb::dbInst_destroy $inst
                incr count
                break
            }
        }
    }
    return $count
}

# The window is 1.5 um either side and the cell's own row and the next.
set fill_removed [clear_fill $new_cells 1500 300]

# Every start cell is locked while the legalizer runs and gets its own status back afterwards, and a start cell
# that moved anyway stops the stage.
proc legalize_new_cells {} {
    global start_cells reports
    set block [ord::get_db_block]
    set returned 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
            # The repair commands may shift a cell by a site or two; it goes back where it was.
            set place [lindex [dict get $start_cells $name] 0]
            if {$place ne [$inst getLocation]} {
                $inst setLocation {*}$place
                incr returned
            }
            $inst setPlacementStatus LOCKED
        } elseif {![dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    if {$returned} {
        puts "eco: $returned start cells that a repair had shifted went back to their places"
    }
    detailed_placement
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} continue
        lassign [dict get $start_cells $name] place master status
        $inst setPlacementStatus $status
        if {$place ne [$inst getLocation]} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        error "eco: [llength $moved] start cells moved in legalization: [lrange $moved 0 9]"
    }
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
}

legalize_new_cells
check_placement -verbose
puts "eco: new cells legalized, $fill_removed fill cells gave way, no start cell moved"

# Routing
# The touched nets lose their wires and the router lays them again beside the released wiring.
proc reroute {nets} {
    global reports
    set count 0
    foreach net [lsort -unique $nets] {
        if {[catch {$net getName}] || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    global_route
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc.rpt -verbose 1
    return $count
}

set live_nets {}
foreach net [lsort -unique $touched_nets] {
    if {![catch {$net getName}]} {
        lappend live_nets $net
    }
}
set rerouted [reroute $live_nets]
puts "eco: $rerouted nets routed again"

# Timing of the patched paths
# The released layout met every check, so any miss now lies on a patched path. Hold is repaired on extracted
# wires in rounds, as in the route stage, and each round routes again only what it changed.
proc extract_for_timing {} {
    global block_dir
    extract_parasitics -ext_model_file $::env(KIT_RCX)
    write_spef $block_dir/6_eco.spef
    read_spef $block_dir/6_eco.spef
}

proc worst_slack {delay} {
    set worst 1e9
    foreach corner {SS FF} {
        foreach path [find_timing_paths -corner $corner -path_delay $delay] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

proc changed_nets {before} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
                && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

proc cell_places {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}

# Setup is repaired to 40 ps on the patched paths, since the patch's cells come unsized from synthesis, placed
# where the legalizer found room, and a released engine holds far more than that.
# Slew and load are repaired too: the patch's cells hang new loads on released nets. Start cells are
# dont_touch meanwhile, so that only the patch's own cells are sized and new buffers are added.
set setup_margin 40
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]
            && ![string match FILLER* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
for {set round 1} {$round <= 3} {incr round} {
    extract_for_timing
    set setup [worst_slack max]
    set hold [worst_slack min]
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    puts [format "eco: timing round %d, worst setup %.1f ps, worst hold %.1f ps, %d slew and %d load misses" \
        $round $setup $hold $slews $loads]
    if {$setup >= $setup_margin && $hold >= 0.2 && $slews == 0 && $loads == 0} break
    set before [cell_places]
    if {$slews || $loads} {
        repair_design
    }
    if {$setup < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {$hold < 0.2} {
        unset_dont_use $delay_cells
        repair_timing -hold -hold_margin 0.5
        set_dont_use $delay_cells
    }
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend new_cells $inst
        }
    }
    incr fill_removed [clear_fill $new_cells 3000 600]
    legalize_new_cells
    puts "eco: [reroute [changed_nets $before]] nets routed again after repair"
}
puts "eco: $fill_removed fill cells gave way in all"
foreach inst $held_cells {
    $inst setDoNotTouch 0
}

set antennas [check_antennas -report_file $reports/eco_antenna.txt]
if {$antennas > 0} {
    error "$antennas nets break antenna rules, see $reports/eco_antenna.txt"
}
close $eco_log
save_stage $block_dir 6_eco
