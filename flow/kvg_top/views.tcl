# kvg_top views for chip integration: abstract and timing model of the routed engine, one corner a session

source flow/lib.tcl
set start_db [env_or BLOCK_DIR build/kvg_top]/final.odb
set clock_tree_built 1
set writing_views 1
source flow/kvg_top/setup.tcl
set view_dir $block_dir/views
file mkdir $view_dir

# Extracted wires, and the port budgets read again against the clock arrival on them
# The views are written on the sign-off's extraction of this corner, which chip integration times against,
# since the flow's own extraction put the ports up to 15 ps off flat timing (Runs, record 012).
read_spef [env_or VIEW_SPEF $block_dir/final.spef]
read_sdc_without_drivers $sdc $block_dir

write_derated_timing_model kvg_top $corner $view_dir/kvg_top_[string tolower $corner].lib {clk ring_clk}

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/kvg_top.lef
}
