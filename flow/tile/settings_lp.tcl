# beam_tile, low-power version: the 1.125 GHz settings and what the version changes

source flow/tile/settings.tcl

# Release 1.2's outline, at whatever utilization the version's cells give.
# The floorplan check holds the outline and the utilization between the
# floor and the ceiling. A tile under half its core would have lost logic
# rather than gained a saving, so the floor is 0.50; the ceiling is the
# 1.2 GHz grade's.
set fixed_outline {62.802 41.850}
set fixed_outline_utilization 0.66
set fixed_outline_floor 0.50

# Global route keeps a fifth of M2 and M3 for the detailed router. With the
# released quarter, small changes of the cells left one or two gcell edges a
# track or two over the reserve, with free tracks on each.
set route_adjustments {M2 0.20 M3 0.20 M4 0.15 M5 0.15}

# Clock tree: sink clusters of up to 32 registers within 50 um, and 30 ps
# of skew. Release 1.2's 20 ps took balancing buffers, and the port
# registers may still lie 44 ps from the mean arrival.
set clock_tree_args {-sink_clustering_size 32 -sink_clustering_max_diameter 50}
set clock_skew_limit 30

# The synthesized netlist meets the clock with slack to spare, so repair
# aims at 5 ps over the clock and upsizes less.
set setup_margin 5

# A denser placement shortens the wires that the products and sums drive.
set place_density 0.70
