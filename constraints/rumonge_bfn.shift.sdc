# rumonge_bfn, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so they carry 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# The tester holds both resets released while it shifts, so no reset edge is timed in this mode.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# ports of the core clock
set core_inputs [get_ports {ant_valid ant_data[*] ant_sym ant_slot up_valid up_sym up_sym_index[*] up_data[*] up_tx_online dn_credit dn_rx_online}]
set core_outputs [get_ports {ant_ready up_credit up_rx_online dn_valid dn_sym dn_sym_index[*] dn_data[*] dn_tx_online}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ports of the fabric clock
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 3000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 3000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# The scan enable reaches the scan flops' SE pins and the clock gates' SE
# pins of both clocks, so it is timed against each, with the budget of the
# other scan ports. The change between shift and capture thus has one shift
# period, budget included.
set_input_delay {*}$core_outside -max 3000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]

# scan chains
# The last chain runs on the fabric clock and every other chain on the core clock.
set chains [llength [get_ports {scan_in[*]}]]
set fabric_chain [expr {$chains - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_outside -max 3000 [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric_outside -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric_outside -max 3000 [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric_outside -min 0 [get_ports "scan_out\[$fabric_chain\]"]

# Core clock period. A speed grade's constraints set core_period before they
# read this file, and the budgets below that follow the period go with it.
if {![info exists ::core_period]} {
    set ::core_period 889
}

# clock-domain crossings
# Chains stay within one clock, so no shift path crosses. The functional
# crossings stay in this mode's timing, into the synchronizers' first stages
# and the core registers that capture the fabric side's held data, and keep
# the functional bound of one core period. Hold does not apply between
# asynchronous clocks.
set synchronizer_inputs [get_pins {*.sync_first*/D}]
set held_captures [get_pins {u_control.u_config_receiver.config_word*/D u_control.u_row_receiver.*row_word*/D u_control.u_row_receiver.wrow_row*/D}]
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to $synchronizer_inputs
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks core_clk] -to $synchronizer_inputs
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to $held_captures
set_false_path -hold -from [get_clocks fabric_clk] -to $synchronizer_inputs
set_false_path -hold -from [get_clocks core_clk] -to $synchronizer_inputs
set_false_path -hold -from [get_clocks fabric_clk] -to $held_captures
