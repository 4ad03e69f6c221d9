# beam_tile ECO on the routed database: the router's last markers, then
# timing and limits on extracted wires

source flow/common.tcl
set clock_tree_built 1
flow_load route {ss ff}
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# state before the ECO
drt::check_drc -output_file $build_dir/reports/eco.markers.rpt
set markers [flow_read_violations $build_dir/reports/eco.markers.rpt]
extract_parasitics -for_timing
flow_figure markers_before [llength $markers]
flow_report_timing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
flow_figure limit_violations_before $limits

if {![llength $markers] && $setup >= 0 && $hold >= $hold_margin && !$limits} {
    puts "flow: nothing to mend"
    flow_save
    exit 0
}

# Cells that stay where they are keep their wires; only those that the ECO
# adds, resizes or moves are placed and routed again.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# A cell named by a marker moves two sites away from the marker, and the
# legaliser finds it the nearest free place. Most markers left by the router
# are pins hemmed in by the cell next door. The nets that a marker names are
# routed afresh.
set step [expr {2 * round($site_width * $dbu)}]
set moved {}
set rerouted {}
foreach marker $markers {
    lassign $marker type sources box
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
            set net [$block findNet [string map {\\ {}} $name]]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend rerouted $net }
        }
        if {![regexp {^inst:(.*)$} $source -> name]} continue
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED" || $inst in $moved} continue
        lappend moved $inst
        set cell [$inst getBBox]
        set away [expr {([$cell xMin] + [$cell xMax]) >= ([lindex $box 0] + [lindex $box 2]) ? $step : -$step}]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $away}] $y
        puts "flow: eco moves [$inst getName] by [expr {double($away) / $dbu}] um for $type"
    }
}

# Repairs only where the routed tile misses: setup at all, hold by its
# margin, or a limit of slew, load or fanout.
if {$limits} {
    repair_design
}
if {$setup < 0} {
    repair_timing -setup -setup_margin 0
}
if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}

foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
        [dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
set touched {}
foreach net $rerouted {
    dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
        continue
    }
    if {[dict exists $before [$inst getName]] &&
        [dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
flow_figure eco_nets [dict size $touched]

global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco.drc.rpt {*}[flow_options detailed_route]
flow_figure router_violations [llength [flow_read_violations $build_dir/reports/eco.drc.rpt]]
flow_clear_markers "Global route"
flow_save

extract_parasitics -for_timing
flow_report_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/eco.limits.rpt
