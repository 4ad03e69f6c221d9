# Queries on the top's floorplan, used by all its stages

proc top_um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc top_dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc top_snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc top_snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# Instances of one master, in the order of the indices in their names
proc top_instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc top_master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "no LEF master $master" }
    list [top_um [$cell getWidth]] [top_um [$cell getHeight]]
}

# Box {x1 y1 x2 y2} of an instance in microns
proc top_box {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { top_um $value }
}

# The spine is the gap between the tiles whose pin edges face each other
# across the middle: the lowest flipped row and the highest unflipped one.
proc top_spine {} {
    set south_top -1e9
    set north_bottom 1e9
    set west 1e9
    set east -1e9
    foreach tile [top_instances_of beam_tile] {
        lassign [top_box $tile] x1 y1 x2 y2
        if {[$tile getOrient] eq "MX"} {
            set north_bottom [expr {min($north_bottom, $y1)}]
        } else {
            set south_top [expr {max($south_top, $y2)}]
        }
        set west [expr {min($west, $x1)}]
        set east [expr {max($east, $x2)}]
    }
    list $west $south_top $east $north_bottom
}

# Port bits whose names match any of the patterns
proc top_ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Centre of a placed port's pin in microns
proc top_pin_location {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        return [list [top_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [top_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    error "port $name has no pin"
}

# Registers that take a port's data in or drive it out, through at most a
# few gates. Reset synchronizers, whose outputs gate every handshake output,
# clock gates and macros are no port registers.
proc top_is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "DFFASRHQN*" [$master getName]]} { return 0 }
    expr {[$master findMTerm CLK] ne "NULL" && ([$master findMTerm QN] ne "NULL" || [$master findMTerm Q] ne "NULL")}
}

proc top_port_registers {ports {depth 3}} {
    set block [ord::get_db_block]
    set found {}
    foreach name $ports {
        set bterm [$block findBTerm $name]
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list [$bterm getNet]]
        for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isBlock]} continue
                    if {[top_is_register $inst]} {
                        dict set found [$inst getName] $inst
                        continue
                    }
                    if {[string match "DFFASRHQN*" [[$inst getMaster] getName]]} continue
                    foreach other [$inst getITerms] {
                        if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
                            if {[$other getNet] ne "NULL"} { lappend next [$other getNet] }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [dict values $found]
}

# An inclusive region over a box beside the pins of the ports, holding the
# ports' registers; it spans the pins' stretch of the edge and the margin
# more at each end.
proc top_port_region {name ports x1 x2 margin} {
    set block [ord::get_db_block]
    set registers [top_port_registers $ports]
    set y1 1e9
    set y2 -1e9
    foreach port $ports {
        lassign [top_pin_location $port] x y
        set y1 [expr {min($y1, $y)}]
        set y2 [expr {max($y2, $y)}]
    }
    set core [$block getCoreArea]
    set y1 [expr {max([top_um [$core yMin]], $y1 - $margin)}]
    set y2 [expr {min([top_um [$core yMax]], $y2 + $margin)}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [top_dbu $x1] [top_dbu $y1] [top_dbu $x2] [top_dbu $y2]
    foreach inst $registers {
        $region addInst $inst
    }
    return $registers
}

# Stripe {x1 x2} of the core, west to east, whose flops make top chain k
proc top_chain_stripe {chain chains} {
    set core [[ord::get_db_block] getCoreArea]
    set west [top_um [$core xMin]]
    set width [expr {([top_um [$core xMax]] - $west) / $chains}]
    list [expr {$west + $chain * $width}] [expr {$west + ($chain + 1) * $width}]
}
