# Seaway-SIC top level: limits from the specification
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice the estimate of 30,000 instances
cells = 60000

[limits]
# 3% at 1.25 times the workload's power is 2.4%, of which the top owns 1.9%
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks in function, at-speed capture and memory test
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func", "capture", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.025]

# scan shift at 200 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# tone input interface
[[timing.port]]
name = "tone_in_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# tone output interface
[[timing.port]]
name = "tone_out_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# observations from the uplink front-end
[[timing.port]]
name = "obs_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.292]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# APB3
[[timing.port]]
name = "apb_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# TAP, half the TCK period
[[timing.port]]
name = "tap_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan, half the shift period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput, from the bench's FIGURE lines
[[goal]]
figure = "bench_peak_mtps"
min = 110.0

[[goal]]
figure = "bench_carried_mtps"
min = 92.0

# latency without contention: at most 256/L + 26 cycles
[[goal]]
figure = "latency_overhead_cycles"
value = "bench_max_latency_cycles - 256.0 / bench_lanes"
max = 26.0

# outline: the L around six partitions of the 63% outline, with 12 um
# channels and the notch at 70% of the width and 60% of the height
[[goal]]
figure = "die_area_um2"
max = 505500.0
