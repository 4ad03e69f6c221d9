# rumonge_bfn_lp, the low-power version of the top level: the limits of the block
# implementation specification, with a power goal

kind = "block"
kit = "asap7"

# cell ceiling, twice the top's own estimate of 16,000
cells = 32000

# static IR drop, the top's share of 3% per rail
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis, estimates
[power]
macro_mw = { fakeram7_256x256 = 8.0, fakeram_256x128 = 5.0 }

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# antenna input
[[timing.port]]
name = ["ant_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# chain links, 65% of the core period outside
[[timing.port]]
name = ["up_*", "dn_*"]
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# AHB-Lite, 45% of the fabric period outside
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput, 140 M subcarriers/s
[[goal]]
figure = "bench_subcarriers_per_us"
min = 140.0

# last antenna beat to last output word, in core cycles
[[goal]]
figure = "bench_latency_cycles"
max = 24

# die outline at RTL freeze: 455.274 x 303.480 um at 3:2, set by the tile's
# 58% utilization and the array of four rows of four tiles
[[goal]]
figure = "die_area_um2"
max = 138170

# the top's own standard cells at full load, at least 10% below release 1.2's
# 10.5 mW, with the macros (SRAMs and tiles) left out; the tiles have their own goal
[[goal]]
figure = "cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 9.4
