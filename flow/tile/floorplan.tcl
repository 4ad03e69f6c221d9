# beam_tile floorplan: outline, rows, tracks, pins, taps and power grid

source flow/common.tcl

flow_read_kit
flow_read_libs
read_verilog $build_dir/synth.v
link_design beam_tile
flow_read_sdc

# outline from the synthesized cells, each flop counted at its scan twin's area
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach {pattern replacement} $scan_twins {
        if {[regsub $pattern [$master getName] $replacement twin]} {
            set master [$db findMaster $twin]
            incr flops
            break
        }
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cells [llength [[ord::get_db_block] getInsts]]
set placed_area [expr {$cell_area * (1 + $placement_growth)}]
lassign [flow_outline $placed_area $utilization $aspect $core_margins] \
    die_width die_height core_width core_height rows tap_area used

# A speed grade keeps the released outline, so that a chip can take either
# grade in the same place, and its cells fill the core to what they need.
if {[info exists fixed_outline]} {
    lassign $fixed_outline die_width die_height
    lassign $core_margins bottom top left right
    set core_width [expr {$die_width - $left - $right}]
    set core_height [expr {$die_height - $bottom - $top}]
    set rows [expr {int(round($core_height / $row_height))}]
    set tap_area [expr {$rows * (ceil($core_width / $tap_distance) + 2) * $site_width * $row_height}]
    set used [expr {($placed_area + $tap_area) / ($core_width * $core_height)}]
    if {$used > $fixed_outline_utilization} {
        error "the fixed outline is filled to [format %.2f [expr {100 * $used}]]%, over $fixed_outline_utilization"
    }
}
flow_figure cells $cells
flow_figure flops $flops
flow_figure cell_area_um2 [format %.1f $cell_area]
flow_figure tap_area_um2 [format %.1f $tap_area]
flow_figure outline_um "[format %.3f $die_width] x [format %.3f $die_height]"
puts "flow: outline arithmetic: ([format %.1f $cell_area] um2 of cells with scan flops\
      x [expr {1 + $placement_growth}] for placement + [format %.1f $tap_area] um2 of taps)\
      / ([format %.3f $core_width] x [format %.3f $core_height] um of core, $rows rows)\
      = [format %.2f [expr {100 * $used}]]%, against $utilization;\
      die [format %.3f $die_width] / [format %.3f $die_height] = [format %.4f [expr {$die_width / $die_height}]]"

lassign $core_margins bottom top left right
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $left $bottom [expr {$die_width - $right}] [expr {$die_height - $top}]]
source $platform_dir/openRoad/make_tracks.tcl
flow_wires

# Pins follow the data flow along the north edge. Lane 0 (antenna 2k, low
# word) enters at the west end and lane 1 (antenna 2k+1) at the east end,
# samples beside their weights bit by bit. The result words leave from the
# middle, next to the clock, where the accumulators sit between the lanes.
set lane0 [flow_interleave [lrange [flow_bus bc_data*] 0 31] [lrange [flow_bus wt_data*] 0 31]]
set lane1 [flow_interleave [lrange [flow_bus bc_data*] 32 63] [lrange [flow_bus wt_data*] 32 63]]
set broadcast [concat [flow_bus bc_valid] [flow_bus bc_beat*] [flow_bus bc_swap] [flow_bus bc_enable_next]]
set loading [concat [flow_bus wt_valid] [flow_bus wt_index*]]
set result_i [lrange [flow_bus res_data*] 0 31]
set result_q [lrange [flow_bus res_data*] 32 63]
set test [concat [flow_bus scan_en] [flow_bus scan_in] [flow_bus scan_out]]

set west [concat $lane0 $broadcast $result_i]
set east [concat $result_q [flow_bus res_valid] [flow_bus rst_n] $loading $test $lane1]
set placed [concat $west [flow_bus core_clk] $east]
set all_ports [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
foreach name $all_ports {
    if {$name ni $placed} { error "port $name has no place in the pin order" }
}

set middle [expr {$die_width / 2}]
set edge_margin 1.0
flow_pins_along $pin_edge $pin_layer $west $edge_margin [expr {$middle - 0.5}]
flow_pins_along $pin_edge $pin_layer [flow_bus core_clk] [expr {$middle - 0.5}] [expr {$middle + 0.5}]
flow_pins_along $pin_edge $pin_layer $east [expr {$middle + 0.5}] [expr {$die_width - $edge_margin}]

# taps, also at the row ends
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Power grid: rails on M1 and M2 along the rows, joined by stacked vias to
# straps on M5 that are the tile's supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer $supply_layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 1.5
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $supply_layer]
pdngen

flow_save -def
