# beam_tile fill and the final database, DEF and netlist for sign-off

source flow/common.tcl
set clock_tree_built 1
flow_load eco {ss ff}

filler_placement $fill_cells
check_placement -verbose
drt::check_drc -output_file $build_dir/reports/final.drc.rpt
flow_figure router_violations [llength [flow_read_violations $build_dir/reports/final.drc.rpt]]
flow_figure antenna_violations [check_antennas -report_file $build_dir/reports/final.antenna.rpt]
flow_save -def
set fill_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match FILLER_* [$inst getName]] ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells [concat $tap_master $fill_masters] $build_dir/final.v

# timing on extracted wires, after the save, since extraction drops the
# router's patches
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
flow_report_timing
flow_report_clock_pins
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final.limits.rpt
flow_figure limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
flow_report_port_tree scan_en
report_design_area
flow_report_flavours

# Hand-off constraints: the functional mode as sign-off reads it, with
# scan_en held off and the port budgets against this tree's mean arrival.
unset flow_scan_free
read_sdc $env(FLOW_SDC)
write_sdc $build_dir/final.sdc
