# rumonge_bfn fill and the final database, DEF, netlist and constraints for
# sign-off

source flow/common.tcl
source flow/top/geometry.tcl
source flow/top/load.tcl
source flow/top/clock_plan.tcl
set clock_tree_built 1
top_load eco {ss ff}
top_read_shift_mode {ss ff}

filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $build_dir/reports/final.drc.rpt
flow_figure router_violations [llength [flow_read_violations $build_dir/reports/final.drc.rpt]]
flow_figure antenna_violations [check_antennas -report_file $build_dir/reports/final.antenna.rpt]
flow_save -def
set fill_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match FILLER_* [$inst getName]] ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells [concat $tap_master $fill_masters] $build_dir/final.v
write_sdc $build_dir/final.sdc

# timing on extracted wires, after the save, since extraction drops the
# router's patches
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
flow_report_timing
flow_report_clock_pins
top_report_port_registers core_clk $port_register_ports
top_report_macro_clocks core_clk $sram_masters
# limits with the scan enable free, as the ECO counts them
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final.limits.rpt
flow_figure limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
report_design_area
flow_report_flavours
