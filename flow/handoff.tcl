# Hand-off timing of one mode at one corner (stage timing_MODE_CORNER) on
# the routed database and the handed-off parasitics of that corner. The
# level's script has set corner, read the corner's libraries and the
# database, and set port_groups: {NAME PATTERNS ...}, which must cover every
# port but the clocks.

set mode [lindex [split $stage _] end-1]
set handoff_dir $build_dir/handoff
set spef $handoff_dir/${level}_$corner.spef
set grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? "_$::env(GRADE)" : ""}]
set sdc constraints/$level$grade.$mode.sdc
set name ${level}_${mode}_$corner
file mkdir $handoff_dir/timing

# The parasitics go in ahead of the constraints, so that the port budgets
# count from the mean arrival on extracted wires. They are read again after
# the constraints, because the timer keeps the nets it reduced for that
# first arrival and would miss the loads set later.
read_spef $spef
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
write_sdc -no_timestamp -digits 4 $handoff_dir/timing/$name.sdc

proc ps {value} {
    if {$value eq ""} { return "-" }
    format %.1f $value
}

# Text of a report, with its errors raised, which with_output_to_variable
# would hide
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
}

proc names {objects} {
    lmap object $objects { get_full_name $object }
}

# ports under case analysis carry no timing
proc timed_ports {ports} {
    lmap port $ports {
        if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
        set port
    }
}

# worst path of one side from the inputs or to the outputs: {slack port}
proc worst_port_path {ports direction side} {
    if {![llength $ports]} { return {} }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst {}
    foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_count 1] {
        set slack [get_property $path slack]
        set pin [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name $pin]]
        }
    }
    return $worst
}

set report [open $handoff_dir/timing/$name.rpt w]
puts $report "$level timing, mode $mode, corner [string toupper $corner] (times in ps)"
puts $report ""
puts $report "database     $build_dir/final.odb"
puts $report "parasitics   $spef, read before and after the constraints"
puts $report "constraints  $sdc, clocks propagated, as held by the timer in $name.sdc"
puts $report "libraries    [llength [get_libs *]] at this corner alone, macros by their Liberty views"
puts $report ""

# Summary
set annotation [captured { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "cannot read the parasitic annotation report"
}
set setup_check [captured { check_setup -verbose }]
set setup_warnings [lsearch -all -inline -regexp [split $setup_check \n] {\S}]

set checks {}
foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_count 1] {
        set clock unclocked
        if {![catch {get_property $path endpoint_clock} capture] && $capture ni {"" NULL}} {
            set clock [get_full_name $capture]
        }
        set key [list $clock [$path check_role]]
        set slack [get_property $path slack]
        if {![dict exists $checks $key]} {
            dict set checks $key [list 0 $slack 0.0 0]
        }
        lassign [dict get $checks $key] count worst total failing
        incr count
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        dict set checks $key [list $count $worst $total $failing]
    }
}
if {![dict size $checks]} { error "no timed endpoint in mode $mode" }

puts $report "== Summary"
puts $report ""
puts $report [format "%-12s %-14s %9s %12s %10s %8s" clock check endpoints "worst slack" TNS failing]
set role_order {setup hold {output setup} {output hold} recovery removal}
set keys [lsort -index 1 [dict keys $checks]]
set keys [lsort -integer -index 2 [lmap key $keys {
    set rank [lsearch -exact $role_order [lindex $key 1]]
    list {*}$key [expr {$rank < 0 ? 99 : $rank}]
}]]
foreach key [lsort -index 0 [lmap key $keys { lrange $key 0 1 }]] {
    lassign [dict get $checks $key] count worst total failing
    puts $report [format "%-12s %-14s %9d %12s %10s %8d" {*}$key $count [ps $worst] [ps $total] $failing]
}
puts $report ""
foreach clock [all_clocks] {
    puts $report "[get_full_name $clock]: period [ps [get_property $clock period]]"
}
puts $report "worst setup [ps [sta::time_sta_ui [sta::worst_slack_cmd max]]],\
    worst hold [ps [sta::time_sta_ui [sta::worst_slack_cmd min]]],\
    setup TNS [ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "$unannotated drivers without parasitics[expr {$unannotated ? ":" : ""}]"
foreach line [split $annotation \n] {
    if {[string trim $line] ne "" && ![string match Found* $line]} { puts $report "    [string trim $line]" }
}
puts $report "check_setup: [expr {[llength $setup_warnings] ? "[llength $setup_warnings] lines" : "clean"}]"
foreach line $setup_warnings {
    puts $report "    $line"
}
puts $report ""

# Port budgets as the timer holds them, from the constraints it wrote
set budgets {}
set references {}
set file [open $handoff_dir/timing/$name.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay (\S+) } $line -> kind value]} {
        set sides [regexp -all -inline -- {-m(?:ax|in)\M} $line]
        if {![llength $sides]} { set sides {-max -min} }
        set scope $line
    } elseif {[string match "set_max_delay *-from *" $line]} {
        set scope [string range $line [string first " -from " $line] end]
        if {[string first " -to " $scope] >= 0} { set scope [string range $scope 0 [string first " -to " $scope]] }
        regexp {(\S+)$} $line -> value
        set sides bound
    } else {
        continue
    }
    if {[regexp {\[get_clocks \{([^\}]*)\}\] .*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock_name pin]} {
        dict set references $clock_name $pin 1
    }
    set listed [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $scope]
    if {[llength $listed] / 2 != [regexp -all {\[get_ports } $scope]} { error "cannot read the ports of: $line" }
    foreach {match ports} $listed {
        foreach port $ports {
            foreach side $sides {
                dict set budgets $port $side [format %g $value]
            }
        }
    }
}

proc budget {ports} {
    set parts {}
    foreach side {-max -min bound} label {max min "max delay"} {
        set values [lsort -unique -real [lmap port [names $ports] {
            expr {[dict exists $::budgets $port $side] ? [dict get $::budgets $port $side] : [continue]}
        }]]
        if {[llength $values]} { lappend parts "$label [join $values ,]" }
    }
    join $parts ", "
}

set clock_ports [names [get_ports -quiet [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]]]
set grouped {}
set port_rows {}
foreach {group patterns} $port_groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} { error "port group $group matches no port" }
    foreach port [names $ports] { dict set grouped $port $group }
    foreach direction {input output} {
        set members [get_ports -quiet $patterns -filter "direction == $direction"]
        if {![llength $members]} continue
        set timed [timed_ports $members]
        lappend port_rows [list $group $direction $members $timed \
            [worst_port_path $timed $direction max] [worst_port_path $timed $direction min]]
    }
}
set ungrouped [lmap port [get_ports *] {
    set port_name [get_full_name $port]
    if {[get_property $port direction] ni {input output bidirect tristate}} continue
    expr {[dict exists $grouped $port_name] || $port_name in $clock_ports ? [continue] : $port_name}
}]
if {[llength $ungrouped]} { error "ports in no port group: $ungrouped" }

puts $report "== Ports"
puts $report ""
puts $report "Worst slack of the paths from each group's inputs or to its outputs, with the"
puts $report "external delays of the constraints. Ports under case analysis are not timed,"
puts $report "and a dash marks a side with no timed path."
puts $report ""
puts $report [format "%-8s %-4s %5s %5s  %-32s %9s %-18s %9s %s" group dir ports timed budget setup port hold port]
foreach row $port_rows {
    lassign $row group direction members timed setup hold
    puts $report [format "%-8s %-4s %5d %5d  %-32s %9s %-18s %9s %s" $group [string map {input in output out} $direction] \
        [llength $members] [llength $timed] [budget $members] [ps [lindex $setup 0]] [lindex $setup 1] \
        [ps [lindex $hold 0]] [lindex $hold 1]]
}
puts $report ""

# Clock arrival at the rising-edge registers, midway between early and late
# as the port budgets count it. Macros and clock gates are no sinks.
puts $report "== Clocks"
puts $report ""
puts $report "Insertion delay at the registers' clock pins: the midway arrival (between"
puts $report "early and late, derates included) as the port budgets count it, and the"
puts $report "earliest early and latest late arrival. The budget mean is mean_clock_arrival"
puts $report "as the constraints compute it, and should equal the mean here."
puts $report ""
puts $report [format "%-12s %9s %8s %8s %8s %9s %9s %10s" clock registers min mean max earliest latest "budget mean"]
set arrivals {}
foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set times {}
    set earliest ""
    set latest ""
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        dict set times [get_full_name $pin] [expr {($early + $late) / 2 - $edge}]
        set earliest [expr {$earliest eq "" ? $early - $edge : min($earliest, $early - $edge)}]
        set latest [expr {$latest eq "" ? $late - $edge : max($latest, $late - $edge)}]
    }
    if {![dict size $times]} {
        puts $report [format "%-12s %9d" $clock_name 0]
        continue
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set arrivals $clock_name [list $mean $times]
    puts $report [format "%-12s %9d %8s %8s %8s %9s %9s %10s" $clock_name [llength $values] \
        [ps [tcl::mathfunc::min {*}$values]] [ps $mean] [ps [tcl::mathfunc::max {*}$values]] \
        [ps $earliest] [ps $latest] [ps [mean_clock_arrival $clock_name]]]
}
puts $report ""
dict for {clock_name pins} $references {
    foreach pin [dict keys $pins] {
        set midway [expr {[dict exists $arrivals $clock_name] ? [ps [dict get [lindex [dict get $arrivals $clock_name] 1] $pin]] : "-"}]
        puts $report "$clock_name port budgets count from $pin (midway arrival $midway)"
    }
}
puts $report ""

puts $report "Registers on the paths of each port group against their clock's mean arrival"
puts $report "(offset = midway arrival - mean)."
puts $report ""
puts $report [format "%-8s %-4s %-12s %9s %8s %8s  %s" group dir clock registers min max "farthest register"]
foreach row $port_rows {
    lassign $row group direction members timed
    if {![llength $timed]} continue
    if {$direction eq "input"} {
        set pins [get_fanout -from $timed -endpoints_only]
    } else {
        set pins [get_fanin -to $timed -startpoints_only]
    }
    set registers [lsort -unique [lmap pin $pins {
        if {[$pin is_top_level_port]} continue
        get_full_name [$pin instance]
    }]]
    dict for {clock_name entry} $arrivals {
        lassign $entry mean times
        set offsets {}
        foreach register $registers {
            set clock_pin $register/CLK
            if {[dict exists $times $clock_pin]} { dict set offsets $register [expr {[dict get $times $clock_pin] - $mean}] }
        }
        if {![dict size $offsets]} continue
        set farthest [lindex [lsort -real -decreasing -stride 2 -index 1 [dict map {register offset} $offsets { expr {abs($offset)} }]] 0]
        puts $report [format "%-8s %-4s %-12s %9d %8s %8s  %s (%s)" $group [string map {input in output out} $direction] $clock_name \
            [dict size $offsets] [ps [tcl::mathfunc::min {*}[dict values $offsets]]] \
            [ps [tcl::mathfunc::max {*}[dict values $offsets]]] $farthest [ps [dict get $offsets $farthest]]]
    }
}
puts $report ""

# Worst paths of each path group, and the worst of each port group
puts $report "== Setup paths"
puts $report ""
puts $report [captured { report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 }]
puts $report "== Hold paths"
puts $report ""
puts $report [captured { report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 }]
puts $report "== Worst path of each port group"
puts $report ""
foreach row $port_rows {
    lassign $row group direction members timed setup hold
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach worst [list $setup $hold] side {max min} {
        if {![llength $worst]} continue
        puts $report [captured { report_checks $option [get_ports [lindex $worst 1]] -path_delay $side \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 }]
    }
}
close $report

flow_figure setup_ps [ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
flow_figure hold_ps [ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]
flow_figure unannotated_drivers $unannotated
