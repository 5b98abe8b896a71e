# kvg_slice: one of the eight hardened slice partitions of the KV gather engine
kind = "block"
kit = "asap7"

# Twice the specification's estimate of 26,000 cells a slice
cells = 52000

[limits]
# The 3% static drop is shared: 1.0% inside a slice, 2.0% from the bumps to the slice pins
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Full-load macro power from the specification
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeregfile_64x64 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Outline at RTL freeze: 133.81 x 114.48 um, the slice at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 15319
