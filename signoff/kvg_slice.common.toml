# kvg_slice: the sign-off settings that the slice and its metal-only ECO share

# The 900 MHz speed grade (plan, Speed grades): the core clock's period at SS
[[goal]]
figure = "period_ns"
max = 1.111

# Release 4.0's outline (plan, Area recovery): 133.488 x 114.480 um, the slice that fills the smaller engine at 52%
[[goal]]
figure = "die_area_um2"
max = 15282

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
