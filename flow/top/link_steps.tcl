# Link input hold cells
#
# Hold repair pads the link inputs for FF, and on some of them the padding
# costs the setup at SS that these paths have least of. Each path under the
# setup aim gets one hold cell a size faster: of the cells on its worst
# path, the one whose step gains most setup while every endpoint behind it
# keeps the hold floor. Each step is timed on the wires as the stage has
# them and taken back if it fails either test.

proc link_slacks {ends} {
    set setup 1e9
    set hold 1e9
    foreach pin $ends {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [list [format %.1f $setup] [format %.1f $hold]]
}

# The next faster hold cell: one size down, or with the settings' flavour
# steps (link_step_flavours, such as {R L}) the same size in the next lower
# threshold, whose delay falls further at SS than at FF.
proc faster_hold_cells {master} {
    set faster {}
    if {[regexp {^HB([2-4])xp67_(ASAP7_75t_.*)$} $master -> size flavour]} {
        lappend faster HB[expr {$size - 1}]xp67_$flavour
    }
    if {[regexp {^HB1xp67_(ASAP7_75t_.*)$} $master -> flavour]} {
        lappend faster BUFx2_$flavour
    }
    set flavours [expr {[info exists ::link_step_flavours] ? $::link_step_flavours : {}}]
    if {[regexp {^(HB[1-4]xp67|BUFx2)_ASAP7_75t_(R|L|SL)$} $master -> cell flavour]} {
        set next [lsearch -exact $flavours $flavour]
        if {$next >= 0 && $next + 1 < [llength $flavours]} {
            lappend faster ${cell}_ASAP7_75t_[lindex $flavours [expr {$next + 1}]]
        }
    }
    return $faster
}

# Steps the hold cells of the link inputs' paths, in the settings' number of
# passes (link_step_passes, one unless set), each cell at most once a pass;
# returns the cells stepped and how many of them grew.
proc top_step_link_hold_cells {ports ends aim floor report} {
    set all_stepped {}
    set grown 0
    set steps_report [open $report w]
    set passes [expr {[info exists ::link_step_passes] ? $::link_step_passes : 1}]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set stepped {}
        foreach entry [lsort -real -index 1 [lmap pin $ends { list $pin [get_property $pin slack_max] }]] {
            set end [lindex $entry 0]
            set end_setup [get_property $end slack_max]
            if {$end_setup >= $aim} continue
            set path [lindex [find_timing_paths -from $ports -to $end -path_delay max] 0]
            set best {}
            set best_setup $end_setup
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {[get_full_name $cell] in $stepped} continue
                foreach faster [faster_hold_cells $master] {
                    replace_cell $cell $faster
                    set setup [get_property $end slack_max]
                    set hold 1e9
                    foreach load [get_fanout -from $pin -endpoints_only -flat] {
                        set hold [expr {min($hold, [get_property $load slack_min])}]
                    }
                    replace_cell $cell $master
                    if {$hold >= $floor && $setup > $best_setup} {
                        set best [list $cell $master $faster $hold]
                        set best_setup $setup
                    }
                }
            }
            if {![llength $best]} continue
            lassign $best cell master faster hold
            replace_cell $cell $faster
            lappend stepped [get_full_name $cell]
            if {[get_full_name $cell] ni $all_stepped} { lappend all_stepped [get_full_name $cell] }
            if {[[[ord::get_db] findMaster $faster] getWidth] > [[[ord::get_db] findMaster $master] getWidth]} { incr grown }
            puts $steps_report [format "%s %s %s -> %s, setup %.1f -> %.1f ps, hold %.1f ps" [get_full_name $end] \
                [get_full_name $cell] $master $faster $end_setup [get_property $end slack_max] $hold]
        }
        if {![llength $stepped]} break
    }
    foreach pin $ends {
        if {[get_property $pin slack_max] < $aim} {
            puts $steps_report [format "%s setup %.1f ps, under the aim" [get_full_name $pin] [get_property $pin slack_max]]
        }
    }
    close $steps_report
    return [list $all_stepped $grown]
}
