# Flat timing of the top with every tile's own netlist and parasitics, in one
# mode, setup and hold at SS and FF. Prints "CHECK flat_timing_MODE ...".
#
# CHECK_MODE          mode name, for the verdict line
# CHECK_SDC           the top's constraints of that mode
# CHECK_TOP_NETLIST   CHECK_TILE_NETLIST   netlists of both levels
# CHECK_TOP_SPEF      the top's parasitics
# CHECK_TILE_SPEF     the tile's parasitics, read at every tile instance
# CHECK_TOP_CLOCKED   1 once the top has its clock tree; before that every
#                     clock is ideal, as the top's tree will balance its
#                     registers with the tiles' own
# CHECK_REPORTS       folder for the path reports
# CHECK_TOP_MODULE    the top's module, rumonge_bfn unless given

proc fail {message} {
    set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "unknown"}]
    puts "flat_timing_$mode: $message"
    puts "CHECK flat_timing_$mode FAIL cannot run"
    exit 1
}

foreach variable {CHECK_MODE CHECK_SDC CHECK_TOP_NETLIST CHECK_TILE_NETLIST CHECK_TOP_SPEF CHECK_TILE_SPEF
                  CHECK_REPORTS LIBS_SS LIBS_FF} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
foreach file [list $::env(CHECK_SDC) $::env(CHECK_TOP_NETLIST) $::env(CHECK_TILE_NETLIST) \
                  $::env(CHECK_TOP_SPEF) $::env(CHECK_TILE_SPEF)] {
    if {![file readable $file]} { fail "$file is missing" }
}
set mode $::env(CHECK_MODE)
file mkdir $::env(CHECK_REPORTS)
set_thread_count $::env(THREADS)

# both corners, the SRAMs' single view in each
define_corners ss ff
foreach corner {ss ff} {
    foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(CHECK_MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}

# both levels, flat
read_verilog $::env(CHECK_TOP_NETLIST)
read_verilog $::env(CHECK_TILE_NETLIST)
set top_module [expr {[info exists ::env(CHECK_TOP_MODULE)] ? $::env(CHECK_TOP_MODULE) : "rumonge_bfn"}]
if {[catch {link_design $top_module} message]} { fail "link: $message" }
set tiles [get_cells -filter "ref_name == beam_tile" *]
if {[llength $tiles] == 0} { fail "no beam_tile instance in the top" }

# parasitics of the top's nets, then of each tile's
read_spef $::env(CHECK_TOP_SPEF)
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
}

# The port budgets count from at_mean_arrival, which the sign-off helper
# would take over every register of the flat design, tiles' included. A copy
# of the constraints sources flat_mean_arrival.tcl in the helper's place, so
# that only the top level's own registers count, as they do at sign-off.
set file [open $::env(CHECK_SDC)]
set constraints [read $file]
close $file
set helper_line {(?n)^[ \t]*source[ \t]+\S*/sdc\.tcl[ \t]*$}
set ours [file join [file dirname [file normalize [info script]]] flat_mean_arrival.tcl]
set sourced [regsub -all $helper_line $constraints [list source $ours] constraints]
if {$sourced != 1} { fail "$::env(CHECK_SDC) sources the sign-off helper $sourced times, not once" }
set sdc $::env(CHECK_REPORTS)/flat_$mode.sdc
set file [open $sdc w]
puts -nonewline $file $constraints
close $file

# Behind the clock tree the reference pins are found only with
# clock_tree_built set before the constraints are read.
set clocked [expr {[info exists ::env(CHECK_TOP_CLOCKED)] && $::env(CHECK_TOP_CLOCKED) eq "1"}]
if {$clocked} {
    set clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} { fail "constraints: $message" }
    set_propagated_clock [all_clocks]
    set clocks "propagated clocks"
} else {
    if {[catch {read_sdc $sdc} message]} { fail "constraints: $message" }
    set clocks "ideal clocks, since the top has no clock tree yet"
}
if {$clocked && ![dict size $::flat_arrival::references]} { fail "the constraints took no reference pin" }

# Unclocked registers would read as met. Spare flops (spare_*) are left
# out: they wait for metal-only changes with their clock tied off.
set setup_report $::env(CHECK_REPORTS)/flat_$mode.setup.rpt
check_setup -verbose -no_clock > $setup_report
set file [open $setup_report]
set unclocked 0
set spare_pins 0
set warned 0
set listing 0
foreach line [split [read $file] \n] {
    if {[regexp -nocase {unclocked|no clock} $line]} {
        set warned 1
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
        if {[string match spare_* $pin]} { incr spare_pins } else { incr unclocked }
    } else {
        set listing 0
    }
}
close $file
if {$warned && $unclocked + $spare_pins == 0} { set unclocked 1 }

group_path -name input_ports -from [all_inputs -no_clocks]
group_path -name output_ports -to [all_outputs]

proc is_port {pin} {
    return [$pin is_top_level_port]
}

# paths between registers, tiles' and top's alike
set report $::env(CHECK_REPORTS)/flat_$mode.rpt
file delete $report
set worst [dict create]
foreach {corner delay} {ss max ff max ss min ff min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} { fail "no $delay path at $corner" }
    foreach path $paths {
        set slack [get_property $path slack]
        set key "$corner $delay"
        if {[is_port [get_property $path startpoint]] || [is_port [get_property $path endpoint]]} continue
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
    }
    if {![dict exists $worst "$corner $delay"]} { fail "no $delay path between registers at $corner" }
    report_checks -path_delay $delay -scenes $corner -group_path_count 5 -sort_by_slack -digits 1 >> $report
}
set setup_ss [dict get $worst "ss max"]
set setup_ff [dict get $worst "ff max"]
set hold_ss [dict get $worst "ss min"]
set hold_ff [dict get $worst "ff min"]

# port classes; ports that no pattern names form a class of their own
set classes {
    antenna    {ant_*}
    upstream   {up_*}
    downstream {dn_*}
    ahb        {ahb_*}
    scan_en    {scan_en}
    scan       {scan_in* scan_out*}
    resets     {*_rst_n}
}
set data_ports [concat [all_inputs -no_clocks] [all_outputs]]
set named {}
foreach {class patterns} $classes {
    dict set class_ports $class [get_ports -quiet $patterns]
    foreach port [dict get $class_ports $class] { dict set named [get_full_name $port] 1 }
}
set others [lmap port $data_ports { if {[dict exists $named [get_full_name $port]]} continue; set port }]
if {[llength $others]} {
    dict set class_ports other $others
    lappend classes other [lmap port $others { get_full_name $port }]
}

proc worst_path {corner delay args} {
    set found {}
    foreach path [find_timing_paths {*}$args -path_delay $delay -scenes $corner -sort_by_slack \
                      -group_path_count 1 -endpoint_path_count 1] {
        if {$found eq "" || [get_property $path slack] < [get_property $found slack]} { set found $path }
    }
    return $found
}

proc describe {path} {
    format "%.1f ps, %s to %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Port paths are judged at SS for setup and at FF for hold, and the other
# two are printed. A class with a port that is not held constant
# must show at least one path, or its budgets went unread.
set port_report $::env(CHECK_REPORTS)/flat_$mode.ports.rpt
file delete $port_report
set worst_port [dict create]
set class_lines {}
set missing {}
foreach {class patterns} $classes {
    set ports [dict get $class_ports $class]
    set inputs [lmap port $ports { if {[get_property $port direction] ne "input"} continue; set port }]
    set outputs [lmap port $ports { if {[get_property $port direction] ne "output"} continue; set port }]
    set live 0
    foreach port $ports {
        if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} { set live 1 }
    }
    set figures {}
    set found 0
    foreach {corner delay} {ss max ff min ff max ss min} {
        set paths {}
        if {[llength $inputs]} { lappend paths [worst_path $corner $delay -from $inputs] }
        if {[llength $outputs]} { lappend paths [worst_path $corner $delay -to $outputs] }
        set path ""
        foreach candidate $paths {
            if {$candidate ne "" && ($path eq "" || [get_property $candidate slack] < [get_property $path slack])} {
                set path $candidate
            }
        }
        set label "[expr {$delay eq "max" ? "setup" : "hold"}] [string toupper $corner]"
        if {$path eq ""} {
            lappend figures "$label none"
            continue
        }
        incr found
        set slack [get_property $path slack]
        lappend figures [format "%s %.1f ps" $label $slack]
        set key "$corner $delay"
        if {![dict exists $worst_port $key] || $slack < [get_property [dict get $worst_port $key] slack]} {
            dict set worst_port $key $path
        }
        if {$key in {"ss max" "ff min"}} {
            report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] -path_delay $delay \
                -scenes $corner -format full_clock_expanded -digits 1 >> $port_report
        }
    }
    if {$live && !$found} { lappend missing $class }
    lappend class_lines [format "ports %s (%s), %d in, %d out: %s" $class [join $patterns " "] \
        [llength $inputs] [llength $outputs] [join $figures ", "]]
}

puts [format "flat_timing_%s: %d tiles, %s" $mode [llength $tiles] $clocks]
if {$unclocked} {
    puts "flat_timing_$mode: unclocked registers, see $setup_report"
}
if {$spare_pins} {
    puts "flat_timing_$mode: $spare_pins spare [expr {$spare_pins == 1 ? "flop" : "flops"}] with a tied clock left out"
}
dict for {clock figures} $::flat_arrival::references {
    dict for {corner times} [dict get $figures corners] {
        puts [format "flat_timing_%s: %s at %s, mean arrival of %d top-level registers %.1f ps, reference %s at %.1f ps" \
            $mode $clock [string toupper $corner] [dict get $figures registers] [dict get $times mean] \
            [dict get $figures pin] [dict get $times arrival]]
    }
}
foreach line $class_lines {
    puts "flat_timing_$mode: $line"
}
foreach key {"ss max" "ff min" "ff max" "ss min"} {
    set label "[expr {[lindex $key 1] eq "max" ? "setup" : "hold"}] [string toupper [lindex $key 0]]"
    set judged [expr {$key in {"ss max" "ff min"} ? "" : ", not judged"}]
    if {[dict exists $worst_port $key]} {
        puts "flat_timing_$mode: worst port path, $label [describe [dict get $worst_port $key]]$judged"
    } else {
        puts "flat_timing_$mode: worst port path, $label none$judged"
    }
}
set port_figures {}
set ports_met [expr {[llength $missing] == 0}]
foreach {key label} {"ss max" "setup SS" "ff min" "hold FF"} {
    if {[dict exists $worst_port $key]} {
        set slack [get_property [dict get $worst_port $key] slack]
        lappend port_figures [format "%s %.1f ps" $label $slack]
        if {$slack < 0} { set ports_met 0 }
    } else {
        lappend port_figures "$label none"
        set ports_met 0
    }
}
if {[llength $missing]} {
    lappend port_figures "no path in [join $missing {, }]"
}
set registers_met [expr {$setup_ss >= 0 && $setup_ff >= 0 && $hold_ss >= 0 && $hold_ff >= 0 && $unclocked == 0}]
set verdict [expr {$registers_met && $ports_met ? "PASS" : "FAIL"}]
puts [format "CHECK flat_timing_%s %s between registers: setup SS %.1f ps, FF %.1f ps, hold SS %.1f ps, FF %.1f ps, port paths: %s" \
    $mode $verdict $setup_ss $setup_ff $hold_ss $hold_ff [join $port_figures ", "]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
