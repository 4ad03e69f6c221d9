# Clock plan of the top: one buffered trunk from the core_clk pin along the
# spine to its middle, and a balanced tree from there
#
# The trunk reaches both ends of the die from the middle, so that the antenna
# registers at the west edge and the link registers at the east edge see the
# same arrival. Placement keeps a site free for every trunk buffer and for the
# root, and the clock-tree stage puts the buffers into them.

set trunk_step 60.0
set trunk_layer M6
set trunk_site {2.16 1.08}
set root_site {4.32 2.16}

# Sites {x y} in microns from the pin to the root, the root last
proc top_trunk_sites {} {
    global trunk_step
    lassign [top_pin_location core_clk] pin_x pin_y
    lassign [top_spine] spine_west spine_south spine_east spine_north
    set die [[ord::get_db_block] getDieArea]
    set root_x [top_um [expr {([$die xMin] + [$die xMax]) / 2}]]
    set root_y [expr {($spine_south + $spine_north) / 2}]
    set core [[ord::get_db_block] getCoreArea]
    set first_x [expr {[top_um [$core xMin]] + 4.0}]
    set count [expr {int(ceil(($root_x - $first_x) / $trunk_step))}]
    set step [expr {($root_x - $first_x) / $count}]
    set sites {}
    for {set index 0} {$index < $count} {incr index} {
        lappend sites [list [expr {$first_x + $index * $step}] $root_y]
    }
    lappend sites [list $root_x $root_y]
    return $sites
}

# Hard keep-outs over the trunk sites, aligned to whole rows. A box that
# would cover a tap or an end cap moves east until it is clear.
proc top_fixed_cell_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![$inst isBlock]} {
            lappend boxes [top_box $inst]
        }
    }
    return $boxes
}

proc top_trunk_keepouts {} {
    global trunk_site root_site row_height site_width
    set fixed [top_fixed_cell_boxes]
    set sites [top_trunk_sites]
    set last [expr {[llength $sites] - 1}]
    set index 0
    set boxes {}
    foreach site $sites {
        lassign $site x y
        lassign [expr {$index == $last ? $root_site : $trunk_site}] width height
        set x1 [top_snap_down [expr {$x - $width / 2}] $site_width]
        set y1 [top_snap_down [expr {$y - $height / 2}] $row_height]
        set clear 0
        while {!$clear} {
            set clear 1
            foreach box $fixed {
                lassign $box u1 v1 u2 v2
                if {$u1 < $x1 + $width && $x1 < $u2 && $v1 < $y1 + $height && $y1 < $v2} {
                    set x1 [top_snap_up $u2 $site_width]
                    set clear 0
                }
            }
        }
        set box [list $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}]]
        create_blockage -region $box
        lappend boxes $box
        incr index
    }
    return $boxes
}
