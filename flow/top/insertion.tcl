# Clock insertion at the port registers and the tiles by segment, at one
# corner (stage insertion_ss or insertion_ff), on the routed top and its
# extracted parasitics: the trunk from the core_clk pin to the root, the
# top's tree below the root, and for the tiles the tile's own tree

source flow/common.tcl
source flow/top/geometry.tcl
source flow/top/load.tcl
set corner [lindex [split $stage _] end]
set clock_tree_built 1
top_load final $corner
read_spef $build_dir/abstract_$corner.spef

# midway arrival between early and late, as the port budgets count it
proc midway {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { error "no clock arrival at [get_full_name $pin]" }
    expr {($early + $late) / 2}
}

proc ps {value} { format %.1f $value }

# the root is the output of the last trunk buffer
set trunk {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_trunk_buffer_([0-9]+)$} [$inst getName] -> index]} { lappend trunk [list $index [$inst getName]] }
}
if {![llength $trunk]} { error "no trunk buffer" }
set root_pin [get_pins "[lindex [lsort -integer -index 0 $trunk] end 1]/Y"]
set root [midway $root_pin]

proc port_clock_pins {patterns} {
    set inputs [get_ports $patterns -filter "direction == input"]
    set outputs [get_ports $patterns -filter "direction == output"]
    set pins {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
        if {[$pin is_top_level_port]} continue
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin ne ""} { dict set pins [get_full_name $clock_pin] $clock_pin }
    }
    dict values $pins
}

set tile_pins [get_pins -quiet g_tile*.u_tile/core_clk]
if {![llength $tile_pins]} { error "no tile clock pin" }

# The tile's own tree, from its clock pin to its registers, is the mean
# insertion in the tile's hand-off timing report of the same corner.
set tile_report $::env(TILE_TIMING_DIR)/beam_tile_func_$corner.rpt
set tile_tree ""
set file [open $tile_report]
set in_clocks 0
foreach line [split [read $file] "\n"] {
    if {$line eq "== Clocks"} { set in_clocks 1 }
    if {$in_clocks && [regexp {^core_clk\s+[0-9]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> tile_tree]} break
}
close $file
if {$tile_tree eq ""} { error "no core_clk insertion in $tile_report" }

set report [open $build_dir/reports/$stage.rpt w]
puts $report "$level clock insertion by segment, corner [string toupper $corner] (ps, midway arrival)"
puts $report ""
puts $report [format "%-18s %5s %7s %23s %23s" group sinks trunk "top tree min/mean/max" "total min/mean/max"]
foreach {group pins tile} [list link [port_clock_pins {up_* dn_*}] 0 antenna [port_clock_pins {ant_*}] 0 \
                                 "tile clock pins" $tile_pins 0 "tile registers" $tile_pins 1] {
    if {![llength $pins]} { error "no clock pins for $group" }
    set tree [lmap pin $pins { expr {[midway $pin] - $root} }]
    set extra [expr {$tile ? $tile_tree : 0.0}]
    set total [lmap value $tree { expr {$value + $root + $extra} }]
    set mean_tree [expr {[tcl::mathop::+ {*}$tree] / [llength $tree]}]
    set mean_total [expr {[tcl::mathop::+ {*}$total] / [llength $total]}]
    puts $report [format "%-18s %5d %7s %23s %23s" $group [llength $pins] [ps $root] \
        "[ps [tcl::mathfunc::min {*}$tree]] / [ps $mean_tree] / [ps [tcl::mathfunc::max {*}$tree]]" \
        "[ps [tcl::mathfunc::min {*}$total]] / [ps $mean_total] / [ps [tcl::mathfunc::max {*}$total]]"]
    set key [string map {" " _} $group]
    flow_figure "${key}_trunk_ps" [ps $root]
    flow_figure "${key}_top_tree_ps" [ps $mean_tree]
    flow_figure "${key}_total_ps" [ps $mean_total]
}
puts $report ""
puts $report "Tile registers add the tile's own tree of [format %.1f $tile_tree] ps, its mean insertion at this corner."
close $report
