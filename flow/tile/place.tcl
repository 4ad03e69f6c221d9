# beam_tile global placement, timing driven

source flow/common.tcl
flow_load scan

buffer_ports
global_placement -timing_driven -density $place_density

flow_report_timing
flow_save
