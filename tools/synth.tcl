# Synthesis of either level, with design, libraries and outputs passed in the environment by make

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [env_or SYNTH_TOP kvg_slice]
set out [env_or SYNTH_OUT build/$top/synth.v]
set dir [env_or SYNTH_DIR [file dirname $out]]
file mkdir $dir

set_thread_count [env_or THREADS 8]

# Libraries: the slow corner, standard cells first since the first file sets the units
foreach lib [concat $::env(SYNTH_LIBS) [env_or SYNTH_MACRO_LIBS ""]] {
    read_liberty $lib
}
foreach lef [env_or SYNTH_LEFS ""] {
    read_lef $lef
}
set_dont_use [env_or SYNTH_DONT_USE ""]

# Registers stay as written and store the source's value, so that the sign-off's register check and the
# equivalence check can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules that keep their level and ports, such as the revision cells, whose constants must reach the
# layout as cells of their own
set kept_modules [env_or SYNTH_KEEP_PORTS ""]
if {[llength $kept_modules]} {
    set_keep_hierarchy -ports {*}$kept_modules
}

# Sources
set rtl_options [list -top $top]
foreach include [env_or SYNTH_INCLUDE ""] {
    lappend rtl_options -include $include
}
foreach box [env_or SYNTH_BLACKBOXES ""] {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so ports are timed from the edge there and
# not from the clock's source.
set_clock_latency 0 [all_clocks]

synthesize -effort [env_or SYNTH_EFFORT medium] -stages $dir/stages

report_results > $dir/synth_results.txt
report_cell_usage > $dir/synth_cells.txt
report_design_area > $dir/synth_area.txt
report_estimate > $dir/synth_estimate.txt
report_checks -path_count 20 > $dir/synth_paths.txt
write_register_record $dir/synth_registers.tsv
write_netlist $out
