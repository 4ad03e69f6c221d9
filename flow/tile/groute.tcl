# beam_tile global route, timing repair on its wires, and the gate to
# detailed routing

source flow/common.tcl
set clock_tree_built 1
flow_load cts {ss ff}

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/groute.congestion.rpt
estimate_parasitics -global_routing
flow_report_timing

global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# A last full route gives the guides for detailed routing and counts the
# overflow afresh.
flow_clear_markers "Global route"
global_route -congestion_report_file $build_dir/reports/groute.congestion.rpt
estimate_parasitics -global_routing
flow_report_timing
flow_report_clock_pins
flow_report_port_tree scan_en
set overflow [flow_route_overflow]
flow_figure overflow $overflow
flow_figure antenna_violations [check_antennas -report_file $build_dir/reports/groute.antenna.rpt]
report_design_area
flow_report_flavours
flow_save

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$overflow > 0} { error "global route overflows on $overflow gcell edges, see $build_dir/reports/groute.congestion.rpt" }
if {$wns < $route_start_wns} { error "setup misses by [format %.1f $wns] ps at global route, over [expr {-$route_start_wns}] ps" }
