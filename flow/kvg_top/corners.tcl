# kvg_top: the slow and the fast corner in one session, for the stages from the clock tree on

source flow/lib.tcl

set design kvg_top
set block_dir [env_or BLOCK_DIR build/kvg_top]
set sdc [env_or TOP_FUNC_SDC constraints/kvg_top/func.sdc]
set slice_views [env_or SLICE_VIEWS build/kvg_slice/views]
set reports $block_dir/reports
file mkdir $reports

# Setup is repaired at SS and hold at FF, so both corners are loaded before anything else.
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat $::env(KIT_LIBS_$corner) $::env(KIT_MACRO_LIBS) [env_or TOP_EXTRA_LIBS_$corner ""] \
            $slice_views/kvg_slice_[string tolower $corner].lib] {
        read_liberty -corner $corner $lib
    }
}
read_db $start_db
source $::env(KIT_RC)

read_sdc $sdc
unset_case_analysis [get_ports scan_en]

set_dont_use [lsearch -all -inline -not $::env(KIT_DONT_USE) SDF*]

# Hold repair alone may take the kit's delay cells, which the tiny cells' pattern bars.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]

set_wire_rc -signal -layers {M4 M5 M6 M7}
set routing_layers M2-M7
set_routing_layers -signal $routing_layers -clock $routing_layers
