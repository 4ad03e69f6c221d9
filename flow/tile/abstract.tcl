# beam_tile abstract, parasitics and the timing view of one corner (stage
# abstract_ss, abstract_tt or abstract_ff), from the final layout

source flow/common.tcl
set corner [lindex [split $stage _] end]

# The view is written without the port drivers, which the model would
# otherwise count into every arc, and with one corner in the session.
set flow_timing_view 1
set clock_tree_built 1
flow_load final $corner

# The kit has one set of extraction rules, so both corners read the same
# parasitics, and one file of them is handed off.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
set spef $build_dir/abstract_$corner.spef
write_spef $spef
read_spef $spef
flow_report_timing
write_timing_model -library_name beam_tile_$corner -cell_name beam_tile $build_dir/beam_tile_$corner.lib

# Layers M1 to M5 are closed over the whole tile; the top crosses it on M6 and up.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/beam_tile.lef
}
