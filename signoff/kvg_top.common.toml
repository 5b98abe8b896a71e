# kvg_top: the sign-off settings that the engine and its metal-only ECO share

# The 900 MHz speed grade (plan, Speed grades): the core clock's period at SS
[[goal]]
figure = "period_ns"
max = 1.111

# Release 4.0's outline (plan, Area recovery): the engine's die 8% under release 3.1's 163,821 um2
[[goal]]
figure = "die_area_um2"
max = 150700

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
    ["M9", 48.4, 4.2], ["M9", 48.4, 6.2], ["M9", 48.4, 8.2], ["M9", 48.4, 10.2],
    ["M9", 48.4, 12.2], ["M9", 48.4, 14.2], ["M9", 48.4, 16.2], ["M9", 48.4, 18.2],
    ["M9", 48.4, 20.2], ["M9", 102.4, 4.2], ["M9", 102.4, 6.2], ["M9", 102.4, 8.2],
    ["M9", 102.4, 10.2], ["M9", 102.4, 12.2], ["M9", 102.4, 14.2], ["M9", 102.4, 16.2],
    ["M9", 102.4, 18.2], ["M9", 102.4, 20.2], ["M9", 91.6, 4.2], ["M9", 91.6, 6.2],
    ["M9", 91.6, 8.2], ["M9", 91.6, 10.2], ["M9", 91.6, 12.2], ["M9", 91.6, 14.2],
    ["M9", 91.6, 16.2], ["M9", 91.6, 18.2], ["M9", 91.6, 20.2], ["M9", 156.4, 4.2],
    ["M9", 156.4, 6.2], ["M9", 156.4, 8.2], ["M9", 156.4, 10.2], ["M9", 156.4, 12.2],
    ["M9", 156.4, 14.2], ["M9", 156.4, 16.2], ["M9", 156.4, 18.2], ["M9", 156.4, 20.2],
    ["M9", 145.6, 4.2], ["M9", 145.6, 6.2], ["M9", 145.6, 8.2], ["M9", 145.6, 10.2],
    ["M9", 145.6, 12.2], ["M9", 145.6, 14.2], ["M9", 145.6, 16.2], ["M9", 145.6, 18.2],
    ["M9", 145.6, 20.2], ["M9", 199.6, 4.2], ["M9", 199.6, 6.2], ["M9", 199.6, 8.2],
    ["M9", 199.6, 10.2], ["M9", 199.6, 12.2], ["M9", 199.6, 14.2], ["M9", 199.6, 16.2],
    ["M9", 199.6, 18.2], ["M9", 199.6, 20.2], ["M9", 253.6, 4.2], ["M9", 253.6, 6.2],
    ["M9", 253.6, 8.2], ["M9", 253.6, 10.2], ["M9", 253.6, 12.2], ["M9", 253.6, 14.2],
    ["M9", 253.6, 16.2], ["M9", 253.6, 18.2], ["M9", 253.6, 20.2], ["M9", 242.8, 4.2],
    ["M9", 242.8, 6.2], ["M9", 242.8, 8.2], ["M9", 242.8, 10.2], ["M9", 242.8, 12.2],
    ["M9", 242.8, 14.2], ["M9", 242.8, 16.2], ["M9", 242.8, 18.2], ["M9", 242.8, 20.2],
    ["M9", 296.8, 4.2], ["M9", 296.8, 6.2], ["M9", 296.8, 8.2], ["M9", 296.8, 10.2],
    ["M9", 296.8, 12.2], ["M9", 296.8, 14.2], ["M9", 296.8, 16.2], ["M9", 296.8, 18.2],
    ["M9", 296.8, 20.2], ["M9", 350.8, 4.2], ["M9", 350.8, 6.2], ["M9", 350.8, 8.2],
    ["M9", 350.8, 10.2], ["M9", 350.8, 12.2], ["M9", 350.8, 14.2], ["M9", 350.8, 16.2],
    ["M9", 350.8, 18.2], ["M9", 350.8, 20.2], ["M9", 404.8, 4.2], ["M9", 404.8, 6.2],
    ["M9", 404.8, 8.2], ["M9", 404.8, 10.2], ["M9", 404.8, 12.2], ["M9", 404.8, 14.2],
    ["M9", 404.8, 16.2], ["M9", 404.8, 18.2], ["M9", 404.8, 20.2], ["M9", 394.0, 4.2],
    ["M9", 394.0, 6.2], ["M9", 394.0, 8.2], ["M9", 394.0, 10.2], ["M9", 394.0, 12.2],
    ["M9", 394.0, 14.2], ["M9", 394.0, 16.2], ["M9", 394.0, 18.2], ["M9", 394.0, 20.2],
    ["M9", 448.0, 4.2], ["M9", 448.0, 6.2], ["M9", 448.0, 8.2], ["M9", 448.0, 10.2],
    ["M9", 448.0, 12.2], ["M9", 448.0, 14.2], ["M9", 448.0, 16.2], ["M9", 448.0, 18.2],
    ["M9", 448.0, 20.2], ["M9", 502.0, 4.2], ["M9", 502.0, 6.2], ["M9", 502.0, 8.2],
    ["M9", 502.0, 10.2], ["M9", 502.0, 12.2], ["M9", 502.0, 14.2], ["M9", 502.0, 16.2],
    ["M9", 502.0, 18.2], ["M9", 502.0, 20.2], ["M9", 48.4, 54.2], ["M9", 48.4, 56.2],
    ["M9", 48.4, 58.2], ["M9", 48.4, 60.2], ["M9", 48.4, 62.2], ["M9", 48.4, 64.2],
    ["M9", 48.4, 66.2], ["M9", 48.4, 68.2], ["M9", 48.4, 70.2], ["M9", 102.4, 54.2],
    ["M9", 102.4, 56.2], ["M9", 102.4, 58.2], ["M9", 102.4, 60.2], ["M9", 102.4, 62.2],
    ["M9", 102.4, 64.2], ["M9", 102.4, 66.2], ["M9", 102.4, 68.2], ["M9", 102.4, 70.2],
    ["M9", 91.6, 54.2], ["M9", 91.6, 56.2], ["M9", 91.6, 58.2], ["M9", 91.6, 60.2],
    ["M9", 91.6, 62.2], ["M9", 91.6, 64.2], ["M9", 91.6, 66.2], ["M9", 91.6, 68.2],
    ["M9", 91.6, 70.2], ["M9", 156.4, 54.2], ["M9", 156.4, 56.2], ["M9", 156.4, 58.2],
    ["M9", 156.4, 60.2], ["M9", 156.4, 62.2], ["M9", 156.4, 64.2], ["M9", 156.4, 66.2],
    ["M9", 156.4, 68.2], ["M9", 156.4, 70.2], ["M9", 145.6, 54.2], ["M9", 145.6, 56.2],
    ["M9", 145.6, 58.2], ["M9", 145.6, 60.2], ["M9", 145.6, 62.2], ["M9", 145.6, 64.2],
    ["M9", 145.6, 66.2], ["M9", 145.6, 68.2], ["M9", 145.6, 70.2], ["M9", 199.6, 54.2],
    ["M9", 199.6, 56.2], ["M9", 199.6, 58.2], ["M9", 199.6, 60.2], ["M9", 199.6, 62.2],
    ["M9", 199.6, 64.2], ["M9", 199.6, 66.2], ["M9", 199.6, 68.2], ["M9", 199.6, 70.2],
    ["M9", 253.6, 54.2], ["M9", 253.6, 56.2], ["M9", 253.6, 58.2], ["M9", 253.6, 60.2],
    ["M9", 253.6, 62.2], ["M9", 253.6, 64.2], ["M9", 253.6, 66.2], ["M9", 253.6, 68.2],
    ["M9", 253.6, 70.2], ["M9", 242.8, 54.2], ["M9", 242.8, 56.2], ["M9", 242.8, 58.2],
    ["M9", 242.8, 60.2], ["M9", 242.8, 62.2], ["M9", 242.8, 64.2], ["M9", 242.8, 66.2],
    ["M9", 242.8, 68.2], ["M9", 242.8, 70.2], ["M9", 296.8, 54.2], ["M9", 296.8, 56.2],
    ["M9", 296.8, 58.2], ["M9", 296.8, 60.2], ["M9", 296.8, 62.2], ["M9", 296.8, 64.2],
    ["M9", 296.8, 66.2], ["M9", 296.8, 68.2], ["M9", 296.8, 70.2], ["M9", 350.8, 54.2],
    ["M9", 350.8, 56.2], ["M9", 350.8, 58.2], ["M9", 350.8, 60.2], ["M9", 350.8, 62.2],
    ["M9", 350.8, 64.2], ["M9", 350.8, 66.2], ["M9", 350.8, 68.2], ["M9", 350.8, 70.2],
    ["M9", 404.8, 54.2], ["M9", 404.8, 56.2], ["M9", 404.8, 58.2], ["M9", 404.8, 60.2],
    ["M9", 404.8, 62.2], ["M9", 404.8, 64.2], ["M9", 404.8, 66.2], ["M9", 404.8, 68.2],
    ["M9", 404.8, 70.2], ["M9", 394.0, 54.2], ["M9", 394.0, 56.2], ["M9", 394.0, 58.2],
    ["M9", 394.0, 60.2], ["M9", 394.0, 62.2], ["M9", 394.0, 64.2], ["M9", 394.0, 66.2],
    ["M9", 394.0, 68.2], ["M9", 394.0, 70.2], ["M9", 448.0, 54.2], ["M9", 448.0, 56.2],
    ["M9", 448.0, 58.2], ["M9", 448.0, 60.2], ["M9", 448.0, 62.2], ["M9", 448.0, 64.2],
    ["M9", 448.0, 66.2], ["M9", 448.0, 68.2], ["M9", 448.0, 70.2], ["M9", 502.0, 54.2],
    ["M9", 502.0, 56.2], ["M9", 502.0, 58.2], ["M9", 502.0, 60.2], ["M9", 502.0, 62.2],
    ["M9", 502.0, 64.2], ["M9", 502.0, 66.2], ["M9", 502.0, 68.2], ["M9", 502.0, 70.2],
    ["M9", 48.4, 104.2], ["M9", 48.4, 106.2], ["M9", 48.4, 108.2], ["M9", 48.4, 110.2],
    ["M9", 48.4, 112.2], ["M9", 48.4, 114.2], ["M9", 48.4, 116.2], ["M9", 48.4, 118.2],
    ["M9", 48.4, 120.2], ["M9", 102.4, 104.2], ["M9", 102.4, 106.2], ["M9", 102.4, 108.2],
    ["M9", 102.4, 110.2], ["M9", 102.4, 112.2], ["M9", 102.4, 114.2], ["M9", 102.4, 116.2],
    ["M9", 102.4, 118.2], ["M9", 102.4, 120.2], ["M9", 91.6, 104.2], ["M9", 91.6, 106.2],
    ["M9", 91.6, 108.2], ["M9", 91.6, 110.2], ["M9", 91.6, 112.2], ["M9", 91.6, 114.2],
    ["M9", 91.6, 116.2], ["M9", 91.6, 118.2], ["M9", 91.6, 120.2], ["M9", 156.4, 104.2],
    ["M9", 156.4, 106.2], ["M9", 156.4, 108.2], ["M9", 156.4, 110.2], ["M9", 156.4, 112.2],
    ["M9", 156.4, 114.2], ["M9", 156.4, 116.2], ["M9", 156.4, 118.2], ["M9", 156.4, 120.2],
    ["M9", 145.6, 104.2], ["M9", 145.6, 106.2], ["M9", 145.6, 108.2], ["M9", 145.6, 110.2],
    ["M9", 145.6, 112.2], ["M9", 145.6, 114.2], ["M9", 145.6, 116.2], ["M9", 145.6, 118.2],
    ["M9", 145.6, 120.2], ["M9", 199.6, 104.2], ["M9", 199.6, 106.2], ["M9", 199.6, 108.2],
    ["M9", 199.6, 110.2], ["M9", 199.6, 112.2], ["M9", 199.6, 114.2], ["M9", 199.6, 116.2],
    ["M9", 199.6, 118.2], ["M9", 199.6, 120.2], ["M9", 253.6, 104.2], ["M9", 253.6, 106.2],
    ["M9", 253.6, 108.2], ["M9", 253.6, 110.2], ["M9", 253.6, 112.2], ["M9", 253.6, 114.2],
    ["M9", 253.6, 116.2], ["M9", 253.6, 118.2], ["M9", 253.6, 120.2], ["M9", 242.8, 104.2],
    ["M9", 242.8, 106.2], ["M9", 242.8, 108.2], ["M9", 242.8, 110.2], ["M9", 242.8, 112.2],
    ["M9", 242.8, 114.2], ["M9", 242.8, 116.2], ["M9", 242.8, 118.2], ["M9", 242.8, 120.2],
    ["M9", 296.8, 104.2], ["M9", 296.8, 106.2], ["M9", 296.8, 108.2], ["M9", 296.8, 110.2],
    ["M9", 296.8, 112.2], ["M9", 296.8, 114.2], ["M9", 296.8, 116.2], ["M9", 296.8, 118.2],
    ["M9", 296.8, 120.2], ["M9", 350.8, 104.2], ["M9", 350.8, 106.2], ["M9", 350.8, 108.2],
    ["M9", 350.8, 110.2], ["M9", 350.8, 112.2], ["M9", 350.8, 114.2], ["M9", 350.8, 116.2],
    ["M9", 350.8, 118.2], ["M9", 350.8, 120.2], ["M9", 404.8, 104.2], ["M9", 404.8, 106.2],
    ["M9", 404.8, 108.2], ["M9", 404.8, 110.2], ["M9", 404.8, 112.2], ["M9", 404.8, 114.2],
    ["M9", 404.8, 116.2], ["M9", 404.8, 118.2], ["M9", 404.8, 120.2], ["M9", 394.0, 104.2],
    ["M9", 394.0, 106.2], ["M9", 394.0, 108.2], ["M9", 394.0, 110.2], ["M9", 394.0, 112.2],
    ["M9", 394.0, 114.2], ["M9", 394.0, 116.2], ["M9", 394.0, 118.2], ["M9", 394.0, 120.2],
    ["M9", 448.0, 104.2], ["M9", 448.0, 106.2], ["M9", 448.0, 108.2], ["M9", 448.0, 110.2],
    ["M9", 448.0, 112.2], ["M9", 448.0, 114.2], ["M9", 448.0, 116.2], ["M9", 448.0, 118.2],
    ["M9", 448.0, 120.2], ["M9", 502.0, 104.2], ["M9", 502.0, 106.2], ["M9", 502.0, 108.2],
    ["M9", 502.0, 110.2], ["M9", 502.0, 112.2], ["M9", 502.0, 114.2], ["M9", 502.0, 116.2],
    ["M9", 502.0, 118.2], ["M9", 502.0, 120.2], ["M9", 48.4, 154.2], ["M9", 48.4, 156.2],
    ["M9", 48.4, 158.2], ["M9", 48.4, 160.2], ["M9", 48.4, 162.2], ["M9", 48.4, 164.2],
    ["M9", 48.4, 166.2], ["M9", 48.4, 168.2], ["M9", 48.4, 170.2], ["M9", 102.4, 154.2],
    ["M9", 102.4, 156.2], ["M9", 102.4, 158.2], ["M9", 102.4, 160.2], ["M9", 102.4, 162.2],
    ["M9", 102.4, 164.2], ["M9", 102.4, 166.2], ["M9", 102.4, 168.2], ["M9", 102.4, 170.2],
    ["M9", 91.6, 154.2], ["M9", 91.6, 156.2], ["M9", 91.6, 158.2], ["M9", 91.6, 160.2],
    ["M9", 91.6, 162.2], ["M9", 91.6, 164.2], ["M9", 91.6, 166.2], ["M9", 91.6, 168.2],
    ["M9", 91.6, 170.2], ["M9", 156.4, 154.2], ["M9", 156.4, 156.2], ["M9", 156.4, 158.2],
    ["M9", 156.4, 160.2], ["M9", 156.4, 162.2], ["M9", 156.4, 164.2], ["M9", 156.4, 166.2],
    ["M9", 156.4, 168.2], ["M9", 156.4, 170.2], ["M9", 145.6, 154.2], ["M9", 145.6, 156.2],
    ["M9", 145.6, 158.2], ["M9", 145.6, 160.2], ["M9", 145.6, 162.2], ["M9", 145.6, 164.2],
    ["M9", 145.6, 166.2], ["M9", 145.6, 168.2], ["M9", 145.6, 170.2], ["M9", 199.6, 154.2],
    ["M9", 199.6, 156.2], ["M9", 199.6, 158.2], ["M9", 199.6, 160.2], ["M9", 199.6, 162.2],
    ["M9", 199.6, 164.2], ["M9", 199.6, 166.2], ["M9", 199.6, 168.2], ["M9", 199.6, 170.2],
    ["M9", 253.6, 154.2], ["M9", 253.6, 156.2], ["M9", 253.6, 158.2], ["M9", 253.6, 160.2],
    ["M9", 253.6, 162.2], ["M9", 253.6, 164.2], ["M9", 253.6, 166.2], ["M9", 253.6, 168.2],
    ["M9", 253.6, 170.2], ["M9", 242.8, 154.2], ["M9", 242.8, 156.2], ["M9", 242.8, 158.2],
    ["M9", 242.8, 160.2], ["M9", 242.8, 162.2], ["M9", 242.8, 164.2], ["M9", 242.8, 166.2],
    ["M9", 242.8, 168.2], ["M9", 242.8, 170.2], ["M9", 296.8, 154.2], ["M9", 296.8, 156.2],
    ["M9", 296.8, 158.2], ["M9", 296.8, 160.2], ["M9", 296.8, 162.2], ["M9", 296.8, 164.2],
    ["M9", 296.8, 166.2], ["M9", 296.8, 168.2], ["M9", 296.8, 170.2], ["M9", 350.8, 154.2],
    ["M9", 350.8, 156.2], ["M9", 350.8, 158.2], ["M9", 350.8, 160.2], ["M9", 350.8, 162.2],
    ["M9", 350.8, 164.2], ["M9", 350.8, 166.2], ["M9", 350.8, 168.2], ["M9", 350.8, 170.2],
    ["M9", 404.8, 154.2], ["M9", 404.8, 156.2], ["M9", 404.8, 158.2], ["M9", 404.8, 160.2],
    ["M9", 404.8, 162.2], ["M9", 404.8, 164.2], ["M9", 404.8, 166.2], ["M9", 404.8, 168.2],
    ["M9", 404.8, 170.2], ["M9", 394.0, 154.2], ["M9", 394.0, 156.2], ["M9", 394.0, 158.2],
    ["M9", 394.0, 160.2], ["M9", 394.0, 162.2], ["M9", 394.0, 164.2], ["M9", 394.0, 166.2],
    ["M9", 394.0, 168.2], ["M9", 394.0, 170.2], ["M9", 448.0, 154.2], ["M9", 448.0, 156.2],
    ["M9", 448.0, 158.2], ["M9", 448.0, 160.2], ["M9", 448.0, 162.2], ["M9", 448.0, 164.2],
    ["M9", 448.0, 166.2], ["M9", 448.0, 168.2], ["M9", 448.0, 170.2], ["M9", 502.0, 154.2],
    ["M9", 502.0, 156.2], ["M9", 502.0, 158.2], ["M9", 502.0, 160.2], ["M9", 502.0, 162.2],
    ["M9", 502.0, 164.2], ["M9", 502.0, 166.2], ["M9", 502.0, 168.2], ["M9", 502.0, 170.2],
    ["M9", 48.4, 204.2], ["M9", 48.4, 206.2], ["M9", 48.4, 208.2], ["M9", 48.4, 210.2],
    ["M9", 48.4, 212.2], ["M9", 48.4, 214.2], ["M9", 48.4, 216.2], ["M9", 48.4, 218.2],
    ["M9", 48.4, 220.2], ["M9", 102.4, 204.2], ["M9", 102.4, 206.2], ["M9", 102.4, 208.2],
    ["M9", 102.4, 210.2], ["M9", 102.4, 212.2], ["M9", 102.4, 214.2], ["M9", 102.4, 216.2],
    ["M9", 102.4, 218.2], ["M9", 102.4, 220.2], ["M9", 91.6, 204.2], ["M9", 91.6, 206.2],
    ["M9", 91.6, 208.2], ["M9", 91.6, 210.2], ["M9", 91.6, 212.2], ["M9", 91.6, 214.2],
    ["M9", 91.6, 216.2], ["M9", 91.6, 218.2], ["M9", 91.6, 220.2], ["M9", 156.4, 204.2],
    ["M9", 156.4, 206.2], ["M9", 156.4, 208.2], ["M9", 156.4, 210.2], ["M9", 156.4, 212.2],
    ["M9", 156.4, 214.2], ["M9", 156.4, 216.2], ["M9", 156.4, 218.2], ["M9", 156.4, 220.2],
    ["M9", 145.6, 204.2], ["M9", 145.6, 206.2], ["M9", 145.6, 208.2], ["M9", 145.6, 210.2],
    ["M9", 145.6, 212.2], ["M9", 145.6, 214.2], ["M9", 145.6, 216.2], ["M9", 145.6, 218.2],
    ["M9", 145.6, 220.2], ["M9", 199.6, 204.2], ["M9", 199.6, 206.2], ["M9", 199.6, 208.2],
    ["M9", 199.6, 210.2], ["M9", 199.6, 212.2], ["M9", 199.6, 214.2], ["M9", 199.6, 216.2],
    ["M9", 199.6, 218.2], ["M9", 199.6, 220.2], ["M9", 253.6, 204.2], ["M9", 253.6, 206.2],
    ["M9", 253.6, 208.2], ["M9", 253.6, 210.2], ["M9", 253.6, 212.2], ["M9", 253.6, 214.2],
    ["M9", 253.6, 216.2], ["M9", 253.6, 218.2], ["M9", 253.6, 220.2], ["M9", 242.8, 204.2],
    ["M9", 242.8, 206.2], ["M9", 242.8, 208.2], ["M9", 242.8, 210.2], ["M9", 242.8, 212.2],
    ["M9", 242.8, 214.2], ["M9", 242.8, 216.2], ["M9", 242.8, 218.2], ["M9", 242.8, 220.2],
    ["M9", 296.8, 204.2], ["M9", 296.8, 206.2], ["M9", 296.8, 208.2], ["M9", 296.8, 210.2],
    ["M9", 296.8, 212.2], ["M9", 296.8, 214.2], ["M9", 296.8, 216.2], ["M9", 296.8, 218.2],
    ["M9", 296.8, 220.2], ["M9", 350.8, 204.2], ["M9", 350.8, 206.2], ["M9", 350.8, 208.2],
    ["M9", 350.8, 210.2], ["M9", 350.8, 212.2], ["M9", 350.8, 214.2], ["M9", 350.8, 216.2],
    ["M9", 350.8, 218.2], ["M9", 350.8, 220.2], ["M9", 404.8, 204.2], ["M9", 404.8, 206.2],
    ["M9", 404.8, 208.2], ["M9", 404.8, 210.2], ["M9", 404.8, 212.2], ["M9", 404.8, 214.2],
    ["M9", 404.8, 216.2], ["M9", 404.8, 218.2], ["M9", 404.8, 220.2], ["M9", 394.0, 204.2],
    ["M9", 394.0, 206.2], ["M9", 394.0, 208.2], ["M9", 394.0, 210.2], ["M9", 394.0, 212.2],
    ["M9", 394.0, 214.2], ["M9", 394.0, 216.2], ["M9", 394.0, 218.2], ["M9", 394.0, 220.2],
    ["M9", 448.0, 204.2], ["M9", 448.0, 206.2], ["M9", 448.0, 208.2], ["M9", 448.0, 210.2],
    ["M9", 448.0, 212.2], ["M9", 448.0, 214.2], ["M9", 448.0, 216.2], ["M9", 448.0, 218.2],
    ["M9", 448.0, 220.2], ["M9", 502.0, 204.2], ["M9", 502.0, 206.2], ["M9", 502.0, 208.2],
    ["M9", 502.0, 210.2], ["M9", 502.0, 212.2], ["M9", 502.0, 214.2], ["M9", 502.0, 216.2],
    ["M9", 502.0, 218.2], ["M9", 502.0, 220.2], ["M9", 48.4, 254.2], ["M9", 48.4, 256.2],
    ["M9", 48.4, 258.2], ["M9", 48.4, 260.2], ["M9", 48.4, 262.2], ["M9", 48.4, 264.2],
    ["M9", 48.4, 266.2], ["M9", 48.4, 268.2], ["M9", 48.4, 270.2], ["M9", 102.4, 254.2],
    ["M9", 102.4, 256.2], ["M9", 102.4, 258.2], ["M9", 102.4, 260.2], ["M9", 102.4, 262.2],
    ["M9", 102.4, 264.2], ["M9", 102.4, 266.2], ["M9", 102.4, 268.2], ["M9", 102.4, 270.2],
    ["M9", 91.6, 254.2], ["M9", 91.6, 256.2], ["M9", 91.6, 258.2], ["M9", 91.6, 260.2],
    ["M9", 91.6, 262.2], ["M9", 91.6, 264.2], ["M9", 91.6, 266.2], ["M9", 91.6, 268.2],
    ["M9", 91.6, 270.2], ["M9", 156.4, 254.2], ["M9", 156.4, 256.2], ["M9", 156.4, 258.2],
    ["M9", 156.4, 260.2], ["M9", 156.4, 262.2], ["M9", 156.4, 264.2], ["M9", 156.4, 266.2],
    ["M9", 156.4, 268.2], ["M9", 156.4, 270.2], ["M9", 145.6, 254.2], ["M9", 145.6, 256.2],
    ["M9", 145.6, 258.2], ["M9", 145.6, 260.2], ["M9", 145.6, 262.2], ["M9", 145.6, 264.2],
    ["M9", 145.6, 266.2], ["M9", 145.6, 268.2], ["M9", 145.6, 270.2], ["M9", 199.6, 254.2],
    ["M9", 199.6, 256.2], ["M9", 199.6, 258.2], ["M9", 199.6, 260.2], ["M9", 199.6, 262.2],
    ["M9", 199.6, 264.2], ["M9", 199.6, 266.2], ["M9", 199.6, 268.2], ["M9", 199.6, 270.2],
    ["M9", 253.6, 254.2], ["M9", 253.6, 256.2], ["M9", 253.6, 258.2], ["M9", 253.6, 260.2],
    ["M9", 253.6, 262.2], ["M9", 253.6, 264.2], ["M9", 253.6, 266.2], ["M9", 253.6, 268.2],
    ["M9", 253.6, 270.2], ["M9", 242.8, 254.2], ["M9", 242.8, 256.2], ["M9", 242.8, 258.2],
    ["M9", 242.8, 260.2], ["M9", 242.8, 262.2], ["M9", 242.8, 264.2], ["M9", 242.8, 266.2],
    ["M9", 242.8, 268.2], ["M9", 242.8, 270.2], ["M9", 296.8, 254.2], ["M9", 296.8, 256.2],
    ["M9", 296.8, 258.2], ["M9", 296.8, 260.2], ["M9", 296.8, 262.2], ["M9", 296.8, 264.2],
    ["M9", 296.8, 266.2], ["M9", 296.8, 268.2], ["M9", 296.8, 270.2], ["M9", 350.8, 254.2],
    ["M9", 350.8, 256.2], ["M9", 350.8, 258.2], ["M9", 350.8, 260.2], ["M9", 350.8, 262.2],
    ["M9", 350.8, 264.2], ["M9", 350.8, 266.2], ["M9", 350.8, 268.2], ["M9", 350.8, 270.2],
    ["M9", 404.8, 254.2], ["M9", 404.8, 256.2], ["M9", 404.8, 258.2], ["M9", 404.8, 260.2],
    ["M9", 404.8, 262.2], ["M9", 404.8, 264.2], ["M9", 404.8, 266.2], ["M9", 404.8, 268.2],
    ["M9", 404.8, 270.2], ["M9", 394.0, 254.2], ["M9", 394.0, 256.2], ["M9", 394.0, 258.2],
    ["M9", 394.0, 260.2], ["M9", 394.0, 262.2], ["M9", 394.0, 264.2], ["M9", 394.0, 266.2],
    ["M9", 394.0, 268.2], ["M9", 394.0, 270.2], ["M9", 448.0, 254.2], ["M9", 448.0, 256.2],
    ["M9", 448.0, 258.2], ["M9", 448.0, 260.2], ["M9", 448.0, 262.2], ["M9", 448.0, 264.2],
    ["M9", 448.0, 266.2], ["M9", 448.0, 268.2], ["M9", 448.0, 270.2], ["M9", 502.0, 254.2],
    ["M9", 502.0, 256.2], ["M9", 502.0, 258.2], ["M9", 502.0, 260.2], ["M9", 502.0, 262.2],
    ["M9", 502.0, 264.2], ["M9", 502.0, 266.2], ["M9", 502.0, 268.2], ["M9", 502.0, 270.2]
]
sources.VSS = [
    ["M9", 23.6, 29.2], ["M9", 23.6, 31.2], ["M9", 23.6, 33.2], ["M9", 23.6, 35.2],
    ["M9", 23.6, 37.2], ["M9", 23.6, 39.2], ["M9", 23.6, 41.2], ["M9", 23.6, 43.2],
    ["M9", 23.6, 45.2], ["M9", 77.6, 29.2], ["M9", 77.6, 31.2], ["M9", 77.6, 33.2],
    ["M9", 77.6, 35.2], ["M9", 77.6, 37.2], ["M9", 77.6, 39.2], ["M9", 77.6, 41.2],
    ["M9", 77.6, 43.2], ["M9", 77.6, 45.2], ["M9", 66.8, 29.2], ["M9", 66.8, 31.2],
    ["M9", 66.8, 33.2], ["M9", 66.8, 35.2], ["M9", 66.8, 37.2], ["M9", 66.8, 39.2],
    ["M9", 66.8, 41.2], ["M9", 66.8, 43.2], ["M9", 66.8, 45.2], ["M9", 131.6, 29.2],
    ["M9", 131.6, 31.2], ["M9", 131.6, 33.2], ["M9", 131.6, 35.2], ["M9", 131.6, 37.2],
    ["M9", 131.6, 39.2], ["M9", 131.6, 41.2], ["M9", 131.6, 43.2], ["M9", 131.6, 45.2],
    ["M9", 120.8, 29.2], ["M9", 120.8, 31.2], ["M9", 120.8, 33.2], ["M9", 120.8, 35.2],
    ["M9", 120.8, 37.2], ["M9", 120.8, 39.2], ["M9", 120.8, 41.2], ["M9", 120.8, 43.2],
    ["M9", 120.8, 45.2], ["M9", 174.8, 29.2], ["M9", 174.8, 31.2], ["M9", 174.8, 33.2],
    ["M9", 174.8, 35.2], ["M9", 174.8, 37.2], ["M9", 174.8, 39.2], ["M9", 174.8, 41.2],
    ["M9", 174.8, 43.2], ["M9", 174.8, 45.2], ["M9", 228.8, 29.2], ["M9", 228.8, 31.2],
    ["M9", 228.8, 33.2], ["M9", 228.8, 35.2], ["M9", 228.8, 37.2], ["M9", 228.8, 39.2],
    ["M9", 228.8, 41.2], ["M9", 228.8, 43.2], ["M9", 228.8, 45.2], ["M9", 218.0, 29.2],
    ["M9", 218.0, 31.2], ["M9", 218.0, 33.2], ["M9", 218.0, 35.2], ["M9", 218.0, 37.2],
    ["M9", 218.0, 39.2], ["M9", 218.0, 41.2], ["M9", 218.0, 43.2], ["M9", 218.0, 45.2],
    ["M9", 272.0, 29.2], ["M9", 272.0, 31.2], ["M9", 272.0, 33.2], ["M9", 272.0, 35.2],
    ["M9", 272.0, 37.2], ["M9", 272.0, 39.2], ["M9", 272.0, 41.2], ["M9", 272.0, 43.2],
    ["M9", 272.0, 45.2], ["M9", 326.0, 29.2], ["M9", 326.0, 31.2], ["M9", 326.0, 33.2],
    ["M9", 326.0, 35.2], ["M9", 326.0, 37.2], ["M9", 326.0, 39.2], ["M9", 326.0, 41.2],
    ["M9", 326.0, 43.2], ["M9", 326.0, 45.2], ["M9", 380.0, 29.2], ["M9", 380.0, 31.2],
    ["M9", 380.0, 33.2], ["M9", 380.0, 35.2], ["M9", 380.0, 37.2], ["M9", 380.0, 39.2],
    ["M9", 380.0, 41.2], ["M9", 380.0, 43.2], ["M9", 380.0, 45.2], ["M9", 369.2, 29.2],
    ["M9", 369.2, 31.2], ["M9", 369.2, 33.2], ["M9", 369.2, 35.2], ["M9", 369.2, 37.2],
    ["M9", 369.2, 39.2], ["M9", 369.2, 41.2], ["M9", 369.2, 43.2], ["M9", 369.2, 45.2],
    ["M9", 423.2, 29.2], ["M9", 423.2, 31.2], ["M9", 423.2, 33.2], ["M9", 423.2, 35.2],
    ["M9", 423.2, 37.2], ["M9", 423.2, 39.2], ["M9", 423.2, 41.2], ["M9", 423.2, 43.2],
    ["M9", 423.2, 45.2], ["M9", 477.2, 29.2], ["M9", 477.2, 31.2], ["M9", 477.2, 33.2],
    ["M9", 477.2, 35.2], ["M9", 477.2, 37.2], ["M9", 477.2, 39.2], ["M9", 477.2, 41.2],
    ["M9", 477.2, 43.2], ["M9", 477.2, 45.2], ["M9", 466.4, 29.2], ["M9", 466.4, 31.2],
    ["M9", 466.4, 33.2], ["M9", 466.4, 35.2], ["M9", 466.4, 37.2], ["M9", 466.4, 39.2],
    ["M9", 466.4, 41.2], ["M9", 466.4, 43.2], ["M9", 466.4, 45.2], ["M9", 531.2, 29.2],
    ["M9", 531.2, 31.2], ["M9", 531.2, 33.2], ["M9", 531.2, 35.2], ["M9", 531.2, 37.2],
    ["M9", 531.2, 39.2], ["M9", 531.2, 41.2], ["M9", 531.2, 43.2], ["M9", 531.2, 45.2],
    ["M9", 520.4, 29.2], ["M9", 520.4, 31.2], ["M9", 520.4, 33.2], ["M9", 520.4, 35.2],
    ["M9", 520.4, 37.2], ["M9", 520.4, 39.2], ["M9", 520.4, 41.2], ["M9", 520.4, 43.2],
    ["M9", 520.4, 45.2], ["M9", 23.6, 79.2], ["M9", 23.6, 81.2], ["M9", 23.6, 83.2],
    ["M9", 23.6, 85.2], ["M9", 23.6, 87.2], ["M9", 23.6, 89.2], ["M9", 23.6, 91.2],
    ["M9", 23.6, 93.2], ["M9", 23.6, 95.2], ["M9", 77.6, 79.2], ["M9", 77.6, 81.2],
    ["M9", 77.6, 83.2], ["M9", 77.6, 85.2], ["M9", 77.6, 87.2], ["M9", 77.6, 89.2],
    ["M9", 77.6, 91.2], ["M9", 77.6, 93.2], ["M9", 77.6, 95.2], ["M9", 66.8, 79.2],
    ["M9", 66.8, 81.2], ["M9", 66.8, 83.2], ["M9", 66.8, 85.2], ["M9", 66.8, 87.2],
    ["M9", 66.8, 89.2], ["M9", 66.8, 91.2], ["M9", 66.8, 93.2], ["M9", 66.8, 95.2],
    ["M9", 131.6, 79.2], ["M9", 131.6, 81.2], ["M9", 131.6, 83.2], ["M9", 131.6, 85.2],
    ["M9", 131.6, 87.2], ["M9", 131.6, 89.2], ["M9", 131.6, 91.2], ["M9", 131.6, 93.2],
    ["M9", 131.6, 95.2], ["M9", 120.8, 79.2], ["M9", 120.8, 81.2], ["M9", 120.8, 83.2],
    ["M9", 120.8, 85.2], ["M9", 120.8, 87.2], ["M9", 120.8, 89.2], ["M9", 120.8, 91.2],
    ["M9", 120.8, 93.2], ["M9", 120.8, 95.2], ["M9", 174.8, 79.2], ["M9", 174.8, 81.2],
    ["M9", 174.8, 83.2], ["M9", 174.8, 85.2], ["M9", 174.8, 87.2], ["M9", 174.8, 89.2],
    ["M9", 174.8, 91.2], ["M9", 174.8, 93.2], ["M9", 174.8, 95.2], ["M9", 228.8, 79.2],
    ["M9", 228.8, 81.2], ["M9", 228.8, 83.2], ["M9", 228.8, 85.2], ["M9", 228.8, 87.2],
    ["M9", 228.8, 89.2], ["M9", 228.8, 91.2], ["M9", 228.8, 93.2], ["M9", 228.8, 95.2],
    ["M9", 218.0, 79.2], ["M9", 218.0, 81.2], ["M9", 218.0, 83.2], ["M9", 218.0, 85.2],
    ["M9", 218.0, 87.2], ["M9", 218.0, 89.2], ["M9", 218.0, 91.2], ["M9", 218.0, 93.2],
    ["M9", 218.0, 95.2], ["M9", 272.0, 79.2], ["M9", 272.0, 81.2], ["M9", 272.0, 83.2],
    ["M9", 272.0, 85.2], ["M9", 272.0, 87.2], ["M9", 272.0, 89.2], ["M9", 272.0, 91.2],
    ["M9", 272.0, 93.2], ["M9", 272.0, 95.2], ["M9", 326.0, 79.2], ["M9", 326.0, 81.2],
    ["M9", 326.0, 83.2], ["M9", 326.0, 85.2], ["M9", 326.0, 87.2], ["M9", 326.0, 89.2],
    ["M9", 326.0, 91.2], ["M9", 326.0, 93.2], ["M9", 326.0, 95.2], ["M9", 380.0, 79.2],
    ["M9", 380.0, 81.2], ["M9", 380.0, 83.2], ["M9", 380.0, 85.2], ["M9", 380.0, 87.2],
    ["M9", 380.0, 89.2], ["M9", 380.0, 91.2], ["M9", 380.0, 93.2], ["M9", 380.0, 95.2],
    ["M9", 369.2, 79.2], ["M9", 369.2, 81.2], ["M9", 369.2, 83.2], ["M9", 369.2, 85.2],
    ["M9", 369.2, 87.2], ["M9", 369.2, 89.2], ["M9", 369.2, 91.2], ["M9", 369.2, 93.2],
    ["M9", 369.2, 95.2], ["M9", 423.2, 79.2], ["M9", 423.2, 81.2], ["M9", 423.2, 83.2],
    ["M9", 423.2, 85.2], ["M9", 423.2, 87.2], ["M9", 423.2, 89.2], ["M9", 423.2, 91.2],
    ["M9", 423.2, 93.2], ["M9", 423.2, 95.2], ["M9", 477.2, 79.2], ["M9", 477.2, 81.2],
    ["M9", 477.2, 83.2], ["M9", 477.2, 85.2], ["M9", 477.2, 87.2], ["M9", 477.2, 89.2],
    ["M9", 477.2, 91.2], ["M9", 477.2, 93.2], ["M9", 477.2, 95.2], ["M9", 466.4, 79.2],
    ["M9", 466.4, 81.2], ["M9", 466.4, 83.2], ["M9", 466.4, 85.2], ["M9", 466.4, 87.2],
    ["M9", 466.4, 89.2], ["M9", 466.4, 91.2], ["M9", 466.4, 93.2], ["M9", 466.4, 95.2],
    ["M9", 531.2, 79.2], ["M9", 531.2, 81.2], ["M9", 531.2, 83.2], ["M9", 531.2, 85.2],
    ["M9", 531.2, 87.2], ["M9", 531.2, 89.2], ["M9", 531.2, 91.2], ["M9", 531.2, 93.2],
    ["M9", 531.2, 95.2], ["M9", 520.4, 79.2], ["M9", 520.4, 81.2], ["M9", 520.4, 83.2],
    ["M9", 520.4, 85.2], ["M9", 520.4, 87.2], ["M9", 520.4, 89.2], ["M9", 520.4, 91.2],
    ["M9", 520.4, 93.2], ["M9", 520.4, 95.2], ["M9", 23.6, 129.2], ["M9", 23.6, 131.2],
    ["M9", 23.6, 133.2], ["M9", 23.6, 135.2], ["M9", 23.6, 137.2], ["M9", 23.6, 139.2],
    ["M9", 23.6, 141.2], ["M9", 23.6, 143.2], ["M9", 23.6, 145.2], ["M9", 77.6, 129.2],
    ["M9", 77.6, 131.2], ["M9", 77.6, 133.2], ["M9", 77.6, 135.2], ["M9", 77.6, 137.2],
    ["M9", 77.6, 139.2], ["M9", 77.6, 141.2], ["M9", 77.6, 143.2], ["M9", 77.6, 145.2],
    ["M9", 66.8, 129.2], ["M9", 66.8, 131.2], ["M9", 66.8, 133.2], ["M9", 66.8, 135.2],
    ["M9", 66.8, 137.2], ["M9", 66.8, 139.2], ["M9", 66.8, 141.2], ["M9", 66.8, 143.2],
    ["M9", 66.8, 145.2], ["M9", 131.6, 129.2], ["M9", 131.6, 131.2], ["M9", 131.6, 133.2],
    ["M9", 131.6, 135.2], ["M9", 131.6, 137.2], ["M9", 131.6, 139.2], ["M9", 131.6, 141.2],
    ["M9", 131.6, 143.2], ["M9", 131.6, 145.2], ["M9", 120.8, 129.2], ["M9", 120.8, 131.2],
    ["M9", 120.8, 133.2], ["M9", 120.8, 135.2], ["M9", 120.8, 137.2], ["M9", 120.8, 139.2],
    ["M9", 120.8, 141.2], ["M9", 120.8, 143.2], ["M9", 120.8, 145.2], ["M9", 174.8, 129.2],
    ["M9", 174.8, 131.2], ["M9", 174.8, 133.2], ["M9", 174.8, 135.2], ["M9", 174.8, 137.2],
    ["M9", 174.8, 139.2], ["M9", 174.8, 141.2], ["M9", 174.8, 143.2], ["M9", 174.8, 145.2],
    ["M9", 228.8, 129.2], ["M9", 228.8, 131.2], ["M9", 228.8, 133.2], ["M9", 228.8, 135.2],
    ["M9", 228.8, 137.2], ["M9", 228.8, 139.2], ["M9", 228.8, 141.2], ["M9", 228.8, 143.2],
    ["M9", 228.8, 145.2], ["M9", 218.0, 129.2], ["M9", 218.0, 131.2], ["M9", 218.0, 133.2],
    ["M9", 218.0, 135.2], ["M9", 218.0, 137.2], ["M9", 218.0, 139.2], ["M9", 218.0, 141.2],
    ["M9", 218.0, 143.2], ["M9", 218.0, 145.2], ["M9", 272.0, 129.2], ["M9", 272.0, 131.2],
    ["M9", 272.0, 133.2], ["M9", 272.0, 135.2], ["M9", 272.0, 137.2], ["M9", 272.0, 139.2],
    ["M9", 272.0, 141.2], ["M9", 272.0, 143.2], ["M9", 272.0, 145.2], ["M9", 326.0, 129.2],
    ["M9", 326.0, 131.2], ["M9", 326.0, 133.2], ["M9", 326.0, 135.2], ["M9", 326.0, 137.2],
    ["M9", 326.0, 139.2], ["M9", 326.0, 141.2], ["M9", 326.0, 143.2], ["M9", 326.0, 145.2],
    ["M9", 380.0, 129.2], ["M9", 380.0, 131.2], ["M9", 380.0, 133.2], ["M9", 380.0, 135.2],
    ["M9", 380.0, 137.2], ["M9", 380.0, 139.2], ["M9", 380.0, 141.2], ["M9", 380.0, 143.2],
    ["M9", 380.0, 145.2], ["M9", 369.2, 129.2], ["M9", 369.2, 131.2], ["M9", 369.2, 133.2],
    ["M9", 369.2, 135.2], ["M9", 369.2, 137.2], ["M9", 369.2, 139.2], ["M9", 369.2, 141.2],
    ["M9", 369.2, 143.2], ["M9", 369.2, 145.2], ["M9", 423.2, 129.2], ["M9", 423.2, 131.2],
    ["M9", 423.2, 133.2], ["M9", 423.2, 135.2], ["M9", 423.2, 137.2], ["M9", 423.2, 139.2],
    ["M9", 423.2, 141.2], ["M9", 423.2, 143.2], ["M9", 423.2, 145.2], ["M9", 477.2, 129.2],
    ["M9", 477.2, 131.2], ["M9", 477.2, 133.2], ["M9", 477.2, 135.2], ["M9", 477.2, 137.2],
    ["M9", 477.2, 139.2], ["M9", 477.2, 141.2], ["M9", 477.2, 143.2], ["M9", 477.2, 145.2],
    ["M9", 466.4, 129.2], ["M9", 466.4, 131.2], ["M9", 466.4, 133.2], ["M9", 466.4, 135.2],
    ["M9", 466.4, 137.2], ["M9", 466.4, 139.2], ["M9", 466.4, 141.2], ["M9", 466.4, 143.2],
    ["M9", 466.4, 145.2], ["M9", 531.2, 129.2], ["M9", 531.2, 131.2], ["M9", 531.2, 133.2],
    ["M9", 531.2, 135.2], ["M9", 531.2, 137.2], ["M9", 531.2, 139.2], ["M9", 531.2, 141.2],
    ["M9", 531.2, 143.2], ["M9", 531.2, 145.2], ["M9", 520.4, 129.2], ["M9", 520.4, 131.2],
    ["M9", 520.4, 133.2], ["M9", 520.4, 135.2], ["M9", 520.4, 137.2], ["M9", 520.4, 139.2],
    ["M9", 520.4, 141.2], ["M9", 520.4, 143.2], ["M9", 520.4, 145.2], ["M9", 23.6, 179.2],
    ["M9", 23.6, 181.2], ["M9", 23.6, 183.2], ["M9", 23.6, 185.2], ["M9", 23.6, 187.2],
    ["M9", 23.6, 189.2], ["M9", 23.6, 191.2], ["M9", 23.6, 193.2], ["M9", 23.6, 195.2],
    ["M9", 77.6, 179.2], ["M9", 77.6, 181.2], ["M9", 77.6, 183.2], ["M9", 77.6, 185.2],
    ["M9", 77.6, 187.2], ["M9", 77.6, 189.2], ["M9", 77.6, 191.2], ["M9", 77.6, 193.2],
    ["M9", 77.6, 195.2], ["M9", 66.8, 179.2], ["M9", 66.8, 181.2], ["M9", 66.8, 183.2],
    ["M9", 66.8, 185.2], ["M9", 66.8, 187.2], ["M9", 66.8, 189.2], ["M9", 66.8, 191.2],
    ["M9", 66.8, 193.2], ["M9", 66.8, 195.2], ["M9", 131.6, 179.2], ["M9", 131.6, 181.2],
    ["M9", 131.6, 183.2], ["M9", 131.6, 185.2], ["M9", 131.6, 187.2], ["M9", 131.6, 189.2],
    ["M9", 131.6, 191.2], ["M9", 131.6, 193.2], ["M9", 131.6, 195.2], ["M9", 120.8, 179.2],
    ["M9", 120.8, 181.2], ["M9", 120.8, 183.2], ["M9", 120.8, 185.2], ["M9", 120.8, 187.2],
    ["M9", 120.8, 189.2], ["M9", 120.8, 191.2], ["M9", 120.8, 193.2], ["M9", 120.8, 195.2],
    ["M9", 174.8, 179.2], ["M9", 174.8, 181.2], ["M9", 174.8, 183.2], ["M9", 174.8, 185.2],
    ["M9", 174.8, 187.2], ["M9", 174.8, 189.2], ["M9", 174.8, 191.2], ["M9", 174.8, 193.2],
    ["M9", 174.8, 195.2], ["M9", 228.8, 179.2], ["M9", 228.8, 181.2], ["M9", 228.8, 183.2],
    ["M9", 228.8, 185.2], ["M9", 228.8, 187.2], ["M9", 228.8, 189.2], ["M9", 228.8, 191.2],
    ["M9", 228.8, 193.2], ["M9", 228.8, 195.2], ["M9", 218.0, 179.2], ["M9", 218.0, 181.2],
    ["M9", 218.0, 183.2], ["M9", 218.0, 185.2], ["M9", 218.0, 187.2], ["M9", 218.0, 189.2],
    ["M9", 218.0, 191.2], ["M9", 218.0, 193.2], ["M9", 218.0, 195.2], ["M9", 272.0, 179.2],
    ["M9", 272.0, 181.2], ["M9", 272.0, 183.2], ["M9", 272.0, 185.2], ["M9", 272.0, 187.2],
    ["M9", 272.0, 189.2], ["M9", 272.0, 191.2], ["M9", 272.0, 193.2], ["M9", 272.0, 195.2],
    ["M9", 326.0, 179.2], ["M9", 326.0, 181.2], ["M9", 326.0, 183.2], ["M9", 326.0, 185.2],
    ["M9", 326.0, 187.2], ["M9", 326.0, 189.2], ["M9", 326.0, 191.2], ["M9", 326.0, 193.2],
    ["M9", 326.0, 195.2], ["M9", 380.0, 179.2], ["M9", 380.0, 181.2], ["M9", 380.0, 183.2],
    ["M9", 380.0, 185.2], ["M9", 380.0, 187.2], ["M9", 380.0, 189.2], ["M9", 380.0, 191.2],
    ["M9", 380.0, 193.2], ["M9", 380.0, 195.2], ["M9", 369.2, 179.2], ["M9", 369.2, 181.2],
    ["M9", 369.2, 183.2], ["M9", 369.2, 185.2], ["M9", 369.2, 187.2], ["M9", 369.2, 189.2],
    ["M9", 369.2, 191.2], ["M9", 369.2, 193.2], ["M9", 369.2, 195.2], ["M9", 423.2, 179.2],
    ["M9", 423.2, 181.2], ["M9", 423.2, 183.2], ["M9", 423.2, 185.2], ["M9", 423.2, 187.2],
    ["M9", 423.2, 189.2], ["M9", 423.2, 191.2], ["M9", 423.2, 193.2], ["M9", 423.2, 195.2],
    ["M9", 477.2, 179.2], ["M9", 477.2, 181.2], ["M9", 477.2, 183.2], ["M9", 477.2, 185.2],
    ["M9", 477.2, 187.2], ["M9", 477.2, 189.2], ["M9", 477.2, 191.2], ["M9", 477.2, 193.2],
    ["M9", 477.2, 195.2], ["M9", 466.4, 179.2], ["M9", 466.4, 181.2], ["M9", 466.4, 183.2],
    ["M9", 466.4, 185.2], ["M9", 466.4, 187.2], ["M9", 466.4, 189.2], ["M9", 466.4, 191.2],
    ["M9", 466.4, 193.2], ["M9", 466.4, 195.2], ["M9", 531.2, 179.2], ["M9", 531.2, 181.2],
    ["M9", 531.2, 183.2], ["M9", 531.2, 185.2], ["M9", 531.2, 187.2], ["M9", 531.2, 189.2],
    ["M9", 531.2, 191.2], ["M9", 531.2, 193.2], ["M9", 531.2, 195.2], ["M9", 520.4, 179.2],
    ["M9", 520.4, 181.2], ["M9", 520.4, 183.2], ["M9", 520.4, 185.2], ["M9", 520.4, 187.2],
    ["M9", 520.4, 189.2], ["M9", 520.4, 191.2], ["M9", 520.4, 193.2], ["M9", 520.4, 195.2],
    ["M9", 23.6, 229.2], ["M9", 23.6, 231.2], ["M9", 23.6, 233.2], ["M9", 23.6, 235.2],
    ["M9", 23.6, 237.2], ["M9", 23.6, 239.2], ["M9", 23.6, 241.2], ["M9", 23.6, 243.2],
    ["M9", 23.6, 245.2], ["M9", 77.6, 229.2], ["M9", 77.6, 231.2], ["M9", 77.6, 233.2],
    ["M9", 77.6, 235.2], ["M9", 77.6, 237.2], ["M9", 77.6, 239.2], ["M9", 77.6, 241.2],
    ["M9", 77.6, 243.2], ["M9", 77.6, 245.2], ["M9", 66.8, 229.2], ["M9", 66.8, 231.2],
    ["M9", 66.8, 233.2], ["M9", 66.8, 235.2], ["M9", 66.8, 237.2], ["M9", 66.8, 239.2],
    ["M9", 66.8, 241.2], ["M9", 66.8, 243.2], ["M9", 66.8, 245.2], ["M9", 131.6, 229.2],
    ["M9", 131.6, 231.2], ["M9", 131.6, 233.2], ["M9", 131.6, 235.2], ["M9", 131.6, 237.2],
    ["M9", 131.6, 239.2], ["M9", 131.6, 241.2], ["M9", 131.6, 243.2], ["M9", 131.6, 245.2],
    ["M9", 120.8, 229.2], ["M9", 120.8, 231.2], ["M9", 120.8, 233.2], ["M9", 120.8, 235.2],
    ["M9", 120.8, 237.2], ["M9", 120.8, 239.2], ["M9", 120.8, 241.2], ["M9", 120.8, 243.2],
    ["M9", 120.8, 245.2], ["M9", 174.8, 229.2], ["M9", 174.8, 231.2], ["M9", 174.8, 233.2],
    ["M9", 174.8, 235.2], ["M9", 174.8, 237.2], ["M9", 174.8, 239.2], ["M9", 174.8, 241.2],
    ["M9", 174.8, 243.2], ["M9", 174.8, 245.2], ["M9", 228.8, 229.2], ["M9", 228.8, 231.2],
    ["M9", 228.8, 233.2], ["M9", 228.8, 235.2], ["M9", 228.8, 237.2], ["M9", 228.8, 239.2],
    ["M9", 228.8, 241.2], ["M9", 228.8, 243.2], ["M9", 228.8, 245.2], ["M9", 218.0, 229.2],
    ["M9", 218.0, 231.2], ["M9", 218.0, 233.2], ["M9", 218.0, 235.2], ["M9", 218.0, 237.2],
    ["M9", 218.0, 239.2], ["M9", 218.0, 241.2], ["M9", 218.0, 243.2], ["M9", 218.0, 245.2],
    ["M9", 272.0, 229.2], ["M9", 272.0, 231.2], ["M9", 272.0, 233.2], ["M9", 272.0, 235.2],
    ["M9", 272.0, 237.2], ["M9", 272.0, 239.2], ["M9", 272.0, 241.2], ["M9", 272.0, 243.2],
    ["M9", 272.0, 245.2], ["M9", 326.0, 229.2], ["M9", 326.0, 231.2], ["M9", 326.0, 233.2],
    ["M9", 326.0, 235.2], ["M9", 326.0, 237.2], ["M9", 326.0, 239.2], ["M9", 326.0, 241.2],
    ["M9", 326.0, 243.2], ["M9", 326.0, 245.2], ["M9", 380.0, 229.2], ["M9", 380.0, 231.2],
    ["M9", 380.0, 233.2], ["M9", 380.0, 235.2], ["M9", 380.0, 237.2], ["M9", 380.0, 239.2],
    ["M9", 380.0, 241.2], ["M9", 380.0, 243.2], ["M9", 380.0, 245.2], ["M9", 369.2, 229.2],
    ["M9", 369.2, 231.2], ["M9", 369.2, 233.2], ["M9", 369.2, 235.2], ["M9", 369.2, 237.2],
    ["M9", 369.2, 239.2], ["M9", 369.2, 241.2], ["M9", 369.2, 243.2], ["M9", 369.2, 245.2],
    ["M9", 423.2, 229.2], ["M9", 423.2, 231.2], ["M9", 423.2, 233.2], ["M9", 423.2, 235.2],
    ["M9", 423.2, 237.2], ["M9", 423.2, 239.2], ["M9", 423.2, 241.2], ["M9", 423.2, 243.2],
    ["M9", 423.2, 245.2], ["M9", 477.2, 229.2], ["M9", 477.2, 231.2], ["M9", 477.2, 233.2],
    ["M9", 477.2, 235.2], ["M9", 477.2, 237.2], ["M9", 477.2, 239.2], ["M9", 477.2, 241.2],
    ["M9", 477.2, 243.2], ["M9", 477.2, 245.2], ["M9", 466.4, 229.2], ["M9", 466.4, 231.2],
    ["M9", 466.4, 233.2], ["M9", 466.4, 235.2], ["M9", 466.4, 237.2], ["M9", 466.4, 239.2],
    ["M9", 466.4, 241.2], ["M9", 466.4, 243.2], ["M9", 466.4, 245.2], ["M9", 531.2, 229.2],
    ["M9", 531.2, 231.2], ["M9", 531.2, 233.2], ["M9", 531.2, 235.2], ["M9", 531.2, 237.2],
    ["M9", 531.2, 239.2], ["M9", 531.2, 241.2], ["M9", 531.2, 243.2], ["M9", 531.2, 245.2],
    ["M9", 520.4, 229.2], ["M9", 520.4, 231.2], ["M9", 520.4, 233.2], ["M9", 520.4, 235.2],
    ["M9", 520.4, 237.2], ["M9", 520.4, 239.2], ["M9", 520.4, 241.2], ["M9", 520.4, 243.2],
    ["M9", 520.4, 245.2]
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
