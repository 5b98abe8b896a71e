# kvg_top metal-only ECO: the routed engine rewired by make top-metal-eco, against its own start
include = ["signoff/kvg_top.limits.toml", "signoff/kvg_top.common.toml", "signoff/kvg_top_metal_eco.$changes.frozen.toml"]
# The RTL with the ECO's patches from eco/, which make top-metal-eco copies and patches into the ECO's folder
design = "$build/kvg_top_metal_eco/kvg_top.json"
patience = 4

[vars]
build = "build"
period_ps = "1111"
# Each change list has its own [frozen] section, as the slice's lists do, since a section holds for one start.
changes = "revision_03_spine_buffer"

# The ECO makes no new netlist: synth is the start's, which the rtl check does not read.
[files]
synth = "$build/kvg_top_metal_eco/start/synth.v"
def = "$build/kvg_top_metal_eco/final.def"
gds = "$build/kvg_top_metal_eco/final.gds"
