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
# Package bumps in rows 57.24 um apart, a VDD and a VSS bump 24 um apart every
# 47.95 um along a row (about 50 um a rail). The grid is locked to the slices, three pitches a
# column and three between the two rows of slice centres, so that every slice has a bump of each rail
# 12 um from its centre, where its current enters. Each bump is a 16 um pad, fed every 2 um
# along every M9 strap of its rail under it. Written by flow/kvg_top/bump_sources.py from the routed DEF.
sources.VDD = [
    ["M9", 16.0, 49.2], ["M9", 16.0, 51.2], ["M9", 16.0, 53.2], ["M9", 16.0, 55.2],
    ["M9", 16.0, 57.2], ["M9", 16.0, 59.2], ["M9", 16.0, 61.2], ["M9", 16.0, 63.2],
    ["M9", 16.0, 65.2], ["M9", 5.2, 49.2], ["M9", 5.2, 51.2], ["M9", 5.2, 53.2],
    ["M9", 5.2, 55.2], ["M9", 5.2, 57.2], ["M9", 5.2, 59.2], ["M9", 5.2, 61.2],
    ["M9", 5.2, 63.2], ["M9", 5.2, 65.2], ["M9", 59.2, 49.2], ["M9", 59.2, 51.2],
    ["M9", 59.2, 53.2], ["M9", 59.2, 55.2], ["M9", 59.2, 57.2], ["M9", 59.2, 59.2],
    ["M9", 59.2, 61.2], ["M9", 59.2, 63.2], ["M9", 59.2, 65.2], ["M9", 113.2, 49.2],
    ["M9", 113.2, 51.2], ["M9", 113.2, 53.2], ["M9", 113.2, 55.2], ["M9", 113.2, 57.2],
    ["M9", 113.2, 59.2], ["M9", 113.2, 61.2], ["M9", 113.2, 63.2], ["M9", 113.2, 65.2],
    ["M9", 102.4, 49.2], ["M9", 102.4, 51.2], ["M9", 102.4, 53.2], ["M9", 102.4, 55.2],
    ["M9", 102.4, 57.2], ["M9", 102.4, 59.2], ["M9", 102.4, 61.2], ["M9", 102.4, 63.2],
    ["M9", 102.4, 65.2], ["M9", 156.4, 49.2], ["M9", 156.4, 51.2], ["M9", 156.4, 53.2],
    ["M9", 156.4, 55.2], ["M9", 156.4, 57.2], ["M9", 156.4, 59.2], ["M9", 156.4, 61.2],
    ["M9", 156.4, 63.2], ["M9", 156.4, 65.2], ["M9", 199.6, 49.2], ["M9", 199.6, 51.2],
    ["M9", 199.6, 53.2], ["M9", 199.6, 55.2], ["M9", 199.6, 57.2], ["M9", 199.6, 59.2],
    ["M9", 199.6, 61.2], ["M9", 199.6, 63.2], ["M9", 199.6, 65.2], ["M9", 253.6, 49.2],
    ["M9", 253.6, 51.2], ["M9", 253.6, 53.2], ["M9", 253.6, 55.2], ["M9", 253.6, 57.2],
    ["M9", 253.6, 59.2], ["M9", 253.6, 61.2], ["M9", 253.6, 63.2], ["M9", 253.6, 65.2],
    ["M9", 242.8, 49.2], ["M9", 242.8, 51.2], ["M9", 242.8, 53.2], ["M9", 242.8, 55.2],
    ["M9", 242.8, 57.2], ["M9", 242.8, 59.2], ["M9", 242.8, 61.2], ["M9", 242.8, 63.2],
    ["M9", 242.8, 65.2], ["M9", 296.8, 49.2], ["M9", 296.8, 51.2], ["M9", 296.8, 53.2],
    ["M9", 296.8, 55.2], ["M9", 296.8, 57.2], ["M9", 296.8, 59.2], ["M9", 296.8, 61.2],
    ["M9", 296.8, 63.2], ["M9", 296.8, 65.2], ["M9", 350.8, 49.2], ["M9", 350.8, 51.2],
    ["M9", 350.8, 53.2], ["M9", 350.8, 55.2], ["M9", 350.8, 57.2], ["M9", 350.8, 59.2],
    ["M9", 350.8, 61.2], ["M9", 350.8, 63.2], ["M9", 350.8, 65.2], ["M9", 340.0, 49.2],
    ["M9", 340.0, 51.2], ["M9", 340.0, 53.2], ["M9", 340.0, 55.2], ["M9", 340.0, 57.2],
    ["M9", 340.0, 59.2], ["M9", 340.0, 61.2], ["M9", 340.0, 63.2], ["M9", 340.0, 65.2],
    ["M9", 394.0, 49.2], ["M9", 394.0, 51.2], ["M9", 394.0, 53.2], ["M9", 394.0, 55.2],
    ["M9", 394.0, 57.2], ["M9", 394.0, 59.2], ["M9", 394.0, 61.2], ["M9", 394.0, 63.2],
    ["M9", 394.0, 65.2], ["M9", 448.0, 49.2], ["M9", 448.0, 51.2], ["M9", 448.0, 53.2],
    ["M9", 448.0, 55.2], ["M9", 448.0, 57.2], ["M9", 448.0, 59.2], ["M9", 448.0, 61.2],
    ["M9", 448.0, 63.2], ["M9", 448.0, 65.2], ["M9", 437.2, 49.2], ["M9", 437.2, 51.2],
    ["M9", 437.2, 53.2], ["M9", 437.2, 55.2], ["M9", 437.2, 57.2], ["M9", 437.2, 59.2],
    ["M9", 437.2, 61.2], ["M9", 437.2, 63.2], ["M9", 437.2, 65.2], ["M9", 491.2, 49.2],
    ["M9", 491.2, 51.2], ["M9", 491.2, 53.2], ["M9", 491.2, 55.2], ["M9", 491.2, 57.2],
    ["M9", 491.2, 59.2], ["M9", 491.2, 61.2], ["M9", 491.2, 63.2], ["M9", 491.2, 65.2],
    ["M9", 545.2, 49.2], ["M9", 545.2, 51.2], ["M9", 545.2, 53.2], ["M9", 545.2, 55.2],
    ["M9", 545.2, 57.2], ["M9", 545.2, 59.2], ["M9", 545.2, 61.2], ["M9", 545.2, 63.2],
    ["M9", 545.2, 65.2], ["M9", 534.4, 49.2], ["M9", 534.4, 51.2], ["M9", 534.4, 53.2],
    ["M9", 534.4, 55.2], ["M9", 534.4, 57.2], ["M9", 534.4, 59.2], ["M9", 534.4, 61.2],
    ["M9", 534.4, 63.2], ["M9", 534.4, 65.2], ["M9", 16.0, 106.5], ["M9", 16.0, 108.5],
    ["M9", 16.0, 110.5], ["M9", 16.0, 112.5], ["M9", 16.0, 114.5], ["M9", 16.0, 116.5],
    ["M9", 16.0, 118.5], ["M9", 16.0, 120.5], ["M9", 16.0, 122.5], ["M9", 5.2, 106.5],
    ["M9", 5.2, 108.5], ["M9", 5.2, 110.5], ["M9", 5.2, 112.5], ["M9", 5.2, 114.5],
    ["M9", 5.2, 116.5], ["M9", 5.2, 118.5], ["M9", 5.2, 120.5], ["M9", 5.2, 122.5],
    ["M9", 59.2, 106.5], ["M9", 59.2, 108.5], ["M9", 59.2, 110.5], ["M9", 59.2, 112.5],
    ["M9", 59.2, 114.5], ["M9", 59.2, 116.5], ["M9", 59.2, 118.5], ["M9", 59.2, 120.5],
    ["M9", 59.2, 122.5], ["M9", 113.2, 106.5], ["M9", 113.2, 108.5], ["M9", 113.2, 110.5],
    ["M9", 113.2, 112.5], ["M9", 113.2, 114.5], ["M9", 113.2, 116.5], ["M9", 113.2, 118.5],
    ["M9", 113.2, 120.5], ["M9", 113.2, 122.5], ["M9", 102.4, 106.5], ["M9", 102.4, 108.5],
    ["M9", 102.4, 110.5], ["M9", 102.4, 112.5], ["M9", 102.4, 114.5], ["M9", 102.4, 116.5],
    ["M9", 102.4, 118.5], ["M9", 102.4, 120.5], ["M9", 102.4, 122.5], ["M9", 156.4, 106.5],
    ["M9", 156.4, 108.5], ["M9", 156.4, 110.5], ["M9", 156.4, 112.5], ["M9", 156.4, 114.5],
    ["M9", 156.4, 116.5], ["M9", 156.4, 118.5], ["M9", 156.4, 120.5], ["M9", 156.4, 122.5],
    ["M9", 199.6, 106.5], ["M9", 199.6, 108.5], ["M9", 199.6, 110.5], ["M9", 199.6, 112.5],
    ["M9", 199.6, 114.5], ["M9", 199.6, 116.5], ["M9", 199.6, 118.5], ["M9", 199.6, 120.5],
    ["M9", 199.6, 122.5], ["M9", 253.6, 106.5], ["M9", 253.6, 108.5], ["M9", 253.6, 110.5],
    ["M9", 253.6, 112.5], ["M9", 253.6, 114.5], ["M9", 253.6, 116.5], ["M9", 253.6, 118.5],
    ["M9", 253.6, 120.5], ["M9", 253.6, 122.5], ["M9", 242.8, 106.5], ["M9", 242.8, 108.5],
    ["M9", 242.8, 110.5], ["M9", 242.8, 112.5], ["M9", 242.8, 114.5], ["M9", 242.8, 116.5],
    ["M9", 242.8, 118.5], ["M9", 242.8, 120.5], ["M9", 242.8, 122.5], ["M9", 296.8, 106.5],
    ["M9", 296.8, 108.5], ["M9", 296.8, 110.5], ["M9", 296.8, 112.5], ["M9", 296.8, 114.5],
    ["M9", 296.8, 116.5], ["M9", 296.8, 118.5], ["M9", 296.8, 120.5], ["M9", 296.8, 122.5],
    ["M9", 350.8, 106.5], ["M9", 350.8, 108.5], ["M9", 350.8, 110.5], ["M9", 350.8, 112.5],
    ["M9", 350.8, 114.5], ["M9", 350.8, 116.5], ["M9", 350.8, 118.5], ["M9", 350.8, 120.5],
    ["M9", 350.8, 122.5], ["M9", 340.0, 106.5], ["M9", 340.0, 108.5], ["M9", 340.0, 110.5],
    ["M9", 340.0, 112.5], ["M9", 340.0, 114.5], ["M9", 340.0, 116.5], ["M9", 340.0, 118.5],
    ["M9", 340.0, 120.5], ["M9", 340.0, 122.5], ["M9", 394.0, 106.5], ["M9", 394.0, 108.5],
    ["M9", 394.0, 110.5], ["M9", 394.0, 112.5], ["M9", 394.0, 114.5], ["M9", 394.0, 116.5],
    ["M9", 394.0, 118.5], ["M9", 394.0, 120.5], ["M9", 394.0, 122.5], ["M9", 448.0, 106.5],
    ["M9", 448.0, 108.5], ["M9", 448.0, 110.5], ["M9", 448.0, 112.5], ["M9", 448.0, 114.5],
    ["M9", 448.0, 116.5], ["M9", 448.0, 118.5], ["M9", 448.0, 120.5], ["M9", 448.0, 122.5],
    ["M9", 437.2, 106.5], ["M9", 437.2, 108.5], ["M9", 437.2, 110.5], ["M9", 437.2, 112.5],
    ["M9", 437.2, 114.5], ["M9", 437.2, 116.5], ["M9", 437.2, 118.5], ["M9", 437.2, 120.5],
    ["M9", 437.2, 122.5], ["M9", 491.2, 106.5], ["M9", 491.2, 108.5], ["M9", 491.2, 110.5],
    ["M9", 491.2, 112.5], ["M9", 491.2, 114.5], ["M9", 491.2, 116.5], ["M9", 491.2, 118.5],
    ["M9", 491.2, 120.5], ["M9", 491.2, 122.5], ["M9", 545.2, 106.5], ["M9", 545.2, 108.5],
    ["M9", 545.2, 110.5], ["M9", 545.2, 112.5], ["M9", 545.2, 114.5], ["M9", 545.2, 116.5],
    ["M9", 545.2, 118.5], ["M9", 545.2, 120.5], ["M9", 545.2, 122.5], ["M9", 534.4, 106.5],
    ["M9", 534.4, 108.5], ["M9", 534.4, 110.5], ["M9", 534.4, 112.5], ["M9", 534.4, 114.5],
    ["M9", 534.4, 116.5], ["M9", 534.4, 118.5], ["M9", 534.4, 120.5], ["M9", 534.4, 122.5],
    ["M9", 16.0, 163.7], ["M9", 16.0, 165.7], ["M9", 16.0, 167.7], ["M9", 16.0, 169.7],
    ["M9", 16.0, 171.7], ["M9", 16.0, 173.7], ["M9", 16.0, 175.7], ["M9", 16.0, 177.7],
    ["M9", 16.0, 179.7], ["M9", 5.2, 163.7], ["M9", 5.2, 165.7], ["M9", 5.2, 167.7],
    ["M9", 5.2, 169.7], ["M9", 5.2, 171.7], ["M9", 5.2, 173.7], ["M9", 5.2, 175.7],
    ["M9", 5.2, 177.7], ["M9", 5.2, 179.7], ["M9", 59.2, 163.7], ["M9", 59.2, 165.7],
    ["M9", 59.2, 167.7], ["M9", 59.2, 169.7], ["M9", 59.2, 171.7], ["M9", 59.2, 173.7],
    ["M9", 59.2, 175.7], ["M9", 59.2, 177.7], ["M9", 59.2, 179.7], ["M9", 113.2, 163.7],
    ["M9", 113.2, 165.7], ["M9", 113.2, 167.7], ["M9", 113.2, 169.7], ["M9", 113.2, 171.7],
    ["M9", 113.2, 173.7], ["M9", 113.2, 175.7], ["M9", 113.2, 177.7], ["M9", 113.2, 179.7],
    ["M9", 102.4, 163.7], ["M9", 102.4, 165.7], ["M9", 102.4, 167.7], ["M9", 102.4, 169.7],
    ["M9", 102.4, 171.7], ["M9", 102.4, 173.7], ["M9", 102.4, 175.7], ["M9", 102.4, 177.7],
    ["M9", 102.4, 179.7], ["M9", 156.4, 163.7], ["M9", 156.4, 165.7], ["M9", 156.4, 167.7],
    ["M9", 156.4, 169.7], ["M9", 156.4, 171.7], ["M9", 156.4, 173.7], ["M9", 156.4, 175.7],
    ["M9", 156.4, 177.7], ["M9", 156.4, 179.7], ["M9", 199.6, 163.7], ["M9", 199.6, 165.7],
    ["M9", 199.6, 167.7], ["M9", 199.6, 169.7], ["M9", 199.6, 171.7], ["M9", 199.6, 173.7],
    ["M9", 199.6, 175.7], ["M9", 199.6, 177.7], ["M9", 199.6, 179.7], ["M9", 253.6, 163.7],
    ["M9", 253.6, 165.7], ["M9", 253.6, 167.7], ["M9", 253.6, 169.7], ["M9", 253.6, 171.7],
    ["M9", 253.6, 173.7], ["M9", 253.6, 175.7], ["M9", 253.6, 177.7], ["M9", 253.6, 179.7],
    ["M9", 242.8, 163.7], ["M9", 242.8, 165.7], ["M9", 242.8, 167.7], ["M9", 242.8, 169.7],
    ["M9", 242.8, 171.7], ["M9", 242.8, 173.7], ["M9", 242.8, 175.7], ["M9", 242.8, 177.7],
    ["M9", 242.8, 179.7], ["M9", 296.8, 163.7], ["M9", 296.8, 165.7], ["M9", 296.8, 167.7],
    ["M9", 296.8, 169.7], ["M9", 296.8, 171.7], ["M9", 296.8, 173.7], ["M9", 296.8, 175.7],
    ["M9", 296.8, 177.7], ["M9", 296.8, 179.7], ["M9", 350.8, 163.7], ["M9", 350.8, 165.7],
    ["M9", 350.8, 167.7], ["M9", 350.8, 169.7], ["M9", 350.8, 171.7], ["M9", 350.8, 173.7],
    ["M9", 350.8, 175.7], ["M9", 350.8, 177.7], ["M9", 350.8, 179.7], ["M9", 340.0, 163.7],
    ["M9", 340.0, 165.7], ["M9", 340.0, 167.7], ["M9", 340.0, 169.7], ["M9", 340.0, 171.7],
    ["M9", 340.0, 173.7], ["M9", 340.0, 175.7], ["M9", 340.0, 177.7], ["M9", 340.0, 179.7],
    ["M9", 394.0, 163.7], ["M9", 394.0, 165.7], ["M9", 394.0, 167.7], ["M9", 394.0, 169.7],
    ["M9", 394.0, 171.7], ["M9", 394.0, 173.7], ["M9", 394.0, 175.7], ["M9", 394.0, 177.7],
    ["M9", 394.0, 179.7], ["M9", 448.0, 163.7], ["M9", 448.0, 165.7], ["M9", 448.0, 167.7],
    ["M9", 448.0, 169.7], ["M9", 448.0, 171.7], ["M9", 448.0, 173.7], ["M9", 448.0, 175.7],
    ["M9", 448.0, 177.7], ["M9", 448.0, 179.7], ["M9", 437.2, 163.7], ["M9", 437.2, 165.7],
    ["M9", 437.2, 167.7], ["M9", 437.2, 169.7], ["M9", 437.2, 171.7], ["M9", 437.2, 173.7],
    ["M9", 437.2, 175.7], ["M9", 437.2, 177.7], ["M9", 437.2, 179.7], ["M9", 491.2, 163.7],
    ["M9", 491.2, 165.7], ["M9", 491.2, 167.7], ["M9", 491.2, 169.7], ["M9", 491.2, 171.7],
    ["M9", 491.2, 173.7], ["M9", 491.2, 175.7], ["M9", 491.2, 177.7], ["M9", 491.2, 179.7],
    ["M9", 545.2, 163.7], ["M9", 545.2, 165.7], ["M9", 545.2, 167.7], ["M9", 545.2, 169.7],
    ["M9", 545.2, 171.7], ["M9", 545.2, 173.7], ["M9", 545.2, 175.7], ["M9", 545.2, 177.7],
    ["M9", 545.2, 179.7], ["M9", 534.4, 163.7], ["M9", 534.4, 165.7], ["M9", 534.4, 167.7],
    ["M9", 534.4, 169.7], ["M9", 534.4, 171.7], ["M9", 534.4, 173.7], ["M9", 534.4, 175.7],
    ["M9", 534.4, 177.7], ["M9", 534.4, 179.7], ["M9", 16.0, 221.0], ["M9", 16.0, 223.0],
    ["M9", 16.0, 225.0], ["M9", 16.0, 227.0], ["M9", 16.0, 229.0], ["M9", 16.0, 231.0],
    ["M9", 16.0, 233.0], ["M9", 16.0, 235.0], ["M9", 16.0, 237.0], ["M9", 5.2, 221.0],
    ["M9", 5.2, 223.0], ["M9", 5.2, 225.0], ["M9", 5.2, 227.0], ["M9", 5.2, 229.0],
    ["M9", 5.2, 231.0], ["M9", 5.2, 233.0], ["M9", 5.2, 235.0], ["M9", 5.2, 237.0],
    ["M9", 59.2, 221.0], ["M9", 59.2, 223.0], ["M9", 59.2, 225.0], ["M9", 59.2, 227.0],
    ["M9", 59.2, 229.0], ["M9", 59.2, 231.0], ["M9", 59.2, 233.0], ["M9", 59.2, 235.0],
    ["M9", 59.2, 237.0], ["M9", 113.2, 221.0], ["M9", 113.2, 223.0], ["M9", 113.2, 225.0],
    ["M9", 113.2, 227.0], ["M9", 113.2, 229.0], ["M9", 113.2, 231.0], ["M9", 113.2, 233.0],
    ["M9", 113.2, 235.0], ["M9", 113.2, 237.0], ["M9", 102.4, 221.0], ["M9", 102.4, 223.0],
    ["M9", 102.4, 225.0], ["M9", 102.4, 227.0], ["M9", 102.4, 229.0], ["M9", 102.4, 231.0],
    ["M9", 102.4, 233.0], ["M9", 102.4, 235.0], ["M9", 102.4, 237.0], ["M9", 156.4, 221.0],
    ["M9", 156.4, 223.0], ["M9", 156.4, 225.0], ["M9", 156.4, 227.0], ["M9", 156.4, 229.0],
    ["M9", 156.4, 231.0], ["M9", 156.4, 233.0], ["M9", 156.4, 235.0], ["M9", 156.4, 237.0],
    ["M9", 199.6, 221.0], ["M9", 199.6, 223.0], ["M9", 199.6, 225.0], ["M9", 199.6, 227.0],
    ["M9", 199.6, 229.0], ["M9", 199.6, 231.0], ["M9", 199.6, 233.0], ["M9", 199.6, 235.0],
    ["M9", 199.6, 237.0], ["M9", 253.6, 221.0], ["M9", 253.6, 223.0], ["M9", 253.6, 225.0],
    ["M9", 253.6, 227.0], ["M9", 253.6, 229.0], ["M9", 253.6, 231.0], ["M9", 253.6, 233.0],
    ["M9", 253.6, 235.0], ["M9", 253.6, 237.0], ["M9", 242.8, 221.0], ["M9", 242.8, 223.0],
    ["M9", 242.8, 225.0], ["M9", 242.8, 227.0], ["M9", 242.8, 229.0], ["M9", 242.8, 231.0],
    ["M9", 242.8, 233.0], ["M9", 242.8, 235.0], ["M9", 242.8, 237.0], ["M9", 296.8, 221.0],
    ["M9", 296.8, 223.0], ["M9", 296.8, 225.0], ["M9", 296.8, 227.0], ["M9", 296.8, 229.0],
    ["M9", 296.8, 231.0], ["M9", 296.8, 233.0], ["M9", 296.8, 235.0], ["M9", 296.8, 237.0],
    ["M9", 350.8, 221.0], ["M9", 350.8, 223.0], ["M9", 350.8, 225.0], ["M9", 350.8, 227.0],
    ["M9", 350.8, 229.0], ["M9", 350.8, 231.0], ["M9", 350.8, 233.0], ["M9", 350.8, 235.0],
    ["M9", 350.8, 237.0], ["M9", 340.0, 221.0], ["M9", 340.0, 223.0], ["M9", 340.0, 225.0],
    ["M9", 340.0, 227.0], ["M9", 340.0, 229.0], ["M9", 340.0, 231.0], ["M9", 340.0, 233.0],
    ["M9", 340.0, 235.0], ["M9", 340.0, 237.0], ["M9", 394.0, 221.0], ["M9", 394.0, 223.0],
    ["M9", 394.0, 225.0], ["M9", 394.0, 227.0], ["M9", 394.0, 229.0], ["M9", 394.0, 231.0],
    ["M9", 394.0, 233.0], ["M9", 394.0, 235.0], ["M9", 394.0, 237.0], ["M9", 448.0, 221.0],
    ["M9", 448.0, 223.0], ["M9", 448.0, 225.0], ["M9", 448.0, 227.0], ["M9", 448.0, 229.0],
    ["M9", 448.0, 231.0], ["M9", 448.0, 233.0], ["M9", 448.0, 235.0], ["M9", 448.0, 237.0],
    ["M9", 437.2, 221.0], ["M9", 437.2, 223.0], ["M9", 437.2, 225.0], ["M9", 437.2, 227.0],
    ["M9", 437.2, 229.0], ["M9", 437.2, 231.0], ["M9", 437.2, 233.0], ["M9", 437.2, 235.0],
    ["M9", 437.2, 237.0], ["M9", 491.2, 221.0], ["M9", 491.2, 223.0], ["M9", 491.2, 225.0],
    ["M9", 491.2, 227.0], ["M9", 491.2, 229.0], ["M9", 491.2, 231.0], ["M9", 491.2, 233.0],
    ["M9", 491.2, 235.0], ["M9", 491.2, 237.0], ["M9", 545.2, 221.0], ["M9", 545.2, 223.0],
    ["M9", 545.2, 225.0], ["M9", 545.2, 227.0], ["M9", 545.2, 229.0], ["M9", 545.2, 231.0],
    ["M9", 545.2, 233.0], ["M9", 545.2, 235.0], ["M9", 545.2, 237.0], ["M9", 534.4, 221.0],
    ["M9", 534.4, 223.0], ["M9", 534.4, 225.0], ["M9", 534.4, 227.0], ["M9", 534.4, 229.0],
    ["M9", 534.4, 231.0], ["M9", 534.4, 233.0], ["M9", 534.4, 235.0], ["M9", 534.4, 237.0]
]
sources.VSS = [
    ["M9", 34.4, 49.2], ["M9", 34.4, 51.2], ["M9", 34.4, 53.2], ["M9", 34.4, 55.2],
    ["M9", 34.4, 57.2], ["M9", 34.4, 59.2], ["M9", 34.4, 61.2], ["M9", 34.4, 63.2],
    ["M9", 34.4, 65.2], ["M9", 88.4, 49.2], ["M9", 88.4, 51.2], ["M9", 88.4, 53.2],
    ["M9", 88.4, 55.2], ["M9", 88.4, 57.2], ["M9", 88.4, 59.2], ["M9", 88.4, 61.2],
    ["M9", 88.4, 63.2], ["M9", 88.4, 65.2], ["M9", 77.6, 49.2], ["M9", 77.6, 51.2],
    ["M9", 77.6, 53.2], ["M9", 77.6, 55.2], ["M9", 77.6, 57.2], ["M9", 77.6, 59.2],
    ["M9", 77.6, 61.2], ["M9", 77.6, 63.2], ["M9", 77.6, 65.2], ["M9", 131.6, 49.2],
    ["M9", 131.6, 51.2], ["M9", 131.6, 53.2], ["M9", 131.6, 55.2], ["M9", 131.6, 57.2],
    ["M9", 131.6, 59.2], ["M9", 131.6, 61.2], ["M9", 131.6, 63.2], ["M9", 131.6, 65.2],
    ["M9", 185.6, 49.2], ["M9", 185.6, 51.2], ["M9", 185.6, 53.2], ["M9", 185.6, 55.2],
    ["M9", 185.6, 57.2], ["M9", 185.6, 59.2], ["M9", 185.6, 61.2], ["M9", 185.6, 63.2],
    ["M9", 185.6, 65.2], ["M9", 174.8, 49.2], ["M9", 174.8, 51.2], ["M9", 174.8, 53.2],
    ["M9", 174.8, 55.2], ["M9", 174.8, 57.2], ["M9", 174.8, 59.2], ["M9", 174.8, 61.2],
    ["M9", 174.8, 63.2], ["M9", 174.8, 65.2], ["M9", 228.8, 49.2], ["M9", 228.8, 51.2],
    ["M9", 228.8, 53.2], ["M9", 228.8, 55.2], ["M9", 228.8, 57.2], ["M9", 228.8, 59.2],
    ["M9", 228.8, 61.2], ["M9", 228.8, 63.2], ["M9", 228.8, 65.2], ["M9", 272.0, 49.2],
    ["M9", 272.0, 51.2], ["M9", 272.0, 53.2], ["M9", 272.0, 55.2], ["M9", 272.0, 57.2],
    ["M9", 272.0, 59.2], ["M9", 272.0, 61.2], ["M9", 272.0, 63.2], ["M9", 272.0, 65.2],
    ["M9", 326.0, 49.2], ["M9", 326.0, 51.2], ["M9", 326.0, 53.2], ["M9", 326.0, 55.2],
    ["M9", 326.0, 57.2], ["M9", 326.0, 59.2], ["M9", 326.0, 61.2], ["M9", 326.0, 63.2],
    ["M9", 326.0, 65.2], ["M9", 315.2, 49.2], ["M9", 315.2, 51.2], ["M9", 315.2, 53.2],
    ["M9", 315.2, 55.2], ["M9", 315.2, 57.2], ["M9", 315.2, 59.2], ["M9", 315.2, 61.2],
    ["M9", 315.2, 63.2], ["M9", 315.2, 65.2], ["M9", 369.2, 49.2], ["M9", 369.2, 51.2],
    ["M9", 369.2, 53.2], ["M9", 369.2, 55.2], ["M9", 369.2, 57.2], ["M9", 369.2, 59.2],
    ["M9", 369.2, 61.2], ["M9", 369.2, 63.2], ["M9", 369.2, 65.2], ["M9", 423.2, 49.2],
    ["M9", 423.2, 51.2], ["M9", 423.2, 53.2], ["M9", 423.2, 55.2], ["M9", 423.2, 57.2],
    ["M9", 423.2, 59.2], ["M9", 423.2, 61.2], ["M9", 423.2, 63.2], ["M9", 423.2, 65.2],
    ["M9", 412.4, 49.2], ["M9", 412.4, 51.2], ["M9", 412.4, 53.2], ["M9", 412.4, 55.2],
    ["M9", 412.4, 57.2], ["M9", 412.4, 59.2], ["M9", 412.4, 61.2], ["M9", 412.4, 63.2],
    ["M9", 412.4, 65.2], ["M9", 466.4, 49.2], ["M9", 466.4, 51.2], ["M9", 466.4, 53.2],
    ["M9", 466.4, 55.2], ["M9", 466.4, 57.2], ["M9", 466.4, 59.2], ["M9", 466.4, 61.2],
    ["M9", 466.4, 63.2], ["M9", 466.4, 65.2], ["M9", 520.4, 49.2], ["M9", 520.4, 51.2],
    ["M9", 520.4, 53.2], ["M9", 520.4, 55.2], ["M9", 520.4, 57.2], ["M9", 520.4, 59.2],
    ["M9", 520.4, 61.2], ["M9", 520.4, 63.2], ["M9", 520.4, 65.2], ["M9", 509.6, 49.2],
    ["M9", 509.6, 51.2], ["M9", 509.6, 53.2], ["M9", 509.6, 55.2], ["M9", 509.6, 57.2],
    ["M9", 509.6, 59.2], ["M9", 509.6, 61.2], ["M9", 509.6, 63.2], ["M9", 509.6, 65.2],
    ["M9", 563.6, 49.2], ["M9", 563.6, 51.2], ["M9", 563.6, 53.2], ["M9", 563.6, 55.2],
    ["M9", 563.6, 57.2], ["M9", 563.6, 59.2], ["M9", 563.6, 61.2], ["M9", 563.6, 63.2],
    ["M9", 563.6, 65.2], ["M9", 34.4, 106.5], ["M9", 34.4, 108.5], ["M9", 34.4, 110.5],
    ["M9", 34.4, 112.5], ["M9", 34.4, 114.5], ["M9", 34.4, 116.5], ["M9", 34.4, 118.5],
    ["M9", 34.4, 120.5], ["M9", 34.4, 122.5], ["M9", 88.4, 106.5], ["M9", 88.4, 108.5],
    ["M9", 88.4, 110.5], ["M9", 88.4, 112.5], ["M9", 88.4, 114.5], ["M9", 88.4, 116.5],
    ["M9", 88.4, 118.5], ["M9", 88.4, 120.5], ["M9", 88.4, 122.5], ["M9", 77.6, 106.5],
    ["M9", 77.6, 108.5], ["M9", 77.6, 110.5], ["M9", 77.6, 112.5], ["M9", 77.6, 114.5],
    ["M9", 77.6, 116.5], ["M9", 77.6, 118.5], ["M9", 77.6, 120.5], ["M9", 77.6, 122.5],
    ["M9", 131.6, 106.5], ["M9", 131.6, 108.5], ["M9", 131.6, 110.5], ["M9", 131.6, 112.5],
    ["M9", 131.6, 114.5], ["M9", 131.6, 116.5], ["M9", 131.6, 118.5], ["M9", 131.6, 120.5],
    ["M9", 131.6, 122.5], ["M9", 185.6, 106.5], ["M9", 185.6, 108.5], ["M9", 185.6, 110.5],
    ["M9", 185.6, 112.5], ["M9", 185.6, 114.5], ["M9", 185.6, 116.5], ["M9", 185.6, 118.5],
    ["M9", 185.6, 120.5], ["M9", 185.6, 122.5], ["M9", 174.8, 106.5], ["M9", 174.8, 108.5],
    ["M9", 174.8, 110.5], ["M9", 174.8, 112.5], ["M9", 174.8, 114.5], ["M9", 174.8, 116.5],
    ["M9", 174.8, 118.5], ["M9", 174.8, 120.5], ["M9", 174.8, 122.5], ["M9", 228.8, 106.5],
    ["M9", 228.8, 108.5], ["M9", 228.8, 110.5], ["M9", 228.8, 112.5], ["M9", 228.8, 114.5],
    ["M9", 228.8, 116.5], ["M9", 228.8, 118.5], ["M9", 228.8, 120.5], ["M9", 228.8, 122.5],
    ["M9", 272.0, 106.5], ["M9", 272.0, 108.5], ["M9", 272.0, 110.5], ["M9", 272.0, 112.5],
    ["M9", 272.0, 114.5], ["M9", 272.0, 116.5], ["M9", 272.0, 118.5], ["M9", 272.0, 120.5],
    ["M9", 272.0, 122.5], ["M9", 326.0, 106.5], ["M9", 326.0, 108.5], ["M9", 326.0, 110.5],
    ["M9", 326.0, 112.5], ["M9", 326.0, 114.5], ["M9", 326.0, 116.5], ["M9", 326.0, 118.5],
    ["M9", 326.0, 120.5], ["M9", 326.0, 122.5], ["M9", 315.2, 106.5], ["M9", 315.2, 108.5],
    ["M9", 315.2, 110.5], ["M9", 315.2, 112.5], ["M9", 315.2, 114.5], ["M9", 315.2, 116.5],
    ["M9", 315.2, 118.5], ["M9", 315.2, 120.5], ["M9", 315.2, 122.5], ["M9", 369.2, 106.5],
    ["M9", 369.2, 108.5], ["M9", 369.2, 110.5], ["M9", 369.2, 112.5], ["M9", 369.2, 114.5],
    ["M9", 369.2, 116.5], ["M9", 369.2, 118.5], ["M9", 369.2, 120.5], ["M9", 369.2, 122.5],
    ["M9", 423.2, 106.5], ["M9", 423.2, 108.5], ["M9", 423.2, 110.5], ["M9", 423.2, 112.5],
    ["M9", 423.2, 114.5], ["M9", 423.2, 116.5], ["M9", 423.2, 118.5], ["M9", 423.2, 120.5],
    ["M9", 423.2, 122.5], ["M9", 412.4, 106.5], ["M9", 412.4, 108.5], ["M9", 412.4, 110.5],
    ["M9", 412.4, 112.5], ["M9", 412.4, 114.5], ["M9", 412.4, 116.5], ["M9", 412.4, 118.5],
    ["M9", 412.4, 120.5], ["M9", 412.4, 122.5], ["M9", 466.4, 106.5], ["M9", 466.4, 108.5],
    ["M9", 466.4, 110.5], ["M9", 466.4, 112.5], ["M9", 466.4, 114.5], ["M9", 466.4, 116.5],
    ["M9", 466.4, 118.5], ["M9", 466.4, 120.5], ["M9", 466.4, 122.5], ["M9", 520.4, 106.5],
    ["M9", 520.4, 108.5], ["M9", 520.4, 110.5], ["M9", 520.4, 112.5], ["M9", 520.4, 114.5],
    ["M9", 520.4, 116.5], ["M9", 520.4, 118.5], ["M9", 520.4, 120.5], ["M9", 520.4, 122.5],
    ["M9", 509.6, 106.5], ["M9", 509.6, 108.5], ["M9", 509.6, 110.5], ["M9", 509.6, 112.5],
    ["M9", 509.6, 114.5], ["M9", 509.6, 116.5], ["M9", 509.6, 118.5], ["M9", 509.6, 120.5],
    ["M9", 509.6, 122.5], ["M9", 563.6, 106.5], ["M9", 563.6, 108.5], ["M9", 563.6, 110.5],
    ["M9", 563.6, 112.5], ["M9", 563.6, 114.5], ["M9", 563.6, 116.5], ["M9", 563.6, 118.5],
    ["M9", 563.6, 120.5], ["M9", 563.6, 122.5], ["M9", 34.4, 163.7], ["M9", 34.4, 165.7],
    ["M9", 34.4, 167.7], ["M9", 34.4, 169.7], ["M9", 34.4, 171.7], ["M9", 34.4, 173.7],
    ["M9", 34.4, 175.7], ["M9", 34.4, 177.7], ["M9", 34.4, 179.7], ["M9", 88.4, 163.7],
    ["M9", 88.4, 165.7], ["M9", 88.4, 167.7], ["M9", 88.4, 169.7], ["M9", 88.4, 171.7],
    ["M9", 88.4, 173.7], ["M9", 88.4, 175.7], ["M9", 88.4, 177.7], ["M9", 88.4, 179.7],
    ["M9", 77.6, 163.7], ["M9", 77.6, 165.7], ["M9", 77.6, 167.7], ["M9", 77.6, 169.7],
    ["M9", 77.6, 171.7], ["M9", 77.6, 173.7], ["M9", 77.6, 175.7], ["M9", 77.6, 177.7],
    ["M9", 77.6, 179.7], ["M9", 131.6, 163.7], ["M9", 131.6, 165.7], ["M9", 131.6, 167.7],
    ["M9", 131.6, 169.7], ["M9", 131.6, 171.7], ["M9", 131.6, 173.7], ["M9", 131.6, 175.7],
    ["M9", 131.6, 177.7], ["M9", 131.6, 179.7], ["M9", 185.6, 163.7], ["M9", 185.6, 165.7],
    ["M9", 185.6, 167.7], ["M9", 185.6, 169.7], ["M9", 185.6, 171.7], ["M9", 185.6, 173.7],
    ["M9", 185.6, 175.7], ["M9", 185.6, 177.7], ["M9", 185.6, 179.7], ["M9", 174.8, 163.7],
    ["M9", 174.8, 165.7], ["M9", 174.8, 167.7], ["M9", 174.8, 169.7], ["M9", 174.8, 171.7],
    ["M9", 174.8, 173.7], ["M9", 174.8, 175.7], ["M9", 174.8, 177.7], ["M9", 174.8, 179.7],
    ["M9", 228.8, 163.7], ["M9", 228.8, 165.7], ["M9", 228.8, 167.7], ["M9", 228.8, 169.7],
    ["M9", 228.8, 171.7], ["M9", 228.8, 173.7], ["M9", 228.8, 175.7], ["M9", 228.8, 177.7],
    ["M9", 228.8, 179.7], ["M9", 272.0, 163.7], ["M9", 272.0, 165.7], ["M9", 272.0, 167.7],
    ["M9", 272.0, 169.7], ["M9", 272.0, 171.7], ["M9", 272.0, 173.7], ["M9", 272.0, 175.7],
    ["M9", 272.0, 177.7], ["M9", 272.0, 179.7], ["M9", 326.0, 163.7], ["M9", 326.0, 165.7],
    ["M9", 326.0, 167.7], ["M9", 326.0, 169.7], ["M9", 326.0, 171.7], ["M9", 326.0, 173.7],
    ["M9", 326.0, 175.7], ["M9", 326.0, 177.7], ["M9", 326.0, 179.7], ["M9", 315.2, 163.7],
    ["M9", 315.2, 165.7], ["M9", 315.2, 167.7], ["M9", 315.2, 169.7], ["M9", 315.2, 171.7],
    ["M9", 315.2, 173.7], ["M9", 315.2, 175.7], ["M9", 315.2, 177.7], ["M9", 315.2, 179.7],
    ["M9", 369.2, 163.7], ["M9", 369.2, 165.7], ["M9", 369.2, 167.7], ["M9", 369.2, 169.7],
    ["M9", 369.2, 171.7], ["M9", 369.2, 173.7], ["M9", 369.2, 175.7], ["M9", 369.2, 177.7],
    ["M9", 369.2, 179.7], ["M9", 423.2, 163.7], ["M9", 423.2, 165.7], ["M9", 423.2, 167.7],
    ["M9", 423.2, 169.7], ["M9", 423.2, 171.7], ["M9", 423.2, 173.7], ["M9", 423.2, 175.7],
    ["M9", 423.2, 177.7], ["M9", 423.2, 179.7], ["M9", 412.4, 163.7], ["M9", 412.4, 165.7],
    ["M9", 412.4, 167.7], ["M9", 412.4, 169.7], ["M9", 412.4, 171.7], ["M9", 412.4, 173.7],
    ["M9", 412.4, 175.7], ["M9", 412.4, 177.7], ["M9", 412.4, 179.7], ["M9", 466.4, 163.7],
    ["M9", 466.4, 165.7], ["M9", 466.4, 167.7], ["M9", 466.4, 169.7], ["M9", 466.4, 171.7],
    ["M9", 466.4, 173.7], ["M9", 466.4, 175.7], ["M9", 466.4, 177.7], ["M9", 466.4, 179.7],
    ["M9", 520.4, 163.7], ["M9", 520.4, 165.7], ["M9", 520.4, 167.7], ["M9", 520.4, 169.7],
    ["M9", 520.4, 171.7], ["M9", 520.4, 173.7], ["M9", 520.4, 175.7], ["M9", 520.4, 177.7],
    ["M9", 520.4, 179.7], ["M9", 509.6, 163.7], ["M9", 509.6, 165.7], ["M9", 509.6, 167.7],
    ["M9", 509.6, 169.7], ["M9", 509.6, 171.7], ["M9", 509.6, 173.7], ["M9", 509.6, 175.7],
    ["M9", 509.6, 177.7], ["M9", 509.6, 179.7], ["M9", 563.6, 163.7], ["M9", 563.6, 165.7],
    ["M9", 563.6, 167.7], ["M9", 563.6, 169.7], ["M9", 563.6, 171.7], ["M9", 563.6, 173.7],
    ["M9", 563.6, 175.7], ["M9", 563.6, 177.7], ["M9", 563.6, 179.7], ["M9", 34.4, 221.0],
    ["M9", 34.4, 223.0], ["M9", 34.4, 225.0], ["M9", 34.4, 227.0], ["M9", 34.4, 229.0],
    ["M9", 34.4, 231.0], ["M9", 34.4, 233.0], ["M9", 34.4, 235.0], ["M9", 34.4, 237.0],
    ["M9", 88.4, 221.0], ["M9", 88.4, 223.0], ["M9", 88.4, 225.0], ["M9", 88.4, 227.0],
    ["M9", 88.4, 229.0], ["M9", 88.4, 231.0], ["M9", 88.4, 233.0], ["M9", 88.4, 235.0],
    ["M9", 88.4, 237.0], ["M9", 77.6, 221.0], ["M9", 77.6, 223.0], ["M9", 77.6, 225.0],
    ["M9", 77.6, 227.0], ["M9", 77.6, 229.0], ["M9", 77.6, 231.0], ["M9", 77.6, 233.0],
    ["M9", 77.6, 235.0], ["M9", 77.6, 237.0], ["M9", 131.6, 221.0], ["M9", 131.6, 223.0],
    ["M9", 131.6, 225.0], ["M9", 131.6, 227.0], ["M9", 131.6, 229.0], ["M9", 131.6, 231.0],
    ["M9", 131.6, 233.0], ["M9", 131.6, 235.0], ["M9", 131.6, 237.0], ["M9", 185.6, 221.0],
    ["M9", 185.6, 223.0], ["M9", 185.6, 225.0], ["M9", 185.6, 227.0], ["M9", 185.6, 229.0],
    ["M9", 185.6, 231.0], ["M9", 185.6, 233.0], ["M9", 185.6, 235.0], ["M9", 185.6, 237.0],
    ["M9", 174.8, 221.0], ["M9", 174.8, 223.0], ["M9", 174.8, 225.0], ["M9", 174.8, 227.0],
    ["M9", 174.8, 229.0], ["M9", 174.8, 231.0], ["M9", 174.8, 233.0], ["M9", 174.8, 235.0],
    ["M9", 174.8, 237.0], ["M9", 228.8, 221.0], ["M9", 228.8, 223.0], ["M9", 228.8, 225.0],
    ["M9", 228.8, 227.0], ["M9", 228.8, 229.0], ["M9", 228.8, 231.0], ["M9", 228.8, 233.0],
    ["M9", 228.8, 235.0], ["M9", 228.8, 237.0], ["M9", 272.0, 221.0], ["M9", 272.0, 223.0],
    ["M9", 272.0, 225.0], ["M9", 272.0, 227.0], ["M9", 272.0, 229.0], ["M9", 272.0, 231.0],
    ["M9", 272.0, 233.0], ["M9", 272.0, 235.0], ["M9", 272.0, 237.0], ["M9", 326.0, 221.0],
    ["M9", 326.0, 223.0], ["M9", 326.0, 225.0], ["M9", 326.0, 227.0], ["M9", 326.0, 229.0],
    ["M9", 326.0, 231.0], ["M9", 326.0, 233.0], ["M9", 326.0, 235.0], ["M9", 326.0, 237.0],
    ["M9", 315.2, 221.0], ["M9", 315.2, 223.0], ["M9", 315.2, 225.0], ["M9", 315.2, 227.0],
    ["M9", 315.2, 229.0], ["M9", 315.2, 231.0], ["M9", 315.2, 233.0], ["M9", 315.2, 235.0],
    ["M9", 315.2, 237.0], ["M9", 369.2, 221.0], ["M9", 369.2, 223.0], ["M9", 369.2, 225.0],
    ["M9", 369.2, 227.0], ["M9", 369.2, 229.0], ["M9", 369.2, 231.0], ["M9", 369.2, 233.0],
    ["M9", 369.2, 235.0], ["M9", 369.2, 237.0], ["M9", 423.2, 221.0], ["M9", 423.2, 223.0],
    ["M9", 423.2, 225.0], ["M9", 423.2, 227.0], ["M9", 423.2, 229.0], ["M9", 423.2, 231.0],
    ["M9", 423.2, 233.0], ["M9", 423.2, 235.0], ["M9", 423.2, 237.0], ["M9", 412.4, 221.0],
    ["M9", 412.4, 223.0], ["M9", 412.4, 225.0], ["M9", 412.4, 227.0], ["M9", 412.4, 229.0],
    ["M9", 412.4, 231.0], ["M9", 412.4, 233.0], ["M9", 412.4, 235.0], ["M9", 412.4, 237.0],
    ["M9", 466.4, 221.0], ["M9", 466.4, 223.0], ["M9", 466.4, 225.0], ["M9", 466.4, 227.0],
    ["M9", 466.4, 229.0], ["M9", 466.4, 231.0], ["M9", 466.4, 233.0], ["M9", 466.4, 235.0],
    ["M9", 466.4, 237.0], ["M9", 520.4, 221.0], ["M9", 520.4, 223.0], ["M9", 520.4, 225.0],
    ["M9", 520.4, 227.0], ["M9", 520.4, 229.0], ["M9", 520.4, 231.0], ["M9", 520.4, 233.0],
    ["M9", 520.4, 235.0], ["M9", 520.4, 237.0], ["M9", 509.6, 221.0], ["M9", 509.6, 223.0],
    ["M9", 509.6, 225.0], ["M9", 509.6, 227.0], ["M9", 509.6, 229.0], ["M9", 509.6, 231.0],
    ["M9", 509.6, 233.0], ["M9", 509.6, 235.0], ["M9", 509.6, 237.0], ["M9", 563.6, 221.0],
    ["M9", 563.6, 223.0], ["M9", 563.6, 225.0], ["M9", 563.6, 227.0], ["M9", 563.6, 229.0],
    ["M9", 563.6, 231.0], ["M9", 563.6, 233.0], ["M9", 563.6, 235.0], ["M9", 563.6, 237.0]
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
