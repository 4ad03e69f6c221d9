# beam_tile at the typical corner: clock pin slew, power and static drop

source flow/common.tcl
set clock_tree_built 1
flow_load final tt

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
flow_report_clock_pins

# Power at the constraints' default activity stands in for the testbench's
# until sign-off reads that.
report_power > $build_dir/reports/typical.power.rpt
set power [lindex [sta::design_power [sta::cmd_scene]] 3]
flow_figure power_mw [format %.2f [expr {1e3 * $power}]]

# Static drop with the supply pins fed over their whole length, as the IR
# check feeds a block, and fed only where the parent's M8 straps cross them,
# as in the chip.
set supplies [dict create VDD $typical_supply VSS 0.0]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set feeds [list [expr {$middle - $parent_strap_pitch / 2}] [expr {$middle + $parent_strap_pitch / 2}]]
foreach net {VDD VSS} {
    set sources $build_dir/reports/typical.$net.sources
    set file [open $sources w]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            foreach y $feeds { puts $file "$x, $y, 1.6, [dict get $supplies $net]" }
        }
    }
    close $file
    foreach {feed options} [list pins -fed_at_ports crossings [list -vsrc $sources]] {
        set voltages $build_dir/reports/typical.$net.$feed.csv
        analyze_power_grid -net $net {*}$options -voltage_file $voltages
        set drop [flow_worst_drop $voltages [dict get $supplies $net]]
        flow_figure "ir_drop_${net}_${feed}_pct" [format %.3f [expr {100 * $drop / $typical_supply}]]
    }
}
