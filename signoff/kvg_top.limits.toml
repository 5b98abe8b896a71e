# kvg_top: the KV gather engine, eight kvg_slice partitions under a shared top
kind = "block"
kit = "asap7"

# Twice the specification's estimate of 12,000 cells at the top
cells = 24000

[limits]
# The 3% static drop is shared: 2.0% from the bumps to the slice pins, 1.0% inside a slice
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# I/O delays outside the engine, from the specification
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "part_*"
modes = ["func"]
input_ns = [0.0, 0.685]
output_ns = [0.0, 0.685]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Clocks, resets and scan ports in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput and latency from the specification, as printed by the sustained workload
[[goal]]
figure = "bench_page_cycles"
max = 256

[[goal]]
figure = "bench_merge_cycles"
max = 64

[[goal]]
figure = "bench_request_latency"
max = 7

# Outline at RTL freeze: 572.4 x 286.2 um, the 2:1 engine of eight slices at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 163821
