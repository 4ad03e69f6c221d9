# Spare cell clusters, added after global placement and scan stitching and
# legalized with the rest by detailed placement

set block [ord::get_db_block]
set db [ord::get_db]

# points of the grid that lie in a row and on no macro or its halo
proc spare_points {pitch offset} {
    global macro_halo_x macro_halo_y
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { top_um $value }]
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            lassign [top_box $inst] x1 y1 x2 y2
            lappend macros [list [expr {$x1 - $macro_halo_x}] [expr {$y1 - $macro_halo_y}] \
                                 [expr {$x2 + $macro_halo_x}] [expr {$y2 + $macro_halo_y}]]
        }
    }
    set core [$block getCoreArea]
    set points {}
    lassign $offset offset_x offset_y
    for {set y [expr {[top_um [$core yMin]] + $offset_y}]} {$y < [top_um [$core yMax]]} {set y [expr {$y + $pitch}]} {
        for {set x [expr {[top_um [$core xMin]] + $offset_x}]} {$x < [top_um [$core xMax]]} {set x [expr {$x + $pitch}]} {
            set in_row 0
            foreach row $rows {
                lassign $row x1 y1 x2 y2
                if {$x >= $x1 && $x + 8.0 <= $x2 && $y >= $y1 && $y < $y2} { set in_row 1; break }
            }
            foreach macro $macros {
                lassign $macro x1 y1 x2 y2
                if {$x + 8.0 >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set in_row 0; break }
            }
            if {$in_row} { lappend points [list $x $y] }
        }
    }
    return $points
}

proc spare_cell {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name for the spare cells" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [top_dbu $x] [top_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

set clusters 0
foreach point [spare_points $spare_pitch $spare_offset] {
    lassign $point x y
    set y [top_snap_down $y $row_height]
    set cluster [format "%sc%02d" $spare_prefix $clusters]
    set tie [spare_cell ${cluster}_tie $spare_tie $x $y]
    set low [odb::dbNet_create $block ${cluster}_low]
    [$tie findITerm L] connect $low
    set x [expr {$x + [top_um [[$tie getMaster] getWidth]]}]
    foreach {suffix master} $spare_cells {
        set inst [spare_cell ${cluster}_$suffix $master $x $y]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        set x [expr {$x + [top_um [[$inst getMaster] getWidth]]}]
    }
    incr clusters
}

# Repair would give every tied input a tie cell of its own and could
# resize the cells, so the spares and their tie nets are left alone.
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match ${spare_prefix}* [$net getName]]} { $net setDoNotTouch 1 }
}
global_connect
flow_figure spare_clusters $clusters
flow_figure spare_cells [expr {$clusters * ([llength $spare_cells] / 2 + 1)}]
