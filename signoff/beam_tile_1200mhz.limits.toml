# beam_tile partition, 1.2 GHz speed grade: the limits of the block
# implementation specification with core_clk at 1.2 GHz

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
period_ns = 0.833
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
