# rumonge_bfn detailed placement

source flow/common.tcl
source flow/top/geometry.tcl
source flow/top/load.tcl
top_load stitch

# spare cells, where the settings ask for them
if {[info exists spare_pitch]} {
    source flow/top/spares.tcl
}

estimate_parasitics -placement
repair_design
detailed_placement

# Long wires across the die need sized buffers, not only slew repair, before
# the placed timing tells anything about the logic. Logic cones stay as
# synthesized, so that the netlist still pairs with the RTL register by register.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap {*}[flow_setting repair_timing_args]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_report_timing
report_design_area
flow_save -def -verilog

# A global route, not saved, gives the congestion of this placement.
global_route -congestion_report_file $build_dir/reports/placed.congestion.rpt -allow_congestion -verbose
