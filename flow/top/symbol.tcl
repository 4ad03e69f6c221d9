# rumonge_bfn symbol ECO on release 1.1's routed database: the restart ECO's
# stage, with the registers that the patch adds placed beside their logic,
# clocked from the nearest leaf of their group's clock tree and stitched
# into the nearest scan chain.

set eco_name symbol
set eco_kept_names [dict create]

# The repairs may buffer only nets that reach a new cell. On placement
# estimates the start's link input paths read under the hold margin, and
# buffering them cost those ports 15 ps of setup at sign-off.
set eco_hold_start_nets 1

set eco_frozen_reason "functional ECO on release 1.1's layout: the cells removed are those of the changed endpoints' former cones that drive nothing after the patch, no start cell is moved, and each added register is a new sink on an existing leaf of its group's clock tree, so its clock connection is the only change to the tree"

# Names in the database keep the netlist's escaped brackets.
proc eco_db_name {name} {
    string map {[ \\[ ] \\]} $name
}
proc eco_plain_name {name} {
    string map {\\ {}} $name
}

# The scan twin of each synthesized flop, as the top's scan swap gives it,
# with a net of its own on QN for the cone's leaves. Each stands beside the
# leaf of its group's clock tree that lies nearest the group's registers, at
# the middle of that leaf's sinks, so that its clock wire stays as short as
# theirs; the cone is then placed about it. SI, SE and CLK join after the
# placement.
proc eco_add_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set ::eco_flop_insts {}
    set ::eco_flop_leaves [dict create]
    set ::eco_port_registers [dict create]
    foreach register [top_port_registers [top_ports $::port_register_ports]] {
        dict set ::eco_port_registers [$register getName] 1
    }
    set number 0
    foreach flop $::eco_flops {
        lassign $flop name master clock
        set twin ""
        foreach {pattern replacement} $::scan_twins {
            if {[regsub $pattern $master $replacement twin]} break
            set twin ""
        }
        if {$twin eq ""} { error "symbol: $master of $name has no scan twin" }
        set inst [odb::dbInst_create $block [$db findMaster $twin] [eco_db_name $name]]
        if {$inst eq "NULL"} { error "symbol: cannot add $name" }
        [$inst findITerm QN] connect [odb::dbNet_create $block eco_symbol_flop_net_$number]
        incr number
        lappend ::eco_flop_insts $inst
        dict set ::eco_kept_names [$inst getName] 1

        lassign [eco_group_leaves $inst $clock] leaves centre
        if {![llength $leaves]} { error "symbol: no clock leaf for $name" }
        set best ""
        foreach leaf $leaves {
            set distance [eco_manhattan [eco_sink_centre $leaf] $centre]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        dict set ::eco_flop_leaves [$inst getName] $best
        $inst setLocation {*}[eco_sink_centre $best]
        $inst setPlacementStatus PLACED
    }
    flow_figure flops_added [llength $::eco_flop_insts]
}

proc eco_manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco_centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc eco_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [eco_is_register [$iterm getInst]]} { lappend sinks [$iterm getInst] }
    }
    return $sinks
}

proc eco_sink_centre {net} {
    eco_centre [eco_sinks $net]
}

proc eco_is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"}
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Leaves of the tree below a clock net: nets that reach register clock pins,
# through the tree's buffers but not through another clock gate
proc eco_clock_leaves {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[eco_is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

# A clock net is ungated when its drivers back to the port are buffers and
# inverters alone.
proc eco_ungated_root {net} {
    while 1 {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [eco_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver getFirstInput] getNet]
    }
}

# Leaves that clock the group of an added register, and the middle of the
# group's registers: its clock gate's tree, or for a register on the clock
# port the ungated leaves of the other registers of its module, or of any
# module if its own has none. Leaves of port registers are left out where
# others serve, because a new sink there moves the link ports' timing.
proc eco_group_leaves {inst clock} {
    lassign $clock kind source pin
    if {$kind eq "pin"} {
        set leaves [eco_clock_leaves [[eco_iterm [eco_inst $source] $pin] getNet]]
        set sinks {}
        foreach leaf $leaves { lappend sinks {*}[eco_sinks $leaf] }
        return [list $leaves [eco_centre $sinks]]
    }
    regsub {\$[^.]*$} [eco_plain_name [$inst getName]] {} register
    if {![regexp {^(.*\.)[^.]+$} $register -> module]} { set module "" }
    set roots [dict create]
    set leaves [dict create own {} own_free {} any {} any_free {}]
    set members {}
    set ported [dict create]
    foreach other [[ord::get_db_block] getInsts] {
        if {[dict exists $::eco_kept_names [$other getName]] || ![eco_is_register $other]} continue
        set net [[$other findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set name [$net getName]
        if {![dict exists $roots $name]} { dict set roots $name [eco_ungated_root $net] }
        if {[dict get $roots $name] ne $source} continue
        if {[dict exists $::eco_port_registers [$other getName]]} { dict set ported $name 1 }
        set own [string equal -length [string length $module] $module [eco_plain_name [$other getName]]]
        if {$own} { lappend members $other }
        foreach kind [expr {$own ? {own any} : {any}}] {
            if {$name ni [dict get $leaves $kind]} { dict lappend leaves $kind $name }
        }
    }
    if {![llength $members]} { set members [lmap name [dict get $leaves any] { lindex [eco_sinks [[ord::get_db_block] findNet $name]] 0 }] }
    foreach kind {own any} {
        set free [lmap name [dict get $leaves $kind] { expr {[dict exists $ported $name] ? [continue] : $name} }]
        foreach choice [list $free [dict get $leaves $kind]] {
            if {[llength $choice]} {
                return [list [lmap name $choice { [ord::get_db_block] findNet $name }] [eco_centre $members]]
            }
        }
    }
    return [list {} {}]
}

proc eco_distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] ox oy
    expr {abs($x - $ox) + abs($y - $oy)}
}

# Each scan flop of the top's own chains, with its chain's input port and
# the flop before it, or none for the first. Each SI is traced back through
# buffers, the hold repair's among them, to the flop or port that feeds it;
# a direct link has no buffer between the two.
proc eco_scan_source {inst} {
    set net [[$inst findITerm SI] getNet]
    set direct 1
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [list port [$bterm getName] $direct] }
        set driver [eco_driver $net]
        if {$driver eq ""} { return {} }
        if {[[$driver getMaster] findMTerm SI] ne "NULL"} { return [list flop $driver $direct] }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return {} }
        set direct 0
        set net [[$driver getFirstInput] getNet]
    }
    return {}
}
proc eco_chains {} {
    set sources [dict create]
    foreach inst [flow_scan_flops] {
        if {[dict exists $::eco_kept_names [$inst getName]]} continue
        dict set sources [$inst getName] [eco_scan_source $inst]
    }
    set chains [dict create]
    dict for {name source} $sources {
        set path {}
        set port ""
        set current $name
        while {$port eq "" && [llength $path] <= [dict size $sources]} {
            if {[dict exists $chains $current]} {
                set port [lindex [dict get $chains $current] 0]
                break
            }
            lappend path $current
            lassign [dict get $sources $current] kind from
            if {$kind eq "port"} {
                set port $from
            } elseif {$kind eq "flop" && [dict exists $sources [$from getName]]} {
                set current [$from getName]
            } else {
                break
            }
        }
        if {![string match scan_in* $port]} continue
        foreach member $path {
            lassign [dict get $sources $member] kind from direct
            dict set chains $member [list $port [expr {$kind eq "flop" ? $from : ""}] $direct]
        }
    }
    return $chains
}

# Clock, scan enable and scan chain of the added registers. Each joins the
# leaf of its group whose driver is nearest, and those that lie nearest to
# one chain go into it together, between two of its flops near their middle,
# so that one link of that chain is broken and no other chain changes.
# Returns the frozen table's exceptions, a comment and its names.
proc eco_join_flops {} {
    set block [ord::get_db_block]
    set clocked {}
    foreach inst $::eco_flop_insts {
        set leaf [dict get $::eco_flop_leaves [$inst getName]]
        [$inst findITerm CLK] connect $leaf
        set driver [eco_driver $leaf]
        puts "flow: symbol clock [eco_plain_name [$inst getName]] on [$leaf getName], [format %.1f [top_um [eco_distance $inst $driver]]] um from its driver, [llength [eco_sinks $leaf]] sinks"
        lappend clocked [eco_plain_name [$inst getName]]
    }

    # nearest chained flop of the same clock for each added register
    set chains [eco_chains]
    set roots [dict create]
    dict for {name link} $chains {
        dict set roots $name [flow_clock_root [$block findInst $name]]
    }
    set groups [dict create]
    foreach inst $::eco_flop_insts {
        set root [flow_clock_root $inst]
        set best ""
        dict for {name link} $chains {
            if {[dict get $roots $name] ne $root} continue
            set other [$block findInst $name]
            set distance [eco_distance $inst $other]
            if {$best eq "" || $distance < $best_distance} {
                set best [lindex $link 0]
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "symbol: no chain on [flow_clock_root $inst] for [$inst getName]" }
        dict lappend groups $best $inst
    }

    dict for {port members} $groups {
        # the link: a direct one of the chain, near the members' middle
        set x 0
        set y 0
        foreach inst $members {
            lassign [$inst getLocation] ix iy
            incr x $ix
            incr y $iy
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        set successors [dict create]
        dict for {name link} $chains {
            lassign $link chain previous direct
            if {$chain eq $port && $previous ne "" && $direct} { dict set successors [$previous getName] [$block findInst $name] }
        }
        set after ""
        dict for {name successor} $successors {
            lassign [[$block findInst $name] getLocation] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$after eq "" || $distance < $best_distance} {
                set after [$block findInst $name]
                set before $successor
                set best_distance $distance
            }
        }
        if {$after eq ""} { error "symbol: chain $port has no link to break" }

        # members in nearest-neighbour order from the flop before them
        set order {}
        set here $after
        set left $members
        while {[llength $left]} {
            set index 0
            set nearest 0
            foreach inst $left {
                if {$index == 0 || [eco_distance $here $inst] < [eco_distance $here [lindex $left $nearest]]} { set nearest $index }
                incr index
            }
            set here [lindex $left $nearest]
            lappend order $here
            set left [lreplace $left $nearest $nearest]
        }

        set enable [[$after findITerm SE] getNet]
        set previous [[$after findITerm QN] getNet]
        foreach inst $order {
            [$inst findITerm SE] connect $enable
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set si [$before findITerm SI]
        $si disconnect
        $si connect $previous
        puts "flow: symbol chain $port takes [llength $order] added flops between [eco_plain_name [$after getName]] and [eco_plain_name [$before getName]]"
        flow_figure "chain_[regsub -all {[^0-9]} $port {}]_added" [llength $order]
    }

    set report [open $::build_dir/reports/symbol.flops.txt w]
    foreach inst $::eco_flop_insts {
        puts $report "[eco_plain_name [$inst getName]] [[$inst getMaster] getName] [[[$inst findITerm CLK] getNet] getName]"
    }
    close $report
    return [list "added registers, each a new sink on an existing clock leaf of its group" $clocked]
}

# Hold slack at the data and scan inputs of each added register, and its
# clock arrival beside that of another sink of its leaf, at each scene
proc eco_report_flops {label} {
    set report [open $::build_dir/reports/symbol.flops_$label.txt w]
    set worst ""
    foreach inst $::eco_flop_insts {
        set name [eco_plain_name [$inst getName]]
        set pattern [eco_db_name $name]
        foreach pin {D SI} {
            set paths [find_timing_paths -to [get_pins $pattern/$pin] -path_delay min]
            if {![llength $paths]} {
                puts $report "$name/$pin hold unconstrained"
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            puts $report [format "%s/%s hold %.1f ps" $name $pin $slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        set leaf [[$inst findITerm CLK] getNet]
        set neighbour ""
        foreach iterm [$leaf getITerms] {
            set other [$iterm getInst]
            if {![$iterm isOutputSignal] && ![dict exists $::eco_kept_names [$other getName]]} { set neighbour $other }
        }
        foreach scene {ss ff} {
            set line [format "%s clock %s %s" $name $scene [eco_arrival $scene [get_pins $pattern/CLK]]]
            if {$neighbour ne ""} {
                append line [format ", %s %s" [eco_plain_name [$neighbour getName]] [eco_arrival $scene [get_pins [$neighbour getName]/CLK]]]
            }
            puts $report $line
        }
    }
    close $report
    flow_figure "${label}_added_flops_hold_ps" [format %.1f $worst]
}

proc eco_arrival {scene pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [format "%.1f to %.1f ps" $early $late]
    }
    return "no arrival"
}

source flow/top/restart.tcl
