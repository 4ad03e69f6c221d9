#!/bin/sh
# Scan flush of one level: its chains are traced in the stitched netlist, and
# the flush testbench shifts a pattern through each of them in a two-state
# gate simulation with the cell models.
#
#   check_scan_flush.sh -n NAME -w WORK -d WRAPPER -c CELLS -l "LIBERTY" [-m "MODELS"] [-k CHAINS] -- NETLISTS...
#
# -m adds simulation models of the macros, and -k takes the chains from a
# file in place of the netlist, so that a cut netlist can be flushed with the
# chains of the good one.

set -u
name=
work=
wrapper=
cells=
liberty=
models=
chains_given=
while [ $# -gt 0 ]; do
    case $1 in
        -n) name=$2; shift 2 ;;
        -w) work=$2; shift 2 ;;
        -d) wrapper=$2; shift 2 ;;
        -c) cells=$2; shift 2 ;;
        -l) liberty=$2; shift 2 ;;
        -m) models=$2; shift 2 ;;
        -k) chains_given=$2; shift 2 ;;
        --) shift; break ;;
        *) echo "check_scan_flush: unknown option $1" >&2; exit 2 ;;
    esac
done
if [ -z "$name" ] || [ -z "$work" ] || [ -z "$wrapper" ] || [ -z "$cells" ] || [ $# -eq 0 ]; then
    echo "check_scan_flush: usage: check_scan_flush.sh -n NAME -w WORK -d WRAPPER -c CELLS -l LIBERTY -- NETLISTS" >&2
    exit 2
fi
here=$(dirname "$0")
mkdir -p "$work/netlists"

# the simulator's two-state command, which make sets from tools/sim.mk
if [ -z "${SIM_TWO_STATE:-}" ]; then
    echo "CHECK $name FAIL cannot run: SIM_TWO_STATE is not set; run it from make"
    exit 1
fi

# The flow may rewrite a netlist while we work, so we trace and simulate copies.
copies=
number=0
for netlist in "$@"; do
    number=$((number + 1))
    copy=$work/netlists/${number}_$(basename "$netlist")
    python3 "$here/check_netlist_names.py" "$netlist" "$copy" || { echo "CHECK $name FAIL cannot run: no netlist $netlist"; exit 1; }
    copies="$copies $copy"
done
# shellcheck disable=SC2086
set -- $copies

# chains
chains=$work/chains.txt
if [ -n "$chains_given" ]; then
    cp "$chains_given" "$chains" || { echo "CHECK $name FAIL cannot run: no chains in $chains_given"; exit 1; }
elif ! python3 "$here/check_scan_chains.py" "$@" --liberty $liberty >"$chains" 2>"$work/chains.log"; then
    cat "$work/chains.log"
    echo "CHECK $name FAIL cannot trace: $(tail -n 1 "$work/chains.log")"
    exit 1
fi
count=$(grep -c '^chain ' "$chains")
if [ "$count" -eq 0 ]; then
    echo "CHECK $name FAIL cannot run: no chains"
    exit 1
fi
echo "$name: $count chains, lengths $(cut -d' ' -f4 "$chains" | sort -n | uniq -c | awk '{printf "%s%sx%s", sep, $1, $2; sep=" "}')"

# gate simulation, rebuilt only when its inputs change; the testbench lies
# beside the wrapper
bench=$(dirname "$wrapper")/scan_flush_tb.sv
binary=$work/obj/Vscan_flush_tb
if ! "$here/stage.sh" -d "$work" -n build -i "$* $models $wrapper $bench $cells" -o "$binary" -- \
    $SIM_TWO_STATE --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_flush_tb \
        -GCHAINS="$count" -j "${THREADS:-4}" --Mdir "$work/obj" \
        "$cells"/*.v $models "$@" "$wrapper" "$bench"; then
    echo "CHECK $name FAIL cannot run: the simulation did not build, see $work/logs/build.log"
    exit 1
fi

# shift
plusargs=$(awk '{printf "+chain%s=%s,%s,%s ", $2, $3, $4, $5}' "$chains")
# shellcheck disable=SC2086
exec "$here/check_run.sh" -n "$name" -l "$work/flush.log" -t 600 -- "$binary" +check_name="$name" $plusargs
