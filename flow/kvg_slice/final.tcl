# kvg_slice final database, then its extracted timing and clock reports

set start_db $::env(BLOCK_DIR)/5_route.odb
set clock_tree_built 1
source flow/kvg_slice/corners.tcl

set latency_options {}
source flow/final.tcl
