# beam_tile_lp, the low-power version of the beam_tile partition: the limits of the
# block implementation specification, with a power goal

kind = "block"
kit = "asap7"

# cell ceiling, twice the tile's estimate of 24,000
cells = 48000

# static IR drop, the tile's share of 3% per rail
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# tile outline at RTL freeze: 62.802 x 41.850 um at 1.5:1 and 58% utilization
[[goal]]
figure = "die_area_um2"
max = 2630

# standard-cell power at full load, on release 1.2's tile workload, at least 10%
# below its 3.564 mW
[[goal]]
figure = "power_mw"
max = 3.20
