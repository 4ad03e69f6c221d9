# Standard-cell power of one level at the typical corner, from the activity of
# testbench runs. Every instance of the level in the simulation is read in
# turn and the powers are added. Prints "power: LEVEL RUN MW BASIS" a run,
# "groups: LEVEL RUN clock MW registers MW combinational MW" for its parts,
# and "macros: LEVEL RUN MW" for the SRAMs, which are counted apart.
#
# CHECK_DB       the level's database
# CHECK_SDC      its constraints
# CHECK_SPEF     extracted parasitics, or empty for estimates from placement
# CHECK_CLOCKED  1 once the level has its clock tree, else clocks stay ideal
# CHECK_SCOPES   the level's instances in the activity files, as TOP/...
# CHECK_RUNS     run names, each with an activity file CHECK_ACTIVITY_DIR/RUN.saif
# CHECK_REPORTS  folder for the reports read back
# CHECK_MIN_ANNOTATED  least share of pins that the activity must cover, in %

proc fail {message} {
    puts "power: cannot run: $message"
    exit 1
}

foreach variable {CHECK_DB CHECK_SDC CHECK_SCOPES CHECK_RUNS CHECK_ACTIVITY_DIR CHECK_REPORTS LIBS_TT PLATFORM_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
foreach file [concat $::env(CHECK_DB) $::env(CHECK_SDC)] {
    if {![file readable $file]} { fail "$file is missing" }
}
set min_annotated [expr {[info exists ::env(CHECK_MIN_ANNOTATED)] ? $::env(CHECK_MIN_ANNOTATED) : 95.0}]

# typical corner, with the macros' own views where the level has macros
set_thread_count $::env(THREADS)
foreach lib $::env(LIBS_TT) {
    read_liberty $lib
}
if {[info exists ::env(CHECK_MACRO_LIBS)]} {
    foreach lib $::env(CHECK_MACRO_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_CLOCKED)] && $::env(CHECK_CLOCKED) eq "1"} {
    set_propagated_clock [all_clocks]
    set clocks "propagated clocks"
} else {
    set clocks "ideal clocks"
}

# wires
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file readable $::env(CHECK_SPEF)]} { fail "$::env(CHECK_SPEF) is missing" }
    read_spef $::env(CHECK_SPEF)
    set basis "extracted parasitics from [file tail $::env(CHECK_SPEF)]"
} else {
    estimate_parasitics -placement
    set basis "parasitics estimated from placement"
}
set level [[ord::get_db_block] getName]

# Standard cells only: the macro group holds the SRAMs and the tiles, which
# count at their own level. The timer gives total, sequential,
# combinational, clock, macro and pad power, each as internal, switching,
# leakage and total. The standard cells' total comes with its clock,
# sequential and combinational parts.
proc level_power {} {
    set groups [sta::design_power [sta::cmd_scene]]
    if {[llength $groups] != 24} { fail "the timer gave [llength $groups] power figures, not 24" }
    report_power > [file join $::env(CHECK_REPORTS) $::level.power.rpt]
    return [list [expr {[lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23]}] [lindex $groups 19] \
        [lindex $groups 15] [lindex $groups 7] [lindex $groups 11]]
}

proc annotated_share {} {
    set report [file join $::env(CHECK_REPORTS) $::level.annotation.txt]
    report_activity_annotation > $report
    set file [open $report]
    set text [read $file]
    close $file
    set annotated 0
    set missing -1
    foreach line [split $text \n] {
        if {[regexp {^\s*(saif|vcd)\s+(\d+)\s*$} $line -> source count]} {
            incr annotated $count
        } elseif {[regexp {^\s*unannotated\s+(\d+)\s*$} $line -> count]} {
            set missing $count
        }
    }
    if {$missing < 0 || $annotated + $missing == 0} { fail "no annotation figures in the activity report" }
    return [expr {100.0 * $annotated / ($annotated + $missing)}]
}

foreach run $::env(CHECK_RUNS) {
    set activity [file join $::env(CHECK_ACTIVITY_DIR) $run.saif]
    if {![file readable $activity]} { fail "$activity is missing" }
    set total 0.0
    set macros 0.0
    set clock 0.0
    set registers 0.0
    set logic 0.0
    set worst_share 100.0
    foreach scope $::env(CHECK_SCOPES) {
        read_saif -scope $scope $activity
        set share [annotated_share]
        if {$share < $min_annotated} {
            fail [format "%s covers %.1f%% of the pins of %s at %s, below %g%%" $activity $share $level $scope $min_annotated]
        }
        set worst_share [expr {min($worst_share, $share)}]
        lassign [level_power] cells macro clock_part register_part logic_part
        set total [expr {$total + $cells}]
        set macros [expr {$macros + $macro}]
        set clock [expr {$clock + $clock_part}]
        set registers [expr {$registers + $register_part}]
        set logic [expr {$logic + $logic_part}]
    }
    puts [format "power: %s %s %.4f mW, %d instances, %.1f%% of pins annotated at least, %s, %s" \
        $level $run [expr {1e3 * $total}] [llength $::env(CHECK_SCOPES)] $worst_share $basis $clocks]
    puts [format "groups: %s %s clock %.4f registers %.4f combinational %.4f mW" \
        $level $run [expr {1e3 * $clock}] [expr {1e3 * $registers}] [expr {1e3 * $logic}]]
    puts [format "macros: %s %s %.4f mW" $level $run [expr {1e3 * $macros}]]
}
