# kvg_slice: views, constraints and wire values that every stage reads

source flow/lib.tcl

set design kvg_slice
set block_dir [env_or BLOCK_DIR build/kvg_slice]
set corner [env_or CORNER SS]
set sdc constraints/kvg_slice/func.sdc

read_timing_views $corner
if {[info exists start_db]} {
    read_db $start_db
} else {
    read_layout_views
    read_verilog $start_netlist
    link_design $design
}

source $::env(KIT_RC)

# Views of the placed slice keep the functional mode as written. The flow itself leaves scan_en free, so that
# shift paths are repaired too, and sign-off holds it in each mode.
if {[info exists writing_views]} {
    read_sdc_without_drivers $sdc $block_dir
} else {
    read_sdc $sdc
    unset_case_analysis [get_ports scan_en]
}

# Scan flops stay free to be resized once they are swapped in.
set_dont_use [lsearch -all -inline -not $::env(KIT_DONT_USE) SDF*]

# Signal and clock routes stay on M2 to M6, the top's M7 passes over the slice.
set routing_layers M2-M6
if {[info exists start_db]} {
    set_routing_layers -signal $routing_layers -clock $routing_layers
}
