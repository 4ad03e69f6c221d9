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

# Link input hold cells
#
# Hold repair pads the link inputs for FF, and on some of them the padding
# costs the setup at SS that these paths have least of. Each path under the
# setup aim gets one hold cell a size faster: of the cells on its worst
# path, the one whose step gains most setup while every endpoint behind it
# keeps the hold floor. Each step is timed on the extracted wires and taken
# back if it fails either test. The flow's timer reads hold on these paths
# 1 to 2 ps under sign-off, so a floor of 9.5 ps here keeps about 10.5 there.
set link_setup_aim 25.0
set link_hold_floor 9.5
set link_ports [get_ports -filter "direction == input" {up_* dn_credit dn_rx_online}]
set link_ends [get_fanout -from $link_ports -endpoints_only -flat]

proc link_slacks {ends} {
    set setup 1e9
    set hold 1e9
    foreach pin $ends {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [list [format %.1f $setup] [format %.1f $hold]]
}

proc faster_hold_cell {master} {
    if {[regexp {^HB([2-4])xp67_(ASAP7_75t_.*)$} $master -> size flavour]} {
        return HB[expr {$size - 1}]xp67_$flavour
    }
    if {[regexp {^HB1xp67_(ASAP7_75t_.*)$} $master -> flavour]} {
        return BUFx2_$flavour
    }
    return ""
}

lassign [link_slacks $link_ends] link_setup link_hold
flow_figure link_setup_before_ps $link_setup
flow_figure link_hold_before_ps $link_hold

set stepped {}
set grown 0
set steps_report [open $build_dir/reports/eco.link_steps.rpt w]
foreach entry [lsort -real -index 1 [lmap pin $link_ends { list $pin [get_property $pin slack_max] }]] {
    set end [lindex $entry 0]
    set end_setup [get_property $end slack_max]
    if {$end_setup >= $link_setup_aim} continue
    set path [lindex [find_timing_paths -from $link_ports -to $end -path_delay max] 0]
    set best {}
    set best_setup $end_setup
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set faster [faster_hold_cell $master]
        if {$faster eq "" || [get_full_name $cell] in $stepped} continue
        replace_cell $cell $faster
        set setup [get_property $end slack_max]
        set hold 1e9
        foreach load [get_fanout -from $pin -endpoints_only -flat] {
            set hold [expr {min($hold, [get_property $load slack_min])}]
        }
        replace_cell $cell $master
        if {$hold >= $link_hold_floor && $setup > $best_setup} {
            set best [list $cell $master $faster $hold]
            set best_setup $setup
        }
    }
    if {![llength $best]} continue
    lassign $best cell master faster hold
    replace_cell $cell $faster
    lappend stepped [get_full_name $cell]
    if {[[[ord::get_db] findMaster $faster] getWidth] > [[[ord::get_db] findMaster $master] getWidth]} { incr grown }
    puts $steps_report [format "%s %s %s -> %s, setup %.1f -> %.1f ps, hold %.1f ps" [get_full_name $end] \
        [get_full_name $cell] $master $faster $end_setup [get_property $end slack_max] $hold]
}
foreach pin $link_ends {
    if {[get_property $pin slack_max] < $link_setup_aim} {
        puts $steps_report [format "%s setup %.1f ps, under the aim" [get_full_name $pin] [get_property $pin slack_max]]
    }
}
close $steps_report
flow_figure link_cells_stepped [llength $stepped]
flow_figure link_cells_grown $grown
lassign [link_slacks $link_ends] link_setup link_hold
flow_figure link_setup_stepped_ps $link_setup
flow_figure link_hold_stepped_ps $link_hold

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {![llength $stepped] && ![llength $markers] && $setup >= 0 && $hold >= 0 && !$limits} {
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
if {$hold < 0} {
    repair_timing -hold -hold_margin $hold_margin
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
