# kvg_slice floorplan: core, scan flops, macros, pins on the spine edge, taps and power grid

set start_netlist $::env(SYNTH_NETLIST)
source flow/kvg_slice/setup.tcl
set block [ord::get_db_block]

# Core size
# The core holds the macros and the standard cells at 52% utilization (cell area over core area less macro area),
# flops counted at the area of their scan twins. Its height is an even number of rows, so that the copies
# mirrored into the lower row keep the row pattern, and its width makes the engine a 2:1 rectangle of four slice
# columns over a spine and four under it (flow/outline.tcl).
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set margin 0.54
set utilization 0.52
set twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $twins [$master getName]]]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
source flow/outline.tcl
lassign [outline_slice_core [expr {$macro_area + $cell_area / $utilization}] $margin $site_width $row_height] \
    core_width rows
set core_height [expr {$rows * $row_height}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(KIT_TRACKS)
set_routing_layers -signal $routing_layers -clock $routing_layers
puts [format "floorplan: core %.2f x %.2f um, %d rows, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $core_width $core_height $rows $cell_area $macro_area \
    [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]

# Scan flops
puts "scan: [swap_scan_flops $twins scan_en] flops swapped for scan flops"

# Macros
# Every macro stands against the north edge, away from the spine. The 256x128 SRAMs have their pins on the left
# edge. SRAMs 2h and 2h+1 hold bits 127:0 and 255:128 of half h, so the two SRAMs of one bit lane (both halves)
# face each other across a channel, where the lane's write data fan out to both and its read data meet in the
# drain mux. The lanes are found from the write-stream bits that each SRAM's read data reach. The table SRAM
# and the register file stand in one column east of the lanes, mirrored so that their pins face the logic
# band in the east, the register file lower, nearer the merge lanes.
# A channel of 14 um keeps rows of 11.8 um between the keep-outs and about 680 M3 and M5 tracks for the 540 SRAM
# pins that open into it.
set channel 14.0
set core_left $margin
set core_top [expr {$margin + $core_height}]
set macro_gap 1.08

set lanes {low {} high {}}
foreach sram [macros_of fakeram_256x128] {
    set low 0
    set high 0
    foreach port [ports_reached_from $sram rd_out* 24] {
        if {[regexp {^wr_data\[(\d+)\]$} $port -> bit]} {
            if {$bit < 128} { incr low } else { incr high }
        }
    }
    if {$low >= $high} {
        dict lappend lanes low $sram
    } else {
        dict lappend lanes high $sram
    }
    puts "floorplan: [$sram getName] reaches $low low and $high high write-stream bits"
}
if {[llength [dict get $lanes low]] != 2 || [llength [dict get $lanes high]] != 2} {
    error "floorplan: the prefetch SRAMs do not form two bit lanes of two"
}

set x $core_left
foreach lane {low high} {
    lassign [dict get $lanes $lane] west east
    lassign [macro_size $west] width height
    place_macro_fixed $west $x [expr {$core_top - $height}] MY
    set lane_left($lane) $x
    set x [expr {$x + $width + $channel}]
    place_macro_fixed $east $x [expr {$core_top - $height}] R0
    set x [expr {$x + $width}]
}
set column_left $x

set table [lindex [macros_of fakeram7_256x32] 0]
set regfile [lindex [macros_of fakeregfile_64x64] 0]
lassign [macro_size $table] table_width table_height
lassign [macro_size $regfile] regfile_width regfile_height
place_macro_fixed $table $column_left [expr {$core_top - $table_height}] MY
place_macro_fixed $regfile $column_left [expr {$core_top - $table_height - $macro_gap - $regfile_height}] MY
set column_right [expr {$column_left + max($table_width, $regfile_width)}]
fail_on_illegal_macros

# Pins
# Every pin is on the south edge, which faces the spine in all eight copies. Each bit lane's response and
# write-stream bits lie under that lane's SRAM pair, control and scan under the macro column, and the partial
# link under the merge logic in the east. The pins come from the pin map that PIN_MAP names (release 4.1's
# pins, flow/kvg_slice/pin_map.csv) and must keep these rules; with PIN_MAP=rule the pin placer places them
# by the rules (flow/pin_map.tcl).
proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}
proc bits {bus first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

set lane_end(low) $lane_left(high)
set lane_end(high) $column_left
set control_end [expr {$column_right + 4.0}]
source flow/pin_map.tcl
pin_rule_layers {bottom {M3 M5}}
pin_rule_min_tracks 2
pin_rule_size M3 0.018 0.037
pin_rule_size M5 0.024 0.084
pin_rule_region bottom 0 $lane_end(low) [concat [bits rsp_data 0 127] [bits wr_data 0 127]]
pin_rule_region bottom $lane_end(low) $lane_end(high) [concat [bits rsp_data 128 255] [bits wr_data 128 255]]
pin_rule_region bottom $lane_end(high) $control_end \
    [port_names {clk rst_n scan_* cfg_* grp_* table_* desc_* req_* stat_* rsp_valid rsp_half rsp_request* wr_request wr_valid wr_kind wr_beat* wr_last wr_grant}]
pin_rule_region bottom $control_end $die_width [port_names {part_*}]
place_level_pins {place_pins -hor_layers M4 -ver_layers {M3 M5} -exclude left:* -exclude right:* -exclude top:*}

# Taps
# Rows stop 1.08 um short of a macro's side, which leaves the router room to reach the SRAM pins from the
# channel, and one row short of its bottom.
set halo_x 1.08
set halo_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Power grid
# M1 and M2 rails along the rows, M5 straps across the core and over the macros, whose M4 supply stripes they
# meet, and M6 straps, which are the slice's supply pins for the top's M7 straps. With a strap pair every
# 5.4 um, no cell sits more than 2.7 um of rail from a strap, and a hand estimate puts the rails' own drop near
# 0.1% of the supply at the slice's estimated 38 mW.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The wide power vias would stand their cuts 34 nm apart, under the deck's 45 nm; a pitch of 80 nm leaves 56.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.08 0.08}

# Over the macros M5 straps stand four times as dense, since each macro draws its whole current through the M5
# straps that cross its M4 stripes, and the register file's drop sets the slice's worst node.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} -halo {1.08 0.54}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6} -cut_pitch {0.08 0.08}

pdngen
check_pins_against_grid 0.072
fail_on_open_supplies {VDD VSS}

save_stage $block_dir 2_floorplan
