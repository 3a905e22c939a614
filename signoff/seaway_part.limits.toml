# Seaway-SIC partition: limits from the specification
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 50,000 instances
cells = 100000

[limits]
# 3% at 1.25 times the workload's power is 2.4%, of which the partition owns 0.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, functional, at-speed capture and memory test
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# scan shift at 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# outline at 63% utilization: the routed cells (10,954 um2) and memories
# (11,008 um2) of the frozen RTL over 0.63 give 34,860 um2
[[goal]]
figure = "die_area_um2"
min = 34300.0
max = 35000.0
