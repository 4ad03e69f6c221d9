# beam_tile clock tree, and timing repair on the tree's latencies

source flow/common.tcl
flow_load placed {ss ff}

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[flow_options clock_tree_synthesis] {*}[flow_setting clock_tree_args]

# The port budgets count from the registers' mean clock arrival, which only
# the tree gives, so the constraints are read again.
set clock_tree_built 1
flow_read_sdc
estimate_parasitics -placement
flow_report_clock_pins
flow_report_timing

# repairs at SS and FF together
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_report_timing
flow_report_clock_pins
flow_report_port_tree scan_en
report_design_area
flow_report_flavours
flow_save
