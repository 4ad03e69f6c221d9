# Reading the top: the kit, the SRAMs and the tile's abstract and timing view

proc top_read_macro_lefs {} {
    foreach lef $::env(TOP_MACRO_LEFS) {
        read_lef $lef
    }
}

proc top_read_libs {} {
    flow_read_libs
    foreach lib $::env(TOP_MACRO_LIBS) {
        read_liberty $lib
    }
}

proc top_load {from} {
    top_read_libs
    read_db $::build_dir/$from.odb
    flow_read_sdc
    flow_wires
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
