# Routed netlists of both levels, linked flat, with their extracted parasitics at one corner

source checks/common.tcl

set level [env_or CHECK_LEVEL kvg_top]
set corner [env_or CHECK_CORNER SS]
set mode [env_or CHECK_MODE func]
set corner_mode "$corner $mode"
set slice_dir [env_or CHECK_SLICE_DIR build/signoff/kvg_slice]
set top_dir [env_or CHECK_TOP_DIR build/signoff/kvg_top]
set out [env_or CHECK_OUT build/checks/$level/[string tolower $corner]_$mode]
file mkdir $out
set sdc [need_file [env_or CHECK_SDC constraints/$level/$mode.sdc]]
set slice_netlist [need_file $slice_dir/layout/final.v]
set slice_spef [need_file $slice_dir/parasitics/$corner.spef]
if {$level eq "kvg_top"} {
    set top_netlist [need_file $top_dir/layout/final.v]
    set top_spef [need_file $top_dir/parasitics/$corner.spef]
}

# Views
foreach lib [concat $::env(KIT_LIBS_$corner) $::env(KIT_MACRO_LIBS) [env_or TOP_EXTRA_LIBS_$corner ""]] {
    read_liberty $lib
}

# Netlists and parasitics
read_verilog $slice_netlist
if {$level eq "kvg_top"} {
    read_verilog $top_netlist
    link_design kvg_top
    set slices [lsort [lmap cell [get_cells -filter "ref_name == kvg_slice" *] {get_full_name $cell}]]
    if {[llength $slices] != 8} {
        fail "the top holds [llength $slices] slices, not 8: $slices"
        finish
    }
    read_spef $top_spef
    foreach slice $slices {
        read_spef -path $slice $slice_spef
    }
} else {
    link_design kvg_slice
    set slices {}
    read_spef $slice_spef
}

# The constraints' port budgets count from the mean arrival on the built tree.
set ::clock_tree_built 1

# In shift mode scan_en opens every clock gate by its test enable. A clock gate whose test enable is a constant
# 1 passes no clock edge in the timer, which would leave every gated register untimed, so the constant is
# put on the scan flops' own enable pins instead and the clock gates see scan_en as data.
set shift_held 0
proc hold_shift_at_flops {} {
    if {$::shift_held} {
        return
    }
    set ::shift_held 1
    unset_case_analysis [get_ports scan_en]
    set enables [get_pins -hierarchical -filter "lib_pin_name == SE" *]
    set flop_enables {}
    foreach pin $enables {
        if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend flop_enables $pin
        }
    }
    if {![llength $flop_enables]} {
        fail "no scan flop enable found"
        finish
    }
    set_case_analysis 1 $flop_enables
    puts "shift: scan_en held at 1 on [llength $flop_enables] scan flops, clock gates left open"
}
