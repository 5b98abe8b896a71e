# kvg_slice clock tree, then timing repair with propagated clocks at SS and FF

set start_db $::env(BLOCK_DIR)/3_place.odb
source flow/kvg_slice/corners.tcl
set block [ord::get_db_block]

# SRAM clock pins
# The tree builder gives macros on a register clock net a tree of their own, which clocked them well ahead of
# the flops. The table SRAM and the register file therefore leave the root net for the build and join the
# register tree at its nearest leaf afterwards. The prefetch SRAMs have their half gates to themselves and stay.
proc is_register_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match *clk [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
        if {[is_register_clock_net $net]} {
            dict lappend macro_clocks [$inst getName] [list [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
}
puts "clock: clock pins of [dict size $macro_clocks] macros taken off register clock nets"

# Tree
# Clock wires are estimated on M5, where the global router lays most of the tree, instead of the kit's
# average over thinner layers (19 against 51 ohm a micron). The skew bound keeps the builder from spending
# skew on data paths, since the port budgets count from the mean arrival.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -no_inverters -max_skew 30

# Each macro joins its own clock one level above the leaf whose driver stands nearest to its clock pins,
# through a buffer of its own at the pins. A macro clock pin loads 25 fF, as much as a leaf's registers, and
# hung on the leaf net itself the register file was clocked over 25 ps after the flops.
proc clock_leaves {net} {
    set leaves {}
    set flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend leaves {*}[clock_leaves [$out getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* $master]} {
            set flops 1
        }
    }
    if {$flops} {
        lappend leaves $net
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

dict for {name pins} $macro_clocks {
    set inst [$block findInst $name]
    set root_name [lindex $pins 0 1]
    set box [[iterm_of $inst [lindex $pins 0 0]] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach leaf [clock_leaves [$block findNet $root_name]] {
        lassign [inst_center [driver_of $leaf]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "clock: no register leaf under $root_name for $name"
    }
    set leaf_buffer [driver_of $nearest]
    set parent [[iterm_of $leaf_buffer A] getNet]
    set load_pins {}
    foreach pin $pins {
        [iterm_of $inst [lindex $pin 0]] connect $parent
        lappend load_pins [get_pins $name/[lindex $pin 0]]
    }
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $load_pins \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name clkbuf_macro -net_name clknet_macro
    puts [format "clock: %s beside %s, %.1f um from its clock pins" $name [$leaf_buffer getName] \
        [ord::dbu_to_microns $best]]
}
detailed_placement

# Tree reports
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/cts_latency.txt
foreach corner {SS FF} {
    puts "clock: latency at $corner"
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1
}

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]

# Timing repair
# Hold is padded 10 ps past zero, the margin that flat timing of the engine takes from a slice.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
foreach corner {SS FF} {
    report_clock_skew -corner $corner -digits 1 > $reports/cts_skew_[string tolower $corner].txt
}
report_stage $reports/cts 20 {max min}
fail_on_unconstrained $reports/cts_check_setup.txt

save_stage $block_dir 4_cts
