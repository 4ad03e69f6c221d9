# rumonge_bfn detailed route

source flow/common.tcl
source flow/top/geometry.tcl
source flow/top/load.tcl
source flow/top/clock_plan.tcl
set clock_tree_built 1
top_load groute {ss ff}
top_read_shift_mode {ss ff}

detailed_route -output_drc $build_dir/reports/route.drc.rpt {*}[flow_options detailed_route]
flow_figure router_violations [llength [flow_read_violations $build_dir/reports/route.drc.rpt]]
flow_clear_markers "Global route"
flow_save

# Timing on extracted wires comes after the save, because extraction drops
# the router's patches.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
flow_report_timing
flow_report_clock_pins
top_report_port_registers core_clk $port_register_ports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/route.limits.rpt
