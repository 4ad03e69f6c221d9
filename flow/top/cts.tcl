# rumonge_bfn clock tree: the trunk along the spine, the balanced tree below
# its root, and repair at SS and FF in both modes

source flow/common.tcl
source flow/top/geometry.tcl
source flow/top/load.tcl
source flow/top/clock_plan.tcl
top_load placed {ss ff}

top_build_trunk $clock_trunk_buffer
flow_report_port_tree core_clk

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[flow_options clock_tree_synthesis] {*}[flow_setting clock_tree_args]

# The port budgets count from the registers' mean clock arrival, which only
# the tree gives, so the constraints are read again.
set clock_tree_built 1
flow_read_sdc
top_read_shift_mode {ss ff}
estimate_parasitics -placement
flow_report_clock_pins
top_report_port_registers core_clk $port_register_ports
top_report_macro_clocks core_clk $sram_masters
flow_report_timing

# The scan enable reaches the tiles' registers behind their own clock trees,
# some 90 ps after the top's registers at SS, and has microseconds of setup
# to spare in shift mode. A chain of delay cells at its root gives every
# tile's pin that hold at once, where hold repair at each pin crowded the
# spine.
set enable_net [get_nets -of_objects [get_ports scan_en]]
for {set index 0} {$index < $scan_enable_delay_count} {incr index} {
    insert_buffer -buffer_cell $scan_enable_delay_cell -net $enable_net \
        -buffer_name scan_enable_delay_$index -net_name scan_enable_delayed_$index
}
estimate_parasitics -placement

repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    {*}[flow_setting repair_timing_args] {*}[flow_options repair_timing]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_report_timing
flow_report_clock_pins
top_report_port_registers core_clk $port_register_ports
top_report_macro_clocks core_clk $sram_masters
flow_report_port_tree scan_en
report_design_area
flow_report_flavours
flow_save
