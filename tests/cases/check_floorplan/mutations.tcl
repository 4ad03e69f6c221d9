# Bad inputs for the floorplan check, each made from a good placed database.
# MUTATION names one, BAD_DB is where the damaged copy goes.

set mutations {
    pin_south    {pins        {place_pin -pin_name [[lindex [$block getBTerms] 0] getName] -layer M5 -location {20 0} -force_to_die_boundary}}
    pin_west     {pins        {place_pin -pin_name [[lindex [$block getBTerms] 1] getName] -layer M4 -location {0 20} -force_to_die_boundary}}
    keepout      {keepout     {[lindex [$block getInsts] 0] setLocation 0 0}}
    chain_cut    {scan        {set si [[lindex [flops] [expr {[llength [flops]] / 2}]] findITerm SI]; set inst [$si getInst]; $si disconnect; $si connect [[$inst findITerm QN] getNet]}}
    plain_flop   {scan        {set old [lindex [flops] 0]; set new [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] plain_flop]; foreach pin {CLK D QN} { [$new findITerm $pin] connect [[$old findITerm $pin] getNet] }; $new setLocation {*}[$old getLocation]; $new setPlacementStatus PLACED; odb::dbInst_destroy $old}}
    outline      {aspect      {$block setDieArea [odb::Rect 0 0 [expr {[[$block getDieArea] xMax] * 2}] [[$block getDieArea] yMax]]}}
    layer_m6     {layers      {set net [$block findNet VDD]; set wire [odb::dbSWire_create $net ROUTED]; odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer M6] 1000 1000 5000 1064 STRIPE}}
}

proc flops {} {
    lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] findMTerm SI] ne "NULL" ? $inst : [continue]} }
}

if {[info exists ::env(MUTATION)]} {
    read_db $::env(GOOD_DB)
    set block [ord::get_db_block]
    eval [lindex [dict get $mutations $::env(MUTATION)] 1]
    write_db $::env(BAD_DB)
} else {
    foreach {name mutation} $mutations { puts "$name [lindex $mutation 0]" }
}
