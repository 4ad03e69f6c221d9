# rumonge_bfn, low-power version: the 1.125 GHz settings and what the version changes

# The top changes only in synthesis, which weighs power (flow/lp.mk). Skew
# limits of 30 ps, smaller clock clusters and a smaller repair margin each
# gave more power at this level in trial runs (runs/low-power.rst).
source flow/top/settings.tcl
