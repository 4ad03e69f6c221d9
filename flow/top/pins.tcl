# Pins of the top, sourced by the floorplan once the macros are placed

set die [$block getDieArea]
set die_width [top_um [$die xMax]]
set spine_box [top_spine]
set spine_middle [expr {([lindex $spine_box 1] + [lindex $spine_box 3]) / 2}]

# Antenna input on the west edge, in the gap that the spine leaves between
# the weight SRAMs, with the clock at the middle of the spine
set weight_rams [top_instances_of fakeram7_256x256]
set gap_south -1e9
set gap_north 1e9
foreach ram $weight_rams {
    lassign [top_box $ram] x1 y1 x2 y2
    if {$y2 <= $spine_middle} { set gap_south [expr {max($gap_south, $y2)}] }
    if {$y1 >= $spine_middle} { set gap_north [expr {min($gap_north, $y1)}] }
}
set antenna_low [concat [lrange [flow_bus ant_data*] 0 31] [flow_bus ant_valid] [flow_bus ant_ready]]
set antenna_high [concat [flow_bus ant_sym] [flow_bus ant_slot] [lrange [flow_bus ant_data*] 32 63]]
flow_pins_along left M4 $antenna_low [expr {$gap_south + 0.5}] [expr {$spine_middle - 0.6}]
flow_pins_along left M4 [flow_bus core_clk] [expr {$spine_middle - 0.2}] [expr {$spine_middle + 0.2}]
flow_pins_along left M4 [flow_bus core_rst_n] [expr {$spine_middle + 0.2}] [expr {$spine_middle + 0.6}]
flow_pins_along left M4 $antenna_high [expr {$spine_middle + 0.6}] [expr {$gap_north - 0.5}]

# Both links on the east edge at the spine, upstream below it and downstream
# above it, handshakes next to the spine. The pins stand close, so that every
# link register in the port strip can sit within reach of its own pin.
set upstream [concat [flow_bus up_data*] [flow_bus up_valid] [flow_bus up_sym] [flow_bus up_sym_index*] \
    [flow_bus up_tx_online] [flow_bus up_credit] [flow_bus up_rx_online]]
set downstream [concat [flow_bus dn_valid] [flow_bus dn_sym] [flow_bus dn_sym_index*] [flow_bus dn_tx_online] \
    [flow_bus dn_credit] [flow_bus dn_rx_online] [flow_bus dn_data*]]
set link_pitch 0.288
set upstream_span [expr {$link_pitch * [llength $upstream]}]
set downstream_span [expr {$link_pitch * [llength $downstream]}]
flow_pins_along right M4 $upstream [expr {$spine_middle - 0.5 - $upstream_span}] [expr {$spine_middle - 0.5}]
flow_pins_along right M4 $downstream [expr {$spine_middle + 0.5}] [expr {$spine_middle + 0.5 + $downstream_span}]

# AHB-Lite at the west end of the south edge, below the weight store that
# takes most of its writes, with the fabric clock in the middle of the group
set ahb_in [concat [flow_bus ahb_hsel] [flow_bus ahb_htrans*] [flow_bus ahb_hwrite] [flow_bus ahb_hsize*] \
    [flow_bus ahb_hburst*] [flow_bus ahb_hprot*] [flow_bus ahb_hready] [flow_bus ahb_haddr*]]
set ahb_data [flow_interleave [flow_bus ahb_hwdata*] [flow_bus ahb_hrdata*]]
set ahb_out [concat [flow_bus ahb_hreadyout] [flow_bus ahb_hresp]]
set fabric [concat [flow_bus fabric_clk] [flow_bus fabric_rst_n]]
set south_ahb [concat $ahb_in $fabric $ahb_out $ahb_data]
set ahb_pitch 0.96
set ahb_west [expr {[lindex [top_box [lindex $weight_rams 0]] 0] + 4.0}]
flow_pins_along bottom M5 $south_ahb $ahb_west [expr {$ahb_west + $ahb_pitch * [llength $south_ahb]}]

# Scan ports on the south edge, each chain's pins below its flops: a tile's
# below its column, a top chain's below its stripe of the core, the fabric
# chain's beside the AHB-Lite pins and the enable in the middle. Pins that
# would meet move east to the next free place.
set tiles [top_instances_of beam_tile]
set scan_places {}
set index 0
foreach tile $tiles {
    lassign [top_box $tile] x1 y1 x2 y2
    set middle [expr {($x1 + $x2) / 2}]
    lappend scan_places [list $middle "scan_in\[$index\]"] [list $middle "scan_out\[$index\]"]
    incr index
}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lassign [top_chain_stripe $chain $core_chains] x1 x2
    set middle [expr {($x1 + $x2) / 2}]
    set port [expr {$index + $chain}]
    lappend scan_places [list $middle "scan_in\[$port\]"] [list $middle "scan_out\[$port\]"]
}
set port [expr {$index + $core_chains}]
set ahb_east [expr {$ahb_west + $ahb_pitch * [llength $south_ahb]}]
lappend scan_places [list [expr {$ahb_east + 2.0}] "scan_in\[$port\]"] [list [expr {$ahb_east + 2.0}] "scan_out\[$port\]"]
lappend scan_places [list [expr {$die_width / 2}] scan_en]
set scan_pitch 1.08
set next -1e9
set scan {}
foreach place [lsort -real -index 0 $scan_places] {
    lassign $place x name
    set x [expr {max($x, $next)}]
    flow_pins_along bottom M5 [list $name] [expr {$x - $scan_pitch / 2}] [expr {$x + $scan_pitch / 2}]
    set next [expr {$x + $scan_pitch}]
    lappend scan $name
}

set placed [concat $antenna_low $antenna_high [flow_bus core_clk] [flow_bus core_rst_n] $upstream $downstream $south_ahb $scan]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} { error "port [$bterm getName] has no place in the pin plan" }
}
