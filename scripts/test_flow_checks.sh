#!/bin/sh
# The CI checks of a level pass on its stitched placement and fail, with the
# fault expected, on bad constraints and on bad copies of the database.
#
#   test_flow_checks.sh LEVEL FLOW_DIR SDC GOOD_DB WORK ROUTER...

set -eu
level=$1
flow_dir=$2
sdc=$3
good=$4
work=$5
shift 5
cases=tests/cases/flow_checks/mutations.tcl
rm -rf "$work"
mkdir -p "$work"
faults=0

# run NAME DATABASE SDC: the checks stage on a copy in its own folder
run() {
    folder=$work/$1 database=$2 constraints=$3 log=$work/$1.log
    shift 3
    mkdir -p "$folder"
    cp "$database" "$folder/stitch.odb"
    env FLOW_LEVEL="$level" FLOW_STAGE=checks FLOW_BUILD="$folder" FLOW_SDC="$constraints" \
        FLOW_SETTINGS="flow/$flow_dir/settings.tcl" "$@" "flow/$flow_dir/checks.tcl" >"$log" 2>&1
}
# expect NAME FAULT DATABASE SDC: the checks fail, and name FAULT
expect() {
    name=$1 fault=$2 database=$3 constraints=$4
    shift 4
    if run "$name" "$database" "$constraints" "$@"; then
        echo "test_flow_checks: FAIL $name passed the checks"
        return 1
    elif ! grep -q "FAULT .*$fault" "$work/$name.log"; then
        echo "test_flow_checks: FAIL $name failed, but not with '$fault'"
        return 1
    fi
    echo "test_flow_checks: $name caught ($fault)"
}

if ! run good "$good" "$sdc" "$@"; then
    echo "test_flow_checks: FAIL the good database fails, see $work/good.log"
    faults=$((faults + 1))
fi

# constraints that match nothing, and an output left without a budget
{ cat "$sdc"; echo 'set_false_path -from [get_ports no_such_port]'; } >"$work/unmatched.sdc"
expect unmatched_port "constraint matches nothing" "$good" "$work/unmatched.sdc" "$@" || faults=$((faults + 1))
grep -v 'set_output_delay' "$sdc" >"$work/no_output_delay.sdc"
expect unconstrained_output "check_setup" "$good" "$work/no_output_delay.sdc" "$@" || faults=$((faults + 1))

"$@" "$cases" >"$work/cases.log" 2>&1
for name in $(sed -n 's/^case \([a-z_]*\): .*/\1/p' "$work/cases.log"); do
    fault=$(sed -n "s/^case $name: //p" "$work/cases.log")
    if ! env MUTATION="$name" GOOD_DB="$good" BAD_DB="$work/$name.odb" "$@" "$cases" >"$work/$name.mutation.log" 2>&1; then
        echo "test_flow_checks: FAIL could not make $name, see $work/$name.mutation.log"
        faults=$((faults + 1))
        continue
    fi
    expect "$name" "$fault" "$work/$name.odb" "$sdc" "$@" || faults=$((faults + 1))
done

if [ $faults -gt 0 ]; then
    echo "test_flow_checks: FAILED, $faults faults"
    exit 1
fi
echo "test_flow_checks: passed"
