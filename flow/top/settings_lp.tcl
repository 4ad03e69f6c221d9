# rumonge_bfn, low-power version: the 1.125 GHz settings and what the version changes

# Synthesis weighs power (flow/lp.mk). Skew limits of 30 ps, smaller clock
# clusters and a smaller repair margin each gave more power at this level in
# trial runs (runs/low-power.rst).
source flow/top/settings.tcl

# Wire estimate of long nets. Most of the top's own power is in the buffers
# that repair puts on the broadcast, collection and alignment wires, which
# run hundreds of microns across the die. The kit's signal estimate carries
# 2.6 times M7's resistance, so repair buffered those wires for delay that
# the routed layout does not have. With M7's figures the routed top kept its
# timing and lost a quarter of those buffers.
set signal_wire_layer M7

# Timing repair keeps each cell's threshold voltage, and behind the clock tree
# and on global routes changes only the cells of the paths that fail. Sized
# all at once there, it took some 2,200 to 3,900 cells a size up and 1,000 to
# LVT for one to 99 failing ends, on paths that met; the repair buffers in LVT
# alone drew 0.29 mW of the top's 9.69 mW. Placement keeps its full repair,
# which the long wires need: changing only failing paths there left setup
# missed by 42 ps after routing (runs/repair.rst, Low-power top trials).
set repair_timing_args {-skip_vt_swap}
set repair_failing_paths_only 1
