# beam_tile, functional mode (ps, fF)

# Core clock period. A speed grade's constraints set core_period before they
# read this file, and the budgets below that follow the period go with it.
if {![info exists ::core_period]} {
    set ::core_period 889
}

# core clock
create_clock -name core_clk -period $::core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads. The block's timing views are written without the
# drivers, which the model would otherwise count into every arc.
if {![info exists ::flow_timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Test mode is held off in the functional sign-off. The flow leaves scan_en
# free so that shift paths get hold repair on this clock, and so that the
# timing views carry its arcs to the top.
if {![info exists ::flow_scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# broadcast, weight load and reset, from the top's spine registers
set spine_inputs [get_ports {bc_* wt_* rst_n}]
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# results, to the top's gather registers
set gather_outputs [get_ports {res_*}]
set_output_delay {*}$outside -max 450 $gather_outputs
set_output_delay {*}$outside -min 0 $gather_outputs

# scan ports, half the period outside
set scan_budget [expr {$::core_period / 2.0}]
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
