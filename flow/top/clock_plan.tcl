# Clock plan of the top: one buffered trunk from the core_clk pin along the
# spine to its middle, and a balanced tree from there
#
# The trunk reaches both ends of the die from the middle, so that the antenna
# registers at the west edge and the link registers at the east edge see the
# same arrival. Placement keeps a site free for every trunk buffer and for the
# root, and the clock-tree stage puts the buffers into them.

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

# The trunk: each keep-out is cleared and takes one buffer, fixed, so that
# the run from the pin to the root follows the spine. The port's loads move
# to the root's output, which is returned.
# A cell takes the orientation of the row that it stands on: the spine's
# middle falls on a flipped row on some dies.
proc top_row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == [top_dbu $y]} { return [$row getOrient] }
    }
    error "no row at y $y"
}

proc top_build_trunk {cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set port_net [[$block findBTerm core_clk] getNet]
    set root_net [odb::dbNet_create $block core_clk_root]
    $root_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
    }

    set sites [top_trunk_sites]
    set last [expr {[llength $sites] - 1}]
    set driver_net $port_net
    set index 0
    foreach site $sites {
        lassign $site x y
        set keepout ""
        set nearest 1e9
        foreach blockage [$block getBlockages] {
            lassign [top_box $blockage] x1 y1 x2 y2
            set distance [expr {hypot(($x1 + $x2) / 2 - $x, ($y1 + $y2) / 2 - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set keepout $blockage
                set corner [list $x1 $y1]
            }
        }
        if {$keepout eq "" || $nearest > 10.0} { error "no keep-out near the trunk site $site" }
        odb::dbBlockage_destroy $keepout

        set buffer [odb::dbInst_create $block $master clock_trunk_buffer_$index]
        lassign $corner x1 y1
        $buffer setOrient [top_row_orient $y1]
        $buffer setLocation [top_dbu $x1] [top_dbu $y1]
        $buffer setPlacementStatus FIRM
        if {$index == $last} {
            set output_net $root_net
        } else {
            set output_net [odb::dbNet_create $block clock_trunk_$index]
            $output_net setSigType CLOCK
        }
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm Y] connect $output_net
        set driver_net $output_net
        incr index
    }
    return $root_net
}

# Clock arrival at the registers on port paths, against the mean arrival of
# all the top's registers, at every scene (sign-off allows 5% of the period)
proc top_report_port_registers {clock ports} {
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    set registers {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin ne ""} { dict set registers [get_full_name $clock_pin] 1 }
    }
    set report $::build_dir/reports/$::stage.port_registers.rpt
    set file [open $report w]
    dict for {scene pins} [::clock_arrival::sinks $clock] {
        set mean [::clock_arrival::mean $pins]
        set worst 0.0
        set worst_pin ""
        dict for {pin time} $pins {
            if {![dict exists $registers [get_full_name $pin]]} continue
            set offset [expr {$time - $mean}]
            puts $file [format "%s %8.1f %s" $scene $offset [get_full_name $pin]]
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_pin [get_full_name $pin]
            }
        }
        flow_figure "${clock}_mean_arrival_${scene}_ps" [format %.1f $mean]
        flow_figure "port_register_offset_${scene}_ps" "[format %.1f $worst] at $worst_pin"
    }
    close $file
    flow_figure port_registers [dict size $registers]
}

# Clock arrival at the SRAM clock pins against the registers' mean. The
# tree builder takes the SRAMs in among the registers' leaves, and this shows
# that they stay there.
proc top_report_macro_clocks {clock masters} {
    set block [ord::get_db_block]
    dict for {scene pins} [::clock_arrival::sinks $clock] {
        set mean [::clock_arrival::mean $pins]
        set offsets {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $masters} continue
            set pin [get_pins "[$inst getName]/clk"]
            with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
            if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                lappend offsets [format %.1f [expr {($early + $late) / 2 - $mean}]]
            }
        }
        flow_figure "sram_clock_offsets_${scene}_ps" [join $offsets " "]
    }
}
