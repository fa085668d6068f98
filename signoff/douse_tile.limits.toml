# Douse-SDS tile: limits from the specification
kind = "block"
kit = "asap7"

# planned size is about 50,000 placed instances; this is a ceiling at twice that
cells = 100000

[limits]
# 3% per rail at 1.25 times full-load power, which is 2.4% at the full-load power measured here
ir_drop_pct = 2.4

[timing]
# crossings between core_clk and axi_clk, and the asynchronous resets
max_delay_ns = 1.25

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# port budgets, against the mean clock arrival at the port registers
[[timing.port]]
name = ["noc_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["link_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
# M8 and M9 carry power only
top_layer = "M7"

[power]
workload = "test=full_load"

[power.macro_mw]
fakeram_256x128 = 2.5
fakeram_256x64 = 1.5

# lane throughput: two 256-key lists in at most 140 cycles
[[goal]]
figure = "bench_intersect_cycles"
max = 140

# outline fixed at RTL freeze: die 255.204 x 196.290 um, width to height 1.3, 53% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 50093
max = 50095
