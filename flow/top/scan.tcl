# rumonge_bfn scan flops, swapped in after the floorplan

source flow/common.tcl
source flow/top/geometry.tcl
source flow/top/load.tcl
top_load floorplan

# Synchronizer stages stay plain flops, out of every chain.
set swapped [flow_scan_swap scan_en {*sync_first* *sync_second*}]
flow_figure scan_flops $swapped
set plain 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master]} { incr plain }
}
flow_figure plain_flops $plain

flow_save
