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

# Supply straps on M5, a VDD and VSS pair each pitch, which are also the
# supply pins. Fed over its pins, the tile drops its voltage in the via
# stacks down to the rails and along the rails between straps, so the pitch
# sets the current of a stack and the width its cuts. M4 gets no straps,
# since they would run along the rails and add no way down to them.
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 1.488

# routing stays at M5 and below, so the top can cross the tile on M6 and M7
set signal_layers M2-M5
set clock_layers M4-M5
set top_layer M5

set place_density 0.65

# one chain on core_clk, stitched in bands of ten rows
set scan_chains {{scan_in scan_out core_clk}}
set scan_band 2.7
set scan_max_length 2000

# Clock tree. Its wires are priced as M5, where its trunks run, rather than
# by the kit's average clock wire. Skew is held to 20 ps, half the 44 ps that
# port registers may lie from the mean arrival, and the leaf slew aim at SS
# keeps the clock pins under 60 ps at the typical corner.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_limit 20
set clock_slew_aim 50

# Repair margins in ps. Sign-off read hold 1.5 ps below the flow's figure,
# and flat timing across the hierarchy reads hold inside a block 4 to 6 ps
# worse again, so the flow keeps 12 ps in hand.
set setup_margin 10
set hold_margin 12

# Global route: capacity kept back for the detailed router on each layer.
# M2 and M3 keep a quarter for the ways into cell pins. M4 and M5 carry no
# cell pins, and the supply via stacks that cross them are already taken off
# their tracks, so they keep less.
set route_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15}

# Detailed routing starts only from a global route without overflow, and
# with setup missed by no more than this (ps).
set route_start_wns -15.0

# Fill of the rows after routing, largest first, in every flavour, since a
# gap takes the threshold implant of the cells beside it.
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Typical corner supply (V) for the drop estimate, and the pitch of the
# parent's M8 straps of one net, which join the M5 supply pins from above
set typical_supply 0.7
set parent_strap_pitch 21.6
