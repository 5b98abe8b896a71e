# kvg_slice views for the top: abstract and timing model of the routed slice, one corner a session

set start_db $::env(BLOCK_DIR)/final.odb
set writing_views 1
set clock_tree_built 1
source flow/kvg_slice/setup.tcl
set view_dir $block_dir/views
file mkdir $view_dir

# Extracted wires, and the port budgets read again against the clock arrival on them
read_spef $block_dir/final.spef
read_sdc_without_drivers $sdc $block_dir

write_derated_timing_model kvg_slice $corner $view_dir/kvg_slice_[string tolower $corner].lib clk

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/kvg_slice.lef
}
