# Bad databases for the CI checks of a stitched placement. MUTATION names
# one, GOOD_DB is the stitched database and BAD_DB the damaged copy.

set mutations {
    supply_pin {{supply pins on no net} {
        [[lindex [$block getInsts] end] findITerm VDD] disconnect
    }}
    grid_strap {{power grid VDD} {
        foreach swire [[$block findNet VDD] getSWires] { odb::dbSWire_destroy $swire }
    }}
    loose_macro {{is not fixed} {
        read_lef $::env(PLATFORM_DIR)/lef/fakeram7_256x256.lef
        set macro [odb::dbInst_create $block [[ord::get_db] findMaster fakeram7_256x256] spare_macro]
        $macro setLocation 0 0
        $macro setPlacementStatus PLACED
    }}
}

if {[info exists ::env(MUTATION)]} {
    read_db $::env(GOOD_DB)
    set block [ord::get_db_block]
    eval [lindex [dict get $mutations $::env(MUTATION)] 1]
    write_db $::env(BAD_DB)
} else {
    foreach {name mutation} $mutations { puts "case $name: [lindex $mutation 0]" }
}
