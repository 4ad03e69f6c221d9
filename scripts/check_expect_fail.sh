#!/bin/sh
# A check must fail on a bad input: pass only when COMMAND exits non-zero and
# prints the check's FAIL line.
#
#   check_expect_fail.sh NAME LOG -- COMMAND...

set -u
name=$1
log=$2
shift 2
[ "${1:-}" = "--" ] && shift
if [ $# -eq 0 ]; then
    echo "check_expect_fail: usage: check_expect_fail.sh NAME LOG -- COMMAND" >&2
    exit 2
fi

mkdir -p "$(dirname "$log")"
"$@" >"$log" 2>&1
status=$?
verdict=$(grep -E "^CHECK $name FAIL" "$log" | head -n 1)
if [ $status -eq 0 ]; then
    echo "check_expect_fail: $name passed a bad input, see $log"
    exit 1
elif [ -z "$verdict" ]; then
    echo "check_expect_fail: $name exited $status without its FAIL line, see $log"
    exit 1
fi
echo "check_expect_fail: $name failed as it must: $verdict"
