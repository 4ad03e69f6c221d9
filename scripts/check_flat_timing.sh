#!/bin/sh
# Flat timing of the top and its tiles in both modes, on copies of the
# netlists and parasitics. A level without extracted parasitics gets
# estimates from its placed database.
#
#   check_flat_timing.sh -- ROUTER...
#
# Environment: CHECK_WORK, CHECK_TOP_NETLIST, CHECK_TILE_NETLIST,
# CHECK_TOP_SPEF or CHECK_TOP_DB, CHECK_TILE_SPEF or CHECK_TILE_DB,
# CHECK_TOP_CLOCKED, CHECK_SDC_func, CHECK_SDC_shift, CHECK_MACRO_LIBS,
# CHECK_TOP_MODULE (optional), LIBS_SS, LIBS_FF, PLATFORM_DIR, THREADS.

set -u
here=$(dirname "$0")
[ "${1:-}" = "--" ] && shift
work=$CHECK_WORK
modes="func shift"
mkdir -p "$work"

cannot_run() {
    echo "flat_timing: $1"
    for mode in $modes; do
        echo "CHECK flat_timing_$mode FAIL cannot run"
    done
    exit 1
}
[ $# -gt 0 ] || cannot_run "no router command"

# copies of both levels, with parasitics extracted or estimated
for level in top tile; do
    upper=$(echo "$level" | tr 'a-z' 'A-Z')
    eval "netlist=\${CHECK_${upper}_NETLIST:-}"
    eval "spef=\${CHECK_${upper}_SPEF:-}"
    eval "database=\${CHECK_${upper}_DB:-}"
    cp "$netlist" "$work/$level.v" 2>/dev/null || cannot_run "no netlist of the $level: '$netlist'"
    if [ -n "$spef" ]; then
        cp "$spef" "$work/$level.spef" 2>/dev/null || cannot_run "no parasitics of the $level: '$spef'"
        echo "flat_timing: $level $(basename "$netlist"), parasitics from $(basename "$spef")"
    else
        cp "$database" "$work/$level.odb" 2>/dev/null || cannot_run "no database of the $level: '$database'"
        env CHECK_DB="$work/$level.odb" CHECK_SPEF="$work/$level.spef" \
            timeout 1800 "$@" "$here/check_flat_parasitics.tcl" >"$work/$level.parasitics.log" 2>&1 ||
            cannot_run "no parasitics estimated for the $level, see $work/$level.parasitics.log"
        echo "flat_timing: $level $(basename "$netlist"), parasitics estimated from placement"
    fi
done

status=0
for mode in $modes; do
    eval "sdc=\${CHECK_SDC_$mode:-}"
    env CHECK_MODE="$mode" CHECK_SDC="$sdc" CHECK_TOP_NETLIST="$work/top.v" CHECK_TILE_NETLIST="$work/tile.v" \
        CHECK_TOP_SPEF="$work/top.spef" CHECK_TILE_SPEF="$work/tile.spef" CHECK_REPORTS="$work" \
        "$here/check_run.sh" -n "flat_timing_$mode" -l "$work/$mode.log" -t 3600 -- \
        "$@" "$here/check_flat_timing.tcl" || status=1
done
exit $status
