# beam_tile abstract and the timing view of one corner (stage abstract_ss or
# abstract_ff), from the latest layout

source flow/common.tcl
set corner [lindex [split $stage _] end]
set flow_timing_view 1
flow_load placed $corner

# Until the tile is routed, the view rests on placed wires and an ideal clock.
estimate_parasitics -placement
write_timing_model -library_name beam_tile_$corner -cell_name beam_tile $build_dir/beam_tile_$corner.lib

# Layers M1 to M5 are closed over the whole tile; the top crosses it on M6 and up.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/beam_tile.lef
}
