# vxu_top: the specification's limits for the cluster top
kind = "block"
kit = "asap7"

# about 15,000 cells of the top's own planned; the ceiling is twice that
cells = 30000

[limits]
# 3% per rail at 1.25 times full-load power gives 2.4% at full load,
# of which the top takes 2.0% and each slice 0.4%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, functional and at-speed MBIST
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.066667
uncertainty_ns = [0.008, 0.032]

# register clock, divided from the core clock outside the block
[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 2.133333
uncertainty_ns = [0.008, 0.032]

# test access port clock
[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# scan shift, every clock from the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# dispatch; the ready output takes the input figure
[[timing.port]]
name = "disp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# load data; the ready output takes the input figure
[[timing.port]]
name = "ld_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# store data
[[timing.port]]
name = "st_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# completion
[[timing.port]]
name = "cmpl_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# register port on reg_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.070]
output_ns = [0.0, 1.070]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every other port, and every port in scan shift
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
workload = "test=full_load"
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_32x46 = 2.0

# sustained issue rate: one operation per cycle
[[goal]]
figure = "bench_ops_per_kcycle"
min = 1000

# outline at RTL freeze: four slices, channels of at most 10 um and the
# spine, 40,581 um2
[[goal]]
figure = "die_area_um2"
max = 41000
