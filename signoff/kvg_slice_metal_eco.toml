# kvg_slice metal-only ECO: the routed slice rewired by make slice-metal-eco, against its own start
include = ["signoff/kvg_slice.limits.toml", "signoff/kvg_slice.common.toml", "signoff/kvg_slice_metal_eco.$changes.frozen.toml"]
# The RTL with the ECO's patches from eco/, which make slice-metal-eco-rtl copies and patches into the ECO's folder
design = "$build/kvg_slice_metal_eco/kvg_slice.json"

[vars]
build = "build"
period_ps = "1111"
# Each change list has its own [frozen] section, since the layers and the clocked cells follow the list and its base.
changes = "slice_spare_flop_41"

# The ECO makes no new netlist: synth is the start's, which the rtl check does not read.
[files]
synth = "$build/kvg_slice_metal_eco/start/synth.v"
def = "$build/kvg_slice_metal_eco/final.def"
gds = "$build/kvg_slice_metal_eco/final.gds"
