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
if {[catch {link_design rumonge_bfn} message]} { fail "link: $message" }
set tiles [get_cells -filter "ref_name == beam_tile" *]
if {[llength $tiles] == 0} { fail "no beam_tile instance in the top" }

# parasitics of the top's nets, then of each tile's
read_spef $::env(CHECK_TOP_SPEF)
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
}

# Behind the clock tree the port budgets count from the registers' mean
# arrival, which the constraints find only with clock_tree_built set before
# they are read. Flat, the tiles' registers count into that mean.
if {[info exists ::env(CHECK_TOP_CLOCKED)] && $::env(CHECK_TOP_CLOCKED) eq "1"} {
    set clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    set clocks "propagated clocks"
} else {
    read_sdc $::env(CHECK_SDC)
    set clocks "ideal clocks, since the top has no clock tree yet"
}

# unclocked registers would read as met
set setup_report $::env(CHECK_REPORTS)/flat_$mode.setup.rpt
check_setup -verbose -no_clock > $setup_report
set file [open $setup_report]
set unclocked [regexp -nocase {unclocked|no clock} [read $file]]
close $file

# Port budgets count from the mean clock arrival of the registers. Flat, the
# tiles' registers join that mean and move it by some tens of ps, so port
# paths are reported here and judged by the sign-off of the top, which sees
# the tiles through their timing views. Paths between registers, tiles' and
# top's alike, are judged.
group_path -name input_ports -from [all_inputs]
group_path -name output_ports -to [all_outputs]

proc is_port {pin} {
    return [$pin is_top_level_port]
}

set report $::env(CHECK_REPORTS)/flat_$mode.rpt
file delete $report
set worst [dict create]
set worst_port [dict create]
foreach {corner delay} {ss max ff max ss min ff min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} { fail "no $delay path at $corner" }
    foreach path $paths {
        set slack [get_property $path slack]
        set key "$corner $delay"
        if {[is_port [get_property $path startpoint]] || [is_port [get_property $path endpoint]]} {
            if {![dict exists $worst_port $key] || $slack < [dict get $worst_port $key]} { dict set worst_port $key $slack }
        } elseif {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
        }
    }
    if {![dict exists $worst "$corner $delay"]} { fail "no $delay path between registers at $corner" }
    report_checks -path_delay $delay -scenes $corner -group_path_count 5 -sort_by_slack -digits 1 >> $report
}

set setup_ss [dict get $worst "ss max"]
set setup_ff [dict get $worst "ff max"]
set hold_ss [dict get $worst "ss min"]
set hold_ff [dict get $worst "ff min"]
puts [format "flat_timing_%s: %d tiles, %s" $mode [llength $tiles] $clocks]
if {$unclocked} {
    puts "flat_timing_$mode: unclocked registers, see $setup_report"
}
set verdict [expr {$setup_ss >= 0 && $setup_ff >= 0 && $hold_ss >= 0 && $hold_ff >= 0 && $unclocked == 0 ? "PASS" : "FAIL"}]
foreach key {"ss max" "ff max" "ss min" "ff min"} {
    if {[dict exists $worst_port $key]} {
        puts [format "flat_timing_%s: port paths, %s %s, worst %.1f ps against the flat mean arrival, not judged" \
            $mode [lindex $key 0] [expr {[lindex $key 1] eq "max" ? "setup" : "hold"}] [dict get $worst_port $key]]
    }
}
puts [format "CHECK flat_timing_%s %s between registers: setup SS %.1f ps, FF %.1f ps, hold SS %.1f ps, FF %.1f ps" \
    $mode $verdict $setup_ss $setup_ff $hold_ss $hold_ff]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
