# rumonge_bfn floorplan: outline from the macros, tile array, SRAM blocks,
# rows, tracks, taps, pins, keep-outs and power grid

source flow/common.tcl
source flow/top/geometry.tcl
source flow/top/load.tcl
source flow/top/clock_plan.tcl

flow_read_kit
top_read_macro_lefs
top_read_libs
read_verilog $build_dir/synth.v
link_design $level
flow_read_sdc

set db [ord::get_db]
set block [ord::get_db_block]

# top logic, each flop counted at its scan twin's area
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    foreach {pattern replacement} $scan_twins {
        if {[regsub $pattern [$master getName] $replacement twin]} {
            set master [$db findMaster $twin]
            break
        }
    }
    set cell_area [expr {$cell_area + [top_um [$master getWidth]] * [top_um [$master getHeight]]}]
    incr cells
}
flow_figure cells $cells
flow_figure cell_area_um2 [format %.1f $cell_area]

# macros
lassign [top_master_size beam_tile] tile_width tile_height
lassign [top_master_size fakeram7_256x256] weight_width weight_height
lassign [top_master_size fakeram_256x128] align_width align_height
set tiles [top_instances_of beam_tile]
set weight_rams [top_instances_of fakeram7_256x256]
set align_rams [top_instances_of fakeram_256x128]
if {[llength $weight_rams] != 4 || [llength $align_rams] != 4} {
    error "expected four SRAMs of each kind, found [llength $weight_rams] and [llength $align_rams]"
}
set columns [expr {int(ceil([llength $tiles] / 4.0))}]
flow_figure tile_um "[format %.3f $tile_width] x [format %.3f $tile_height]"
flow_figure tile_columns $columns

# Widths add up west to east: weight block, sequencer strip, tile columns,
# collection strip, alignment block and the port strip at the east edge.
set spine [top_snap_down $spine_height $row_height]
set channel [top_snap_down $row_channel $row_height]
set weight_block [expr {2 * $weight_width + $weight_channel}]
set align_block [expr {2 * $align_width + $align_channel}]
set array_width [expr {$columns * $tile_width + ($columns - 1) * $column_channel}]
set natural_width [expr {$weight_block + $west_strip + $array_width + $east_strip + $align_block + $port_strip}]
set array_height [expr {4 * $tile_height + $spine + 2 * $channel}]
set sram_height [expr {2 * max($weight_height, $align_height) + $spine + 2 * $sram_grid_y}]
set natural_height [expr {max($array_height, $sram_height)}]
puts "flow: width arithmetic: weight block [format %.3f $weight_block] + strip $west_strip\
      + $columns columns [format %.3f $array_width] + strip $east_strip\
      + alignment block [format %.3f $align_block] + port strip $port_strip = [format %.3f $natural_width] um"
puts "flow: height arithmetic: 4 tile rows [format %.3f [expr {4 * $tile_height}]] + spine $spine\
      + 2 row channels [format %.2f [expr {2 * $channel}]] = [format %.3f $array_height] um"

# The die is 3:2. Its height follows from the width unless the array is
# taller, and bands above and below the array take the rest. Rows are added
# until the top's logic fills no more than its share of the free rows.
set extra_rows 0
while 1 {
    set core_height [expr {[top_snap_up $natural_height $row_height] + $extra_rows * $row_height}]
    set core_width [top_snap_up [expr {max($natural_width, $aspect * ($core_height + 2 * $core_margin) - 2 * $core_margin)}] $site_width]
    set core_rows [expr {int(round($core_height / $row_height))}]
    set wanted_rows [expr {int(round((($core_width + 2 * $core_margin) / $aspect - 2 * $core_margin) / $row_height))}]
    if {$wanted_rows > $core_rows} {
        set core_rows $wanted_rows
        set core_height [expr {$core_rows * $row_height}]
    }
    set macro_area 0.0
    foreach {count width height} [list [llength $tiles] $tile_width $tile_height \
                                       4 $weight_width $weight_height 4 $align_width $align_height] {
        set macro_area [expr {$macro_area + $count * ($width + 2 * $macro_halo_x) * ($height + 2 * $macro_halo_y)}]
    }
    set channels_area [expr {($columns - 1) * $column_channel * $array_height}]
    set free_area [expr {$core_width * $core_height - $macro_area - $channels_area}]
    set used [expr {$cell_area / $free_area}]
    if {$used <= $max_utilization} break
    incr extra_rows 10
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
flow_figure outline_um "[format %.3f $die_width] x [format %.3f $die_height]"
flow_figure top_utilization_pct [format %.2f [expr {100 * $used}]]
puts "flow: outline arithmetic: die [format %.3f $die_width] / [format %.3f $die_height]\
      = [format %.4f [expr {$die_width / $die_height}]]; top logic [format %.1f $cell_area] um2\
      over [format %.1f $free_area] um2 of free rows = [format %.2f [expr {100 * $used}]]%"

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
flow_wires

# Any width that the 3:2 outline adds beyond the blocks goes to the sequencer
# and collection strips alike.
set spare_width [expr {$core_width - $natural_width}]
set west_strip [expr {$west_strip + $spare_width / 2}]
set east_strip [expr {$east_strip + $spare_width / 2}]

# spine across the middle of the core, on whole rows
set spine_south [expr {$core_margin + [top_snap_down [expr {($core_height - $spine) / 2}] $row_height]}]
set spine_north [expr {$spine_south + $spine}]

# Tile t sits in column t/4, west to east. Within a column the pair 4c and
# 4c+1 takes the inner rows and 4c+2 and 4c+3 the outer ones, so that the
# two beams of a link word come from one column.
set x_array [top_snap_up [expr {$core_margin + $weight_block + $west_strip}] $tile_grid_x]
set row_y [dict create \
    south_inner [top_snap_down [expr {$spine_south - $tile_height}] $row_height] \
    north_inner [top_snap_up $spine_north $row_height] \
    south_outer [top_snap_down [expr {$spine_south - 2 * $tile_height - $channel}] $row_height] \
    north_outer [top_snap_up [expr {$spine_north + $tile_height + $channel}] $row_height]]
set slots {south_inner north_inner south_outer north_outer}
set index 0
foreach tile $tiles {
    set column [expr {$index / 4}]
    set slot [lindex $slots [expr {$index % 4}]]
    set x [top_snap_up [expr {$x_array + $column * ($tile_width + $column_channel)}] $tile_grid_x]
    set orient [expr {[string match north* $slot] ? "MX" : "R0"}]
    place_macro -macro_name [$tile getName] -location [list $x [dict get $row_y $slot]] -orientation $orient
    incr index
}

# SRAM blocks: one mirror pair below the spine and one above, the west macro
# of each pair flipped so that both face the channel between them. The
# macros' supply pins run across their whole width, so the flip needs no
# other change.
proc place_sram_block {rams x_west width height channel} {
    global spine_south spine_north sram_grid_y tile_grid_x
    set x_east [top_snap_up [expr {$x_west + $width + $channel}] $tile_grid_x]
    set y_south [top_snap_down [expr {$spine_south - $height}] $sram_grid_y]
    set y_north [top_snap_up $spine_north $sram_grid_y]
    set places [list [list $x_west $y_south MY] [list $x_east $y_south R0] \
                     [list $x_west $y_north MY] [list $x_east $y_north R0]]
    foreach ram $rams place $places {
        lassign $place x y orient
        place_macro -macro_name [$ram getName] -location [list $x $y] -orientation $orient
    }
}
place_sram_block $weight_rams $core_margin $weight_width $weight_height $weight_channel
set x_align [top_snap_up [expr {$x_array + $array_width + $east_strip}] $tile_grid_x]
place_sram_block $align_rams $x_align $align_width $align_height $align_channel

# Every channel between tiles must stay within the specification's 12 um.
foreach tile $tiles {
    lassign [top_box $tile] x1 y1 x2 y2
    foreach other $tiles {
        if {$other eq $tile} continue
        lassign [top_box $other] u1 v1 u2 v2
        set overlap_x [expr {min($x2, $u2) - max($x1, $u1)}]
        set overlap_y [expr {min($y2, $v2) - max($y1, $v1)}]
        if {$overlap_y > 0 && $u1 >= $x2 && $u1 - $x2 > 12.0 + 1e-6 && $u1 - $x2 < $tile_width} {
            error "column channel of [format %.3f [expr {$u1 - $x2}]] um beside [$tile getName]"
        }
        if {$overlap_x > 0 && $v1 >= $y2 && $v1 - $y2 > 12.0 + 1e-6 && $v1 - $y2 < $tile_height} {
            error "row channel of [format %.3f [expr {$v1 - $y2}]] um above [$tile getName]"
        }
    }
}
lassign [top_spine] spine_west spine_bottom spine_east spine_top
flow_figure spine_um "[format %.3f [expr {$spine_east - $spine_west}]] x [format %.3f [expr {$spine_top - $spine_bottom}]]"

# Rows around the macros; pieces too short for their own taps are dropped,
# which also leaves the channels between columns free of cells.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

source flow/top/pins.tcl

# Keep-outs for the clock trunk's buffers and the root of the tree
set keepouts [top_trunk_keepouts]
flow_figure trunk_sites [llength $keepouts]

source flow/top/grid.tcl

flow_save -def
