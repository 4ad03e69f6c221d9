# rumonge_bfn checks on the stitched global placement

source flow/common.tcl
source flow/top/geometry.tcl
source flow/top/load.tcl
top_load stitch

flow_fail_on [concat [flow_check_setup] [flow_check_supplies] [flow_check_macros]]
