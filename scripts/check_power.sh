#!/bin/sh
# Idle and partial-load power against full load, from the testbench's runs on
# the layout netlists of both levels.
#
#   check_power.sh [-a ACTIVITY] -- ROUTER...
#
# The testbench runs on the netlists with the cell models in a two-state
# simulation, once to find each run's steady window and once to write that
# window's activity as SAIF, and the router's timer turns the activity into
# power at the typical corner. The SRAMs count with the figures that the
# limits file gives them at full load, scaled by each macro's accesses in the
# same windows (power_sram.py). Idle is judged on standard cells and partial
# load on the total. The table and verdicts also go to power_summary.txt in
# the work folder. -a takes the activity from a folder and skips the
# simulations.
#
# Environment: CHECK_WORK, CHECK_CELLS, CHECK_MODELS (macro models),
# CHECK_BENCH (testbench files), CHECK_BENCH_DIR, CHECK_TILE_NETLIST,
# CHECK_TOP_NETLIST, CHECK_TILE_DB, CHECK_TOP_DB, CHECK_TILE_SDC,
# CHECK_TOP_SDC, CHECK_TILE_SPEF and CHECK_TOP_SPEF (empty: estimates from
# placement), CHECK_TILE_CLOCKED and CHECK_TOP_CLOCKED (1 once a level has its
# clock tree), CHECK_MACRO_LIBS, CHECK_LIMITS (with power.macro_mw),
# CHECK_PLUSARGS (optional, appended to every run of the testbench),
# CHECK_TOP_MODULE (the testbench's dut, rumonge_bfn unless given),
# CHECK_BENCHES_DIR (the check benches, tb/checks unless given), LIBS_TT,
# PLATFORM_DIR, THREADS.

set -u
here=$(dirname "$0")
activity_given=
while [ $# -gt 0 ]; do
    case $1 in
        -a) activity_given=$2; shift 2 ;;
        --) shift; break ;;
        *) echo "check_power: unknown option $1" >&2; exit 2 ;;
    esac
done

idle_limit=15
partial_limit=35
runs="workload partial_load idle"
work=$CHECK_WORK
top_module=${CHECK_TOP_MODULE:-rumonge_bfn}
benches=${CHECK_BENCHES_DIR:-tb/checks}
summary=$work/power_summary.txt

# A check that cannot run leaves its reason in the summary, so that no
# earlier table is handed off in its place.
cannot_run() {
    mkdir -p "$work"
    {
        echo "check_power: $1"
        echo "CHECK idle_power FAIL cannot run"
        echo "CHECK partial_load_power FAIL cannot run"
    } | tee "$summary"
    exit 1
}
rm -f "$summary"

# the simulator's two-state command, which make sets from tools/sim.mk
[ -n "${SIM_TWO_STATE:-}" ] || cannot_run "SIM_TWO_STATE is not set; run it from make"

[ $# -gt 0 ] || cannot_run "no router command"
mkdir -p "$work/inputs" "$work/activity" "$work/power"

# The flow may rewrite a level while we work, so we use copies.
for level in TILE TOP; do
    for kind in NETLIST DB; do
        eval "source=\${CHECK_${level}_${kind}:-}"
        [ -n "$source" ] && [ -f "$source" ] || cannot_run "no $kind of the $level level: '$source'"
        copy=$work/inputs/$(echo "$level" | tr 'A-Z' 'a-z').$(basename "$source")
        if [ "$kind" = NETLIST ]; then
            python3 "$here/check_netlist_names.py" "$source" "$copy" >/dev/null || cannot_run "cannot copy $source"
        else
            cp "$source" "$copy" || cannot_run "cannot copy $source"
        fi
        eval "${level}_${kind}=\$copy"
    done
    eval "source=\${CHECK_${level}_SPEF:-}"
    if [ -n "$source" ]; then
        copy=$work/inputs/$(echo "$level" | tr 'A-Z' 'a-z').$(basename "$source")
        cp "$source" "$copy" 2>/dev/null || cannot_run "no parasitics of the $level level: '$source'"
        eval "${level}_SPEF=\$copy"
    else
        eval "${level}_SPEF="
    fi
done

# what the figures rest on
basis() {
    if [ -n "$2" ]; then
        echo "$1 $3 netlist, extracted parasitics"
    else
        echo "$1 $3 netlist, parasitics estimated from placement"
    fi
}
stage_note="$(basis tile "${CHECK_TILE_SPEF:-}" "$(basename "$CHECK_TILE_NETLIST" .v)"), $(basis top "${CHECK_TOP_SPEF:-}" "$(basename "$CHECK_TOP_NETLIST" .v)")"

# steady window of a run from its log
window() {
    start=$(sed -n 's/^FIGURE steady_start_ns \([0-9.]*\)$/\1/p' "$1" | tail -n 1)
    end=$(sed -n 's/^FIGURE steady_end_ns \([0-9.]*\)$/\1/p' "$1" | tail -n 1)
    [ -n "$start" ] && [ -n "$end" ] || return 1
    echo "$start $end"
}

if [ -z "$activity_given" ]; then
    ls "$CHECK_CELLS"/*.v >/dev/null 2>&1 || cannot_run "no cell models in $CHECK_CELLS"
    simulation=$work/obj/activity
    bench_file=${CHECK_BENCH_DIR:-tb}/rumonge_bfn_tb.sv
    dut_line=$(grep -n "^ *$top_module\\b.* dut " "$bench_file" | head -n 1 | cut -d: -f1)
    [ -n "$dut_line" ] || cannot_run "no dut instance of $top_module in $bench_file"
    mkdir -p "$work"
    {
        cat "$benches/activity.vlt"
        echo "tracing_off -file \"*rumonge_bfn_tb.sv\" -lines 1-$((dut_line - 1))"
        echo "tracing_off -file \"*rumonge_bfn_tb.sv\" -lines $((dut_line + 1))-1000000"
    } >"$work/activity.vlt"
    # shellcheck disable=SC2086
    "$here/stage.sh" -d "$work" -n build -i "$TILE_NETLIST $TOP_NETLIST $CHECK_MODELS $CHECK_BENCH $CHECK_CELLS \
        $benches/activity.vlt $benches/activity_main.cpp" -o "$simulation" -- \
        $SIM_TWO_STATE --cc --exe --build --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
            --prefix Vsim --top-module rumonge_bfn_tb -j "${THREADS:-4}" --Mdir "$work/obj" -o activity \
            -I"${CHECK_BENCH_DIR:-tb}" "$work/activity.vlt" "$CHECK_CELLS"/*.v $CHECK_MODELS \
            "$TILE_NETLIST" "$TOP_NETLIST" $CHECK_BENCH "$benches/activity_main.cpp" ||
        cannot_run "the simulation of the netlists did not build, see $work/logs/build.log"

    # The runs are independent, so each pass runs them side by side.
    mkdir -p "$work/activity"
    plusargs=${CHECK_PLUSARGS:-}
    for run in $runs; do
        # shellcheck disable=SC2086
        timeout 3600 "$simulation" +test="$run" $plusargs >"$work/activity/$run.window.log" 2>&1 &
    done
    wait
    for run in $runs; do
        log=$work/activity/$run.window.log
        grep -qx "BENCH PASS" "$log" || cannot_run "run $run fails on the netlists, see $log"
        window "$log" >/dev/null || cannot_run "run $run prints no steady window, see $log"
    done

    # Full and idle load are steady, so they are compared over windows of
    # the same length. The partial load switches its groups on and off
    # within a symbol, so its window is the whole of it.
    read -r workload_start workload_end <<WINDOW
$(window "$work/activity/workload.window.log")
WINDOW
    read -r idle_start idle_end <<WINDOW
$(window "$work/activity/idle.window.log")
WINDOW
    read -r partial_start partial_end <<WINDOW
$(window "$work/activity/partial_load.window.log")
WINDOW
    length=$(awk -v a="$workload_start" -v b="$workload_end" -v c="$idle_start" -v d="$idle_end" \
        'BEGIN { x = b - a; y = d - c; print (x < y ? x : y) }')
    rm -f "$work/activity/windows.txt"
    for run in $runs; do
        case $run in
            workload) from=$workload_start; to=$(awk -v a="$from" -v l="$length" 'BEGIN { print a + l }') ;;
            idle) from=$idle_start; to=$(awk -v a="$from" -v l="$length" 'BEGIN { print a + l }') ;;
            partial_load) from=$partial_start; to=$partial_end ;;
        esac
        echo "$run $from $to" >>"$work/activity/windows.txt"
        # shellcheck disable=SC2086
        timeout 3600 "$simulation" +test="$run" $plusargs +activity_file="$work/activity/$run.saif" \
            +activity_from_ns="$from" +activity_to_ns="$to" >"$work/activity/$run.log" 2>&1 &
    done
    wait
    for run in $runs; do
        log=$work/activity/$run.log
        grep -qx "BENCH PASS" "$log" || cannot_run "run $run fails with its activity written, see $log"
        [ "$(window "$log")" = "$(window "$work/activity/$run.window.log")" ] ||
            cannot_run "run $run moved its window between the two simulations"
        grep -q "^activity: .* holds " "$log" || cannot_run "run $run wrote no activity, see $log"
    done
    activity=$work/activity
    echo "check_power: windows in ns: $(tr '\n' ';' <"$work/activity/windows.txt")"
else
    activity=$activity_given
fi
for run in $runs; do
    [ -s "$activity/$run.saif" ] || cannot_run "no activity $activity/$run.saif"
done

# SRAMs from their own pins in the same activity
[ -n "${CHECK_LIMITS:-}" ] && [ -f "$CHECK_LIMITS" ] || cannot_run "no limits file with the SRAM figures: '${CHECK_LIMITS:-}'"
# shellcheck disable=SC2086
python3 "$here/power_sram.py" --netlist "$TOP_NETLIST" --limits "$CHECK_LIMITS" --scope TOP/rumonge_bfn_tb/dut \
    --activity "$activity" --runs $runs --reference workload --output "$work/power/sram.json" >"$work/power/sram.log" 2>&1 ||
    { grep '^power_sram: ' "$work/power/sram.log"; cannot_run "no SRAM power, see $work/power/sram.log"; }

# power of each level, the tile at each of its instances
tiles=$(sed -n 's/^ *beam_tile \\\{0,1\}\([^ ]*\) .*/\1/p' "$TOP_NETLIST")
[ -n "$tiles" ] || cannot_run "no beam_tile instances in $TOP_NETLIST"
scope=TOP/rumonge_bfn_tb/dut
tile_scopes=$(for tile in $tiles; do printf '%s ' "$scope/$tile"; done)
for level in tile top; do
    case $level in
        tile) db=$TILE_DB; sdc=$CHECK_TILE_SDC; spef=$TILE_SPEF; scopes=$tile_scopes
              clocked=${CHECK_TILE_CLOCKED:-0} ;;
        top) db=$TOP_DB; sdc=$CHECK_TOP_SDC; spef=$TOP_SPEF; scopes=$scope
             clocked=${CHECK_TOP_CLOCKED:-0} ;;
    esac
    env CHECK_DB="$db" CHECK_SDC="$sdc" CHECK_SPEF="$spef" CHECK_CLOCKED="$clocked" CHECK_SCOPES="$scopes" CHECK_RUNS="$runs" \
        CHECK_ACTIVITY_DIR="$activity" CHECK_REPORTS="$work/power" \
        timeout 3600 "$@" "$here/check_power.tcl" >"$work/power/$level.log" 2>&1 ||
        { grep '^power: ' "$work/power/$level.log"; cannot_run "no power of the $level level, see $work/power/$level.log"; }
    grep '^power: ' "$work/power/$level.log"
done

# The SRAMs' Liberty views give a near-constant figure that tracks no access.
grep -h '^macros: ' "$work/power/top.log" |
    awk '{ printf "check_power: SRAM Liberty views, %s: %s mW, not used\n", $3, $4 }'

python3 "$here/power_summary.py" --levels "$work/power/tile.log" "$work/power/top.log" --sram "$work/power/sram.json" \
    --full workload --partial partial_load --idle idle --idle-limit "$idle_limit" --partial-limit "$partial_limit" \
    --basis "$stage_note" --output "$summary"
status=$?
if ! grep -q '^CHECK partial_load_power ' "$summary" 2>/dev/null; then
    cannot_run "no table of the figures"
fi
exit $status
