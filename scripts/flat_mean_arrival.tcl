# Port budgets counted from the top level's own registers, for flat timing

# The top's sign-off sees each tile through its timing view, so the mean clock
# arrival that the port budgets count from covers the top level's own
# registers only. In the flat design we therefore leave out every register
# inside a tile, and also macros, clock gates and dividers, then take the mean
# per clock and corner. The reference pin is the top-level register whose
# arrival is nearest that mean at every corner, i.e. whose worst gap over the
# corners is least.

namespace eval flat_arrival {
    # {clock {pin NAME registers N corners {CORNER {arrival PS mean PS}}}}
    variable references {}
}

proc at_mean_arrival {clock} {
    set clock [lindex [get_clocks $clock] 0]
    set name [get_name $clock]
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list -clock $name]
    }
    foreach other [all_clocks] {
        if {![$other is_virtual] && ![$other is_propagated]} { set_propagated_clock $other }
    }

    # midway between early and late arrival of the rising edge, per corner
    set top [sta::top_instance]
    set corners [lmap scene [sta::scenes] { $scene name }]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set pattern "\\([regsub -all {\W} $name {\\&}] \\^\\) r (\\S+):(\\S+)"
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[$cell parent] ne $top} continue
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
        set drives_clock 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} { set drives_clock 1 }
        }
        if {$drives_clock} continue
        set times {}
        foreach corner $corners {
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            if {[regexp $pattern $text -> early late] && [string is double -strict $early]
                && [string is double -strict $late]} {
                dict set times $corner [expr {($early + $late) / 2 - $edge}]
            }
        }
        if {[dict size $times] == [llength $corners]} { dict set arrivals $pin $times }
    }
    if {![dict size $arrivals]} { error "at_mean_arrival: no top-level register on $name" }

    set means {}
    foreach corner $corners {
        set sum 0.0
        dict for {pin times} $arrivals { set sum [expr {$sum + [dict get $times $corner]}] }
        dict set means $corner [expr {$sum / [dict size $arrivals]}]
    }

    # nearest at every corner, ties by name
    set ranked {}
    dict for {pin times} $arrivals {
        set gap 0.0
        foreach corner $corners {
            set gap [expr {max($gap, abs([dict get $times $corner] - [dict get $means $corner]))}]
        }
        lappend ranked [list $gap [get_full_name $pin] $pin]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap label pin

    set figures [dict create pin $label registers [dict size $arrivals]]
    foreach corner $corners {
        dict set figures corners $corner [dict create arrival [dict get $arrivals $pin $corner] \
            mean [dict get $means $corner]]
    }
    dict set ::flat_arrival::references $name $figures
    return [list -clock $name -reference_pin $pin]
}
