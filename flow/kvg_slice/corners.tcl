# kvg_slice: the slow and the fast corner in one session, for the stages from the clock tree on

source flow/lib.tcl

set design kvg_slice
set block_dir [env_or BLOCK_DIR build/kvg_slice]
set sdc constraints/kvg_slice/func.sdc
set level_libs {SS {} FF {}}
source flow/corners.tcl

set routing_layers M2-M6
set_routing_layers -signal $routing_layers -clock $routing_layers
