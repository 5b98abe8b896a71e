# kvg_top: the sign-off settings that the engine and its metal-only ECO share

# The 900 MHz speed grade (plan, Speed grades): the core clock's period at SS
[[goal]]
figure = "period_ns"
max = 1.111

[[mode]]
name = "func"
sdc = ["constraints/kvg_top/func.sdc"]
vars = { KVG_PERIOD_PS = "$period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/kvg_top/shift.sdc"]

[[macro]]
name = "kvg_slice"
lef = "$build/kvg_slice/views/kvg_slice.lef"
gds = "$build/kvg_slice/final.gds"
lib = { slow = "$build/kvg_slice/views/kvg_slice_ss.lib", typical = "$build/kvg_slice/views/kvg_slice_tt.lib", fast = "$build/kvg_slice/views/kvg_slice_ff.lib" }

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
# a 16 um pad, fed every 2 um along every M9 strap of its rail under it. Written by
# flow/kvg_top/bump_sources.py from the routed DEF.
sources.VDD = [
    ["M9", 37.6, 10.1], ["M9", 37.6, 12.1], ["M9", 37.6, 14.1], ["M9", 37.6, 16.1],
    ["M9", 37.6, 18.1], ["M9", 37.6, 20.1], ["M9", 37.6, 22.1], ["M9", 37.6, 24.1],
    ["M9", 37.6, 26.1], ["M9", 91.6, 10.1], ["M9", 91.6, 12.1], ["M9", 91.6, 14.1],
    ["M9", 91.6, 16.1], ["M9", 91.6, 18.1], ["M9", 91.6, 20.1], ["M9", 91.6, 22.1],
    ["M9", 91.6, 24.1], ["M9", 91.6, 26.1], ["M9", 80.8, 10.1], ["M9", 80.8, 12.1],
    ["M9", 80.8, 14.1], ["M9", 80.8, 16.1], ["M9", 80.8, 18.1], ["M9", 80.8, 20.1],
    ["M9", 80.8, 22.1], ["M9", 80.8, 24.1], ["M9", 80.8, 26.1], ["M9", 134.8, 10.1],
    ["M9", 134.8, 12.1], ["M9", 134.8, 14.1], ["M9", 134.8, 16.1], ["M9", 134.8, 18.1],
    ["M9", 134.8, 20.1], ["M9", 134.8, 22.1], ["M9", 134.8, 24.1], ["M9", 134.8, 26.1],
    ["M9", 188.8, 10.1], ["M9", 188.8, 12.1], ["M9", 188.8, 14.1], ["M9", 188.8, 16.1],
    ["M9", 188.8, 18.1], ["M9", 188.8, 20.1], ["M9", 188.8, 22.1], ["M9", 188.8, 24.1],
    ["M9", 188.8, 26.1], ["M9", 242.8, 10.1], ["M9", 242.8, 12.1], ["M9", 242.8, 14.1],
    ["M9", 242.8, 16.1], ["M9", 242.8, 18.1], ["M9", 242.8, 20.1], ["M9", 242.8, 22.1],
    ["M9", 242.8, 24.1], ["M9", 242.8, 26.1], ["M9", 232.0, 10.1], ["M9", 232.0, 12.1],
    ["M9", 232.0, 14.1], ["M9", 232.0, 16.1], ["M9", 232.0, 18.1], ["M9", 232.0, 20.1],
    ["M9", 232.0, 22.1], ["M9", 232.0, 24.1], ["M9", 232.0, 26.1], ["M9", 286.0, 10.1],
    ["M9", 286.0, 12.1], ["M9", 286.0, 14.1], ["M9", 286.0, 16.1], ["M9", 286.0, 18.1],
    ["M9", 286.0, 20.1], ["M9", 286.0, 22.1], ["M9", 286.0, 24.1], ["M9", 286.0, 26.1],
    ["M9", 340.0, 10.1], ["M9", 340.0, 12.1], ["M9", 340.0, 14.1], ["M9", 340.0, 16.1],
    ["M9", 340.0, 18.1], ["M9", 340.0, 20.1], ["M9", 340.0, 22.1], ["M9", 340.0, 24.1],
    ["M9", 340.0, 26.1], ["M9", 329.2, 10.1], ["M9", 329.2, 12.1], ["M9", 329.2, 14.1],
    ["M9", 329.2, 16.1], ["M9", 329.2, 18.1], ["M9", 329.2, 20.1], ["M9", 329.2, 22.1],
    ["M9", 329.2, 24.1], ["M9", 329.2, 26.1], ["M9", 394.0, 10.1], ["M9", 394.0, 12.1],
    ["M9", 394.0, 14.1], ["M9", 394.0, 16.1], ["M9", 394.0, 18.1], ["M9", 394.0, 20.1],
    ["M9", 394.0, 22.1], ["M9", 394.0, 24.1], ["M9", 394.0, 26.1], ["M9", 383.2, 10.1],
    ["M9", 383.2, 12.1], ["M9", 383.2, 14.1], ["M9", 383.2, 16.1], ["M9", 383.2, 18.1],
    ["M9", 383.2, 20.1], ["M9", 383.2, 22.1], ["M9", 383.2, 24.1], ["M9", 383.2, 26.1],
    ["M9", 437.2, 10.1], ["M9", 437.2, 12.1], ["M9", 437.2, 14.1], ["M9", 437.2, 16.1],
    ["M9", 437.2, 18.1], ["M9", 437.2, 20.1], ["M9", 437.2, 22.1], ["M9", 437.2, 24.1],
    ["M9", 437.2, 26.1], ["M9", 491.2, 10.1], ["M9", 491.2, 12.1], ["M9", 491.2, 14.1],
    ["M9", 491.2, 16.1], ["M9", 491.2, 18.1], ["M9", 491.2, 20.1], ["M9", 491.2, 22.1],
    ["M9", 491.2, 24.1], ["M9", 491.2, 26.1], ["M9", 480.4, 10.1], ["M9", 480.4, 12.1],
    ["M9", 480.4, 14.1], ["M9", 480.4, 16.1], ["M9", 480.4, 18.1], ["M9", 480.4, 20.1],
    ["M9", 480.4, 22.1], ["M9", 480.4, 24.1], ["M9", 480.4, 26.1], ["M9", 534.4, 10.1],
    ["M9", 534.4, 12.1], ["M9", 534.4, 14.1], ["M9", 534.4, 16.1], ["M9", 534.4, 18.1],
    ["M9", 534.4, 20.1], ["M9", 534.4, 22.1], ["M9", 534.4, 24.1], ["M9", 534.4, 26.1],
    ["M9", 37.6, 60.1], ["M9", 37.6, 62.1], ["M9", 37.6, 64.1], ["M9", 37.6, 66.1],
    ["M9", 37.6, 68.1], ["M9", 37.6, 70.1], ["M9", 37.6, 72.1], ["M9", 37.6, 74.1],
    ["M9", 37.6, 76.1], ["M9", 91.6, 60.1], ["M9", 91.6, 62.1], ["M9", 91.6, 64.1],
    ["M9", 91.6, 66.1], ["M9", 91.6, 68.1], ["M9", 91.6, 70.1], ["M9", 91.6, 72.1],
    ["M9", 91.6, 74.1], ["M9", 91.6, 76.1], ["M9", 80.8, 60.1], ["M9", 80.8, 62.1],
    ["M9", 80.8, 64.1], ["M9", 80.8, 66.1], ["M9", 80.8, 68.1], ["M9", 80.8, 70.1],
    ["M9", 80.8, 72.1], ["M9", 80.8, 74.1], ["M9", 80.8, 76.1], ["M9", 134.8, 60.1],
    ["M9", 134.8, 62.1], ["M9", 134.8, 64.1], ["M9", 134.8, 66.1], ["M9", 134.8, 68.1],
    ["M9", 134.8, 70.1], ["M9", 134.8, 72.1], ["M9", 134.8, 74.1], ["M9", 134.8, 76.1],
    ["M9", 188.8, 60.1], ["M9", 188.8, 62.1], ["M9", 188.8, 64.1], ["M9", 188.8, 66.1],
    ["M9", 188.8, 68.1], ["M9", 188.8, 70.1], ["M9", 188.8, 72.1], ["M9", 188.8, 74.1],
    ["M9", 188.8, 76.1], ["M9", 242.8, 60.1], ["M9", 242.8, 62.1], ["M9", 242.8, 64.1],
    ["M9", 242.8, 66.1], ["M9", 242.8, 68.1], ["M9", 242.8, 70.1], ["M9", 242.8, 72.1],
    ["M9", 242.8, 74.1], ["M9", 242.8, 76.1], ["M9", 232.0, 60.1], ["M9", 232.0, 62.1],
    ["M9", 232.0, 64.1], ["M9", 232.0, 66.1], ["M9", 232.0, 68.1], ["M9", 232.0, 70.1],
    ["M9", 232.0, 72.1], ["M9", 232.0, 74.1], ["M9", 232.0, 76.1], ["M9", 286.0, 60.1],
    ["M9", 286.0, 62.1], ["M9", 286.0, 64.1], ["M9", 286.0, 66.1], ["M9", 286.0, 68.1],
    ["M9", 286.0, 70.1], ["M9", 286.0, 72.1], ["M9", 286.0, 74.1], ["M9", 286.0, 76.1],
    ["M9", 340.0, 60.1], ["M9", 340.0, 62.1], ["M9", 340.0, 64.1], ["M9", 340.0, 66.1],
    ["M9", 340.0, 68.1], ["M9", 340.0, 70.1], ["M9", 340.0, 72.1], ["M9", 340.0, 74.1],
    ["M9", 340.0, 76.1], ["M9", 329.2, 60.1], ["M9", 329.2, 62.1], ["M9", 329.2, 64.1],
    ["M9", 329.2, 66.1], ["M9", 329.2, 68.1], ["M9", 329.2, 70.1], ["M9", 329.2, 72.1],
    ["M9", 329.2, 74.1], ["M9", 329.2, 76.1], ["M9", 394.0, 60.1], ["M9", 394.0, 62.1],
    ["M9", 394.0, 64.1], ["M9", 394.0, 66.1], ["M9", 394.0, 68.1], ["M9", 394.0, 70.1],
    ["M9", 394.0, 72.1], ["M9", 394.0, 74.1], ["M9", 394.0, 76.1], ["M9", 383.2, 60.1],
    ["M9", 383.2, 62.1], ["M9", 383.2, 64.1], ["M9", 383.2, 66.1], ["M9", 383.2, 68.1],
    ["M9", 383.2, 70.1], ["M9", 383.2, 72.1], ["M9", 383.2, 74.1], ["M9", 383.2, 76.1],
    ["M9", 437.2, 60.1], ["M9", 437.2, 62.1], ["M9", 437.2, 64.1], ["M9", 437.2, 66.1],
    ["M9", 437.2, 68.1], ["M9", 437.2, 70.1], ["M9", 437.2, 72.1], ["M9", 437.2, 74.1],
    ["M9", 437.2, 76.1], ["M9", 491.2, 60.1], ["M9", 491.2, 62.1], ["M9", 491.2, 64.1],
    ["M9", 491.2, 66.1], ["M9", 491.2, 68.1], ["M9", 491.2, 70.1], ["M9", 491.2, 72.1],
    ["M9", 491.2, 74.1], ["M9", 491.2, 76.1], ["M9", 480.4, 60.1], ["M9", 480.4, 62.1],
    ["M9", 480.4, 64.1], ["M9", 480.4, 66.1], ["M9", 480.4, 68.1], ["M9", 480.4, 70.1],
    ["M9", 480.4, 72.1], ["M9", 480.4, 74.1], ["M9", 480.4, 76.1], ["M9", 534.4, 60.1],
    ["M9", 534.4, 62.1], ["M9", 534.4, 64.1], ["M9", 534.4, 66.1], ["M9", 534.4, 68.1],
    ["M9", 534.4, 70.1], ["M9", 534.4, 72.1], ["M9", 534.4, 74.1], ["M9", 534.4, 76.1],
    ["M9", 37.6, 110.1], ["M9", 37.6, 112.1], ["M9", 37.6, 114.1], ["M9", 37.6, 116.1],
    ["M9", 37.6, 118.1], ["M9", 37.6, 120.1], ["M9", 37.6, 122.1], ["M9", 37.6, 124.1],
    ["M9", 37.6, 126.1], ["M9", 91.6, 110.1], ["M9", 91.6, 112.1], ["M9", 91.6, 114.1],
    ["M9", 91.6, 116.1], ["M9", 91.6, 118.1], ["M9", 91.6, 120.1], ["M9", 91.6, 122.1],
    ["M9", 91.6, 124.1], ["M9", 91.6, 126.1], ["M9", 80.8, 110.1], ["M9", 80.8, 112.1],
    ["M9", 80.8, 114.1], ["M9", 80.8, 116.1], ["M9", 80.8, 118.1], ["M9", 80.8, 120.1],
    ["M9", 80.8, 122.1], ["M9", 80.8, 124.1], ["M9", 80.8, 126.1], ["M9", 134.8, 110.1],
    ["M9", 134.8, 112.1], ["M9", 134.8, 114.1], ["M9", 134.8, 116.1], ["M9", 134.8, 118.1],
    ["M9", 134.8, 120.1], ["M9", 134.8, 122.1], ["M9", 134.8, 124.1], ["M9", 134.8, 126.1],
    ["M9", 188.8, 110.1], ["M9", 188.8, 112.1], ["M9", 188.8, 114.1], ["M9", 188.8, 116.1],
    ["M9", 188.8, 118.1], ["M9", 188.8, 120.1], ["M9", 188.8, 122.1], ["M9", 188.8, 124.1],
    ["M9", 188.8, 126.1], ["M9", 242.8, 110.1], ["M9", 242.8, 112.1], ["M9", 242.8, 114.1],
    ["M9", 242.8, 116.1], ["M9", 242.8, 118.1], ["M9", 242.8, 120.1], ["M9", 242.8, 122.1],
    ["M9", 242.8, 124.1], ["M9", 242.8, 126.1], ["M9", 232.0, 110.1], ["M9", 232.0, 112.1],
    ["M9", 232.0, 114.1], ["M9", 232.0, 116.1], ["M9", 232.0, 118.1], ["M9", 232.0, 120.1],
    ["M9", 232.0, 122.1], ["M9", 232.0, 124.1], ["M9", 232.0, 126.1], ["M9", 286.0, 110.1],
    ["M9", 286.0, 112.1], ["M9", 286.0, 114.1], ["M9", 286.0, 116.1], ["M9", 286.0, 118.1],
    ["M9", 286.0, 120.1], ["M9", 286.0, 122.1], ["M9", 286.0, 124.1], ["M9", 286.0, 126.1],
    ["M9", 340.0, 110.1], ["M9", 340.0, 112.1], ["M9", 340.0, 114.1], ["M9", 340.0, 116.1],
    ["M9", 340.0, 118.1], ["M9", 340.0, 120.1], ["M9", 340.0, 122.1], ["M9", 340.0, 124.1],
    ["M9", 340.0, 126.1], ["M9", 329.2, 110.1], ["M9", 329.2, 112.1], ["M9", 329.2, 114.1],
    ["M9", 329.2, 116.1], ["M9", 329.2, 118.1], ["M9", 329.2, 120.1], ["M9", 329.2, 122.1],
    ["M9", 329.2, 124.1], ["M9", 329.2, 126.1], ["M9", 394.0, 110.1], ["M9", 394.0, 112.1],
    ["M9", 394.0, 114.1], ["M9", 394.0, 116.1], ["M9", 394.0, 118.1], ["M9", 394.0, 120.1],
    ["M9", 394.0, 122.1], ["M9", 394.0, 124.1], ["M9", 394.0, 126.1], ["M9", 383.2, 110.1],
    ["M9", 383.2, 112.1], ["M9", 383.2, 114.1], ["M9", 383.2, 116.1], ["M9", 383.2, 118.1],
    ["M9", 383.2, 120.1], ["M9", 383.2, 122.1], ["M9", 383.2, 124.1], ["M9", 383.2, 126.1],
    ["M9", 437.2, 110.1], ["M9", 437.2, 112.1], ["M9", 437.2, 114.1], ["M9", 437.2, 116.1],
    ["M9", 437.2, 118.1], ["M9", 437.2, 120.1], ["M9", 437.2, 122.1], ["M9", 437.2, 124.1],
    ["M9", 437.2, 126.1], ["M9", 491.2, 110.1], ["M9", 491.2, 112.1], ["M9", 491.2, 114.1],
    ["M9", 491.2, 116.1], ["M9", 491.2, 118.1], ["M9", 491.2, 120.1], ["M9", 491.2, 122.1],
    ["M9", 491.2, 124.1], ["M9", 491.2, 126.1], ["M9", 480.4, 110.1], ["M9", 480.4, 112.1],
    ["M9", 480.4, 114.1], ["M9", 480.4, 116.1], ["M9", 480.4, 118.1], ["M9", 480.4, 120.1],
    ["M9", 480.4, 122.1], ["M9", 480.4, 124.1], ["M9", 480.4, 126.1], ["M9", 534.4, 110.1],
    ["M9", 534.4, 112.1], ["M9", 534.4, 114.1], ["M9", 534.4, 116.1], ["M9", 534.4, 118.1],
    ["M9", 534.4, 120.1], ["M9", 534.4, 122.1], ["M9", 534.4, 124.1], ["M9", 534.4, 126.1],
    ["M9", 37.6, 160.1], ["M9", 37.6, 162.1], ["M9", 37.6, 164.1], ["M9", 37.6, 166.1],
    ["M9", 37.6, 168.1], ["M9", 37.6, 170.1], ["M9", 37.6, 172.1], ["M9", 37.6, 174.1],
    ["M9", 37.6, 176.1], ["M9", 91.6, 160.1], ["M9", 91.6, 162.1], ["M9", 91.6, 164.1],
    ["M9", 91.6, 166.1], ["M9", 91.6, 168.1], ["M9", 91.6, 170.1], ["M9", 91.6, 172.1],
    ["M9", 91.6, 174.1], ["M9", 91.6, 176.1], ["M9", 80.8, 160.1], ["M9", 80.8, 162.1],
    ["M9", 80.8, 164.1], ["M9", 80.8, 166.1], ["M9", 80.8, 168.1], ["M9", 80.8, 170.1],
    ["M9", 80.8, 172.1], ["M9", 80.8, 174.1], ["M9", 80.8, 176.1], ["M9", 134.8, 160.1],
    ["M9", 134.8, 162.1], ["M9", 134.8, 164.1], ["M9", 134.8, 166.1], ["M9", 134.8, 168.1],
    ["M9", 134.8, 170.1], ["M9", 134.8, 172.1], ["M9", 134.8, 174.1], ["M9", 134.8, 176.1],
    ["M9", 188.8, 160.1], ["M9", 188.8, 162.1], ["M9", 188.8, 164.1], ["M9", 188.8, 166.1],
    ["M9", 188.8, 168.1], ["M9", 188.8, 170.1], ["M9", 188.8, 172.1], ["M9", 188.8, 174.1],
    ["M9", 188.8, 176.1], ["M9", 242.8, 160.1], ["M9", 242.8, 162.1], ["M9", 242.8, 164.1],
    ["M9", 242.8, 166.1], ["M9", 242.8, 168.1], ["M9", 242.8, 170.1], ["M9", 242.8, 172.1],
    ["M9", 242.8, 174.1], ["M9", 242.8, 176.1], ["M9", 232.0, 160.1], ["M9", 232.0, 162.1],
    ["M9", 232.0, 164.1], ["M9", 232.0, 166.1], ["M9", 232.0, 168.1], ["M9", 232.0, 170.1],
    ["M9", 232.0, 172.1], ["M9", 232.0, 174.1], ["M9", 232.0, 176.1], ["M9", 286.0, 160.1],
    ["M9", 286.0, 162.1], ["M9", 286.0, 164.1], ["M9", 286.0, 166.1], ["M9", 286.0, 168.1],
    ["M9", 286.0, 170.1], ["M9", 286.0, 172.1], ["M9", 286.0, 174.1], ["M9", 286.0, 176.1],
    ["M9", 340.0, 160.1], ["M9", 340.0, 162.1], ["M9", 340.0, 164.1], ["M9", 340.0, 166.1],
    ["M9", 340.0, 168.1], ["M9", 340.0, 170.1], ["M9", 340.0, 172.1], ["M9", 340.0, 174.1],
    ["M9", 340.0, 176.1], ["M9", 329.2, 160.1], ["M9", 329.2, 162.1], ["M9", 329.2, 164.1],
    ["M9", 329.2, 166.1], ["M9", 329.2, 168.1], ["M9", 329.2, 170.1], ["M9", 329.2, 172.1],
    ["M9", 329.2, 174.1], ["M9", 329.2, 176.1], ["M9", 394.0, 160.1], ["M9", 394.0, 162.1],
    ["M9", 394.0, 164.1], ["M9", 394.0, 166.1], ["M9", 394.0, 168.1], ["M9", 394.0, 170.1],
    ["M9", 394.0, 172.1], ["M9", 394.0, 174.1], ["M9", 394.0, 176.1], ["M9", 383.2, 160.1],
    ["M9", 383.2, 162.1], ["M9", 383.2, 164.1], ["M9", 383.2, 166.1], ["M9", 383.2, 168.1],
    ["M9", 383.2, 170.1], ["M9", 383.2, 172.1], ["M9", 383.2, 174.1], ["M9", 383.2, 176.1],
    ["M9", 437.2, 160.1], ["M9", 437.2, 162.1], ["M9", 437.2, 164.1], ["M9", 437.2, 166.1],
    ["M9", 437.2, 168.1], ["M9", 437.2, 170.1], ["M9", 437.2, 172.1], ["M9", 437.2, 174.1],
    ["M9", 437.2, 176.1], ["M9", 491.2, 160.1], ["M9", 491.2, 162.1], ["M9", 491.2, 164.1],
    ["M9", 491.2, 166.1], ["M9", 491.2, 168.1], ["M9", 491.2, 170.1], ["M9", 491.2, 172.1],
    ["M9", 491.2, 174.1], ["M9", 491.2, 176.1], ["M9", 480.4, 160.1], ["M9", 480.4, 162.1],
    ["M9", 480.4, 164.1], ["M9", 480.4, 166.1], ["M9", 480.4, 168.1], ["M9", 480.4, 170.1],
    ["M9", 480.4, 172.1], ["M9", 480.4, 174.1], ["M9", 480.4, 176.1], ["M9", 534.4, 160.1],
    ["M9", 534.4, 162.1], ["M9", 534.4, 164.1], ["M9", 534.4, 166.1], ["M9", 534.4, 168.1],
    ["M9", 534.4, 170.1], ["M9", 534.4, 172.1], ["M9", 534.4, 174.1], ["M9", 534.4, 176.1],
    ["M9", 37.6, 210.1], ["M9", 37.6, 212.1], ["M9", 37.6, 214.1], ["M9", 37.6, 216.1],
    ["M9", 37.6, 218.1], ["M9", 37.6, 220.1], ["M9", 37.6, 222.1], ["M9", 37.6, 224.1],
    ["M9", 37.6, 226.1], ["M9", 91.6, 210.1], ["M9", 91.6, 212.1], ["M9", 91.6, 214.1],
    ["M9", 91.6, 216.1], ["M9", 91.6, 218.1], ["M9", 91.6, 220.1], ["M9", 91.6, 222.1],
    ["M9", 91.6, 224.1], ["M9", 91.6, 226.1], ["M9", 80.8, 210.1], ["M9", 80.8, 212.1],
    ["M9", 80.8, 214.1], ["M9", 80.8, 216.1], ["M9", 80.8, 218.1], ["M9", 80.8, 220.1],
    ["M9", 80.8, 222.1], ["M9", 80.8, 224.1], ["M9", 80.8, 226.1], ["M9", 134.8, 210.1],
    ["M9", 134.8, 212.1], ["M9", 134.8, 214.1], ["M9", 134.8, 216.1], ["M9", 134.8, 218.1],
    ["M9", 134.8, 220.1], ["M9", 134.8, 222.1], ["M9", 134.8, 224.1], ["M9", 134.8, 226.1],
    ["M9", 188.8, 210.1], ["M9", 188.8, 212.1], ["M9", 188.8, 214.1], ["M9", 188.8, 216.1],
    ["M9", 188.8, 218.1], ["M9", 188.8, 220.1], ["M9", 188.8, 222.1], ["M9", 188.8, 224.1],
    ["M9", 188.8, 226.1], ["M9", 242.8, 210.1], ["M9", 242.8, 212.1], ["M9", 242.8, 214.1],
    ["M9", 242.8, 216.1], ["M9", 242.8, 218.1], ["M9", 242.8, 220.1], ["M9", 242.8, 222.1],
    ["M9", 242.8, 224.1], ["M9", 242.8, 226.1], ["M9", 232.0, 210.1], ["M9", 232.0, 212.1],
    ["M9", 232.0, 214.1], ["M9", 232.0, 216.1], ["M9", 232.0, 218.1], ["M9", 232.0, 220.1],
    ["M9", 232.0, 222.1], ["M9", 232.0, 224.1], ["M9", 232.0, 226.1], ["M9", 286.0, 210.1],
    ["M9", 286.0, 212.1], ["M9", 286.0, 214.1], ["M9", 286.0, 216.1], ["M9", 286.0, 218.1],
    ["M9", 286.0, 220.1], ["M9", 286.0, 222.1], ["M9", 286.0, 224.1], ["M9", 286.0, 226.1],
    ["M9", 340.0, 210.1], ["M9", 340.0, 212.1], ["M9", 340.0, 214.1], ["M9", 340.0, 216.1],
    ["M9", 340.0, 218.1], ["M9", 340.0, 220.1], ["M9", 340.0, 222.1], ["M9", 340.0, 224.1],
    ["M9", 340.0, 226.1], ["M9", 329.2, 210.1], ["M9", 329.2, 212.1], ["M9", 329.2, 214.1],
    ["M9", 329.2, 216.1], ["M9", 329.2, 218.1], ["M9", 329.2, 220.1], ["M9", 329.2, 222.1],
    ["M9", 329.2, 224.1], ["M9", 329.2, 226.1], ["M9", 394.0, 210.1], ["M9", 394.0, 212.1],
    ["M9", 394.0, 214.1], ["M9", 394.0, 216.1], ["M9", 394.0, 218.1], ["M9", 394.0, 220.1],
    ["M9", 394.0, 222.1], ["M9", 394.0, 224.1], ["M9", 394.0, 226.1], ["M9", 383.2, 210.1],
    ["M9", 383.2, 212.1], ["M9", 383.2, 214.1], ["M9", 383.2, 216.1], ["M9", 383.2, 218.1],
    ["M9", 383.2, 220.1], ["M9", 383.2, 222.1], ["M9", 383.2, 224.1], ["M9", 383.2, 226.1],
    ["M9", 437.2, 210.1], ["M9", 437.2, 212.1], ["M9", 437.2, 214.1], ["M9", 437.2, 216.1],
    ["M9", 437.2, 218.1], ["M9", 437.2, 220.1], ["M9", 437.2, 222.1], ["M9", 437.2, 224.1],
    ["M9", 437.2, 226.1], ["M9", 491.2, 210.1], ["M9", 491.2, 212.1], ["M9", 491.2, 214.1],
    ["M9", 491.2, 216.1], ["M9", 491.2, 218.1], ["M9", 491.2, 220.1], ["M9", 491.2, 222.1],
    ["M9", 491.2, 224.1], ["M9", 491.2, 226.1], ["M9", 480.4, 210.1], ["M9", 480.4, 212.1],
    ["M9", 480.4, 214.1], ["M9", 480.4, 216.1], ["M9", 480.4, 218.1], ["M9", 480.4, 220.1],
    ["M9", 480.4, 222.1], ["M9", 480.4, 224.1], ["M9", 480.4, 226.1], ["M9", 534.4, 210.1],
    ["M9", 534.4, 212.1], ["M9", 534.4, 214.1], ["M9", 534.4, 216.1], ["M9", 534.4, 218.1],
    ["M9", 534.4, 220.1], ["M9", 534.4, 222.1], ["M9", 534.4, 224.1], ["M9", 534.4, 226.1],
    ["M9", 37.6, 260.1], ["M9", 37.6, 262.1], ["M9", 37.6, 264.1], ["M9", 37.6, 266.1],
    ["M9", 37.6, 268.1], ["M9", 37.6, 270.1], ["M9", 37.6, 272.1], ["M9", 37.6, 274.1],
    ["M9", 37.6, 276.1], ["M9", 91.6, 260.1], ["M9", 91.6, 262.1], ["M9", 91.6, 264.1],
    ["M9", 91.6, 266.1], ["M9", 91.6, 268.1], ["M9", 91.6, 270.1], ["M9", 91.6, 272.1],
    ["M9", 91.6, 274.1], ["M9", 91.6, 276.1], ["M9", 80.8, 260.1], ["M9", 80.8, 262.1],
    ["M9", 80.8, 264.1], ["M9", 80.8, 266.1], ["M9", 80.8, 268.1], ["M9", 80.8, 270.1],
    ["M9", 80.8, 272.1], ["M9", 80.8, 274.1], ["M9", 80.8, 276.1], ["M9", 134.8, 260.1],
    ["M9", 134.8, 262.1], ["M9", 134.8, 264.1], ["M9", 134.8, 266.1], ["M9", 134.8, 268.1],
    ["M9", 134.8, 270.1], ["M9", 134.8, 272.1], ["M9", 134.8, 274.1], ["M9", 134.8, 276.1],
    ["M9", 188.8, 260.1], ["M9", 188.8, 262.1], ["M9", 188.8, 264.1], ["M9", 188.8, 266.1],
    ["M9", 188.8, 268.1], ["M9", 188.8, 270.1], ["M9", 188.8, 272.1], ["M9", 188.8, 274.1],
    ["M9", 188.8, 276.1], ["M9", 242.8, 260.1], ["M9", 242.8, 262.1], ["M9", 242.8, 264.1],
    ["M9", 242.8, 266.1], ["M9", 242.8, 268.1], ["M9", 242.8, 270.1], ["M9", 242.8, 272.1],
    ["M9", 242.8, 274.1], ["M9", 242.8, 276.1], ["M9", 232.0, 260.1], ["M9", 232.0, 262.1],
    ["M9", 232.0, 264.1], ["M9", 232.0, 266.1], ["M9", 232.0, 268.1], ["M9", 232.0, 270.1],
    ["M9", 232.0, 272.1], ["M9", 232.0, 274.1], ["M9", 232.0, 276.1], ["M9", 286.0, 260.1],
    ["M9", 286.0, 262.1], ["M9", 286.0, 264.1], ["M9", 286.0, 266.1], ["M9", 286.0, 268.1],
    ["M9", 286.0, 270.1], ["M9", 286.0, 272.1], ["M9", 286.0, 274.1], ["M9", 286.0, 276.1],
    ["M9", 340.0, 260.1], ["M9", 340.0, 262.1], ["M9", 340.0, 264.1], ["M9", 340.0, 266.1],
    ["M9", 340.0, 268.1], ["M9", 340.0, 270.1], ["M9", 340.0, 272.1], ["M9", 340.0, 274.1],
    ["M9", 340.0, 276.1], ["M9", 329.2, 260.1], ["M9", 329.2, 262.1], ["M9", 329.2, 264.1],
    ["M9", 329.2, 266.1], ["M9", 329.2, 268.1], ["M9", 329.2, 270.1], ["M9", 329.2, 272.1],
    ["M9", 329.2, 274.1], ["M9", 329.2, 276.1], ["M9", 394.0, 260.1], ["M9", 394.0, 262.1],
    ["M9", 394.0, 264.1], ["M9", 394.0, 266.1], ["M9", 394.0, 268.1], ["M9", 394.0, 270.1],
    ["M9", 394.0, 272.1], ["M9", 394.0, 274.1], ["M9", 394.0, 276.1], ["M9", 383.2, 260.1],
    ["M9", 383.2, 262.1], ["M9", 383.2, 264.1], ["M9", 383.2, 266.1], ["M9", 383.2, 268.1],
    ["M9", 383.2, 270.1], ["M9", 383.2, 272.1], ["M9", 383.2, 274.1], ["M9", 383.2, 276.1],
    ["M9", 437.2, 260.1], ["M9", 437.2, 262.1], ["M9", 437.2, 264.1], ["M9", 437.2, 266.1],
    ["M9", 437.2, 268.1], ["M9", 437.2, 270.1], ["M9", 437.2, 272.1], ["M9", 437.2, 274.1],
    ["M9", 437.2, 276.1], ["M9", 491.2, 260.1], ["M9", 491.2, 262.1], ["M9", 491.2, 264.1],
    ["M9", 491.2, 266.1], ["M9", 491.2, 268.1], ["M9", 491.2, 270.1], ["M9", 491.2, 272.1],
    ["M9", 491.2, 274.1], ["M9", 491.2, 276.1], ["M9", 480.4, 260.1], ["M9", 480.4, 262.1],
    ["M9", 480.4, 264.1], ["M9", 480.4, 266.1], ["M9", 480.4, 268.1], ["M9", 480.4, 270.1],
    ["M9", 480.4, 272.1], ["M9", 480.4, 274.1], ["M9", 480.4, 276.1], ["M9", 534.4, 260.1],
    ["M9", 534.4, 262.1], ["M9", 534.4, 264.1], ["M9", 534.4, 266.1], ["M9", 534.4, 268.1],
    ["M9", 534.4, 270.1], ["M9", 534.4, 272.1], ["M9", 534.4, 274.1], ["M9", 534.4, 276.1]
]
sources.VSS = [
    ["M9", 12.8, 35.1], ["M9", 12.8, 37.1], ["M9", 12.8, 39.1], ["M9", 12.8, 41.1],
    ["M9", 12.8, 43.1], ["M9", 12.8, 45.1], ["M9", 12.8, 47.1], ["M9", 12.8, 49.1],
    ["M9", 12.8, 51.1], ["M9", 66.8, 35.1], ["M9", 66.8, 37.1], ["M9", 66.8, 39.1],
    ["M9", 66.8, 41.1], ["M9", 66.8, 43.1], ["M9", 66.8, 45.1], ["M9", 66.8, 47.1],
    ["M9", 66.8, 49.1], ["M9", 66.8, 51.1], ["M9", 56.0, 35.1], ["M9", 56.0, 37.1],
    ["M9", 56.0, 39.1], ["M9", 56.0, 41.1], ["M9", 56.0, 43.1], ["M9", 56.0, 45.1],
    ["M9", 56.0, 47.1], ["M9", 56.0, 49.1], ["M9", 56.0, 51.1], ["M9", 110.0, 35.1],
    ["M9", 110.0, 37.1], ["M9", 110.0, 39.1], ["M9", 110.0, 41.1], ["M9", 110.0, 43.1],
    ["M9", 110.0, 45.1], ["M9", 110.0, 47.1], ["M9", 110.0, 49.1], ["M9", 110.0, 51.1],
    ["M9", 164.0, 35.1], ["M9", 164.0, 37.1], ["M9", 164.0, 39.1], ["M9", 164.0, 41.1],
    ["M9", 164.0, 43.1], ["M9", 164.0, 45.1], ["M9", 164.0, 47.1], ["M9", 164.0, 49.1],
    ["M9", 164.0, 51.1], ["M9", 153.2, 35.1], ["M9", 153.2, 37.1], ["M9", 153.2, 39.1],
    ["M9", 153.2, 41.1], ["M9", 153.2, 43.1], ["M9", 153.2, 45.1], ["M9", 153.2, 47.1],
    ["M9", 153.2, 49.1], ["M9", 153.2, 51.1], ["M9", 218.0, 35.1], ["M9", 218.0, 37.1],
    ["M9", 218.0, 39.1], ["M9", 218.0, 41.1], ["M9", 218.0, 43.1], ["M9", 218.0, 45.1],
    ["M9", 218.0, 47.1], ["M9", 218.0, 49.1], ["M9", 218.0, 51.1], ["M9", 207.2, 35.1],
    ["M9", 207.2, 37.1], ["M9", 207.2, 39.1], ["M9", 207.2, 41.1], ["M9", 207.2, 43.1],
    ["M9", 207.2, 45.1], ["M9", 207.2, 47.1], ["M9", 207.2, 49.1], ["M9", 207.2, 51.1],
    ["M9", 261.2, 35.1], ["M9", 261.2, 37.1], ["M9", 261.2, 39.1], ["M9", 261.2, 41.1],
    ["M9", 261.2, 43.1], ["M9", 261.2, 45.1], ["M9", 261.2, 47.1], ["M9", 261.2, 49.1],
    ["M9", 261.2, 51.1], ["M9", 315.2, 35.1], ["M9", 315.2, 37.1], ["M9", 315.2, 39.1],
    ["M9", 315.2, 41.1], ["M9", 315.2, 43.1], ["M9", 315.2, 45.1], ["M9", 315.2, 47.1],
    ["M9", 315.2, 49.1], ["M9", 315.2, 51.1], ["M9", 304.4, 35.1], ["M9", 304.4, 37.1],
    ["M9", 304.4, 39.1], ["M9", 304.4, 41.1], ["M9", 304.4, 43.1], ["M9", 304.4, 45.1],
    ["M9", 304.4, 47.1], ["M9", 304.4, 49.1], ["M9", 304.4, 51.1], ["M9", 369.2, 35.1],
    ["M9", 369.2, 37.1], ["M9", 369.2, 39.1], ["M9", 369.2, 41.1], ["M9", 369.2, 43.1],
    ["M9", 369.2, 45.1], ["M9", 369.2, 47.1], ["M9", 369.2, 49.1], ["M9", 369.2, 51.1],
    ["M9", 358.4, 35.1], ["M9", 358.4, 37.1], ["M9", 358.4, 39.1], ["M9", 358.4, 41.1],
    ["M9", 358.4, 43.1], ["M9", 358.4, 45.1], ["M9", 358.4, 47.1], ["M9", 358.4, 49.1],
    ["M9", 358.4, 51.1], ["M9", 412.4, 35.1], ["M9", 412.4, 37.1], ["M9", 412.4, 39.1],
    ["M9", 412.4, 41.1], ["M9", 412.4, 43.1], ["M9", 412.4, 45.1], ["M9", 412.4, 47.1],
    ["M9", 412.4, 49.1], ["M9", 412.4, 51.1], ["M9", 466.4, 35.1], ["M9", 466.4, 37.1],
    ["M9", 466.4, 39.1], ["M9", 466.4, 41.1], ["M9", 466.4, 43.1], ["M9", 466.4, 45.1],
    ["M9", 466.4, 47.1], ["M9", 466.4, 49.1], ["M9", 466.4, 51.1], ["M9", 455.6, 35.1],
    ["M9", 455.6, 37.1], ["M9", 455.6, 39.1], ["M9", 455.6, 41.1], ["M9", 455.6, 43.1],
    ["M9", 455.6, 45.1], ["M9", 455.6, 47.1], ["M9", 455.6, 49.1], ["M9", 455.6, 51.1],
    ["M9", 509.6, 35.1], ["M9", 509.6, 37.1], ["M9", 509.6, 39.1], ["M9", 509.6, 41.1],
    ["M9", 509.6, 43.1], ["M9", 509.6, 45.1], ["M9", 509.6, 47.1], ["M9", 509.6, 49.1],
    ["M9", 509.6, 51.1], ["M9", 563.6, 35.1], ["M9", 563.6, 37.1], ["M9", 563.6, 39.1],
    ["M9", 563.6, 41.1], ["M9", 563.6, 43.1], ["M9", 563.6, 45.1], ["M9", 563.6, 47.1],
    ["M9", 563.6, 49.1], ["M9", 563.6, 51.1], ["M9", 12.8, 85.1], ["M9", 12.8, 87.1],
    ["M9", 12.8, 89.1], ["M9", 12.8, 91.1], ["M9", 12.8, 93.1], ["M9", 12.8, 95.1],
    ["M9", 12.8, 97.1], ["M9", 12.8, 99.1], ["M9", 12.8, 101.1], ["M9", 66.8, 85.1],
    ["M9", 66.8, 87.1], ["M9", 66.8, 89.1], ["M9", 66.8, 91.1], ["M9", 66.8, 93.1],
    ["M9", 66.8, 95.1], ["M9", 66.8, 97.1], ["M9", 66.8, 99.1], ["M9", 66.8, 101.1],
    ["M9", 56.0, 85.1], ["M9", 56.0, 87.1], ["M9", 56.0, 89.1], ["M9", 56.0, 91.1],
    ["M9", 56.0, 93.1], ["M9", 56.0, 95.1], ["M9", 56.0, 97.1], ["M9", 56.0, 99.1],
    ["M9", 56.0, 101.1], ["M9", 110.0, 85.1], ["M9", 110.0, 87.1], ["M9", 110.0, 89.1],
    ["M9", 110.0, 91.1], ["M9", 110.0, 93.1], ["M9", 110.0, 95.1], ["M9", 110.0, 97.1],
    ["M9", 110.0, 99.1], ["M9", 110.0, 101.1], ["M9", 164.0, 85.1], ["M9", 164.0, 87.1],
    ["M9", 164.0, 89.1], ["M9", 164.0, 91.1], ["M9", 164.0, 93.1], ["M9", 164.0, 95.1],
    ["M9", 164.0, 97.1], ["M9", 164.0, 99.1], ["M9", 164.0, 101.1], ["M9", 153.2, 85.1],
    ["M9", 153.2, 87.1], ["M9", 153.2, 89.1], ["M9", 153.2, 91.1], ["M9", 153.2, 93.1],
    ["M9", 153.2, 95.1], ["M9", 153.2, 97.1], ["M9", 153.2, 99.1], ["M9", 153.2, 101.1],
    ["M9", 218.0, 85.1], ["M9", 218.0, 87.1], ["M9", 218.0, 89.1], ["M9", 218.0, 91.1],
    ["M9", 218.0, 93.1], ["M9", 218.0, 95.1], ["M9", 218.0, 97.1], ["M9", 218.0, 99.1],
    ["M9", 218.0, 101.1], ["M9", 207.2, 85.1], ["M9", 207.2, 87.1], ["M9", 207.2, 89.1],
    ["M9", 207.2, 91.1], ["M9", 207.2, 93.1], ["M9", 207.2, 95.1], ["M9", 207.2, 97.1],
    ["M9", 207.2, 99.1], ["M9", 207.2, 101.1], ["M9", 261.2, 85.1], ["M9", 261.2, 87.1],
    ["M9", 261.2, 89.1], ["M9", 261.2, 91.1], ["M9", 261.2, 93.1], ["M9", 261.2, 95.1],
    ["M9", 261.2, 97.1], ["M9", 261.2, 99.1], ["M9", 261.2, 101.1], ["M9", 315.2, 85.1],
    ["M9", 315.2, 87.1], ["M9", 315.2, 89.1], ["M9", 315.2, 91.1], ["M9", 315.2, 93.1],
    ["M9", 315.2, 95.1], ["M9", 315.2, 97.1], ["M9", 315.2, 99.1], ["M9", 315.2, 101.1],
    ["M9", 304.4, 85.1], ["M9", 304.4, 87.1], ["M9", 304.4, 89.1], ["M9", 304.4, 91.1],
    ["M9", 304.4, 93.1], ["M9", 304.4, 95.1], ["M9", 304.4, 97.1], ["M9", 304.4, 99.1],
    ["M9", 304.4, 101.1], ["M9", 369.2, 85.1], ["M9", 369.2, 87.1], ["M9", 369.2, 89.1],
    ["M9", 369.2, 91.1], ["M9", 369.2, 93.1], ["M9", 369.2, 95.1], ["M9", 369.2, 97.1],
    ["M9", 369.2, 99.1], ["M9", 369.2, 101.1], ["M9", 358.4, 85.1], ["M9", 358.4, 87.1],
    ["M9", 358.4, 89.1], ["M9", 358.4, 91.1], ["M9", 358.4, 93.1], ["M9", 358.4, 95.1],
    ["M9", 358.4, 97.1], ["M9", 358.4, 99.1], ["M9", 358.4, 101.1], ["M9", 412.4, 85.1],
    ["M9", 412.4, 87.1], ["M9", 412.4, 89.1], ["M9", 412.4, 91.1], ["M9", 412.4, 93.1],
    ["M9", 412.4, 95.1], ["M9", 412.4, 97.1], ["M9", 412.4, 99.1], ["M9", 412.4, 101.1],
    ["M9", 466.4, 85.1], ["M9", 466.4, 87.1], ["M9", 466.4, 89.1], ["M9", 466.4, 91.1],
    ["M9", 466.4, 93.1], ["M9", 466.4, 95.1], ["M9", 466.4, 97.1], ["M9", 466.4, 99.1],
    ["M9", 466.4, 101.1], ["M9", 455.6, 85.1], ["M9", 455.6, 87.1], ["M9", 455.6, 89.1],
    ["M9", 455.6, 91.1], ["M9", 455.6, 93.1], ["M9", 455.6, 95.1], ["M9", 455.6, 97.1],
    ["M9", 455.6, 99.1], ["M9", 455.6, 101.1], ["M9", 509.6, 85.1], ["M9", 509.6, 87.1],
    ["M9", 509.6, 89.1], ["M9", 509.6, 91.1], ["M9", 509.6, 93.1], ["M9", 509.6, 95.1],
    ["M9", 509.6, 97.1], ["M9", 509.6, 99.1], ["M9", 509.6, 101.1], ["M9", 563.6, 85.1],
    ["M9", 563.6, 87.1], ["M9", 563.6, 89.1], ["M9", 563.6, 91.1], ["M9", 563.6, 93.1],
    ["M9", 563.6, 95.1], ["M9", 563.6, 97.1], ["M9", 563.6, 99.1], ["M9", 563.6, 101.1],
    ["M9", 12.8, 135.1], ["M9", 12.8, 137.1], ["M9", 12.8, 139.1], ["M9", 12.8, 141.1],
    ["M9", 12.8, 143.1], ["M9", 12.8, 145.1], ["M9", 12.8, 147.1], ["M9", 12.8, 149.1],
    ["M9", 12.8, 151.1], ["M9", 66.8, 135.1], ["M9", 66.8, 137.1], ["M9", 66.8, 139.1],
    ["M9", 66.8, 141.1], ["M9", 66.8, 143.1], ["M9", 66.8, 145.1], ["M9", 66.8, 147.1],
    ["M9", 66.8, 149.1], ["M9", 66.8, 151.1], ["M9", 56.0, 135.1], ["M9", 56.0, 137.1],
    ["M9", 56.0, 139.1], ["M9", 56.0, 141.1], ["M9", 56.0, 143.1], ["M9", 56.0, 145.1],
    ["M9", 56.0, 147.1], ["M9", 56.0, 149.1], ["M9", 56.0, 151.1], ["M9", 110.0, 135.1],
    ["M9", 110.0, 137.1], ["M9", 110.0, 139.1], ["M9", 110.0, 141.1], ["M9", 110.0, 143.1],
    ["M9", 110.0, 145.1], ["M9", 110.0, 147.1], ["M9", 110.0, 149.1], ["M9", 110.0, 151.1],
    ["M9", 164.0, 135.1], ["M9", 164.0, 137.1], ["M9", 164.0, 139.1], ["M9", 164.0, 141.1],
    ["M9", 164.0, 143.1], ["M9", 164.0, 145.1], ["M9", 164.0, 147.1], ["M9", 164.0, 149.1],
    ["M9", 164.0, 151.1], ["M9", 153.2, 135.1], ["M9", 153.2, 137.1], ["M9", 153.2, 139.1],
    ["M9", 153.2, 141.1], ["M9", 153.2, 143.1], ["M9", 153.2, 145.1], ["M9", 153.2, 147.1],
    ["M9", 153.2, 149.1], ["M9", 153.2, 151.1], ["M9", 218.0, 135.1], ["M9", 218.0, 137.1],
    ["M9", 218.0, 139.1], ["M9", 218.0, 141.1], ["M9", 218.0, 143.1], ["M9", 218.0, 145.1],
    ["M9", 218.0, 147.1], ["M9", 218.0, 149.1], ["M9", 218.0, 151.1], ["M9", 207.2, 135.1],
    ["M9", 207.2, 137.1], ["M9", 207.2, 139.1], ["M9", 207.2, 141.1], ["M9", 207.2, 143.1],
    ["M9", 207.2, 145.1], ["M9", 207.2, 147.1], ["M9", 207.2, 149.1], ["M9", 207.2, 151.1],
    ["M9", 261.2, 135.1], ["M9", 261.2, 137.1], ["M9", 261.2, 139.1], ["M9", 261.2, 141.1],
    ["M9", 261.2, 143.1], ["M9", 261.2, 145.1], ["M9", 261.2, 147.1], ["M9", 261.2, 149.1],
    ["M9", 261.2, 151.1], ["M9", 315.2, 135.1], ["M9", 315.2, 137.1], ["M9", 315.2, 139.1],
    ["M9", 315.2, 141.1], ["M9", 315.2, 143.1], ["M9", 315.2, 145.1], ["M9", 315.2, 147.1],
    ["M9", 315.2, 149.1], ["M9", 315.2, 151.1], ["M9", 304.4, 135.1], ["M9", 304.4, 137.1],
    ["M9", 304.4, 139.1], ["M9", 304.4, 141.1], ["M9", 304.4, 143.1], ["M9", 304.4, 145.1],
    ["M9", 304.4, 147.1], ["M9", 304.4, 149.1], ["M9", 304.4, 151.1], ["M9", 369.2, 135.1],
    ["M9", 369.2, 137.1], ["M9", 369.2, 139.1], ["M9", 369.2, 141.1], ["M9", 369.2, 143.1],
    ["M9", 369.2, 145.1], ["M9", 369.2, 147.1], ["M9", 369.2, 149.1], ["M9", 369.2, 151.1],
    ["M9", 358.4, 135.1], ["M9", 358.4, 137.1], ["M9", 358.4, 139.1], ["M9", 358.4, 141.1],
    ["M9", 358.4, 143.1], ["M9", 358.4, 145.1], ["M9", 358.4, 147.1], ["M9", 358.4, 149.1],
    ["M9", 358.4, 151.1], ["M9", 412.4, 135.1], ["M9", 412.4, 137.1], ["M9", 412.4, 139.1],
    ["M9", 412.4, 141.1], ["M9", 412.4, 143.1], ["M9", 412.4, 145.1], ["M9", 412.4, 147.1],
    ["M9", 412.4, 149.1], ["M9", 412.4, 151.1], ["M9", 466.4, 135.1], ["M9", 466.4, 137.1],
    ["M9", 466.4, 139.1], ["M9", 466.4, 141.1], ["M9", 466.4, 143.1], ["M9", 466.4, 145.1],
    ["M9", 466.4, 147.1], ["M9", 466.4, 149.1], ["M9", 466.4, 151.1], ["M9", 455.6, 135.1],
    ["M9", 455.6, 137.1], ["M9", 455.6, 139.1], ["M9", 455.6, 141.1], ["M9", 455.6, 143.1],
    ["M9", 455.6, 145.1], ["M9", 455.6, 147.1], ["M9", 455.6, 149.1], ["M9", 455.6, 151.1],
    ["M9", 509.6, 135.1], ["M9", 509.6, 137.1], ["M9", 509.6, 139.1], ["M9", 509.6, 141.1],
    ["M9", 509.6, 143.1], ["M9", 509.6, 145.1], ["M9", 509.6, 147.1], ["M9", 509.6, 149.1],
    ["M9", 509.6, 151.1], ["M9", 563.6, 135.1], ["M9", 563.6, 137.1], ["M9", 563.6, 139.1],
    ["M9", 563.6, 141.1], ["M9", 563.6, 143.1], ["M9", 563.6, 145.1], ["M9", 563.6, 147.1],
    ["M9", 563.6, 149.1], ["M9", 563.6, 151.1], ["M9", 12.8, 185.1], ["M9", 12.8, 187.1],
    ["M9", 12.8, 189.1], ["M9", 12.8, 191.1], ["M9", 12.8, 193.1], ["M9", 12.8, 195.1],
    ["M9", 12.8, 197.1], ["M9", 12.8, 199.1], ["M9", 12.8, 201.1], ["M9", 66.8, 185.1],
    ["M9", 66.8, 187.1], ["M9", 66.8, 189.1], ["M9", 66.8, 191.1], ["M9", 66.8, 193.1],
    ["M9", 66.8, 195.1], ["M9", 66.8, 197.1], ["M9", 66.8, 199.1], ["M9", 66.8, 201.1],
    ["M9", 56.0, 185.1], ["M9", 56.0, 187.1], ["M9", 56.0, 189.1], ["M9", 56.0, 191.1],
    ["M9", 56.0, 193.1], ["M9", 56.0, 195.1], ["M9", 56.0, 197.1], ["M9", 56.0, 199.1],
    ["M9", 56.0, 201.1], ["M9", 110.0, 185.1], ["M9", 110.0, 187.1], ["M9", 110.0, 189.1],
    ["M9", 110.0, 191.1], ["M9", 110.0, 193.1], ["M9", 110.0, 195.1], ["M9", 110.0, 197.1],
    ["M9", 110.0, 199.1], ["M9", 110.0, 201.1], ["M9", 164.0, 185.1], ["M9", 164.0, 187.1],
    ["M9", 164.0, 189.1], ["M9", 164.0, 191.1], ["M9", 164.0, 193.1], ["M9", 164.0, 195.1],
    ["M9", 164.0, 197.1], ["M9", 164.0, 199.1], ["M9", 164.0, 201.1], ["M9", 153.2, 185.1],
    ["M9", 153.2, 187.1], ["M9", 153.2, 189.1], ["M9", 153.2, 191.1], ["M9", 153.2, 193.1],
    ["M9", 153.2, 195.1], ["M9", 153.2, 197.1], ["M9", 153.2, 199.1], ["M9", 153.2, 201.1],
    ["M9", 218.0, 185.1], ["M9", 218.0, 187.1], ["M9", 218.0, 189.1], ["M9", 218.0, 191.1],
    ["M9", 218.0, 193.1], ["M9", 218.0, 195.1], ["M9", 218.0, 197.1], ["M9", 218.0, 199.1],
    ["M9", 218.0, 201.1], ["M9", 207.2, 185.1], ["M9", 207.2, 187.1], ["M9", 207.2, 189.1],
    ["M9", 207.2, 191.1], ["M9", 207.2, 193.1], ["M9", 207.2, 195.1], ["M9", 207.2, 197.1],
    ["M9", 207.2, 199.1], ["M9", 207.2, 201.1], ["M9", 261.2, 185.1], ["M9", 261.2, 187.1],
    ["M9", 261.2, 189.1], ["M9", 261.2, 191.1], ["M9", 261.2, 193.1], ["M9", 261.2, 195.1],
    ["M9", 261.2, 197.1], ["M9", 261.2, 199.1], ["M9", 261.2, 201.1], ["M9", 315.2, 185.1],
    ["M9", 315.2, 187.1], ["M9", 315.2, 189.1], ["M9", 315.2, 191.1], ["M9", 315.2, 193.1],
    ["M9", 315.2, 195.1], ["M9", 315.2, 197.1], ["M9", 315.2, 199.1], ["M9", 315.2, 201.1],
    ["M9", 304.4, 185.1], ["M9", 304.4, 187.1], ["M9", 304.4, 189.1], ["M9", 304.4, 191.1],
    ["M9", 304.4, 193.1], ["M9", 304.4, 195.1], ["M9", 304.4, 197.1], ["M9", 304.4, 199.1],
    ["M9", 304.4, 201.1], ["M9", 369.2, 185.1], ["M9", 369.2, 187.1], ["M9", 369.2, 189.1],
    ["M9", 369.2, 191.1], ["M9", 369.2, 193.1], ["M9", 369.2, 195.1], ["M9", 369.2, 197.1],
    ["M9", 369.2, 199.1], ["M9", 369.2, 201.1], ["M9", 358.4, 185.1], ["M9", 358.4, 187.1],
    ["M9", 358.4, 189.1], ["M9", 358.4, 191.1], ["M9", 358.4, 193.1], ["M9", 358.4, 195.1],
    ["M9", 358.4, 197.1], ["M9", 358.4, 199.1], ["M9", 358.4, 201.1], ["M9", 412.4, 185.1],
    ["M9", 412.4, 187.1], ["M9", 412.4, 189.1], ["M9", 412.4, 191.1], ["M9", 412.4, 193.1],
    ["M9", 412.4, 195.1], ["M9", 412.4, 197.1], ["M9", 412.4, 199.1], ["M9", 412.4, 201.1],
    ["M9", 466.4, 185.1], ["M9", 466.4, 187.1], ["M9", 466.4, 189.1], ["M9", 466.4, 191.1],
    ["M9", 466.4, 193.1], ["M9", 466.4, 195.1], ["M9", 466.4, 197.1], ["M9", 466.4, 199.1],
    ["M9", 466.4, 201.1], ["M9", 455.6, 185.1], ["M9", 455.6, 187.1], ["M9", 455.6, 189.1],
    ["M9", 455.6, 191.1], ["M9", 455.6, 193.1], ["M9", 455.6, 195.1], ["M9", 455.6, 197.1],
    ["M9", 455.6, 199.1], ["M9", 455.6, 201.1], ["M9", 509.6, 185.1], ["M9", 509.6, 187.1],
    ["M9", 509.6, 189.1], ["M9", 509.6, 191.1], ["M9", 509.6, 193.1], ["M9", 509.6, 195.1],
    ["M9", 509.6, 197.1], ["M9", 509.6, 199.1], ["M9", 509.6, 201.1], ["M9", 563.6, 185.1],
    ["M9", 563.6, 187.1], ["M9", 563.6, 189.1], ["M9", 563.6, 191.1], ["M9", 563.6, 193.1],
    ["M9", 563.6, 195.1], ["M9", 563.6, 197.1], ["M9", 563.6, 199.1], ["M9", 563.6, 201.1],
    ["M9", 12.8, 235.1], ["M9", 12.8, 237.1], ["M9", 12.8, 239.1], ["M9", 12.8, 241.1],
    ["M9", 12.8, 243.1], ["M9", 12.8, 245.1], ["M9", 12.8, 247.1], ["M9", 12.8, 249.1],
    ["M9", 12.8, 251.1], ["M9", 66.8, 235.1], ["M9", 66.8, 237.1], ["M9", 66.8, 239.1],
    ["M9", 66.8, 241.1], ["M9", 66.8, 243.1], ["M9", 66.8, 245.1], ["M9", 66.8, 247.1],
    ["M9", 66.8, 249.1], ["M9", 66.8, 251.1], ["M9", 56.0, 235.1], ["M9", 56.0, 237.1],
    ["M9", 56.0, 239.1], ["M9", 56.0, 241.1], ["M9", 56.0, 243.1], ["M9", 56.0, 245.1],
    ["M9", 56.0, 247.1], ["M9", 56.0, 249.1], ["M9", 56.0, 251.1], ["M9", 110.0, 235.1],
    ["M9", 110.0, 237.1], ["M9", 110.0, 239.1], ["M9", 110.0, 241.1], ["M9", 110.0, 243.1],
    ["M9", 110.0, 245.1], ["M9", 110.0, 247.1], ["M9", 110.0, 249.1], ["M9", 110.0, 251.1],
    ["M9", 164.0, 235.1], ["M9", 164.0, 237.1], ["M9", 164.0, 239.1], ["M9", 164.0, 241.1],
    ["M9", 164.0, 243.1], ["M9", 164.0, 245.1], ["M9", 164.0, 247.1], ["M9", 164.0, 249.1],
    ["M9", 164.0, 251.1], ["M9", 153.2, 235.1], ["M9", 153.2, 237.1], ["M9", 153.2, 239.1],
    ["M9", 153.2, 241.1], ["M9", 153.2, 243.1], ["M9", 153.2, 245.1], ["M9", 153.2, 247.1],
    ["M9", 153.2, 249.1], ["M9", 153.2, 251.1], ["M9", 218.0, 235.1], ["M9", 218.0, 237.1],
    ["M9", 218.0, 239.1], ["M9", 218.0, 241.1], ["M9", 218.0, 243.1], ["M9", 218.0, 245.1],
    ["M9", 218.0, 247.1], ["M9", 218.0, 249.1], ["M9", 218.0, 251.1], ["M9", 207.2, 235.1],
    ["M9", 207.2, 237.1], ["M9", 207.2, 239.1], ["M9", 207.2, 241.1], ["M9", 207.2, 243.1],
    ["M9", 207.2, 245.1], ["M9", 207.2, 247.1], ["M9", 207.2, 249.1], ["M9", 207.2, 251.1],
    ["M9", 261.2, 235.1], ["M9", 261.2, 237.1], ["M9", 261.2, 239.1], ["M9", 261.2, 241.1],
    ["M9", 261.2, 243.1], ["M9", 261.2, 245.1], ["M9", 261.2, 247.1], ["M9", 261.2, 249.1],
    ["M9", 261.2, 251.1], ["M9", 315.2, 235.1], ["M9", 315.2, 237.1], ["M9", 315.2, 239.1],
    ["M9", 315.2, 241.1], ["M9", 315.2, 243.1], ["M9", 315.2, 245.1], ["M9", 315.2, 247.1],
    ["M9", 315.2, 249.1], ["M9", 315.2, 251.1], ["M9", 304.4, 235.1], ["M9", 304.4, 237.1],
    ["M9", 304.4, 239.1], ["M9", 304.4, 241.1], ["M9", 304.4, 243.1], ["M9", 304.4, 245.1],
    ["M9", 304.4, 247.1], ["M9", 304.4, 249.1], ["M9", 304.4, 251.1], ["M9", 369.2, 235.1],
    ["M9", 369.2, 237.1], ["M9", 369.2, 239.1], ["M9", 369.2, 241.1], ["M9", 369.2, 243.1],
    ["M9", 369.2, 245.1], ["M9", 369.2, 247.1], ["M9", 369.2, 249.1], ["M9", 369.2, 251.1],
    ["M9", 358.4, 235.1], ["M9", 358.4, 237.1], ["M9", 358.4, 239.1], ["M9", 358.4, 241.1],
    ["M9", 358.4, 243.1], ["M9", 358.4, 245.1], ["M9", 358.4, 247.1], ["M9", 358.4, 249.1],
    ["M9", 358.4, 251.1], ["M9", 412.4, 235.1], ["M9", 412.4, 237.1], ["M9", 412.4, 239.1],
    ["M9", 412.4, 241.1], ["M9", 412.4, 243.1], ["M9", 412.4, 245.1], ["M9", 412.4, 247.1],
    ["M9", 412.4, 249.1], ["M9", 412.4, 251.1], ["M9", 466.4, 235.1], ["M9", 466.4, 237.1],
    ["M9", 466.4, 239.1], ["M9", 466.4, 241.1], ["M9", 466.4, 243.1], ["M9", 466.4, 245.1],
    ["M9", 466.4, 247.1], ["M9", 466.4, 249.1], ["M9", 466.4, 251.1], ["M9", 455.6, 235.1],
    ["M9", 455.6, 237.1], ["M9", 455.6, 239.1], ["M9", 455.6, 241.1], ["M9", 455.6, 243.1],
    ["M9", 455.6, 245.1], ["M9", 455.6, 247.1], ["M9", 455.6, 249.1], ["M9", 455.6, 251.1],
    ["M9", 509.6, 235.1], ["M9", 509.6, 237.1], ["M9", 509.6, 239.1], ["M9", 509.6, 241.1],
    ["M9", 509.6, 243.1], ["M9", 509.6, 245.1], ["M9", 509.6, 247.1], ["M9", 509.6, 249.1],
    ["M9", 509.6, 251.1], ["M9", 563.6, 235.1], ["M9", 563.6, 237.1], ["M9", 563.6, 239.1],
    ["M9", 563.6, 241.1], ["M9", 563.6, 243.1], ["M9", 563.6, 245.1], ["M9", 563.6, 247.1],
    ["M9", 563.6, 249.1], ["M9", 563.6, 251.1]
]

[[allow]]
what = "unread_input"
names = ["desc_data[32]", "desc_data[33]", "desc_data[34]", "desc_data[35]", "desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]"]
reason = "reserved fields of the descriptor, bits 39 to 32 and 56 to 51, which the interface says are ignored"

# Ring crossing: a four-phase handshake between the ring node (ring_clk) and the register file (clk)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.ring_ack", "u_ring_node.core_req", "u_reg_file.ring_down", "u_ring_node.down_echo"]
reason = "request and acknowledge of the four-phase handshake, and the core down flag and its echo, each through a two-flop synchronizer"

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

# A slice writing pages alone, with the bench's fabric at its shortest latency: 256 + L / 2 cycles a page with
# L = 26 + 2c for column c (specification, section Throughput), 272 for column 3
[[goal]]
figure = "bench_lone_page_cycles"
max = 272
