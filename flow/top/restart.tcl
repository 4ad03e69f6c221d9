# rumonge_bfn restart ECO on release 1.0's routed database: the patched
# RTL's cones of the changed endpoints join the layout, the gates that then
# drive nothing go, the new cells are placed in the gaps with every start
# cell locked, and only the nets whose pins changed are routed again. The
# symbol ECO runs it too, from flow/top/symbol.tcl, which adds registers.

source flow/common.tcl
source flow/top/geometry.tcl
source flow/top/load.tcl
source flow/top/clock_plan.tcl
set clock_tree_built 1
top_load start {ss ff}
top_read_shift_mode {ss ff}
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set db [ord::get_db]
set block [ord::get_db_block]

# A later ECO names itself, its cone and its frozen table's reason, keeps
# the names of the registers that it adds, and may hold the start's nets as
# well as its cells while the repairs run.
if {![info exists eco_name]} { set eco_name restart }
if {![info exists eco_kept_names]} { set eco_kept_names [dict create] }
if {![info exists eco_hold_start_nets]} { set eco_hold_start_nets 0 }
if {![info exists eco_frozen_reason]} {
    set eco_frozen_reason "functional ECO on the released layout: the cells removed are those of the changed endpoints' former cones that drive nothing after the patch, no start cell is moved, and no flop is added"
}

# cells, nets, leaves and endpoints of the cone (scripts/eco_cone.py)
if {[info exists ::env(ECO_CONE)]} {
    source $::env(ECO_CONE)
} else {
    source $::env(RESTART_CONE)
}

# start state
set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
flow_figure start_cells [dict size $start_insts]

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} { error "$::eco_name: no instance $name in the start database" }
    return $inst
}

proc eco_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$::eco_name: [$inst getName] has no pin $pin" }
    return $iterm
}

# Cells of the start in the fan-in cones of the changed endpoints, back to
# registers, clock gates, macros and ports: the most that the ECO can remove
proc eco_fanin_cells {ends} {
    set seen [dict create]
    set queue {}
    foreach end $ends {
        lassign $end kind instance pin
        lappend queue [[eco_iterm [eco_inst $instance] $pin] getNet]
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} { lappend queue [$term getNet] }
            }
        }
    }
    dict size $seen
}

# Registers that the patch adds stand before the cone, whose leaves read
# them; their own data inputs are unconnected until the cone joins them.
if {[info exists eco_flops]} { eco_add_flops }
flow_figure start_cone_cells [eco_fanin_cells $eco_ends]

global_route -start_incremental

# Nets of the cone, and the start database's nets that its leaves read
set touched [dict create]
set nets [dict create]
foreach name $eco_nets {
    dict set nets $name [odb::dbNet_create $block $name]
}
dict for {leaf spec} $eco_leaves {
    lassign $spec kind instance pin
    switch $kind {
        pin {
            set net [[eco_iterm [eco_inst $instance] $pin] getNet]
            if {$net eq "NULL"} { error "$eco_name: leaf $instance/$pin drives no net" }
        }
        port {
            set net [[$block findBTerm $instance] getNet]
        }
        default { error "$eco_name: leaf $leaf of kind $kind" }
    }
    dict set nets $leaf $net
    dict set touched [$net getName] $net
}

# Cells of the cone
set added {}
foreach cell $eco_cells {
    lassign $cell name master connections
    set view [$db findMaster $master]
    if {$view eq "NULL"} { error "$eco_name: no master $master" }
    set inst [odb::dbInst_create $block $view $name]
    foreach {pin net} $connections {
        [eco_iterm $inst $pin] connect [dict get $nets $net]
    }
    lappend added $inst
}
global_connect

# Endpoints move onto the cone. The nets they leave are swept below.
set left {}
foreach end $eco_ends {
    lassign $end kind instance pin net
    if {$kind ne "pin"} { error "$eco_name: endpoint $instance of kind $kind" }
    set iterm [eco_iterm [eco_inst $instance] $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend left $old
        dict set touched [$old getName] $old
    }
    $iterm connect [dict get $nets $net]
}
flow_figure endpoints_moved [llength $eco_ends]

# Gates that drive nothing any more, from the nets the endpoints left back
# through their fan-in. Registers, clock gates, macros and ports stay.
proc eco_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    expr {$loads + [llength [$net getBTerms]]}
}
set removed {}
set queue [lmap net $left { $net getName }]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [eco_loads $net]} continue
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    set gone 1
    foreach iterm $drivers {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} { set gone 0; continue }
        set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
        if {[llength [lmap term $outputs { expr {[$term getNet] ne "NULL" && [$term getNet] ne $net && [eco_loads [$term getNet]] ? $term : [continue]} }]]} {
            set gone 0
            continue
        }
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
        }
        lappend removed [$inst getName]
        dict unset touched [$net getName]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            dict set touched [$input getName] $input
            lappend queue [$input getName]
        }
    }
    if {$gone && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} { dict unset touched $name }
}
flow_figure cells_removed [llength $removed]
set removed_report [open $build_dir/reports/$eco_name.removed.txt w]
puts $removed_report [join [lsort $removed] \n]
close $removed_report

# Placement: each new cell starts at the mean of the pins it connects, the
# start cells are locked, and the placer puts the new ones in the gaps.
proc eco_pin_centre {inst placed} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![dict exists $placed [$peer getName]]} continue
            lassign [$peer getLocation] px py
            incr x $px
            incr y $py
            incr count
        }
    }
    if {!$count} { return {} }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { dict set placed [$inst getName] 1 }
}
set pending $added
for {set round 0} {$round < 20 && [llength $pending]} {incr round} {
    set next {}
    foreach inst $pending {
        set centre [eco_pin_centre $inst $placed]
        if {![llength $centre]} {
            lappend next $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    set pending $next
}
if {[llength $pending]} { error "$eco_name: [llength $pending] new cells connect to nothing placed" }

# Added registers join their group's clock tree and a scan chain where the
# placement put them.
set frozen_added {}
if {[info exists eco_flops]} { set frozen_added [eco_join_flops] }

# The frozen table of the ECO's sign-off configuration, with every removed
# cell named, and each added register's clock connection. The committed copy
# must equal this one.
set frozen [open $build_dir/frozen.toml w]
puts $frozen "# generated by flow/top/$eco_name.tcl (make $eco_name-eco); do not edit"
puts $frozen "\[frozen\]"
puts $frozen "start = \"$build_dir/start.def\""
puts $frozen "keep = \[\"ports\", \"pins\", \"pin_order\", \"outline\", \"placement\", \"clock_tree\"\]"
puts $frozen "reason = \"$eco_frozen_reason\""
puts $frozen "except = \["
if {[llength $frozen_added]} {
    puts $frozen "    # cells of the changed endpoints' former cones that drive nothing after the patch"
}
foreach name [lsort $removed] {
    if {[regexp {[][*?\\"]} $name]} { error "$eco_name: removed cell $name needs quoting in the frozen table" }
    puts $frozen "    \"$name\","
}
foreach {comment names} $frozen_added {
    puts $frozen "    # $comment"
    foreach name $names {
        if {[regexp {[*?\\"]} $name]} { error "$eco_name: $name needs quoting in the frozen table" }
        puts $frozen "    \"$name\","
    }
}
puts $frozen "\]"
close $frozen

proc eco_lock {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc eco_unlock {} {
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}
eco_lock
detailed_placement
eco_unlock
check_placement

# Timing: only the new cells may be sized or buffered, and every start cell
# is held as it is. Placement estimates read these paths about 40 ps better
# than global route does, so the first repair aims that much higher, and a
# second round on global-route parasitics mends what is left.
proc eco_hold_start {hold} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_insts [$inst getName]]} { $inst setDoNotTouch $hold }
    }
    if {!$::eco_hold_start_nets} return
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set start 1
        foreach iterm [$net getITerms] {
            if {![dict exists $::start_insts [[$iterm getInst] getName]]} { set start 0; break }
        }
        if {$start} { $net setDoNotTouch $hold }
    }
}
proc eco_snapshot {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}
# nets of every cell that is new, resized or moved since a snapshot
proc eco_changed_nets {state} {
    set nets [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $state $name] &&
            [lrange [dict get $state $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
    }
    return $nets
}
proc eco_reroute {nets} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
}
set eco_setup_aim 40

eco_hold_start 1
estimate_parasitics -placement
flow_report_timing
flow_figure placed_setup_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
flow_figure placed_hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_design
repair_timing -setup -setup_margin $eco_setup_aim
repair_timing -hold -hold_margin $hold_margin
eco_lock
detailed_placement
eco_unlock
check_placement

dict for {name net} [eco_changed_nets $start_insts] { dict set touched $name $net }
eco_reroute $touched
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
flow_figure groute_first_setup_ps [format %.1f $setup]
flow_figure groute_first_hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {$setup < $setup_margin} {
    set state [eco_snapshot]
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    eco_lock
    detailed_placement
    eco_unlock
    check_placement
    set round [eco_changed_nets $state]
    dict for {name net} $round { dict set touched $name $net }
    eco_reroute $round
}
eco_hold_start 0

# Cells that the repairs added carry the ECO's prefix too, so that every
# added cell can be found by name.
set buffer 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name] || [string match eco_${eco_name}_* $name] || [dict exists $eco_kept_names $name]} continue
    while {[$block findInst eco_${eco_name}_buffer_$buffer] ne "NULL"} { incr buffer }
    if {![$inst rename eco_${eco_name}_buffer_$buffer]} { error "$eco_name: cannot rename $name" }
}

# Count of what changed against the start
set cells_added 0
set cells_moved 0
set added_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} {
        incr cells_added
        lappend added_names $name
        continue
    }
    lassign [dict get $start_insts $name] master x y
    if {[list $x $y] ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
        incr cells_moved
    }
}
foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} { dict unset touched $name }
}
flow_figure cells_added $cells_added
flow_figure cells_moved $cells_moved
flow_figure nets_rerouted [dict size $touched]
set added_report [open $build_dir/reports/$eco_name.added.txt w]
puts $added_report [join [lsort $added_names] \n]
close $added_report
set touched_report [open $build_dir/reports/$eco_name.nets.txt w]
puts $touched_report [join [lsort [dict keys $touched]] \n]
close $touched_report

# judged at global route, before detailed route
flow_report_timing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
flow_figure groute_setup_ps [format %.1f $setup]
flow_figure groute_hold_ps [format %.1f $hold]
if {[info exists eco_flops]} { eco_report_flops groute }
write_db $build_dir/${eco_name}_groute.odb
if {$setup < 0 || $hold < 0} {
    puts "flow: $eco_name stops before detailed route: setup $setup ps, hold $hold ps at global route"
    exit 1
}

detailed_route -output_drc $build_dir/reports/$eco_name.drc.rpt {*}[flow_options detailed_route]
flow_figure router_violations [llength [flow_read_violations $build_dir/reports/$eco_name.drc.rpt]]
flow_clear_markers "Global route"
flow_save

extract_parasitics -for_timing
flow_report_timing
if {[info exists eco_flops]} { eco_report_flops route }
