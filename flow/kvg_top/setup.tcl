# kvg_top: views, constraints and wire values that every stage reads

source flow/lib.tcl

set design kvg_top
set block_dir [env_or BLOCK_DIR build/kvg_top]
set corner [env_or CORNER SS]
set sdc [env_or TOP_FUNC_SDC constraints/kvg_top/func.sdc]
set slice_views [env_or SLICE_VIEWS build/kvg_slice/views]
file mkdir $block_dir

# Views: the kit, its RVT buffers for the port drivers that the constraints name, and the slice
read_timing_views $corner
foreach lib [env_or TOP_EXTRA_LIBS_$corner ""] {
    read_liberty $lib
}
read_liberty $slice_views/kvg_slice_[string tolower $corner].lib
if {[info exists start_db]} {
    read_db $start_db
} else {
    read_layout_views
    read_lef $slice_views/kvg_slice.lef
    read_verilog $start_netlist
    link_design $design
}

# A timing model counts the clock port's driving cell into every arc, so the views read the constraints
# without their drivers.
if {[info exists writing_views]} {
    read_sdc_without_drivers $sdc $block_dir
} else {
    read_sdc $sdc
}
source $::env(KIT_RC)

# The flow leaves scan_en free, so that shift paths are repaired too; sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# Scan flops stay free to be resized once they are swapped in.
set_dont_use [lsearch -all -inline -not $::env(KIT_DONT_USE) SDF*]

# Signals route on M2 to M7, with the spine's long nets on M4 to M7. M8 and M9 carry power only.
set_wire_rc -signal -layers {M4 M5 M6 M7}
set routing_layers M2-M7
if {[info exists start_db]} {
    set_routing_layers -signal $routing_layers -clock $routing_layers
}
