# rumonge_bfn floorplan, layers and scan

# 3:2 outline, wider than tall
set aspect 1.5
set core_margin 2.16

# Tile array: four rows of four, two rows on each side of the spine, north
# rows flipped so that every tile's pin edge faces the spine. Spine and row
# channels take whole rows up to these heights.
set spine_height 12.0
set row_channel 12.0

# Tiles have no pins on their sides and the top crosses them on M6 and M7,
# so the channels between columns only keep the tiles' edges apart.
set column_channel 3.024

# Each SRAM block is two mirror pairs with their pins facing a channel that
# holds the wrapper logic, one pair below the spine and one above it.
set weight_channel 21.6
set align_channel 17.28

# Logic strips across the array's height: sequencer and broadcast head west
# of the tiles, collection east of them, and the link port registers at the
# east edge. Each keeps rows over 14 um after the macro halos.
set west_strip 17.28
set east_strip 17.28
set port_strip 17.28

# row halos around macros, and the shortest row piece that keeps its taps
set macro_halo_x 1.08
set macro_halo_y 0.54
set row_min_width 14.0

# Macro origins stay on a grid that is both the site width and the M5 pitch,
# and SRAMs on one that is both the row height and the M4 pitch, so that
# every macro pin lies on a routing track.
set tile_grid_x 0.432
set sram_grid_y 2.16

# Link port registers stand within this distance of their pins; antenna
# input registers stay in the spine's west end.
set port_register_reach 50.0
set antenna_register_reach 40.0

# The link registers' region spans the pins' stretch of the edge and this
# much more at each end. Over the whole reach, registers stood up to 60 um
# from their pins, and that wire cost the link inputs some 30 ps at SS,
# where the hold padding that FF needs leaves them none to spare.
set link_region_margin 8.0

# top logic may fill the free rows to this share
set max_utilization 0.50

# signals route M2 to M7; M8 and M9 carry only the supply
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

set place_density 0.50

# Channels between the two SRAMs of a column, up to this height, are filled
# by the placer to at most this share.
set sram_channel_reach 20.0
set sram_channel_density 0.30

# scan: chains below NUM_TILES pass through the tiles, the next five are the
# top's core chains and the last is the fabric chain
set core_chains 5
set scan_band 2.7
set scan_max_length 2000

# Clock tree. The trunk buffers stand in the keep-outs along the spine, and
# the tree builder balances everything below the root, the tiles' clock pins
# against their own insertion delay from the tile's timing view. Wires are
# priced as M6, where the trunk and the upper levels run. Skew is held to
# 20 ps, under half of the 44 ps that port registers may lie from the mean.
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step 60.0
set clock_wire_layer M6
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_limit 20
set clock_slew_aim 50

# delay chain at the root of the scan enable (flow/top/cts.tcl)
set scan_enable_delay_cell HB4xp67_ASAP7_75t_R
set scan_enable_delay_count 4
set sram_masters {fakeram7_256x256 fakeram_256x128}

# the link and antenna ports whose registers sign-off holds to the mean arrival
set port_register_ports {ant_* up_* dn_*}

# Repair margins in ps. Every hold picosecond at FF on a port path costs
# two to three at SS, where the link inputs have no time to spare.
set setup_margin 10
set hold_margin 5

# Link input hold cells: paths under the setup aim get a faster hold cell
# where every endpoint behind it keeps the floor (ps, flow/top/link_steps.tcl)
set link_setup_aim 25.0
set link_hold_floor 9.5

# The ECO repairs hold on the routed wires when the worst endpoint lies under
# this aim (ps), and then to its own margin. Sign-off takes the port budgets'
# reference register at each corner, where this timer takes one for both, and
# read the link inputs' hold at FF up to 4.3 ps under this timer. Nearly all
# endpoints under 10 ps are link and antenna inputs.
set eco_hold_aim 9.5
set eco_hold_margin 10

# Global route: capacity kept back for the detailed router on each layer.
# M2 and M3 keep 15% for the ways into cell pins, and the upper layers
# little or none. With a quarter on M2 and M3 and 10 to 15% above, the
# corners of the SRAM blocks at the spine's ends overflowed on 9 gcell edges;
# the detailed router then routed this with no marker.
set route_adjustments {M2 0.15 M3 0.15 M4 0.05 M5 0.05 M6 0.0 M7 0.0}

# Detailed routing starts only from a global route without overflow, and
# with setup missed by no more than this (ps).
set route_start_wns -15.0

# Offset of the first M9 strap from the core's edge (um), and the bump
# grids of both rails, moved from the die's centre by {x y} um
set m9_offset 2.7
set bump_shift {0.0 0.0}

# Fill of the rows after routing, largest first, in every flavour, since a
# gap takes the threshold implant of the cells beside it.
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
