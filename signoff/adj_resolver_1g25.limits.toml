# Adjacency resolver, 1.25 GHz speed grade: limits of its specification
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned size, corrected at the
# trial synthesis to the 25,430 cells of 48 pending-miss entries
cells = 51000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis
[power.macro_mw]
fakeram7_256x256 = 6.0
fakeram7_256x32 = 2.0
fakeregfile_128x64 = 3.0

[timing]
max_delay_ns = 0.800

# Clocks: setup uncertainty 3% of each period, hold uncertainty 8 ps
[[timing.clock]]
name = ["core_clk*"]
modes = ["func", "shift", "capture"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["mem_clk*"]
modes = ["func", "shift", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk*"]
modes = ["func", "shift", "capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# FIB input (west) and rewrite output (east) on core_clk, 40% of its period as in the base grade
[[timing.port]]
name = ["fib_*", "rw_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# AXI read (south) on mem_clk; the hub sits across a channel
[[timing.port]]
name = ["axi_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# AHB-Lite (north) on hclk, on scan_clk in capture
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every other port, and every port in scan shift, on scan_clk from the tester
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained hits: one lookup per core cycle, hit latency at most 9 cycles
[[goal]]
figure = "hit_lookups_per_cycle"
value = "bench_hit_window_lookups / bench_hit_window_cycles"
min = 1.0

[[goal]]
figure = "bench_hit_window_cycles"
min = 2000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

# Outline of the base grade: die 432.000 x 86.400 um, 5:1
[[goal]]
figure = "die_area_um2"
max = 37325
