#!/usr/bin/env bash
# Build and run every unit testbench in tb/unit
#
# usage: make unit, or scripts/run_unit_benches.sh [-w WORK_DIR] [-j THREADS] with SIM_TWO_STATE set
#
# A bench whose top module selects runs with a case on +test=NAME is run once
# for each name, and passes only when every run passes. Checks that look inside
# the design stay out of a bench NAME_tb.sv, which sign-off may run too, and go
# in NAME_probe.sv, bound into the design and built with that bench alone.
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/unit
threads=4

# the simulator's two-state command, which make sets from tools/sim.mk
if [ -z "${SIM_TWO_STATE:-}" ]; then
    echo "FAIL: SIM_TWO_STATE is not set; run make unit"
    exit 1
fi
while getopts "w:j:" option; do
    case $option in
        w) work=$OPTARG ;;
        j) threads=$OPTARG ;;
        *) echo "usage: $0 [-w WORK_DIR] [-j THREADS]" >&2; exit 2 ;;
    esac
done

# The clock gate cell's behavioural model stands in for the kit's.
sources=(rtl/*.sv sim/*.sv tb/unit/icg_cell.sv)

# A run passes when it exits with 0, reports no error, and ends with
# BENCH PASS or with a count of tests of which none failed. A probed run must
# also show the probe's closing line, which it prints after the bench's own.
run_passed() {
    local log=$1
    local probed=$2
    local last
    if grep -q -e '%Error' -e '%Fatal' -e 'BENCH FAIL' "$log"; then
        return 1
    fi
    if [ "$probed" = yes ] && ! grep -q '^probe: ' "$log"; then
        return 1
    fi
    # the simulator's own report lines start with "- "
    last=$(grep -v -e '^- ' -e '^probe: ' "$log" | tail -n 1)
    [ "$last" = "BENCH PASS" ] || grep -Eq '^tests: [0-9]+ passed, 0 failed$' "$log"
}

mkdir -p "$work"
benches=(tb/unit/*_tb.sv)
if [ ! -e "${benches[0]}" ]; then
    echo "FAIL: no unit testbench in tb/unit"
    exit 1
fi

failed=0
for bench in "${benches[@]}"; do
    top=$(basename "$bench" .sv)
    out=$work/$top
    rm -rf "$out"
    mkdir -p "$out"

    probes=()
    probed=no
    if [ -e "tb/unit/${top%_tb}_probe.sv" ]; then
        probes=("tb/unit/${top%_tb}_probe.sv")
        probed=yes
    fi

    if ! $SIM_TWO_STATE --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$threads" \
            --top-module "$top" -Mdir "$out/obj" "${sources[@]}" "${probes[@]}" "$bench" > "$out/build.log" 2>&1 \
            || [ ! -x "$out/obj/V$top" ]; then
        echo "FAIL: $top (build, see $out/build.log)"
        failed=$((failed + 1))
        continue
    fi

    mapfile -t runs < <(sed -n 's/^ *"\([a-z_0-9]*\)": *run_.*/\1/p' "$bench")
    if [ ${#runs[@]} -eq 0 ]; then
        runs=("")
    fi

    misses=()
    for run in "${runs[@]}"; do
        name=${run:-default}
        log=$out/$name.log
        args=()
        if [ -n "$run" ]; then
            args=("+test=$run")
        fi
        timeout 600 "$out/obj/V$top" "${args[@]}" > "$log" 2>&1
        status=$?
        if [ $status -ne 0 ] || ! run_passed "$log" "$probed"; then
            misses+=("$name")
        fi
    done

    if [ ${#misses[@]} -eq 0 ]; then
        echo "PASS: $top (${#runs[@]} runs)"
    else
        echo "FAIL: $top (${#misses[@]} of ${#runs[@]} runs: ${misses[*]}, logs in $out)"
        failed=$((failed + 1))
    fi
done

echo "$((${#benches[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
