# beam_tile detailed placement

source flow/common.tcl
flow_load stitch

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_report_timing
report_design_area
flow_report_flavours
flow_save -def -verilog
