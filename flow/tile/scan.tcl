# beam_tile scan flops, swapped in after the floorplan

source flow/common.tcl
flow_load floorplan

set swapped [flow_scan_swap scan_en]
flow_figure scan_flops $swapped
set left [expr {[llength [all_registers -edge_triggered]] - $swapped}]
if {$left} { error "$left registers have no scan twin" }

flow_save
