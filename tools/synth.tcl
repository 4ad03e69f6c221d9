# Synthesis of one level, on the settings that the Makefile exports

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# slow corner of every flavour, then the macros' views
foreach lib [concat $::env(LIBS_SS) $::env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Registers stay as written, in the polarity of the RTL, so that the
# equivalence and sign-off checks pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)

# The constraints source the sign-off helper for their port budgets.
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# The stages guide the equivalence check of the layout's netlists. A level
# built for power sets SYNTH_POWER, the weight of 1% of power in % of area.
# The design's clock gates stand in its RTL, so a price on power adds none:
# the gates that it added to the low-power top broke two of its scan chains
# in the project's flush.
set power_args {}
if {[info exists ::env(SYNTH_POWER)] && $::env(SYNTH_POWER) ne ""} {
    set_clock_gating -off
    set power_args [list -power $::env(SYNTH_POWER)]
}
synthesize -stages $out/stages {*}$power_args
report_results
report_cell_usage
write_netlist $out/synth.v
