# kvg_slice: sign-off configuration of the hardened slice
include = "signoff/kvg_slice.limits.toml"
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

# The 900 MHz speed grade (plan, Speed grades): the core clock's period at SS
[[goal]]
figure = "period_ns"
max = 1.111

[[mode]]
name = "func"
sdc = ["constraints/kvg_slice/func.sdc"]
vars = { KVG_PERIOD_PS = "$period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/kvg_slice/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Slice port budget: 60% of the period outside for inputs, 70% for outputs, from the mean clock arrival
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[allow]]
what = "unread_input"
names = ["part_last"]
reason = "the merge unit ends each partial by its count of sixteen data beats; part_last is read only by an assertion that checks the sender"

# Fault of the floorplan and scan target check: the east SRAM of each bit lane mirrored like the west one.
# The placed database is rebuilt from the patched floorplan, and the synthesized netlist is kept.
[[fault]]
patch = "tests/faults/sram_pair_mirrored.patch"
build = "make --no-print-directory slice-place THREADS=4 -o build/kvg_slice/synth.v"
command = "make --no-print-directory slice-check THREADS=4 -o build/kvg_slice/3_place.odb"
says = "do not face each other"
needs = ["build/kvg_slice/synth.v", "build/kvg_slice/3_place.odb"]
