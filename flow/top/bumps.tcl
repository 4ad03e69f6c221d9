# Supply feed points of the top under its bump pads, for the sign-off
# configuration's [power] table
#
# The pads are C4 bumps on M9. Each rail has its pads on a square grid, the
# two grids offset by half a pitch in both directions, and each pad feeds
# the M9 straps of its own net that run under it, so the feed points lie
# along those straps within the pad rather than at its centre.

source flow/common.tcl
source flow/top/geometry.tcl
source flow/top/load.tcl
top_load floorplan

set bump_pitch 50.0
set pad_size 16.0
set point_step 4.0
set edge_clearance 2.0

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [top_um [$die xMax]]
set die_height [top_um [$die yMax]]

# Pad centres of one rail: a grid centred on the die and moved by the offset
# in x and y. Where the offset leaves more than half a pitch between the last
# row of pads and the die's edge, one more row goes in as close to the edge
# as the pads fit, so that neither rail's edge band is fed from afar.
proc pad_centres {offset} {
    global bump_pitch pad_size edge_clearance die_width die_height bump_shift
    set reach [expr {$pad_size / 2 + $edge_clearance}]
    set centres {}
    foreach axis {x y} size [list $die_width $die_height] shift $bump_shift {
        set count [expr {int(floor(($size - 2 * $reach) / $bump_pitch)) + 1}]
        set first [expr {($size - ($count - 1) * $bump_pitch) / 2 + $offset + $shift}]
        set values {}
        for {set index 0} {$index < $count} {incr index} {
            set value [expr {$first + $index * $bump_pitch}]
            if {$value >= $reach && $value <= $size - $reach} { lappend values $value }
        }
        if {[lindex $values 0] - $reach > $bump_pitch / 2} {
            set values [linsert $values 0 [expr {max($reach, [lindex $values 0] - $bump_pitch)}]]
        }
        if {$size - $reach - [lindex $values end] > $bump_pitch / 2} {
            lappend values [expr {min($size - $reach, [lindex $values end] + $bump_pitch)}]
        }
        set $axis $values
    }
    foreach cx $x {
        foreach cy $y { lappend centres [list $cx $cy] }
    }
    return $centres
}

# M9 straps of a net as {x1 y1 x2 y2} in microns
proc m9_straps {net_name} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { top_um $value }]
        }
    }
    return $straps
}

set lines {}
set total_pads 0
# the two rails' grids sit a quarter pitch either side of the die's centre
foreach net {VDD VSS} offset [list [expr {-$bump_pitch / 4}] [expr {$bump_pitch / 4}]] {
    set straps [m9_straps $net]
    set points {}
    set pads 0
    foreach centre [pad_centres $offset] {
        lassign $centre cx cy
        set x1 [expr {$cx - $pad_size / 2}]
        set x2 [expr {$cx + $pad_size / 2}]
        set y1 [expr {$cy - $pad_size / 2}]
        set y2 [expr {$cy + $pad_size / 2}]
        set fed 0
        foreach strap $straps {
            lassign $strap sx1 sy1 sx2 sy2
            set x [expr {($sx1 + $sx2) / 2}]
            if {$x < $x1 || $x > $x2 || $sy1 > $y1 || $sy2 < $y2} continue
            for {set y [expr {$y1 + $point_step / 2}]} {$y < $y2} {set y [expr {$y + $point_step}]} {
                lappend points [format {["M9", %.3f, %.3f]} $x $y]
            }
            incr fed
        }
        if {!$fed} { error "the $net pad at [format %.1f $cx], [format %.1f $cy] covers no M9 strap of its net" }
        incr pads
    }
    flow_figure "${net}_pads" $pads
    flow_figure "${net}_points" [llength $points]
    lappend lines "sources.$net = \[\n    [join $points ",\n    "],\n\]"
    incr total_pads $pads
}

set file [open $build_dir/bumps.toml w]
puts $file "# Supply feed points under the top's bump pads, written by flow/top/bumps.tcl:"
puts $file "# $pad_size um pads on M9, each rail on a $bump_pitch um grid, the ground grid offset"
puts $file "# by half a pitch, and points every $point_step um along the straps under each pad."
if {[lindex $bump_shift 0] != 0 || [lindex $bump_shift 1] != 0} {
    puts $file "# Both grids are moved by [lindex $bump_shift 0] um in x and [lindex $bump_shift 1] um in y from the die's centre."
}
puts $file "\[power\]"
puts $file [join $lines "\n"]
close $file
flow_figure bump_pads $total_pads
