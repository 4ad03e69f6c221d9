# Power of each instance of one level at the typical corner, from the
# activity of a testbench run, summed over the level's instances in the
# simulation, with what each cell drives or is driven by, for
# scripts/power_breakdown.py.
#
# CHECK_DB, CHECK_SDC, CHECK_SPEF (empty: estimates from placement),
# CHECK_CLOCKED, CHECK_SCOPES, CHECK_ACTIVITY (one SAIF file), CHECK_OUT (the
# table), CHECK_MACRO_LIBS, CHECK_MIN_ANNOTATED (95 unless given), LIBS_TT,
# PLATFORM_DIR, THREADS.

proc fail {message} {
    puts "power_breakdown: cannot run: $message"
    exit 1
}

foreach variable {CHECK_DB CHECK_SDC CHECK_SCOPES CHECK_ACTIVITY CHECK_OUT LIBS_TT PLATFORM_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { fail "$variable is not set" }
}
foreach file [list $::env(CHECK_DB) $::env(CHECK_SDC) $::env(CHECK_ACTIVITY)] {
    if {![file readable $file]} { fail "$file is missing" }
}
set min_annotated [expr {[info exists ::env(CHECK_MIN_ANNOTATED)] ? $::env(CHECK_MIN_ANNOTATED) : 95.0}]

set_thread_count $::env(THREADS)
foreach lib $::env(LIBS_TT) { read_liberty $lib }
if {[info exists ::env(CHECK_MACRO_LIBS)]} {
    foreach lib $::env(CHECK_MACRO_LIBS) { read_liberty $lib }
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_CLOCKED)] && $::env(CHECK_CLOCKED) eq "1"} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}

# Registers and their input cones. A logic cell goes to the first register
# group, in name order, whose data inputs it reaches.
set cone [dict create]
set registers [lsort [lmap cell [all_registers -cells] { get_full_name $cell }]]
foreach name $registers {
    set group [regsub {(\[[0-9]+\])*(_reg)?(\$[^ ]*)?(_[0-9]+_)?$} $name {}]
    dict lappend groups $group $name
}
foreach group [lsort [dict keys $groups]] {
    set pins {}
    foreach name [dict get $groups $group] {
        foreach pin [get_pins -quiet [list $name/D $name/SE $name/SI $name/CE $name/WE*]] { lappend pins $pin }
    }
    if {$pins eq ""} continue
    foreach cell [get_cells -quiet [get_fanin -to $pins -only_cells]] {
        set cell_name [get_full_name $cell]
        if {![dict exists $cone $cell_name]} { dict set cone $cell_name $group }
    }
}

# A buffer or inverter counts toward the first cell behind it that is
# neither, walking back through its input.
proc root_of {name} {
    for {set step 0} {$step < 64} {incr step} {
        set liberty [get_lib_cells -quiet -of_objects [get_cells $name]]
        if {$liberty eq "" || !([$liberty is_buffer] || [$liberty is_inverter])} { return $name }
        set input [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"]
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} { return $name }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            set port [get_ports -quiet -of_objects $net]
            if {$port ne ""} { return "port:[get_full_name $port]" }
            return $name
        }
        set name [get_full_name [get_cells -of_objects [lindex $driver 0]]]
    }
    return $name
}

# A driving cell without a hierarchical name counts toward the first named
# register or port behind it.
set sources [dict create]
proc source_of {name} {
    if {[string first . $name] >= 0 || [string match port:* $name]} { return $name }
    if {[dict exists $::sources $name]} { return [dict get $::sources $name] }
    set found $name
    set pins [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"]
    if {$pins ne ""} {
        foreach pin [get_fanin -to $pins -startpoints_only] {
            set pin_name [get_full_name $pin]
            if {[string first . $pin_name] >= 0} {
                set found [regsub {\.[^.]*$} [string map {/ .} $pin_name] {}]
                break
            }
        }
    }
    dict set ::sources $name $found
    return $found
}

set totals [dict create]
set worst_share 100.0
foreach scope $::env(CHECK_SCOPES) {
    read_saif -scope $scope $::env(CHECK_ACTIVITY)
    set report_file $::env(CHECK_OUT).annotation
    report_activity_annotation > $report_file
    set file [open $report_file]
    set report [read $file]
    close $file
    set annotated 0
    set missing -1
    foreach line [split $report \n] {
        if {[regexp {^\s*(saif|vcd)\s+(\d+)\s*$} $line -> source count]} {
            incr annotated $count
        } elseif {[regexp {^\s*unannotated\s+(\d+)\s*$} $line -> count]} {
            set missing $count
        }
    }
    if {$missing < 0 || $annotated + $missing == 0} { fail "no annotation figures for $scope" }
    set share [expr {100.0 * $annotated / ($annotated + $missing)}]
    if {$share < $min_annotated} { fail [format "%.1f%% of pins annotated at %s, below %g%%" $share $scope $min_annotated] }
    set worst_share [expr {min($worst_share, $share)}]
    foreach inst [sta::network_leaf_instances] {
        set name [get_full_name $inst]
        lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
        if {[dict exists $totals $name]} {
            lassign [dict get $totals $name] a b c
            dict set totals $name [list [expr {$a + $internal}] [expr {$b + $switching}] [expr {$c + $leakage}]]
        } else {
            dict set totals $name [list $internal $switching $leakage]
        }
    }
}

set out [open $::env(CHECK_OUT) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tcone\troot"
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    lassign [dict get $totals $name] internal switching leakage
    if {$internal + $switching + $leakage == 0.0} continue
    set group [expr {[dict exists $cone $name] ? [dict get $cone $name] : ""}]
    set root [root_of $name]
    if {$root eq $name} { set root "" }
    if {$root ne ""} { set root [source_of $root] }
    puts $out [join [list $name $cell $internal $switching $leakage $group $root] \t]
}
close $out
puts [format "power_breakdown: %d instances of %s in %d scopes, %.1f%% of pins annotated at least" \
    [dict size $totals] [[ord::get_db_block] getName] [llength $::env(CHECK_SCOPES)] $worst_share]
