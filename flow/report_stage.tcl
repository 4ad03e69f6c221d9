# Timing of a saved stage by endpoint, with the worst paths and those to the
# pins that REPORT_TO names, on the wires that the stage has

proc flow_stage_report {from} {
    if {$from in {route eco final}} {
        set_extraction_rules_file $::platform_dir/rcx_patterns.rules
        extract_parasitics -for_timing
    } elseif {$::clock_tree_built} {
        foreach {layer adjustment} $::route_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }

    set report $::build_dir/reports/$::stage.paths.rpt
    foreach scene [sta::scenes] {
        set name [$scene name]
        report_checks -path_delay max -scenes $name -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
            -format end >> $report
        report_checks -path_delay min -scenes $name -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
            -format end >> $report
        report_checks -path_delay max -scenes $name -group_path_count 3 -sort_by_slack \
            -fields {slew capacitance fanout} -digits 1 >> $report
        report_checks -path_delay min -scenes $name -group_path_count 3 -sort_by_slack -digits 1 >> $report
    }
    flow_report_timing

    if {[info exists ::env(REPORT_TO)] && $::env(REPORT_TO) ne ""} {
        set ends [get_pins [string map {[ \\[ ] \\]} $::env(REPORT_TO)]]
        foreach scene [sta::scenes] {
            foreach delay {max min} {
                report_checks -path_delay $delay -scenes [$scene name] -to $ends \
                    -fields {slew capacitance fanout} -digits 1 >> $report
            }
        }
    }
}
