# Bad inputs for the floorplan check with spare cells: those of the
# floorplan check's own cases and the spare cells' below, several applied in
# turn. MUTATION names them, BAD_DB is where the damaged copy goes.

# The check's own cases and their helpers; read with MUTATION unset, that
# file only lists them.
set names $::env(MUTATION)
unset ::env(MUTATION)
source [file join [file dirname [info script]] mutations.tcl]
dict set mutations stray_flop {scan {tied_flop stray_flop [[lindex [flops] 0] getLocation]}}

# Spare cells, made only by name. A spare flop alone and a grid of complete
# clusters must pass; the others break a cluster or its wiring and must fail
# the spares rule of a level whose settings place spares.
set spare_mutations {
    spare_flop          {tied_flop spare_flop [[lindex [flops] 0] getLocation]}
    spare_clusters      {cluster_grid 40.0}
    spare_one_cluster   {lassign [core_origin] x y; add_cluster spare_c00 $x $y}
    spare_flop_removed  {odb::dbInst_destroy [touchable [lindex [spare_flops] 0]]}
    spare_flop_renamed  {[touchable [lindex [spare_flops] 0]] rename stray_flop}
    spare_input_driven  {set iterm [[touchable [spare_cell NAND2xp5]] findITerm A]; $iterm disconnect; $iterm connect [[[lindex [flops] 0] findITerm QN] getNet]}
    spare_output_used   {set net [odb::dbNet_create $block spare_output_used]; [[touchable [spare_cell INVx2]] findITerm Y] connect $net; set iterm [[touchable [spare_cell BUFx2]] findITerm A]; $iterm disconnect; $iterm connect $net}
}

# The flow keeps spare cells and their tie nets from repair, so a mutation
# clears that mark on the cell it edits first.
proc touchable {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    return $inst
}

proc flops {} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] findMTerm SI] ne "NULL" && ![string match spare_* [$inst getName]] ? $inst : [continue]}
    }
}
proc spare_flops {} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] findMTerm SI] ne "NULL" && [string match spare_* [$inst getName]] ? $inst : [continue]}
    }
}
proc spare_cell {base} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [string match ${base}_* [[$inst getMaster] getName]]} { return $inst }
    }
    error "no spare $base"
}
proc core_origin {} {
    set core [[ord::get_db_block] getCoreArea]
    list [$core xMin] [$core yMin]
}

# cells placed at x y (database units), with every input on the output of a
# tie cell placed beside them
proc place_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
proc tie_inputs {tie cells} {
    set net [odb::dbNet_create [ord::get_db_block] [$tie getName]_low]
    [$tie findITerm L] connect $net
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $net }
        }
    }
}
proc tied_flop {name location} {
    lassign $location x y
    set tie [place_cell ${name}_tie TIELOx1_ASAP7_75t_R $x $y]
    tie_inputs $tie [list [place_cell $name SDFHx1_ASAP7_75t_R $x $y]]
}

# A cluster: two NAND2, two NOR2, two inverters, a buffer, AOI21, OAI21 and
# a scan flop, tied by its own TIELO.
proc add_cluster {name x y} {
    set cells {}
    foreach {cell master} {nand2_1 NAND2xp5 nand2_2 NAND2xp5 nor2_1 NOR2xp33 nor2_2 NOR2xp33 inv_1 INVx2 inv_2 INVx2
                           buf BUFx2 aoi21 AOI21xp5 oai21 OAI21xp5 flop SDFHx1} {
        lappend cells [place_cell ${name}_$cell ${master}_ASAP7_75t_R $x $y]
    }
    tie_inputs [place_cell ${name}_tie TIELOx1_ASAP7_75t_R $x $y] $cells
}

# One cluster in each square of the grid (um) that holds a register of the
# level, at the register nearest the square's centre. Cells may overlap,
# which the floorplan check does not judge.
proc cluster_grid {pitch} {
    set block [ord::get_db_block]
    set step [expr {round($pitch * [$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set squares [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} continue
        lassign [$inst getLocation] x y
        set column [expr {($x - [$core xMin]) / $step}]
        set row [expr {($y - [$core yMin]) / $step}]
        set gap [expr {hypot($x - [$core xMin] - ($column + 0.5) * $step, $y - [$core yMin] - ($row + 0.5) * $step)}]
        if {![dict exists $squares "$column $row"] || $gap < [lindex [dict get $squares "$column $row"] 0]} {
            dict set squares "$column $row" [list $gap $x $y]
        }
    }
    set number 0
    foreach square [lsort -dictionary [dict keys $squares]] {
        lassign [dict get $squares $square] gap x y
        add_cluster [format spare_c%02d $number] $x $y
        incr number
    }
    puts "mutations: $number spare clusters on a $pitch um grid"
}

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
foreach name $names {
    if {[dict exists $mutations $name]} {
        eval [lindex [dict get $mutations $name] 1]
    } else {
        eval [dict get $spare_mutations $name]
    }
}
write_db $::env(BAD_DB)
