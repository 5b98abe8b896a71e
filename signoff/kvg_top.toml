# kvg_top: sign-off configuration of the engine with eight hardened slices
include = "signoff/kvg_top.limits.toml"
design = "designs/kvg_top.json"
patience = 4

[files]
synth = "build/kvg_top/synth.v"
def = "build/kvg_top/final.def"
gds = "build/kvg_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvg_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvg_top/shift.sdc"]

[[macro]]
name = "kvg_slice"
lef = "build/kvg_slice/views/kvg_slice.lef"
gds = "build/kvg_slice/final.gds"
lib = { slow = "build/kvg_slice/views/kvg_slice_ss.lib", typical = "build/kvg_slice/views/kvg_slice_tt.lib", fast = "build/kvg_slice/views/kvg_slice_ff.lib" }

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pin and pass a two-flop synchronizer"

# Scan ports in functional mode, a share of their clock's period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

# Every port in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
