# rumonge_bfn abstract, parasitics and the timing view of one corner (stage
# abstract_ss or abstract_ff), from the final layout

source flow/common.tcl
source flow/top/geometry.tcl
source flow/top/load.tcl
set corner [lindex [split $stage _] end]

# The view is written without the port drivers, and with one corner in the
# session, so that the fast view keeps its own clock-to-output times.
set flow_timing_view 1
set clock_tree_built 1
top_load final $corner

# The kit has one set of extraction rules, so both corners read the same
# parasitics, and one file of them is handed off.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
set spef $build_dir/abstract_$corner.spef
write_spef $spef
read_spef $spef
flow_report_timing
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib

# Every layer is closed over the whole die; the pins stay open at the edges.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
