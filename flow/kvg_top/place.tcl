# kvg_top placement at the slow corner with ideal clocks

set start_db $::env(BLOCK_DIR)/2_floorplan.odb
source flow/kvg_top/setup.tcl
set reports $block_dir/reports
file mkdir $reports

# Revision bits
# Synthesis leaves each bit of the revision field as a tie cell and a buffer, which the revision cells replace
# after global placement. Until then they are dont_touch: timing-driven placement removes buffers, and on
# release 4.0's first engine it gave one of the two pins by which a cell loads bit 1 a tie of its own, which no
# metal fix of the revision would reach (runs/035).
set revision_parts {}
set revision_part_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_revision\.g_bit\\?\[\d+\\?\]\.u_cell/} [$inst getName]]} {
        lappend revision_parts [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
                lappend revision_part_nets [[$iterm getNet] getName]
            }
        }
    }
}
if {[llength $revision_parts] != 16} {
    error "place: [llength $revision_parts] cells of the revision bits, not 16"
}
set_dont_touch $revision_parts
set_dont_touch $revision_part_nets

# Global placement
# The top's cells fill about a third of the spine. A density target above that keeps each unit close to the
# slice pins and ports that it serves instead of spreading it along the spine.
set density 0.55
global_placement -timing_driven -density $density

# Spare cells, in the spine and the channels, placed as in the slice after the first placement
source flow/spares.tcl
set spare_plan [insert_spares kvg_top]
puts [format "spares: every row site within %.1f um of a group" [spare_coverage $spare_plan]]

# Revision cells
source flow/revision.tcl

# Scan chains
# Eight chains of clk flops, in strips of equal count from west to east on bits 32, 33 and 35 to 40 of the scan
# ports, and one chain of ring_clk flops on bit 34. Each chain loops out from the end of its strip nearer the
# middle channel, where the scan pins are, and back. Every scan flop of the top joins a chain.
source flow/kvg_top/scan.tcl
set scan_masters {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}
set domains [dict create clk {} ring_clk {}]
set clock_of [dict create]
foreach clock [dict keys $domains] {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master]} {
        error "scan: [$inst getName] is a $master, which has no scan twin"
    }
    if {$master ni $scan_masters || [string match spare_* [$inst getName]]} continue
    if {![dict exists $clock_of [$inst getName]]} {
        error "scan: [$inst getName] is clocked by no top clock"
    }
    dict lappend domains [dict get $clock_of [$inst getName]] $inst
}
set die [[ord::get_db_block] getDieArea]
set spine_middle [expr {[ord::dbu_to_microns [$die yMax]] / 2}]
set middle_x [expr {[$die xMax] / 2}]
set core_bits {32 33 35 36 37 38 39 40}
set core_flops [lsort -integer -index 1 [lmap inst [dict get $domains clk] {list $inst [lindex [inst_center $inst] 0]}]]
set count [llength $core_flops]
set strips [llength $core_bits]
set chains [dict create]
for {set strip 0} {$strip < $strips} {incr strip} {
    set flops [lrange $core_flops [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
    set direction [expr {[lindex $flops [expr {[llength $flops] / 2}] 1] < $middle_x ? -1 : 1}]
    dict set chains [lindex $core_bits $strip] \
        [spine_chain_order [lmap flop $flops {lindex $flop 0}] $direction $spine_middle 4.0 $no_chain_end]
}
dict set chains 34 [spine_chain_order [dict get $domains ring_clk] 1 $spine_middle 4.0 $no_chain_end]
stitch_scan_chains [dict values $chains] scan_in scan_out [dict keys $chains]
dict for {bit walk} $chains {
    puts "scan: chain $bit has [llength $walk] flops, from [[lindex $walk 0] getName] to [[lindex $walk end] getName]"
}
global_placement -timing_driven -incremental -density $density

# Electrical repair
# Every port gets a buffer. scan_en reaches every flop, so a fan-out limit gives it a buffer tree.
estimate_parasitics -placement
buffer_ports

# Port buffers at their ports
# buffer_ports leaves alone a port whose net already drives a single buffer, as synthesis gave 50 of the inputs
# (most of the scan inputs among them), and global placement had put those up to 83 um inside. The engine's
# view gives each port one lumped pin load, which over such a wire timed scan_in[11] 5.9 ps apart from flat
# timing (Runs, record 020). Every port buffer moves onto its port, and repair keeps it there from here on.
source flow/kvg_top/port_buffers.tcl
set port_buffers [port_buffer_names]
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [$bterm getBBox]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] ni $port_buffers} continue
        set master [$inst getMaster]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        if {abs($x - [lindex [$inst getLocation] 0]) + abs($y - [lindex [$inst getLocation] 1]) > 2000} {
            incr moved
        }
        $inst setLocation $x $y
    }
}
detailed_placement
set_dont_touch $port_buffers
puts "place: [llength $port_buffers] port buffers kept at their ports, $moved of them moved there"
set_max_fanout 24 [current_design]
repair_design
detailed_placement

# Timing repair with ideal clocks
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone,split"
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_stage $reports/place 5 max
fail_on_unconstrained $reports/place_check_setup.txt
fail_on_illegal_macros
fail_on_open_supplies {VDD VSS}

save_stage $block_dir 3_place

# Spine route estimate
# Global routing with the full track capacity of every layer, then the use of M4 and M6 in the spine, which the
# spine's track budget holds under 85%.
source flow/kvg_top/spine_use.tcl
set_global_routing_layer_adjustment M2-M7 0.0
global_route -allow_congestion -verbose
report_spine_use $reports/spine_congestion.txt
puts [exec cat $reports/spine_congestion.txt]
