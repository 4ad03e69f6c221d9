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
