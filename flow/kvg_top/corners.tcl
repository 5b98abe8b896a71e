# kvg_top: the slow and the fast corner in one session, for the stages from the clock tree on

source flow/lib.tcl

set design kvg_top
set block_dir [env_or BLOCK_DIR build/kvg_top]
set sdc [env_or TOP_FUNC_SDC constraints/kvg_top/func.sdc]
set slice_views [env_or SLICE_VIEWS build/kvg_slice/views]

# The RVT buffers of the port drivers and the slice's view, on top of the kit
set level_libs [dict create]
foreach corner {SS FF} {
    dict set level_libs $corner [concat [env_or TOP_EXTRA_LIBS_$corner ""] \
        $slice_views/kvg_slice_[string tolower $corner].lib]
}
source flow/corners.tcl

set_wire_rc -signal -layers {M4 M5 M6 M7}
set routing_layers M2-M7
set_routing_layers -signal $routing_layers -clock $routing_layers
