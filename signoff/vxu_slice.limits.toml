# vxu_slice: the specification's limits for one execution slice
kind = "block"
kit = "asap7"

# about 21,000 cells planned; the ceiling is twice that
cells = 42000

[limits]
# 3% per rail at 1.25 times full-load power gives 2.4% at full load,
# of which the slice takes 0.4% and the top 2.0%
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, functional and at-speed MBIST
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.066667
uncertainty_ns = [0.008, 0.032]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[power]
workload = "test=full_load"
macro_mw.fakeregfile_64x64 = 2.0

# outline at RTL freeze: 3:2 at 54% starting utilization, 7,685 um2
[[goal]]
figure = "die_area_um2"
max = 7760
