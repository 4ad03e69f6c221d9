# beam_tile, 1.2 GHz grade: the 1.125 GHz settings and what the grade changes

source flow/tile/settings.tcl

# release 1.2's outline, at whatever utilization the grade's cells give
set fixed_outline {62.802 41.850}
set fixed_outline_utilization 0.66
