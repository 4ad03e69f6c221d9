# beam_tile floorplan, layers and scan

# 1.5:1 outline, wider than tall, at 58% of the core once placed
set utilization 0.58
set aspect 1.5

# Port buffers and timing-driven repair in placement added 3.0 to 4.6% to
# the cell area of the scan netlist on the first runs, so the outline is
# sized for 4% more.
set placement_growth 0.04

# core margins in um (bottom top left right); the top margin holds the pins
set core_margins {0.54 1.08 0.54 0.54}

# every signal pin on the edge that faces the spine, north in the tile's frame
set pin_edge top
set pin_layer M5

# routing stays at M5 and below, so the top can cross the tile on M6 and M7
set signal_layers M2-M5
set clock_layers M4-M5
set top_layer M5

set place_density 0.65

# one chain on core_clk, stitched in bands of ten rows
set scan_chains {{scan_in scan_out core_clk}}
set scan_band 2.7
set scan_max_length 2000
