# kvg_slice views for the top: abstract and timing model of the routed slice, one corner a session

set start_db $::env(BLOCK_DIR)/final.odb
set writing_views 1
set clock_tree_built 1
source flow/kvg_slice/setup.tcl
source flow/views.tcl

# Extracted wires, and the port budgets read again against the clock arrival on them
# The views are written on the sign-off's extraction of this corner, which the top's sign-off reads with them.
read_spef $::env(VIEW_SPEF)
read_sdc_without_drivers $sdc $block_dir

write_block_views kvg_slice $corner $block_dir/views clk
