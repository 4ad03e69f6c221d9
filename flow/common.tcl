# Settings and procedures shared by the tile and the top

# level, stage and build folder, from make
set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)
set build_dir $::env(FLOW_BUILD)
file mkdir $build_dir/reports
set_thread_count $::env(THREADS)

# ASAP7 kit
set platform_dir $::env(PLATFORM_DIR)
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set supply_layer M5

# Each plain flop has a scan twin of the same drive and flavour. The scan
# flop has only QN, as the plain one does, so the swap keeps polarity.
set scan_twins {
    {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} {SDFHx\1_ASAP7_75t_\2}
}

# floorplan, layers and scan settings of the level
source $::env(FLOW_SETTINGS)

# Options that only the router in use takes on OpenROAD's commands come from
# the tool layer, which defines tool_options; the layout scripts append
# [flow_options COMMAND] and stay with OpenROAD's commands.
if {[info exists ::env(PNR_TOOL_SCRIPT)] && $::env(PNR_TOOL_SCRIPT) ne ""} {
    source $::env(PNR_TOOL_SCRIPT)
}
proc flow_options {command} {
    if {[info procs ::tool_options] eq ""} { return {} }
    return [::tool_options $command]
}

# A speed grade gives its SLVT cells to setup repair alone, so that they go
# only onto the paths that it repairs. Every other step keeps them out as
# cells not to use, and hold repair runs after setup repair as it did.
if {[info exists ::env(SLVT_REPAIR_CELLS)] && $::env(SLVT_REPAIR_CELLS) ne ""} {
    rename ::repair_timing ::flow_repair_timing
    proc ::repair_timing {args} {
        set setup_args {}
        set hold_args {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            switch -- $word {
                -setup - -hold {}
                -hold_margin { lappend hold_args $word [lindex $args [incr index]] }
                -setup_margin - -max_passes - -repair_tns - -max_utilization {
                    lappend setup_args $word [lindex $args [incr index]]
                }
                default { lappend setup_args $word }
            }
        }
        if {"-hold" ni $args} {
            unset_dont_use $::env(SLVT_REPAIR_CELLS)
            ::flow_repair_timing -setup {*}$setup_args
            set_dont_use $::env(SLVT_REPAIR_CELLS)
        }
        if {"-setup" ni $args} {
            ::flow_repair_timing -hold {*}$hold_args
        }
    }
}

# a level's optional setting, empty where its settings leave it out
proc flow_setting {name} {
    if {[info exists ::$name]} { return [set ::$name] }
    return {}
}

proc flow_read_kit {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
}

# The slow corner unless named: placement is judged at SS. Repairs from the
# clock tree on see the slow and the fast corner in one session.
proc flow_read_libs {{corners ss}} {
    if {[llength $corners] == 1} {
        foreach lib $::env(LIBS_[string toupper $corners]) {
            read_liberty $lib
        }
    } else {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib $::env(LIBS_[string toupper $corner]) {
                read_liberty -corner $corner $lib
            }
        }
    }
    set_dont_use $::env(DONT_USE_CELLS)
}

proc flow_wires {} {
    source $::platform_dir/setRC.tcl
    if {[info exists ::signal_wire_layer]} {
        set_wire_rc -signal -layer $::signal_wire_layer
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# A query in the constraints that matches nothing is recorded, so that the
# checks can fail on it. The timer itself only warns.
set unmatched_queries {}
proc flow_read_sdc {} {
    # scan_en stays free in the flow, so that shift paths get hold repair, and
    # in the tile's timing views, whose scan_en arcs let the top time and
    # repair the enable up to the tiles' pins in shift mode. The top's own
    # functional constraints hold it low whatever this says.
    set ::flow_scan_free 1
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        rename ::$query ::flow_sta_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_sta_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::unmatched_queries "QUERY $args"
            }
            return $found
        }]
    }
    read_sdc $::env(FLOW_SDC)
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        rename ::$query {}
        rename ::flow_sta_$query ::$query
    }

    # Behind a clock tree (a stage sets clock_tree_built) the port budgets
    # count from the registers' mean arrival, and clocks are propagated.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# A stage starts from the database that the stage before it saved.
proc flow_load {from {corners ss}} {
    flow_read_libs $corners
    read_db $::build_dir/$from.odb
    flow_read_sdc
    flow_wires
}

# New cells (scan flops, buffers) join the supply nets before each save.
proc flow_save {args} {
    global_connect
    write_db $::build_dir/$::stage.odb
    if {"-def" in $args} {
        write_def $::build_dir/$::stage.def
    }
    if {"-verilog" in $args} {
        write_verilog -remove_cells [list $::tap_master] $::build_dir/$::stage.v
    }
}

proc flow_figure {name value} {
    puts "flow: $::level $::stage $name $value"
}

proc flow_report_timing {} {
    set report $::build_dir/reports/$::stage.timing.rpt
    report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
    flow_figure wns_ps [format %.1f [expr {min(0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]]
    flow_figure tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    flow_figure worst_setup_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    flow_figure worst_hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {[llength [sta::scenes]] > 1} {
        foreach scene [sta::scenes] {
            set name [$scene name]
            foreach {check delay} {setup max hold min} {
                set path [lindex [find_timing_paths -path_delay $delay -scenes $name] 0]
                flow_figure "${check}_${name}_ps" [format %.1f [get_property $path slack]]
            }
        }
    }
}

# cells by threshold flavour, from the suffix of the kit's cell names; fill
# and taps do not count
proc flow_report_flavours {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    dict for {flavour count} $counts {
        flow_figure "cells_$flavour" $count
    }
    flow_figure slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / $total}]]
}

# Outline of a rectangular level from its cell area: rows are added until the
# cells, taps included, fill the core to the target.
proc flow_outline {cell_area utilization aspect margins} {
    lassign $margins bottom top left right
    set rows 2
    while 1 {
        set die_height [expr {$rows * $::row_height + $bottom + $top}]
        set die_width [expr {round($aspect * $die_height / $::site_width) * $::site_width}]
        set core_width [expr {$die_width - $left - $right}]
        set core_height [expr {$rows * $::row_height}]
        set taps_per_row [expr {ceil($core_width / $::tap_distance) + 2}]
        set tap_area [expr {$rows * $taps_per_row * $::site_width * $::row_height}]
        set used [expr {($cell_area + $tap_area) / ($core_width * $core_height)}]
        if {$used <= $utilization} break
        incr rows
    }
    return [list $die_width $die_height $core_width $core_height $rows $tap_area $used]
}

# Pins of one edge, in the order given, spread evenly over a stretch of it
proc flow_pins_along {edge layer names from to} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            top    { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
            bottom { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
            left   { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
            right  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Bits of the ports whose names match, lowest index first
proc flow_bus {pattern} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            set index 0
            regexp {\[([0-9]+)\]$} $name -> index
            lappend bits [list $index $name]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc flow_interleave {first second} {
    set both {}
    foreach a $first b $second {
        lappend both {*}[concat $a $b]
    }
    return $both
}

# Scan flops: each plain flop becomes its scan twin where it stands, under its
# own name, so that register names still pair with the RTL. SE joins scan_en.
# SI is looped to the flop's own output until the chains are stitched.
proc flow_scan_swap {scan_enable {skip {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set pairs {}
    foreach inst [$block getInsts] {
        foreach {pattern replacement} $::scan_twins {
            if {[regsub $pattern [[$inst getMaster] getName] $replacement twin]} {
                set exempt 0
                foreach pattern $skip {
                    if {[string match $pattern [$inst getName]]} { set exempt 1 }
                }
                if {!$exempt} { lappend pairs $inst [$db findMaster $twin] }
                break
            }
        }
    }
    foreach {inst twin} $pairs {
        set name [$inst getName]
        set scan [odb::dbInst_create $block $twin "${name}_scan"]
        foreach pin {CLK D QN} {
            [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$scan findITerm SE] connect $enable_net
        [$scan findITerm SI] connect [[$inst findITerm QN] getNet]
        odb::dbInst_destroy $inst
        $scan rename $name
    }
    return [expr {[llength $pairs] / 2}]
}

# The clock port behind a register's clock pin, through clock gates and buffers
proc flow_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL" || $input eq ""} { set input [$driver getFirstInput] }
        set net [$input getNet]
    }
}

proc flow_scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} { lappend flops $inst }
    }
    return $flops
}

# Chains stitched by location. The flops of each clock go down the west half
# of the core in bands of rows that snake from side to side, and back up the
# east half, so that a chain starts and ends near the ports on the north
# edge; several chains on one clock share that order in equal parts. Each
# chain is {scan_in scan_out clock}. The chains invert at every flop, since
# SDFH gives only QN. Returns the length of each chain.
proc flow_scan_stitch {chains band} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set lengths {}
    foreach clock [lsort -unique [lmap chain $chains { lindex $chain 2 }]] {
        set west {}
        set east {}
        foreach inst [flow_scan_flops] {
            if {[flow_clock_root $inst] ne $clock} continue
            lassign [$inst getLocation] x y
            set row [expr {int(([$core yMax] - $y) / ($band * $dbu))}]
            if {$x < $middle} {
                lappend west [list $row [expr {$row % 2 ? -$x : $x}] $inst]
            } else {
                lappend east [list $row [expr {$row % 2 ? $x : -$x}] $inst]
            }
        }
        set west [lsort -integer -index 0 [lsort -integer -index 1 $west]]
        set east [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $east]]
        set order [lmap entry [concat $west $east] { lindex $entry 2 }]

        set parts [lmap chain $chains { expr {[lindex $chain 2] eq $clock ? $chain : [continue]} }]
        set share [expr {int(ceil([llength $order] / double([llength $parts])))}]
        set first 0
        foreach chain $parts {
            lassign $chain scan_in scan_out
            set links [lrange $order $first [expr {$first + $share - 1}]]
            incr first $share
            flow_scan_link $scan_in $scan_out $links
            dict set lengths $scan_in [llength $links]
        }
    }
    return $lengths
}

proc flow_scan_link {scan_in scan_out flops} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm $scan_in] getNet]
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties the scan output low; the tie goes and the last flop drives it.
    set out [$block findBTerm $scan_out]
    set tie_net [$out getNet]
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal] && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    $out disconnect
    $out connect $previous
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }

    flow_port_buffer $scan_in
    flow_port_buffer $scan_out
}

# A buffer next to a port that has none yet, as every other port has; the
# port keeps its net, and the logic moves to the buffer's other side.
set port_buffer BUFx2_ASAP7_75t_R
proc flow_port_buffer {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getIoType] eq ($input ? "INPUT" : "OUTPUT") &&
            [llength [$net getITerms]] == 1 && [string match BUF* [$master getName]]} {
            return
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] "${port}_buffer"]
    set inner_name ${port}_inner
    if {!$input && [$block findNet $port] eq "NULL"} { set inner_name $port }
    set inner [odb::dbNet_create $block $inner_name]
    if {$input} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Checks that end a CI run: constraints that match nothing, unconstrained
# endpoints and clockless registers, supply pins off their nets, and macros
# that are not fixed inside the core or that overlap.
proc flow_check_setup {} {
    set faults {}
    foreach query $::unmatched_queries {
        lappend faults "constraint matches nothing: $query"
    }
    set report $::build_dir/reports/$::stage.check_setup.rpt
    check_setup -verbose > $report
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[string match -nocase "*warning*" $line]} { lappend faults "check_setup: $line" }
    }
    close $file
    return $faults
}

proc flow_check_supplies {} {
    set faults {}
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning} message]} {
            lappend faults "power grid $net: $message"
        }
    }
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
        }
    }
    if {$open} { lappend faults "$open supply pins on no net" }
    return $faults
}

proc flow_check_macros {} {
    set faults {}
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "macro [$inst getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "macro [$inst getName] lies outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "macros [$inst getName] and $other overlap"
            }
        }
        lappend boxes [$inst getName] $box
    }
    return $faults
}

proc flow_fail_on {faults} {
    set report $::build_dir/reports/$::stage.faults.rpt
    set file [open $report w]
    foreach fault $faults { puts $file $fault }
    close $file
    flow_figure faults [llength $faults]
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] { puts "flow: FAULT $fault" }
        error "[llength $faults] faults, listed in $report"
    }
}

# Buffer tree behind an input port: buffers, levels and the largest fanout
# of one net of the tree
proc flow_report_port_tree {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set buffers 0
    set levels 0
    set fanout 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set master [[$iterm getInst] getMaster]
                if {[regexp {^(BUF|HB)} [$master getName]]} {
                    incr buffers
                    foreach out [[$iterm getInst] getITerms] {
                        if {[$out isOutputSignal]} { lappend next [$out getNet] }
                    }
                }
            }
            set fanout [expr {max($fanout, $loads)}]
        }
        if {[llength $next]} { incr levels }
        set nets $next
    }
    flow_figure "${port}_buffers" $buffers
    flow_figure "${port}_levels" $levels
    flow_figure "${port}_largest_fanout" $fanout
}

# Clock pins of registers: latency and skew of the rising edge in each
# scene, derates included, and the largest slew over all scenes
proc flow_report_clock_pins {} {
    set report $::build_dir/reports/$::stage.clock_latency.rpt
    file delete $report
    foreach scene [sta::scenes] {
        set name [$scene name]
        with_output_to_variable text [list report_clock_latency -scenes $name]
        set file [open $report a]
        puts $file "scene $name\n$text"
        close $file
        if {[regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $text -> early late skew]} {
            flow_figure "clock_latency_${name}_ps" "$early to $late"
            flow_figure "clock_skew_${name}_ps" $skew
        }
    }
    set slew 0.0
    foreach pin [all_registers -clock_pins] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    flow_figure clock_pin_slew_ps [format %.1f $slew]
}

# Global routing leaves a marker on each gcell edge over its capacity. A
# later route that stores none keeps the old ones, so they are cleared first.
proc flow_clear_markers {name} {
    set category [[ord::get_db_block] findMarkerCategory $name]
    if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
}

proc flow_route_overflow {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category eq "NULL"} { return 0 }
    return [$category getMarkerCount]
}

# Violations in a report of the router's checker, each {type sources box}
# with the box in database units
proc flow_read_violations {report} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set violations {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {violation type: (\S+)} $line -> type]} {
            set sources {}
        } elseif {[regexp {srcs: (.*)$} $line -> sources]} {
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
            lappend violations [list $type $sources $box]
        }
    }
    close $file
    return $violations
}

# Largest static drop in volts in a voltage file of analyze_power_grid,
# against the supply of the net
proc flow_worst_drop {voltages supply} {
    set file [open $voltages]
    gets $file
    set drop 0.0
    while {[gets $file line] >= 0} {
        set drop [expr {max($drop, abs([lindex [split $line ,] end] - $supply))}]
    }
    close $file
    return $drop
}
