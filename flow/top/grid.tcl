# Power grid of the top, sourced by the floorplan once macros and taps stand
#
# Cell rails on M1 and M2 reach straps on M5, and stacked vias join M5 to the
# M8 and M9 mesh that the bumps feed. The tiles' own M5 supply pins join the
# same M8 straps. Over the SRAMs, M5 straps pick up the macros' M4 pins under
# a denser M8, since the SRAM blocks draw the most current per area.
#
# Each bump feeds its own 50 um square, and the mesh must spread that current
# sideways. M9 runs north to south, so M8 carries the east to west share. A
# trial of the static drop with the bump model, the specification's SRAM
# power and 15 mW a tile put the worst point above 4% with narrow M8 straps
# every 21.6 um, and under 2% with the wide straps every 10.8 um below. The
# price is the stacked vias that M8 drops onto each tile's M5 pins, through
# M6 and M7 over the tiles. Every bump pad covers at least one M9 strap of
# its own net at this pitch.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The kit gives M8 and M9 no resistance, which the grid analysis refuses.
# These are the extraction rules' values for a minimum-width wire.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Straps of each net repeat at these pitches (um). M8 is at its widest; over
# the SRAMs it is narrower, to keep the wide-metal spacing at half the pitch.
set cell_strap_pitch 5.4
set m8_pitch 10.8
set m8_width 2.0
set m8_sram_pitch 5.4
set m8_sram_width 1.6
set m9_pitch 10.8
set m9_width 3.2

# Cut pitches that keep stacked via arrays at the deck's cut spacing: V6 and
# V7 need 0.078 um and V8 0.114 um from cut to cut.
set stack_cut_pitch 0.08
set mesh_cut_pitch 0.114

# A stack from M5 to M8 leaves an M6 and an M7 pad as large as its cut array,
# and the deck allows M6 at most 0.64 um tall and M7 no even multiple of its
# minimum width. Eight rows at 0.08 um and one column keep the pads inside both.
set stack_max_rows 8
set stack_max_columns 1

# cell area and mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $cell_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset 2.7
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_max_rows -max_columns $stack_max_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# tiles: their M5 pins up to the mesh
define_pdn_grid -name tiles -macro -cells beam_tile -voltage_domains CORE -halo 0
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_max_rows -max_columns $stack_max_columns

# SRAMs: M5 straps over the M4 pins and the denser M8 over each macro. The
# core's M9 runs on over them and joins that M8, which a macro grid of its
# own M9 would leave cut off. The halo stays inside the rows' own, so that
# the rails beside a macro keep their vias.
define_pdn_grid -name srams -macro -cells {fakeram7_256x256 fakeram_256x128} -voltage_domains CORE \
    -grid_over_pg_pins -halo [list [expr {$macro_halo_x / 2}] [expr {$macro_halo_y / 2}]]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -pitch 2.16 -offset 0.25
add_pdn_stripe -grid srams -layer M8 -width $m8_sram_width -pitch $m8_sram_pitch -offset 2.7
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_max_rows -max_columns $stack_max_columns
add_pdn_connect -grid srams -layers {M8 M9} -cut_pitch $mesh_cut_pitch

pdngen
