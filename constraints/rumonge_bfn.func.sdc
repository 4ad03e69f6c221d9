# rumonge_bfn, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock period. A speed grade's constraints set core_period before they
# read this file, and the budgets below that follow the period go with it.
if {![info exists ::core_period]} {
    set ::core_period 889
}

# clocks
create_clock -name core_clk -period $::core_period [get_ports core_clk]
create_clock -name fabric_clk -period 4000 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so they carry 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Functional mode holds the scan enable low, so shift paths and the clock
# gates' test pins are not timed here. The enable reaches both clocks'
# registers, so the layout flow keeps it held too and repairs shift paths on
# the shift constraints.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads. The top's timing views are written without the
# drivers, which the model would otherwise count into every arc.
if {![info exists ::flow_timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# antenna input
set antenna_inputs [get_ports {ant_valid ant_data[*] ant_sym ant_slot}]
set_input_delay {*}$core_outside -max 400 $antenna_inputs
set_input_delay {*}$core_outside -min 0 $antenna_inputs
set_output_delay {*}$core_outside -max 400 [get_ports ant_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ant_ready]

# Both links leave 35% of the core period inside the block; the 65% outside
# is rounded up to the next picosecond (578 at 889 ps, 542 at 833 ps).
set link_budget [expr {int(ceil(0.65 * $::core_period))}]

# upstream link
set upstream_inputs [get_ports {up_valid up_sym up_sym_index[*] up_data[*] up_tx_online}]
set upstream_outputs [get_ports {up_credit up_rx_online}]
set_input_delay {*}$core_outside -max $link_budget $upstream_inputs
set_input_delay {*}$core_outside -min 0 $upstream_inputs
set_output_delay {*}$core_outside -max $link_budget $upstream_outputs
set_output_delay {*}$core_outside -min 0 $upstream_outputs

# downstream link
set downstream_inputs [get_ports {dn_credit dn_rx_online}]
set downstream_outputs [get_ports {dn_valid dn_sym dn_sym_index[*] dn_data[*] dn_tx_online}]
set_input_delay {*}$core_outside -max $link_budget $downstream_inputs
set_input_delay {*}$core_outside -min 0 $downstream_inputs
set_output_delay {*}$core_outside -max $link_budget $downstream_outputs
set_output_delay {*}$core_outside -min 0 $downstream_outputs

# AHB-Lite, 45% of the fabric period
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1800 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1800 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan ports, half of their chain's clock period
# The last chain runs on the fabric clock and every other chain on the core clock.
set chains [llength [get_ports {scan_in[*]}]]
set fabric_chain [expr {$chains - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_budget [expr {$::core_period / 2.0}]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_outside -max 2000 [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric_outside -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric_outside -max 2000 [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric_outside -min 0 [get_ports "scan_out\[$fabric_chain\]"]

# In this mode scan_en is low, so no flop takes its scan input, and the
# setup checks from the scan input ports are false. The top's scan flops
# time their scan inputs whatever scan_en holds, and so does a tile's timing
# view, which cannot carry the tile's own case analysis. The chain of a north
# tile runs some 200 um from its port on the south edge. Hold stays checked,
# and the shift constraints time these paths in full.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Nothing samples the scan outputs in this mode, where they show the last
# flop of each chain. A tile's chain reaches the south edge from as far.
set_false_path -setup -to [get_ports {scan_out[*]}]

# resets
# Both resets are asserted asynchronously and feed only reset synchronizers,
# whose release is synchronous. Each gets a zero input delay on its own clock,
# so that the bound counts from the pin, and one core period bounds the raw
# reset's spread over the synchronizers of both domains. The delay names no
# reference pin, which would add the tree's latency to the bound. Hold does
# not apply to an asynchronous edge.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
set raw_resets [get_ports {core_rst_n fabric_rst_n}]
set_max_delay $::core_period -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# clock-domain crossings
# Each crossing ends in the first stage of a two-flop synchronizer (request and
# acknowledge toggles, status, and each reset carried into the other domain),
# or in a core register that captures data held by the fabric side. The
# handshake holds that data for at least two core cycles after the toggle, so
# one core period on these paths keeps it settled ahead of the capture, and
# hold does not apply between asynchronous clocks.
set synchronizer_inputs [get_pins {*.sync_first*/D}]
set held_captures [get_pins {u_control.u_config_receiver.config_word*/D u_control.u_row_receiver.*row_word*/D u_control.u_row_receiver.wrow_row*/D}]
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to $synchronizer_inputs
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks core_clk] -to $synchronizer_inputs
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to $held_captures
set_false_path -hold -from [get_clocks fabric_clk] -to $synchronizer_inputs
set_false_path -hold -from [get_clocks core_clk] -to $synchronizer_inputs
set_false_path -hold -from [get_clocks fabric_clk] -to $held_captures
