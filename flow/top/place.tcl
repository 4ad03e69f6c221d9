# rumonge_bfn global placement, timing driven, with the tiles and SRAMs fixed

source flow/common.tcl
source flow/top/geometry.tcl
source flow/top/load.tcl
top_load scan

# Link port registers go into the port strip beside their pins, and the
# antenna input registers into the spine's west end beside theirs.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [top_um [$core xMin]]
set core_east [top_um [$core xMax]]
set link_registers [top_port_region link_ports [top_ports {up_* dn_*}] \
    [expr {$core_east - $port_strip}] $core_east $link_region_margin]
set antenna_registers [top_port_region antenna_ports [top_ports {ant_*}] \
    $core_west [expr {$core_west + $antenna_register_reach}] [expr {$spine_height / 2}]]

# Each end's reset synchronizer gates that end's handshake outputs, so it
# joins that end's region.
foreach {pattern name} {u_east_reset_sync* link_ports u_west_reset_sync* antenna_ports} {
    set region [$block findRegion $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $region addInst $inst
            incr members
        }
    }
    if {$members == 0} { error "no reset synchronizer matches $pattern" }
}
flow_figure link_port_registers [llength $link_registers]
flow_figure antenna_port_registers [llength $antenna_registers]

# The AHB-Lite slave, the register file and the fabric halves of the
# crossings sit in the south band below the macros, west of the middle, near
# their pins. Their registers are found by the clock that they run on.
set band_top 1e9
foreach inst [$block getInsts] {
    if {[$inst isBlock]} { set band_top [expr {min($band_top, [lindex [top_box $inst] 1] - $macro_halo_y)}] }
}
set fabric_registers {}
foreach inst [flow_scan_flops] {
    if {[flow_clock_root $inst] eq "fabric_clk"} { lappend fabric_registers $inst }
}
set region [odb::dbRegion_create $block fabric_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {([$core xMin] + [$core xMax]) / 2}] [top_dbu $band_top]
foreach inst $fabric_registers {
    $region addInst $inst
}
flow_figure fabric_band_registers [llength $fabric_registers]

# The channel between the two SRAMs of a column carries the wires from the
# link and antenna registers to the SRAMs' pins. Filled with registers at
# 0.7 it overflowed at its mouth (top-route-8), so the placer may fill it
# only to sram_channel_density.
set srams {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} { lappend srams $inst }
}
set channels {}
foreach lower $srams {
    lassign [top_box $lower] x1 y1 x2 y2
    foreach upper $srams {
        lassign [top_box $upper] u1 v1 u2 v2
        if {abs($u1 - $x1) < 0.01 && $v1 > $y2 && $v1 - $y2 < $sram_channel_reach} {
            lappend channels [create_blockage -region [list $x1 $y2 $x2 $v1] -max_density [expr {round(100 * $sram_channel_density)}]]
        }
    }
}
if {[llength $channels] == 0} { error "no channel between stacked SRAMs found" }
flow_figure sram_channels [llength $channels]

buffer_ports
global_placement -timing_driven -density $place_density

# The channel limits guide global placement only. Left in, they would also
# bar the legalizer from the taps and end caps already in the channels.
foreach blockage $channels {
    odb::dbBlockage_destroy $blockage
}

flow_report_timing
flow_save
