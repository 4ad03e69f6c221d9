#!/bin/sh
# The floorplan check passes on a good placed level and fails, on the rule
# expected, on each bad copy that tests/cases/check_floorplan makes of it.
#
#   test_check_floorplan.sh LEVEL FLOW_DIR GOOD_DB WORK ROUTER...

set -eu
level=$1
settings=flow/$2/settings.tcl
good=$3
work=$4
shift 4
cases=tests/cases/check_floorplan/mutations.tcl
rm -rf "$work"
mkdir -p "$work"
faults=0

# expect NAME RULE DATABASE SETTINGS: the check fails, on RULE
expect() {
    name=$1 rule=$2 database=$3 level_settings=$4
    shift 4
    if env CHECK_LEVEL="$level" CHECK_DB="$database" CHECK_SETTINGS="$level_settings" "$@" scripts/check_floorplan.tcl >"$work/$name.log" 2>&1; then
        echo "test_check_floorplan: FAIL $name passed the check"
        return 1
    elif ! grep -q "FAIL $rule:" "$work/$name.log"; then
        echo "test_check_floorplan: FAIL $name failed, but not on rule $rule"
        return 1
    fi
    echo "test_check_floorplan: $name caught by rule $rule"
}

if ! env CHECK_LEVEL="$level" CHECK_DB="$good" CHECK_SETTINGS="$settings" "$@" scripts/check_floorplan.tcl >"$work/good.log" 2>&1; then
    echo "test_check_floorplan: FAIL the good database fails, see $work/good.log"
    faults=$((faults + 1))
fi

sed 's/^set utilization .*/set utilization 0.70/' "$settings" >"$work/settings.tcl"
expect settings settings "$good" "$work/settings.tcl" "$@" || faults=$((faults + 1))

"$@" "$cases" >"$work/cases.log" 2>&1
for name in $(grep -E '^[a-z0-9_]+ [a-z]+$' "$work/cases.log" | cut -d' ' -f1); do
    rule=$(grep -E "^$name " "$work/cases.log" | cut -d' ' -f2)
    if ! env MUTATION="$name" GOOD_DB="$good" BAD_DB="$work/$name.odb" "$@" "$cases" >"$work/$name.mutation.log" 2>&1; then
        echo "test_check_floorplan: FAIL could not make $name, see $work/$name.mutation.log"
        faults=$((faults + 1))
        continue
    fi
    expect "$name" "$rule" "$work/$name.odb" "$settings" "$@" || faults=$((faults + 1))
done

if [ $faults -gt 0 ]; then
    echo "test_check_floorplan: FAILED, $faults faults"
    exit 1
fi
echo "test_check_floorplan: passed"
