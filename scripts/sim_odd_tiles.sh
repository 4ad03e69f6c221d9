#!/usr/bin/env bash
# Top-level testbench at 13 and 14 tiles, where a subcarrier takes 7 link words and the
# alignment buffer holds 896. Sign-off runs the bench at the default size only.
#
# usage: make sim-odd-tiles, or scripts/sim_odd_tiles.sh [TILES...] (default: 13 14) with SIM_TWO_STATE set
# RUNS overrides the list of runs, for example RUNS="+test=skew".
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD=${BUILD:-build}
THREADS=${THREADS:-4}

# the simulator's two-state command, which make sets from tools/sim.mk
if [ -z "${SIM_TWO_STATE:-}" ]; then
    echo "FAIL: SIM_TWO_STATE is not set; run make sim-odd-tiles"
    exit 1
fi
read -r -a runs <<< "${RUNS:-+test=workload +test=skew +test=gaps +test=slip +test=vectors}"
tiles_list=("$@")
if [ ${#tiles_list[@]} -eq 0 ]; then
    tiles_list=(13 14)
fi

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
models=(sim/fakeram7_256x256.sv sim/fakeram_256x128.sv
        "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
bench=(-Itb tb/bench_pkg.sv tb/rumonge_bfn_tb.sv)

status=0
for tiles in "${tiles_list[@]}"; do
    out=$BUILD/bench/odd$tiles
    mkdir -p "$out"
    echo "building the testbench at $tiles tiles"
    if ! $SIM_TWO_STATE --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$THREADS" \
            --top-module rumonge_bfn_tb -Mdir "$out/obj" \
            -GNUM_TILES="$tiles" "+define+BFN_DUT_PARAMETERS=#(.NUM_TILES($tiles))" \
            "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
        echo "FAIL: build at $tiles tiles, see $out/build.log"
        status=1
        continue
    fi
    for plusargs in "${runs[@]}"; do
        name=${plusargs#+test=}
        log=$out/$name.log
        "$out/obj/Vrumonge_bfn_tb" "$plusargs" +period_ns=0.889 > "$log" 2>&1 || true
        # the simulator's own report lines start with "- "
        last=$(grep -v '^- ' "$log" | tail -n 1)
        if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
            echo "PASS: $tiles tiles, $plusargs"
        else
            echo "FAIL: $tiles tiles, $plusargs, see $log"
            grep -m 5 "ERROR" "$log" || true
            status=1
        fi
    done
done
exit $status
