# Floorplan and scan check of a placed level, and of the flow's settings for it
#
#   CHECK_LEVEL=beam_tile CHECK_DB=build/beam_tile/placed.odb \
#   CHECK_SETTINGS=flow/tile/settings.tcl <router> -exit scripts/check_floorplan.tcl
#
# Each rule that fails prints a line "check_floorplan: FAIL rule: detail", and
# the run exits 1. A level that has no row in the table below fails too.

# Targets of each level, from the block implementation specification
# (Floorplan) and the plan (Clocks, gating and test). Utilization counts
# cells, taps and macros over the core. Pins are held by port pattern, the
# first that matches, to an edge and a layer. Macros are held by cell to
# their orientations. Each chain is {scan_in scan_out clock}, and every
# register but those that scan_exempt names is on one. The settings
# named are those of the level's settings file that the rules below read.
set targets {
    beam_tile {
        utilization  {0.56 0.60}
        aspect       {1.5 0.01}
        pins         {* {top M5}}
        top_layer    M5
        supply_layer M5
        supply_top   M5
        keepout_um   0.5
        macros       {}
        scan_chains  {{scan_in scan_out core_clk}}
        scan_max     2000
        scan_exempt  {}
        settings     {utilization aspect pin_edge pin_layer signal_layers clock_layers top_layer
                      scan_max_length scan_chains}
    }
    rumonge_bfn {
        utilization  {0.30 0.70}
        aspect       {1.5 0.01}
        pins         {core_clk {left M4} core_rst_n {left M4} ant_* {left M4} up_* {right M4} dn_* {right M4}
                      ahb_* {bottom M5} fabric_* {bottom M5} scan_* {bottom M5}}
        top_layer    M7
        supply_layer M9
        supply_top   M9
        keepout_um   0.5
        macros       {beam_tile {R0 MX} fakeram7_256x256 {R0 MY} fakeram_256x128 {R0 MY}}
        channels     {beam_tile 12.0}
        port_reach   {{up_* dn_*} 50.0}
        scan_chains  {{scan_in[0] scan_out[0] core_clk} {scan_in[1] scan_out[1] core_clk} {scan_in[2] scan_out[2] core_clk} {scan_in[3] scan_out[3] core_clk} {scan_in[4] scan_out[4] core_clk} {scan_in[5] scan_out[5] core_clk} {scan_in[6] scan_out[6] core_clk} {scan_in[7] scan_out[7] core_clk} {scan_in[8] scan_out[8] core_clk} {scan_in[9] scan_out[9] core_clk} {scan_in[10] scan_out[10] core_clk} {scan_in[11] scan_out[11] core_clk} {scan_in[12] scan_out[12] core_clk} {scan_in[13] scan_out[13] core_clk} {scan_in[14] scan_out[14] core_clk} {scan_in[15] scan_out[15] core_clk} {scan_in[16] scan_out[16] core_clk} {scan_in[17] scan_out[17] core_clk} {scan_in[18] scan_out[18] core_clk} {scan_in[19] scan_out[19] core_clk} {scan_in[20] scan_out[20] core_clk} {scan_in[21] scan_out[21] fabric_clk}}
        scan_max     2000
        scan_exempt  {*sync_first* *sync_second*}
        settings     {aspect signal_layers clock_layers top_layer scan_max_length}
    }
}

# The 12-beam derivative (the plan, Derivative with 12 beams) is held to the
# top's targets, with its 18 chains and the spare cells that its settings
# must place.
dict set targets rumonge_bfn_b12 [dict merge [dict get $targets rumonge_bfn] {
    scan_chains {{scan_in[0] scan_out[0] core_clk} {scan_in[1] scan_out[1] core_clk} {scan_in[2] scan_out[2] core_clk} {scan_in[3] scan_out[3] core_clk} {scan_in[4] scan_out[4] core_clk} {scan_in[5] scan_out[5] core_clk} {scan_in[6] scan_out[6] core_clk} {scan_in[7] scan_out[7] core_clk} {scan_in[8] scan_out[8] core_clk} {scan_in[9] scan_out[9] core_clk} {scan_in[10] scan_out[10] core_clk} {scan_in[11] scan_out[11] core_clk} {scan_in[12] scan_out[12] core_clk} {scan_in[13] scan_out[13] core_clk} {scan_in[14] scan_out[14] core_clk} {scan_in[15] scan_out[15] core_clk} {scan_in[16] scan_out[16] core_clk} {scan_in[17] scan_out[17] fabric_clk}}
    settings    {aspect signal_layers clock_layers top_layer scan_max_length spare_prefix spare_reach}
}]

# Spare cells carry this prefix, and a cluster holds these cells, by master
# without its threshold flavour. The clock gating check leaves out the same
# prefix.
set spare_cell_prefix spare_
set spare_cluster {NAND2xp5 2 NOR2xp33 2 INVx2 2 BUFx2 1 AOI21xp5 1 OAI21xp5 1 SDFHx1 1 TIELOx1 1}

set level $::env(CHECK_LEVEL)
set failures 0
proc fail {rule detail} {
    puts "check_floorplan: FAIL $rule: $detail"
    incr ::failures
}
proc pass {rule detail} {
    puts "check_floorplan: pass $rule: $detail"
}
if {![dict exists $targets $level]} {
    puts "check_floorplan: FAIL level: no targets for $level"
    exit 1
}
set target [dict get $targets $level]
lassign [dict get $target utilization] least most
lassign [dict get $target aspect] want tolerance
set pin_places [lmap {pattern place} [dict get $target pins] { set place }]

# the flow's settings for the level; a level has spare cells where they set
# their prefix
source $::env(CHECK_SETTINGS)
set spares_placed [info exists spare_prefix]
foreach name [dict get $target settings] {
    if {![info exists $name]} {
        fail settings "$name is not set"
        continue
    }
    set value [set $name]
    switch $name {
        utilization {
            if {$value < $least || $value > $most} { fail settings "utilization $value outside $least to $most" }
        }
        aspect {
            if {abs($value - $want) > $tolerance} { fail settings "aspect $value, not $want" }
        }
        pin_edge {
            if {$value ni [lmap place $pin_places { lindex $place 0 }]} { fail settings "pins on the $value edge" }
        }
        pin_layer {
            if {$value ni [lmap place $pin_places { lindex $place 1 }]} { fail settings "pins on $value" }
        }
        signal_layers - clock_layers {
            if {[lindex [split $value -] end] ne [dict get $target top_layer]} {
                fail settings "$name $value do not end at [dict get $target top_layer]"
            }
        }
        top_layer {
            if {$value ne [dict get $target top_layer]} { fail settings "top layer $value, not [dict get $target top_layer]" }
        }
        scan_max_length {
            if {$value > [dict get $target scan_max]} { fail settings "chains of up to $value flops, over [dict get $target scan_max]" }
        }
        scan_chains {
            if {$value ne [dict get $target scan_chains]} { fail settings "chains $value, not [dict get $target scan_chains]" }
        }
        spare_prefix {
            if {$value ne $spare_cell_prefix} { fail settings "spare prefix $value, not $spare_cell_prefix" }
        }
        spare_reach {
            if {![string is double -strict $value] || $value <= 0} { fail settings "spare reach $value is no distance" }
        }
        default {
            fail settings "no rule for $name"
        }
    }
}
pass settings "[llength [dict get $target settings]] settings read"

# A level kept in a fixed outline, as a speed grade is, fills its core to
# what its cells need, up to the ceiling that its settings give. The
# low-power tile has fewer cells in release 1.2's outline, so its settings
# also give the floor, with the reason beside it.
if {[info exists fixed_outline]} {
    set most $fixed_outline_utilization
    if {[info exists fixed_outline_floor]} {
        set least $fixed_outline_floor
    }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {double($value) / $::dbu} }
proc layer_number {name} { [$::tech findLayer $name] getRoutingLevel }

# outline and utilization
set width [um [$die dx]]
set height [um [$die dy]]
if {[info exists fixed_outline]} {
    lassign $fixed_outline fixed_width fixed_height
    if {abs($width - $fixed_width) > 0.001 || abs($height - $fixed_height) > 0.001} {
        fail outline "die $width x $height um, not the fixed $fixed_width x $fixed_height um"
    } else {
        pass outline "die $width x $height um, the fixed outline"
    }
}
if {abs($width / $height - $want) > $tolerance} {
    fail aspect "die $width x $height um, [format %.3f [expr {$width / $height}]] against $want"
} else {
    pass aspect "die $width x $height um"
}
set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} { incr unplaced }
}
set used [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
if {$used < $least || $used > $most} {
    fail utilization "[format %.1f [expr {100 * $used}]]% outside [expr {100 * $least}] to [expr {100 * $most}]%"
} else {
    pass utilization "[format %.1f [expr {100 * $used}]]% of the core"
}
if {$unplaced} { fail placement "$unplaced instances are not placed" }

# keep-out between the core rows and the die edge, and macros
set keepout [expr {round([dict get $target keepout_um] * $dbu)}]
set inside 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] + $keepout || [$box yMin] < [$die yMin] + $keepout ||
        [$box xMax] > [$die xMax] - $keepout || [$box yMax] > [$die yMax] - $keepout} {
        fail keepout "[$inst getName] lies within [dict get $target keepout_um] um of the die edge"
    } else {
        incr inside
    }
}
pass keepout "$inside instances clear of the edge band"
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} { lappend macros [[$inst getMaster] getName] [$inst getOrient] }
}
set allowed [dict get $target macros]
foreach {name orient} $macros {
    if {![dict exists $allowed $name] || $orient ni [dict get $allowed $name]} {
        fail macros "$name in $orient is not allowed here"
    }
}
pass macros "[expr {[llength $macros] / 2}] macros"

# pins: signal pins on the edge and layer of their pattern, supply pins on their layer
set edges [dict create top [$die yMax] bottom [$die yMin] left [$die xMin] right [$die xMax]]
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set place ""
    foreach {pattern where} [dict get $target pins] {
        if {[string match $pattern $name]} { set place $where; break }
    }
    if {!$supply && $place eq ""} { fail pins "$name matches no pattern"; continue }
    lassign $place edge layer_wanted
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne [dict get $target supply_layer]} {
                    fail pins "supply pin $name on $layer, not [dict get $target supply_layer]"
                }
                continue
            }
            if {$layer ne $layer_wanted} {
                fail pins "$name on $layer, not $layer_wanted"
            }
            set at [dict get $edges $edge]
            switch $edge {
                top - bottom { set on_edge [expr {[$box yMin] == $at || [$box yMax] == $at}] }
                left - right { set on_edge [expr {[$box xMin] == $at || [$box xMax] == $at}] }
            }
            if {!$on_edge} { fail pins "$name is not on the $edge edge" }
        }
    }
    if {!$supply} { incr signal_pins }
    if {[llength [$bterm getBPins]] == 0} { fail pins "$name has no pin" }
}
pass pins "$signal_pins signal pins checked"

# routing layers: no signal above the level's top layer, no supply above its own
set top_level [layer_number [dict get $target top_layer]]
set supply_level [layer_number [dict get $target supply_top]]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $supply_level} {
                fail layers "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                fail layers "[$net getName] is routed above [dict get $target top_layer]"
                break
            }
        }
    }
}
pass layers "no signal above [dict get $target top_layer], no supply above [dict get $target supply_top]"

# channels between hardened blocks: the gap to each neighbour that faces a
# block across a channel, in either direction
if {[dict exists $target channels]} {
    lassign [dict get $target channels] cell widest
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $cell} {
            set box [$inst getBBox]
            lappend boxes [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    set channels 0
    foreach a $boxes {
        lassign $a name x1 y1 x2 y2
        set east 1e9
        set north 1e9
        foreach b $boxes {
            lassign $b other u1 v1 u2 v2
            if {$other eq $name} continue
            if {min($y2, $v2) > max($y1, $v1) && $u1 >= $x2} { set east [expr {min($east, $u1 - $x2)}] }
            if {min($x2, $u2) > max($x1, $u1) && $v1 >= $y2} { set north [expr {min($north, $v1 - $y2)}] }
        }
        foreach gap [list $east $north] side {east north} {
            if {$gap == 1e9} continue
            incr channels
            if {$gap > $widest + 1e-6} { fail channels "[format %.3f $gap] um $side of $name, over $widest" }
        }
    }
    pass channels "$channels channels between $cell blocks"
}

# Port registers: each port's register, reached through buffers and
# inverters and at most one other gate, stands within reach of its pin.
# Registers without a scan input (reset synchronizers) are no port registers.
proc port_registers {bterm} {
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set found {}
    set front [list [list [$bterm getNet] 0]]
    while {[llength $front]} {
        set front [lassign $front entry]
        lassign $entry net gates
        foreach iterm [$net getITerms] {
            if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getType] eq "BLOCK"} continue
            if {[$master findMTerm SI] ne "NULL"} { lappend found $inst; continue }
            set more [expr {$gates + ![regexp {^(BUF|HB|INV)} [$master getName]]}]
            if {$more > 1 || [$master findMTerm CLK] ne "NULL"} continue
            foreach other [$inst getITerms] {
                if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                    lappend front [list [$other getNet] $more]
                }
            }
        }
    }
    return $found
}
if {[dict exists $target port_reach]} {
    lassign [dict get $target port_reach] patterns reach
    set ports 0
    set farthest 0.0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[lsearch -glob -exact $patterns $name] < 0 && ![llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else { continue } }]]} continue
        set bpin [lindex [$bterm getBPins] 0]
        if {$bpin eq ""} continue
        set pin [$bpin getBBox]
        set px [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
        set py [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        set registers [port_registers $bterm]
        if {![llength $registers]} { fail port_reach "$name has no register next to it"; continue }
        foreach inst $registers {
            set box [$inst getBBox]
            set distance [expr {hypot([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $px, [um [expr {([$box yMin] + [$box yMax]) / 2}]] - $py)}]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > $reach} { fail port_reach "[$inst getName] stands [format %.1f $distance] um from $name, over $reach" }
        }
        incr ports
    }
    pass port_reach "$ports ports, registers at most [format %.1f $farthest] um from their pins"
}

# scan: each chain from its input port through SI pins to its output port,
# within one clock domain, and every flop on a chain
proc is_spare {inst} {
    string match $::spare_cell_prefix* [$inst getName]
}
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver getFirstInput] }
        set net [$input getNet]
    }
    return ""
}
# Scan inputs and ports that a net reaches through buffers and inverters
# alone. Timing repair after routing may put an inverter pair on a scan
# connection, and the scan flush checks its polarity. A hardened block's
# scan_in counts as a scan input; its chain is the block's own check.
proc reach {net {depth 0}} {
    set pins {}
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    if {$depth > 32} { return [list $pins $ports] }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([$master getType] eq "BLOCK" && $pin eq "scan_in")} {
            lappend pins $iterm
        } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
            lassign [reach [[[$iterm getInst] getFirstOutput] getNet] [expr {$depth + 1}]] more_pins more_ports
            lappend pins {*}$more_pins
            lappend ports {*}$more_ports
        }
    }
    return [list $pins $ports]
}
# Spare flops are left out: they stand ready for metal-only changes, with
# every input tied, their clock and scan input among them, so they are on
# no chain and no clock. The spares rule below holds them instead.
set flops {}
set registers 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} continue
    if {[is_spare $inst]} {
        if {[$master findMTerm SI] ne "NULL"} { incr spare_flops }
        continue
    }
    set exempt 0
    foreach pattern [dict get $target scan_exempt] {
        if {[string match $pattern [$inst getName]]} { set exempt 1 }
    }
    if {$exempt} continue
    set clocked 0
    set gate 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} { set clocked 1 }
        if {[$mterm getName] eq "GCLK"} { set gate 1 }
    }
    if {$clocked && !$gate} {
        incr registers
        if {[$master findMTerm SI] ne "NULL"} { lappend flops [$inst getName] } else { fail scan "[$inst getName] ([$master getName]) is no scan flop" }
    }
}
set on_chain {}
foreach chain [dict get $target scan_chains] {
    lassign $chain scan_in scan_out clock
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL"} { fail scan "no port $scan_in"; continue }
    set net [$bterm getNet]
    set length 0
    set ended 0
    set seen {}
    while {$net ne "NULL" && $length <= [llength $flops]} {
        lassign [reach $net] pins ports
        if {$scan_out in $ports} {
            set ended 1
            break
        }
        if {[llength $pins] != 1} {
            if {[llength $pins] > 1} { fail scan "chain $scan_in forks at net [$net getName]" }
            break
        }
        set inst [[lindex $pins 0] getInst]
        if {[dict exists $seen [$inst getName]]} { fail scan "chain $scan_in loops at [$inst getName]"; break }
        dict set seen [$inst getName] 1
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set net [[$inst findITerm scan_out] getNet]
            continue
        }
        incr length
        lappend on_chain [$inst getName]
        if {[clock_root $inst] ne $clock} {
            fail scan "[$inst getName] on chain $scan_in is clocked by [clock_root $inst], not $clock"
        }
        set net [[$inst findITerm QN] getNet]
    }
    if {!$ended} { fail scan "chain $scan_in does not reach $scan_out" }
    if {$length > [dict get $target scan_max]} {
        fail scan "chain $scan_in has $length flops, over [dict get $target scan_max]"
    }
    pass scan "chain $scan_in to $scan_out: $length flops on $clock"
}
set chained [dict create]
foreach name $on_chain { dict set chained $name 1 }
set missing 0
foreach name $flops {
    if {![dict exists $chained $name]} { incr missing }
    dict unset chained $name
}
if {$missing} { fail scan "$missing scan flops are on no chain" }
foreach name [dict keys $chained] {
    if {[string match $spare_cell_prefix* $name]} {
        fail scan "spare flop $name is on a chain"
    } else {
        fail scan "$name is on a chain, but exempt from scan"
    }
}
pass scan "$registers registers, [llength $flops] scan flops, $spare_flops spare [expr {$spare_flops == 1 ? "flop" : "flops"}] left out"

# Spares, where the settings place them: every cluster (the prefix and the
# name up to the next underscore) complete, every input of a spare cell
# driven by a tie cell and every output open, no cell with every input tied
# outside the prefix, and every register of the level within spare_reach of
# a spare flop.
proc base_master {inst} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} name
    return $name
}
proc input_terms {inst} {
    lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
proc center {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {$spares_placed} {
    if {$spare_prefix ne $spare_cell_prefix} {
        fail spares "the settings name the prefix $spare_prefix, but the checks leave out $spare_cell_prefix"
    }
    if {![info exists spare_reach]} {
        fail spares "the settings give spare_prefix but no spare_reach"
        set spare_reach 0.0
    }

    # nets that a tie cell alone drives
    set tie_nets [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set drivers [llength [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]]
            if {$drivers == 1 && [llength [$net getBTerms]] == 0} { dict set tie_nets [$net getName] 1 }
        }
    }
    proc tied {iterm} {
        set net [$iterm getNet]
        expr {$net ne "NULL" && [dict exists $::tie_nets [$net getName]]}
    }
    proc open_output {iterm} {
        set net [$iterm getNet]
        expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}
    }

    # clusters, and the wiring of each spare cell
    set clusters [dict create]
    set spare_count 0
    set flop_places {}
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} continue
        incr spare_count
        set name [$inst getName]
        set cluster $spare_cell_prefix[lindex [split [string range $name [string length $spare_cell_prefix] end] _] 0]
        dict lappend clusters $cluster [base_master $inst]
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} { lappend flop_places [list $name {*}[center $inst]] }
        foreach iterm [input_terms $inst] {
            if {![tied $iterm]} {
                fail spares "input [[$iterm getMTerm] getName] of $name is not tied off"
            }
        }
        if {[regexp {^TIE} [base_master $inst]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && ![open_output $iterm]} {
                fail spares "output [[$iterm getMTerm] getName] of $name drives [[$iterm getNet] getName]"
            }
        }
    }
    set complete 0
    set wanted [lsort -stride 2 $spare_cluster]
    dict for {cluster masters} $clusters {
        set found [dict create]
        foreach master $masters { dict incr found $master }
        if {[lsort -stride 2 $found] eq $wanted} {
            incr complete
        } else {
            set differences {}
            foreach {master count} [dict merge [dict map {master count} $spare_cluster { set count 0 }] $found] {
                set expected [expr {[dict exists $spare_cluster $master] ? [dict get $spare_cluster $master] : 0}]
                if {$count != $expected} { lappend differences "$count $master, not $expected" }
            }
            fail spares "cluster $cluster holds [join $differences {, }]"
        }
    }
    if {[dict size $clusters] == 0} {
        fail spares "no cell named $spare_cell_prefix*"
    }

    # A cell outside the prefix with every input tied and every output open
    # is a spare that lost its name. Cells that pass a constant on, such as
    # the buffers of tied output ports, are not.
    set strays [dict create]
    dict for {net_name unused} $tie_nets {
        foreach iterm [[$block findNet $net_name] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [is_spare $inst] || [dict exists $strays [$inst getName]]} continue
            dict set strays [$inst getName] 1
            if {[llength [lmap input [input_terms $inst] { expr {[tied $input] ? [continue] : $input} }]]} continue
            if {[llength [lmap output [$inst getITerms] { expr {[$output isOutputSignal] && ![open_output $output] ? $output : [continue]} }]]} continue
            fail spares "[$inst getName] ([[$inst getMaster] getName]) has every input tied and every output open, but no spare prefix"
        }
    }

    # every register near a spare flop
    set far 0
    set farthest 0.0
    set farthest_name ""
    set checked 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" || [is_spare $inst]} continue
        set clocked 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} { set clocked 1 }
            if {[$mterm getName] eq "GCLK"} { set clocked 0; break }
        }
        if {!$clocked} continue
        incr checked
        lassign [center $inst] x y
        set nearest 1e9
        foreach place $flop_places {
            set nearest [expr {min($nearest, hypot([lindex $place 1] - $x, [lindex $place 2] - $y))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_name [$inst getName]
        }
        if {$nearest > $spare_reach} {
            incr far
            if {$far <= 10} {
                fail spares "register [$inst getName] stands [format %.1f $nearest] um from the nearest spare flop, over $spare_reach"
            }
        }
    }
    if {$far > 10} { fail spares "[expr {$far - 10}] more registers stand over $spare_reach um from a spare flop" }
    pass spares [format "%d clusters, %d complete, %d spare cells, %d spare flops, %d registers, farthest %.1f um from a spare flop (%s), reach %s um" \
        [dict size $clusters] $complete $spare_count [llength $flop_places] $checked $farthest $farthest_name $spare_reach]
}

if {$failures} {
    puts "check_floorplan: $level FAILED, $failures faults"
    exit 1
}
puts "check_floorplan: $level passed"
