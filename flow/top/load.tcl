# Reading the top: the kit, the SRAMs and the tile's abstract and timing views

proc top_read_macro_lefs {} {
    foreach lef $::env(TOP_MACRO_LEFS) {
        read_lef $lef
    }
}

# The SRAMs have one view, read at every corner. The tile has a view of its
# own at each corner.
proc top_macro_libs {corner} {
    if {$corner eq "ss"} { return $::env(TOP_MACRO_LIBS) }
    return $::env(TOP_MACRO_LIBS_[string toupper $corner])
}

proc top_read_libs {{corners ss}} {
    flow_read_libs $corners
    foreach corner $corners {
        foreach lib [top_macro_libs $corner] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# With several corners the functional constraints are the mode func, and
# the shift constraints can join as a second mode.
proc top_load {from {corners ss}} {
    top_read_libs $corners
    read_db $::build_dir/$from.odb
    if {[llength $corners] > 1} {
        set_mode func
    }
    flow_read_sdc
    flow_wires
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# The functional constraints hold scan_en low, so the shift paths from each
# flop to the next one's scan input are timed only here. Repairs see both
# modes at every corner.
proc top_read_shift_mode {corners} {
    read_sdc -mode shift $::env(TOP_SHIFT_SDC)
    foreach corner $corners {
        define_scene shift_$corner -mode shift -liberty [concat $::env(LIBS_[string toupper $corner]) [top_macro_libs $corner]]
    }
    set_mode func
}
