# beam_tile checks on the stitched global placement

source flow/common.tcl
flow_load stitch

flow_fail_on [concat [flow_check_setup] [flow_check_supplies] [flow_check_macros]]
