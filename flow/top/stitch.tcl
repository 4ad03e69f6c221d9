# rumonge_bfn scan chains, stitched by location after global placement
#
# Chains below NUM_TILES run through the tiles and stay as the RTL wires
# them. The top's core flops make one chain for each stripe of the core, and
# each chain runs up its stripe's west half and down its east half in bands
# of rows, so that it starts and ends at the south edge below its stripe,
# where its scan ports are. The fabric flops make the last chain alike.

source flow/common.tcl
source flow/top/geometry.tcl
source flow/top/load.tcl
top_load place

proc clock_flops {clock} {
    set found {}
    foreach inst [flow_scan_flops] {
        if {[flow_clock_root $inst] eq $clock} {
            lassign [$inst getLocation] x y
            lappend found [list $x $y $inst]
        }
    }
    return [lsort -integer -index 0 $found]
}

# one chain over entries {x y inst} sorted by x
proc loop_order {entries} {
    global scan_band
    set band_height [top_dbu $scan_band]
    set half [expr {[llength $entries] / 2}]
    set up {}
    foreach entry [lrange $entries 0 [expr {$half - 1}]] {
        lassign $entry x y inst
        set band [expr {$y / $band_height}]
        lappend up [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set down {}
    foreach entry [lrange $entries $half end] {
        lassign $entry x y inst
        set band [expr {$y / $band_height}]
        lappend down [list $band [expr {$band % 2 ? $x : -$x}] $inst]
    }
    set up [lsort -integer -index 0 [lsort -integer -index 1 $up]]
    set down [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $down]]
    lmap entry [concat $up $down] { lindex $entry 2 }
}

# SI of each flop from the one before. The last flop takes over the output
# from the RTL's tie, behind the port buffer where there is one.
proc connect_chain {scan_in scan_out flops} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm $scan_in] getNet]
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set out [$block findBTerm $scan_out]
    set sink $out
    foreach iterm [[$out getNet] getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
            set sink [$driver getFirstInput]
        }
    }
    set tie_net [$sink getNet]
    $sink disconnect
    $sink connect $previous
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal] && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
}

set tiles [llength [top_instances_of beam_tile]]
set core_flops [clock_flops core_clk]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set port [expr {$tiles + $chain}]
    lassign [top_chain_stripe $chain $core_chains] x1 x2
    set last [expr {$chain == $core_chains - 1}]
    set group {}
    foreach entry $core_flops {
        set x [top_um [lindex $entry 0]]
        if {$x >= $x1 && ($x < $x2 || $last)} { lappend group $entry }
    }
    if {[llength $group] > $scan_max_length} { error "chain $port has [llength $group] flops, over $scan_max_length" }
    connect_chain "scan_in\[$port\]" "scan_out\[$port\]" [loop_order $group]
    flow_figure "chain_$port" [llength $group]
}

set port [expr {$tiles + $core_chains}]
set fabric_flops [clock_flops fabric_clk]
if {[llength $fabric_flops] > $scan_max_length} { error "fabric chain of [llength $fabric_flops] flops" }
connect_chain "scan_in\[$port\]" "scan_out\[$port\]" [loop_order $fabric_flops]
flow_figure "chain_$port" [llength $fabric_flops]

flow_save -verilog -def
