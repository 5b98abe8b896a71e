# kvg_slice: sign-off configuration of the hardened slice
include = ["signoff/kvg_slice.limits.toml", "signoff/kvg_slice.common.toml"]
design = "designs/kvg_slice.json"

# Build folder, which a layout experiment can redirect with -D build=FOLDER
[vars]
build = "build"
# The core clock's period in ps of the speed grade (plan, Speed grades); make passes its own GRADE's
period_ps = "1111"

[files]
synth = "$build/kvg_slice/synth.v"
def = "$build/kvg_slice/final.def"
gds = "$build/kvg_slice/final.gds"

# Fault of the floorplan and scan target check: the east SRAM of each bit lane mirrored like the west one.
# The placed database is rebuilt from the patched floorplan, and the synthesized netlist is kept. The check
# also holds the floorplan DEF's pins to the pin map, so the copy without the fault needs that DEF too.
[[fault]]
patch = "tests/faults/sram_pair_mirrored.patch"
build = "make --no-print-directory slice-place THREADS=4 -o build/kvg_slice/synth.v"
command = "make --no-print-directory slice-check THREADS=4 -o build/kvg_slice/3_place.odb"
says = "do not face each other"
needs = ["build/kvg_slice/synth.v", "build/kvg_slice/3_place.odb", "build/kvg_slice/2_floorplan.def"]
