# rumonge_bfn_b12, the 12-beam derivative: the top's settings and what the
# derivative adds

source flow/top/settings.tcl

# The trunk from the core_clk pin to the root at the die's middle is about
# 190 um long here. Buffers 63 um apart take it in three stages, one fewer
# than the 60 um step would give, and every stage costs some 25 ps of
# insertion on the port registers' paths.
set trunk_step 63.0

# An alignment SRAM draws its supply through the M9 straps that cross it,
# and its drop is low only where a pad of that net sits on one of them. With
# the 16-tile settings the east pair had one ground strap, under no ground
# pad, and sign-off's drop there was 3.9% on VSS. The M9 straps move 1.8 um
# west, so that each alignment SRAM has two power straps and one or two
# ground straps, and both bump grids 8.7 um west, so that a ground pad sits
# on a ground strap of each alignment SRAM and a power pad on a power strap
# of the east pair.
set m9_offset 0.9
set bump_shift {-8.7 0.0}

# Spare cells for metal-only changes. A cluster stands at each point of a
# grid over the core that falls in the top's free rows, and the floorplan
# check wants every top-level register within spare_reach of a cluster's
# flop. Each cluster's inputs are tied low by its own tie cell.
set spare_prefix spare_
set spare_pitch 40.0
set spare_offset {14.0 4.0}
set spare_reach 60.0
set spare_tie TIELOx1_ASAP7_75t_R
set spare_cells {
    nand2_0 NAND2xp5_ASAP7_75t_R  nand2_1 NAND2xp5_ASAP7_75t_R
    nor2_0  NOR2xp33_ASAP7_75t_R  nor2_1  NOR2xp33_ASAP7_75t_R
    inv_0   INVx2_ASAP7_75t_R     inv_1   INVx2_ASAP7_75t_R
    buf     BUFx2_ASAP7_75t_R     aoi21   AOI21xp5_ASAP7_75t_R
    oai21   OAI21xp5_ASAP7_75t_R  flop    SDFHx1_ASAP7_75t_R
}
