# The slow and the fast corner in one session, for the stages from the clock tree on. The level's corners.tcl
# sets design, block_dir, sdc and level_libs (its own Liberty files by corner) first.

set reports $block_dir/reports
file mkdir $reports

# Setup is repaired at SS and hold at FF, so both corners are loaded before anything else.
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat $::env(KIT_LIBS_$corner) $::env(KIT_MACRO_LIBS) [dict get $level_libs $corner]] {
        read_liberty -corner $corner $lib
    }
}
read_db $start_db
source $::env(KIT_RC)

read_sdc $sdc
unset_case_analysis [get_ports scan_en]

set_dont_use [lsearch -all -inline -not $::env(KIT_DONT_USE) SDF*]

# Hold repair alone may take the kit's delay cells, which the tiny cells' pattern bars: they pad a path with
# less area than buffers do.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
