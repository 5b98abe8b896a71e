# kvg_top views for chip integration: abstract and timing model of the routed engine, one corner a session

source flow/lib.tcl
set start_db [env_or BLOCK_DIR build/kvg_top]/final.odb
set clock_tree_built 1
set writing_views 1
source flow/kvg_top/setup.tcl
source flow/views.tcl

# Extracted wires, and the port budgets read again against the clock arrival on them
# The views are written on the sign-off's extraction of this corner, which chip integration times against,
# since the flow's own extraction put the ports up to 15 ps off flat timing (Runs, record 012).
read_spef $::env(VIEW_SPEF)
read_sdc_without_drivers $sdc $block_dir

write_block_views kvg_top $corner $block_dir/views {clk ring_clk}
