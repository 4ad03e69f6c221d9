# rumonge_bfn ECO on the routed database: the router's markers, the link
# inputs' hold cells, then timing and limits on extracted wires in both
# modes, mended in place where they miss

source flow/common.tcl
source flow/top/geometry.tcl
source flow/top/load.tcl
source flow/top/clock_plan.tcl
set clock_tree_built 1
top_load route {ss ff}
top_read_shift_mode {ss ff}
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]

# The scan enable is held by case analysis in both modes, so the timer
# leaves the slews of its tree out and the sizer shrinks its buffers, while
# sign-off holds that tree to the limits as well. Limits are therefore
# counted and repaired with the enable free in the functional mode.
proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# state before the ECO
drt::check_drc -output_file $build_dir/reports/eco.markers.rpt
set markers [flow_read_violations $build_dir/reports/eco.markers.rpt]
extract_parasitics -for_timing
flow_figure markers_before [llength $markers]
flow_report_timing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
unset_case_analysis [get_ports scan_en]
set limits [limit_violations]
set_case_analysis 0 [get_ports scan_en]
flow_figure limit_violations_before $limits

# Cells that stay where they are keep their wires. Only what the repairs
# add, resize or move is placed and routed again, with the nets that a
# marker names.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc unchanged {inst} {
    upvar before before
    expr {[dict exists $before [$inst getName]] &&
          [dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}
}

global_route -start_incremental

# Link input hold cells, one size faster where the padding costs setup
# (flow/top/link_steps.tcl). The flow's timer reads hold on these paths 1 to
# 2 ps under sign-off, so the settings' floor of 9.5 ps keeps about 10.5 there.
source flow/top/link_steps.tcl
set link_ports [get_ports -filter "direction == input" {up_* dn_credit dn_rx_online}]
set link_ends [get_fanout -from $link_ports -endpoints_only -flat]
lassign [link_slacks $link_ends] link_setup link_hold
flow_figure link_setup_before_ps $link_setup
flow_figure link_hold_before_ps $link_hold
lassign [top_step_link_hold_cells $link_ports $link_ends $link_setup_aim $link_hold_floor \
    $build_dir/reports/eco.link_steps.rpt] stepped grown
flow_figure link_cells_stepped [llength $stepped]
flow_figure link_cells_grown $grown
lassign [link_slacks $link_ends] link_setup link_hold
flow_figure link_setup_stepped_ps $link_setup
flow_figure link_hold_stepped_ps $link_hold

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {![llength $stepped] && ![llength $markers] && $setup >= 0 && $hold >= $eco_hold_aim && !$limits} {
    global_route -end_incremental
    puts "flow: nothing to mend"
    flow_save
    exit 0
}

if {$limits} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}
if {$setup < 0} {
    repair_timing -setup -setup_margin 0
}
if {$hold < $eco_hold_aim} {
    repair_timing -hold -hold_margin $eco_hold_margin
}

# A cell that a marker names moves a few sites, because routing its nets
# again from the same pin access brought the same end-of-line marker back.
# The legalizer then finds it a place among the locked cells.
set marked {}
foreach marker $markers {
    foreach source [lindex $marker 1] {
        if {[regexp {^inst:(.*)$} $source -> name]} { dict set marked [string map {\\ {}} $name] 1 }
    }
}
foreach name [dict keys $marked] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 4 * [top_dbu $site_width]}] $y
    puts "flow: moved $name by four sites for a marker"
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
set touched {}
foreach marker $markers {
    foreach source [lindex $marker 1] {
        if {[regexp {^net:(.*)$} $source -> name]} {
            set net [$block findNet [string map {\\ {}} $name]]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
        continue
    }
    if {[unchanged $inst]} continue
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
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/eco.limits.rpt
flow_figure limit_violations [limit_violations]
set_case_analysis 0 [get_ports scan_en]
set link_ends [get_fanout -from $link_ports -endpoints_only -flat]
lassign [link_slacks $link_ends] link_setup link_hold
flow_figure link_setup_after_ps $link_setup
flow_figure link_hold_after_ps $link_hold
