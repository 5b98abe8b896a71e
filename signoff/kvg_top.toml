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

[power]
# Package bumps on a 50 um grid for each rail, the two grids half a pitch apart. Each bump is
# a 16 um pad, fed at three points on every M9 strap of its rail under it. Written by
# flow/kvg_top/bump_sources.py from the routed DEF.
sources.VDD = [
    ["M9", 37.6, 37.1], ["M9", 37.6, 43.1], ["M9", 37.6, 49.1], ["M9", 91.6, 37.1],
    ["M9", 91.6, 43.1], ["M9", 91.6, 49.1], ["M9", 80.8, 37.1], ["M9", 80.8, 43.1],
    ["M9", 80.8, 49.1], ["M9", 134.8, 37.1], ["M9", 134.8, 43.1], ["M9", 134.8, 49.1],
    ["M9", 188.8, 37.1], ["M9", 188.8, 43.1], ["M9", 188.8, 49.1], ["M9", 242.8, 37.1],
    ["M9", 242.8, 43.1], ["M9", 242.8, 49.1], ["M9", 232.0, 37.1], ["M9", 232.0, 43.1],
    ["M9", 232.0, 49.1], ["M9", 286.0, 37.1], ["M9", 286.0, 43.1], ["M9", 286.0, 49.1],
    ["M9", 340.0, 37.1], ["M9", 340.0, 43.1], ["M9", 340.0, 49.1], ["M9", 329.2, 37.1],
    ["M9", 329.2, 43.1], ["M9", 329.2, 49.1], ["M9", 394.0, 37.1], ["M9", 394.0, 43.1],
    ["M9", 394.0, 49.1], ["M9", 383.2, 37.1], ["M9", 383.2, 43.1], ["M9", 383.2, 49.1],
    ["M9", 437.2, 37.1], ["M9", 437.2, 43.1], ["M9", 437.2, 49.1], ["M9", 491.2, 37.1],
    ["M9", 491.2, 43.1], ["M9", 491.2, 49.1], ["M9", 480.4, 37.1], ["M9", 480.4, 43.1],
    ["M9", 480.4, 49.1], ["M9", 534.4, 37.1], ["M9", 534.4, 43.1], ["M9", 534.4, 49.1],
    ["M9", 37.6, 87.1], ["M9", 37.6, 93.1], ["M9", 37.6, 99.1], ["M9", 91.6, 87.1],
    ["M9", 91.6, 93.1], ["M9", 91.6, 99.1], ["M9", 80.8, 87.1], ["M9", 80.8, 93.1],
    ["M9", 80.8, 99.1], ["M9", 134.8, 87.1], ["M9", 134.8, 93.1], ["M9", 134.8, 99.1],
    ["M9", 188.8, 87.1], ["M9", 188.8, 93.1], ["M9", 188.8, 99.1], ["M9", 242.8, 87.1],
    ["M9", 242.8, 93.1], ["M9", 242.8, 99.1], ["M9", 232.0, 87.1], ["M9", 232.0, 93.1],
    ["M9", 232.0, 99.1], ["M9", 286.0, 87.1], ["M9", 286.0, 93.1], ["M9", 286.0, 99.1],
    ["M9", 340.0, 87.1], ["M9", 340.0, 93.1], ["M9", 340.0, 99.1], ["M9", 329.2, 87.1],
    ["M9", 329.2, 93.1], ["M9", 329.2, 99.1], ["M9", 394.0, 87.1], ["M9", 394.0, 93.1],
    ["M9", 394.0, 99.1], ["M9", 383.2, 87.1], ["M9", 383.2, 93.1], ["M9", 383.2, 99.1],
    ["M9", 437.2, 87.1], ["M9", 437.2, 93.1], ["M9", 437.2, 99.1], ["M9", 491.2, 87.1],
    ["M9", 491.2, 93.1], ["M9", 491.2, 99.1], ["M9", 480.4, 87.1], ["M9", 480.4, 93.1],
    ["M9", 480.4, 99.1], ["M9", 534.4, 87.1], ["M9", 534.4, 93.1], ["M9", 534.4, 99.1],
    ["M9", 37.6, 137.1], ["M9", 37.6, 143.1], ["M9", 37.6, 149.1], ["M9", 91.6, 137.1],
    ["M9", 91.6, 143.1], ["M9", 91.6, 149.1], ["M9", 80.8, 137.1], ["M9", 80.8, 143.1],
    ["M9", 80.8, 149.1], ["M9", 134.8, 137.1], ["M9", 134.8, 143.1], ["M9", 134.8, 149.1],
    ["M9", 188.8, 137.1], ["M9", 188.8, 143.1], ["M9", 188.8, 149.1], ["M9", 242.8, 137.1],
    ["M9", 242.8, 143.1], ["M9", 242.8, 149.1], ["M9", 232.0, 137.1], ["M9", 232.0, 143.1],
    ["M9", 232.0, 149.1], ["M9", 286.0, 137.1], ["M9", 286.0, 143.1], ["M9", 286.0, 149.1],
    ["M9", 340.0, 137.1], ["M9", 340.0, 143.1], ["M9", 340.0, 149.1], ["M9", 329.2, 137.1],
    ["M9", 329.2, 143.1], ["M9", 329.2, 149.1], ["M9", 394.0, 137.1], ["M9", 394.0, 143.1],
    ["M9", 394.0, 149.1], ["M9", 383.2, 137.1], ["M9", 383.2, 143.1], ["M9", 383.2, 149.1],
    ["M9", 437.2, 137.1], ["M9", 437.2, 143.1], ["M9", 437.2, 149.1], ["M9", 491.2, 137.1],
    ["M9", 491.2, 143.1], ["M9", 491.2, 149.1], ["M9", 480.4, 137.1], ["M9", 480.4, 143.1],
    ["M9", 480.4, 149.1], ["M9", 534.4, 137.1], ["M9", 534.4, 143.1], ["M9", 534.4, 149.1],
    ["M9", 37.6, 187.1], ["M9", 37.6, 193.1], ["M9", 37.6, 199.1], ["M9", 91.6, 187.1],
    ["M9", 91.6, 193.1], ["M9", 91.6, 199.1], ["M9", 80.8, 187.1], ["M9", 80.8, 193.1],
    ["M9", 80.8, 199.1], ["M9", 134.8, 187.1], ["M9", 134.8, 193.1], ["M9", 134.8, 199.1],
    ["M9", 188.8, 187.1], ["M9", 188.8, 193.1], ["M9", 188.8, 199.1], ["M9", 242.8, 187.1],
    ["M9", 242.8, 193.1], ["M9", 242.8, 199.1], ["M9", 232.0, 187.1], ["M9", 232.0, 193.1],
    ["M9", 232.0, 199.1], ["M9", 286.0, 187.1], ["M9", 286.0, 193.1], ["M9", 286.0, 199.1],
    ["M9", 340.0, 187.1], ["M9", 340.0, 193.1], ["M9", 340.0, 199.1], ["M9", 329.2, 187.1],
    ["M9", 329.2, 193.1], ["M9", 329.2, 199.1], ["M9", 394.0, 187.1], ["M9", 394.0, 193.1],
    ["M9", 394.0, 199.1], ["M9", 383.2, 187.1], ["M9", 383.2, 193.1], ["M9", 383.2, 199.1],
    ["M9", 437.2, 187.1], ["M9", 437.2, 193.1], ["M9", 437.2, 199.1], ["M9", 491.2, 187.1],
    ["M9", 491.2, 193.1], ["M9", 491.2, 199.1], ["M9", 480.4, 187.1], ["M9", 480.4, 193.1],
    ["M9", 480.4, 199.1], ["M9", 534.4, 187.1], ["M9", 534.4, 193.1], ["M9", 534.4, 199.1],
    ["M9", 37.6, 237.1], ["M9", 37.6, 243.1], ["M9", 37.6, 249.1], ["M9", 91.6, 237.1],
    ["M9", 91.6, 243.1], ["M9", 91.6, 249.1], ["M9", 80.8, 237.1], ["M9", 80.8, 243.1],
    ["M9", 80.8, 249.1], ["M9", 134.8, 237.1], ["M9", 134.8, 243.1], ["M9", 134.8, 249.1],
    ["M9", 188.8, 237.1], ["M9", 188.8, 243.1], ["M9", 188.8, 249.1], ["M9", 242.8, 237.1],
    ["M9", 242.8, 243.1], ["M9", 242.8, 249.1], ["M9", 232.0, 237.1], ["M9", 232.0, 243.1],
    ["M9", 232.0, 249.1], ["M9", 286.0, 237.1], ["M9", 286.0, 243.1], ["M9", 286.0, 249.1],
    ["M9", 340.0, 237.1], ["M9", 340.0, 243.1], ["M9", 340.0, 249.1], ["M9", 329.2, 237.1],
    ["M9", 329.2, 243.1], ["M9", 329.2, 249.1], ["M9", 394.0, 237.1], ["M9", 394.0, 243.1],
    ["M9", 394.0, 249.1], ["M9", 383.2, 237.1], ["M9", 383.2, 243.1], ["M9", 383.2, 249.1],
    ["M9", 437.2, 237.1], ["M9", 437.2, 243.1], ["M9", 437.2, 249.1], ["M9", 491.2, 237.1],
    ["M9", 491.2, 243.1], ["M9", 491.2, 249.1], ["M9", 480.4, 237.1], ["M9", 480.4, 243.1],
    ["M9", 480.4, 249.1], ["M9", 534.4, 237.1], ["M9", 534.4, 243.1], ["M9", 534.4, 249.1]
]
sources.VSS = [
    ["M9", 12.8, 12.1], ["M9", 12.8, 18.1], ["M9", 12.8, 24.1], ["M9", 66.8, 12.1],
    ["M9", 66.8, 18.1], ["M9", 66.8, 24.1], ["M9", 56.0, 12.1], ["M9", 56.0, 18.1],
    ["M9", 56.0, 24.1], ["M9", 110.0, 12.1], ["M9", 110.0, 18.1], ["M9", 110.0, 24.1],
    ["M9", 164.0, 12.1], ["M9", 164.0, 18.1], ["M9", 164.0, 24.1], ["M9", 153.2, 12.1],
    ["M9", 153.2, 18.1], ["M9", 153.2, 24.1], ["M9", 218.0, 12.1], ["M9", 218.0, 18.1],
    ["M9", 218.0, 24.1], ["M9", 207.2, 12.1], ["M9", 207.2, 18.1], ["M9", 207.2, 24.1],
    ["M9", 261.2, 12.1], ["M9", 261.2, 18.1], ["M9", 261.2, 24.1], ["M9", 315.2, 12.1],
    ["M9", 315.2, 18.1], ["M9", 315.2, 24.1], ["M9", 304.4, 12.1], ["M9", 304.4, 18.1],
    ["M9", 304.4, 24.1], ["M9", 369.2, 12.1], ["M9", 369.2, 18.1], ["M9", 369.2, 24.1],
    ["M9", 358.4, 12.1], ["M9", 358.4, 18.1], ["M9", 358.4, 24.1], ["M9", 412.4, 12.1],
    ["M9", 412.4, 18.1], ["M9", 412.4, 24.1], ["M9", 466.4, 12.1], ["M9", 466.4, 18.1],
    ["M9", 466.4, 24.1], ["M9", 455.6, 12.1], ["M9", 455.6, 18.1], ["M9", 455.6, 24.1],
    ["M9", 509.6, 12.1], ["M9", 509.6, 18.1], ["M9", 509.6, 24.1], ["M9", 563.6, 12.1],
    ["M9", 563.6, 18.1], ["M9", 563.6, 24.1], ["M9", 12.8, 62.1], ["M9", 12.8, 68.1],
    ["M9", 12.8, 74.1], ["M9", 66.8, 62.1], ["M9", 66.8, 68.1], ["M9", 66.8, 74.1],
    ["M9", 56.0, 62.1], ["M9", 56.0, 68.1], ["M9", 56.0, 74.1], ["M9", 110.0, 62.1],
    ["M9", 110.0, 68.1], ["M9", 110.0, 74.1], ["M9", 164.0, 62.1], ["M9", 164.0, 68.1],
    ["M9", 164.0, 74.1], ["M9", 153.2, 62.1], ["M9", 153.2, 68.1], ["M9", 153.2, 74.1],
    ["M9", 218.0, 62.1], ["M9", 218.0, 68.1], ["M9", 218.0, 74.1], ["M9", 207.2, 62.1],
    ["M9", 207.2, 68.1], ["M9", 207.2, 74.1], ["M9", 261.2, 62.1], ["M9", 261.2, 68.1],
    ["M9", 261.2, 74.1], ["M9", 315.2, 62.1], ["M9", 315.2, 68.1], ["M9", 315.2, 74.1],
    ["M9", 304.4, 62.1], ["M9", 304.4, 68.1], ["M9", 304.4, 74.1], ["M9", 369.2, 62.1],
    ["M9", 369.2, 68.1], ["M9", 369.2, 74.1], ["M9", 358.4, 62.1], ["M9", 358.4, 68.1],
    ["M9", 358.4, 74.1], ["M9", 412.4, 62.1], ["M9", 412.4, 68.1], ["M9", 412.4, 74.1],
    ["M9", 466.4, 62.1], ["M9", 466.4, 68.1], ["M9", 466.4, 74.1], ["M9", 455.6, 62.1],
    ["M9", 455.6, 68.1], ["M9", 455.6, 74.1], ["M9", 509.6, 62.1], ["M9", 509.6, 68.1],
    ["M9", 509.6, 74.1], ["M9", 563.6, 62.1], ["M9", 563.6, 68.1], ["M9", 563.6, 74.1],
    ["M9", 12.8, 112.1], ["M9", 12.8, 118.1], ["M9", 12.8, 124.1], ["M9", 66.8, 112.1],
    ["M9", 66.8, 118.1], ["M9", 66.8, 124.1], ["M9", 56.0, 112.1], ["M9", 56.0, 118.1],
    ["M9", 56.0, 124.1], ["M9", 110.0, 112.1], ["M9", 110.0, 118.1], ["M9", 110.0, 124.1],
    ["M9", 164.0, 112.1], ["M9", 164.0, 118.1], ["M9", 164.0, 124.1], ["M9", 153.2, 112.1],
    ["M9", 153.2, 118.1], ["M9", 153.2, 124.1], ["M9", 218.0, 112.1], ["M9", 218.0, 118.1],
    ["M9", 218.0, 124.1], ["M9", 207.2, 112.1], ["M9", 207.2, 118.1], ["M9", 207.2, 124.1],
    ["M9", 261.2, 112.1], ["M9", 261.2, 118.1], ["M9", 261.2, 124.1], ["M9", 315.2, 112.1],
    ["M9", 315.2, 118.1], ["M9", 315.2, 124.1], ["M9", 304.4, 112.1], ["M9", 304.4, 118.1],
    ["M9", 304.4, 124.1], ["M9", 369.2, 112.1], ["M9", 369.2, 118.1], ["M9", 369.2, 124.1],
    ["M9", 358.4, 112.1], ["M9", 358.4, 118.1], ["M9", 358.4, 124.1], ["M9", 412.4, 112.1],
    ["M9", 412.4, 118.1], ["M9", 412.4, 124.1], ["M9", 466.4, 112.1], ["M9", 466.4, 118.1],
    ["M9", 466.4, 124.1], ["M9", 455.6, 112.1], ["M9", 455.6, 118.1], ["M9", 455.6, 124.1],
    ["M9", 509.6, 112.1], ["M9", 509.6, 118.1], ["M9", 509.6, 124.1], ["M9", 563.6, 112.1],
    ["M9", 563.6, 118.1], ["M9", 563.6, 124.1], ["M9", 12.8, 162.1], ["M9", 12.8, 168.1],
    ["M9", 12.8, 174.1], ["M9", 66.8, 162.1], ["M9", 66.8, 168.1], ["M9", 66.8, 174.1],
    ["M9", 56.0, 162.1], ["M9", 56.0, 168.1], ["M9", 56.0, 174.1], ["M9", 110.0, 162.1],
    ["M9", 110.0, 168.1], ["M9", 110.0, 174.1], ["M9", 164.0, 162.1], ["M9", 164.0, 168.1],
    ["M9", 164.0, 174.1], ["M9", 153.2, 162.1], ["M9", 153.2, 168.1], ["M9", 153.2, 174.1],
    ["M9", 218.0, 162.1], ["M9", 218.0, 168.1], ["M9", 218.0, 174.1], ["M9", 207.2, 162.1],
    ["M9", 207.2, 168.1], ["M9", 207.2, 174.1], ["M9", 261.2, 162.1], ["M9", 261.2, 168.1],
    ["M9", 261.2, 174.1], ["M9", 315.2, 162.1], ["M9", 315.2, 168.1], ["M9", 315.2, 174.1],
    ["M9", 304.4, 162.1], ["M9", 304.4, 168.1], ["M9", 304.4, 174.1], ["M9", 369.2, 162.1],
    ["M9", 369.2, 168.1], ["M9", 369.2, 174.1], ["M9", 358.4, 162.1], ["M9", 358.4, 168.1],
    ["M9", 358.4, 174.1], ["M9", 412.4, 162.1], ["M9", 412.4, 168.1], ["M9", 412.4, 174.1],
    ["M9", 466.4, 162.1], ["M9", 466.4, 168.1], ["M9", 466.4, 174.1], ["M9", 455.6, 162.1],
    ["M9", 455.6, 168.1], ["M9", 455.6, 174.1], ["M9", 509.6, 162.1], ["M9", 509.6, 168.1],
    ["M9", 509.6, 174.1], ["M9", 563.6, 162.1], ["M9", 563.6, 168.1], ["M9", 563.6, 174.1],
    ["M9", 12.8, 212.1], ["M9", 12.8, 218.1], ["M9", 12.8, 224.1], ["M9", 66.8, 212.1],
    ["M9", 66.8, 218.1], ["M9", 66.8, 224.1], ["M9", 56.0, 212.1], ["M9", 56.0, 218.1],
    ["M9", 56.0, 224.1], ["M9", 110.0, 212.1], ["M9", 110.0, 218.1], ["M9", 110.0, 224.1],
    ["M9", 164.0, 212.1], ["M9", 164.0, 218.1], ["M9", 164.0, 224.1], ["M9", 153.2, 212.1],
    ["M9", 153.2, 218.1], ["M9", 153.2, 224.1], ["M9", 218.0, 212.1], ["M9", 218.0, 218.1],
    ["M9", 218.0, 224.1], ["M9", 207.2, 212.1], ["M9", 207.2, 218.1], ["M9", 207.2, 224.1],
    ["M9", 261.2, 212.1], ["M9", 261.2, 218.1], ["M9", 261.2, 224.1], ["M9", 315.2, 212.1],
    ["M9", 315.2, 218.1], ["M9", 315.2, 224.1], ["M9", 304.4, 212.1], ["M9", 304.4, 218.1],
    ["M9", 304.4, 224.1], ["M9", 369.2, 212.1], ["M9", 369.2, 218.1], ["M9", 369.2, 224.1],
    ["M9", 358.4, 212.1], ["M9", 358.4, 218.1], ["M9", 358.4, 224.1], ["M9", 412.4, 212.1],
    ["M9", 412.4, 218.1], ["M9", 412.4, 224.1], ["M9", 466.4, 212.1], ["M9", 466.4, 218.1],
    ["M9", 466.4, 224.1], ["M9", 455.6, 212.1], ["M9", 455.6, 218.1], ["M9", 455.6, 224.1],
    ["M9", 509.6, 212.1], ["M9", 509.6, 218.1], ["M9", 509.6, 224.1], ["M9", 563.6, 212.1],
    ["M9", 563.6, 218.1], ["M9", 563.6, 224.1], ["M9", 12.8, 262.1], ["M9", 12.8, 268.1],
    ["M9", 12.8, 274.1], ["M9", 66.8, 262.1], ["M9", 66.8, 268.1], ["M9", 66.8, 274.1],
    ["M9", 56.0, 262.1], ["M9", 56.0, 268.1], ["M9", 56.0, 274.1], ["M9", 110.0, 262.1],
    ["M9", 110.0, 268.1], ["M9", 110.0, 274.1], ["M9", 164.0, 262.1], ["M9", 164.0, 268.1],
    ["M9", 164.0, 274.1], ["M9", 153.2, 262.1], ["M9", 153.2, 268.1], ["M9", 153.2, 274.1],
    ["M9", 218.0, 262.1], ["M9", 218.0, 268.1], ["M9", 218.0, 274.1], ["M9", 207.2, 262.1],
    ["M9", 207.2, 268.1], ["M9", 207.2, 274.1], ["M9", 261.2, 262.1], ["M9", 261.2, 268.1],
    ["M9", 261.2, 274.1], ["M9", 315.2, 262.1], ["M9", 315.2, 268.1], ["M9", 315.2, 274.1],
    ["M9", 304.4, 262.1], ["M9", 304.4, 268.1], ["M9", 304.4, 274.1], ["M9", 369.2, 262.1],
    ["M9", 369.2, 268.1], ["M9", 369.2, 274.1], ["M9", 358.4, 262.1], ["M9", 358.4, 268.1],
    ["M9", 358.4, 274.1], ["M9", 412.4, 262.1], ["M9", 412.4, 268.1], ["M9", 412.4, 274.1],
    ["M9", 466.4, 262.1], ["M9", 466.4, 268.1], ["M9", 466.4, 274.1], ["M9", 455.6, 262.1],
    ["M9", 455.6, 268.1], ["M9", 455.6, 274.1], ["M9", 509.6, 262.1], ["M9", 509.6, 268.1],
    ["M9", 509.6, 274.1], ["M9", 563.6, 262.1], ["M9", 563.6, 268.1], ["M9", 563.6, 274.1]
]

[[allow]]
what = "unread_input"
names = ["desc_data[32]", "desc_data[33]", "desc_data[34]", "desc_data[35]", "desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]"]
reason = "reserved fields of the descriptor, bits 39 to 32 and 56 to 51, which the interface says are ignored"

# Ring crossing: a four-phase handshake between the ring node (ring_clk) and the register file (clk)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.ring_ack", "u_ring_node.core_req"]
reason = "request and acknowledge of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_write", "u_ring_node.core_wdata", "u_ring_node.core_addr"]
to = ["u_reg_file.access_write", "u_reg_file.access_wdata", "u_reg_file.access_addr"]
reason = "held stable while the request is high, and taken by the core when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.ring_error", "u_reg_file.ring_rdata"]
to = ["u_ring_node.answer_error", "u_ring_node.answer_data"]
reason = "held stable while the acknowledge is high, and taken by the ring node when its synchronized acknowledge rises"
