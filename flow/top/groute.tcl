# rumonge_bfn global route, timing repair on its wires in both modes, and
# the gate to detailed routing

source flow/common.tcl
source flow/top/geometry.tcl
source flow/top/load.tcl
source flow/top/clock_plan.tcl
set clock_tree_built 1
top_load cts {ss ff}
top_read_shift_mode {ss ff}

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/groute.congestion.rpt
estimate_parasitics -global_routing
flow_report_timing

# Only timing is repaired here. repair_design on global routes took some
# 1,400 nets for long wires and strung up to 14 buffers on one port's path,
# which setup repair then could not take back. Limits on the routed wires
# are the ECO's.
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    {*}[flow_setting repair_timing_args] {*}[flow_options repair_timing]
if {[info exists link_steps_at_groute] && $link_steps_at_groute} {
    source flow/top/link_steps.tcl
    set link_ports [get_ports -filter "direction == input" {up_* dn_credit dn_rx_online}]
    set link_ends [get_fanout -from $link_ports -endpoints_only -flat]
    lassign [top_step_link_hold_cells $link_ports $link_ends $link_setup_aim $link_hold_floor \
        $build_dir/reports/groute.link_steps.rpt] stepped grown
    flow_figure link_cells_stepped [llength $stepped]
}
detailed_placement
global_route -end_incremental

# A last full route gives the guides for detailed routing and counts the
# overflow afresh.
flow_clear_markers "Global route"
global_route -congestion_report_file $build_dir/reports/groute.congestion.rpt
estimate_parasitics -global_routing
flow_report_timing
flow_report_clock_pins
top_report_port_registers core_clk $port_register_ports
set overflow [flow_route_overflow]
flow_figure overflow $overflow
report_design_area
flow_report_flavours
flow_save

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$overflow > 0} { error "global route overflows on $overflow gcell edges, see $build_dir/reports/groute.congestion.rpt" }
if {$wns < $route_start_wns} { error "setup misses by [format %.1f $wns] ps at global route, over [expr {-$route_start_wns}] ps" }
