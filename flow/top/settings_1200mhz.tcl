# rumonge_bfn, 1.2 GHz grade: the 1.125 GHz settings and what the grade changes

source flow/top/settings.tcl

# At 0.833 ns the link inputs are held between setup at SS and hold at FF,
# because their registers' clock arrives before the mean at SS and after it
# at FF. Hold repair pads them at the clock tree, on placement wires, and
# global routing leaves some of them padded past their need. Their hold
# cells are therefore stepped at global route as well as in the ECO, and the
# floor comes down to 6 ps. Routing then takes up to 4 ps of that, and on the
# worst link input sign-off read 1.5 ps less hold than the flow's timer.
set link_steps_at_groute 1
set link_hold_floor 6.0

# The steps may also take a hold cell to the same size in LVT, whose delay
# falls by about 2.7 ps at SS for each picosecond at FF, against 2.0 for a
# size step, and run three passes.
set link_step_flavours {R L}
set link_step_passes 3

# The link inputs have no setup to give for a hold margin on the routed
# wires, so the ECO repairs hold only where it misses.
set eco_hold_aim 0.0
set eco_hold_margin $hold_margin

# The gate to detailed routing. On the repaired sources the link inputs
# came out 22 ps better routed than at global route (-12.0 to +10.2 ps), as
# the ECO's hold-cell steps take back what the placement wires' pads cost.
set route_start_wns -25.0
