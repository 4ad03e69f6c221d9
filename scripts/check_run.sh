#!/bin/sh
# Run a simulation that judges one check, and pass only when it ends well and
# prints that check's PASS line (and every line asked for with -r).
#
#   check_run.sh -n NAME -l LOG [-t SECONDS] [-r LINE]... -- COMMAND...

set -u

name=
log=
limit=1800
required=
while [ $# -gt 0 ]; do
    case $1 in
        -n) name=$2; shift 2 ;;
        -l) log=$2; shift 2 ;;
        -t) limit=$2; shift 2 ;;
        -r) required="$required
$2"; shift 2 ;;
        --) shift; break ;;
        *) echo "check_run: unknown option $1" >&2; exit 2 ;;
    esac
done
if [ -z "$name" ] || [ -z "$log" ] || [ $# -eq 0 ]; then
    echo "check_run: usage: check_run.sh -n NAME -l LOG [-t SECONDS] [-r LINE]... -- COMMAND" >&2
    exit 2
fi

mkdir -p "$(dirname "$log")"
timeout "$limit" "$@" >"$log" 2>&1
status=$?

verdict=$(grep -E "^CHECK $name (PASS|FAIL)( |$)" "$log")
lines=$(printf '%s\n' "$verdict" | grep -c .)
reason=
if [ $status -eq 124 ]; then
    reason="timed out after $limit s"
elif [ "$lines" -ne 1 ]; then
    reason="$lines verdict lines in $log"
elif [ $status -ne 0 ] && printf '%s' "$verdict" | grep -q " PASS"; then
    reason="exit status $status after a PASS line"
fi
if [ -z "$reason" ]; then
    printf '%s\n' "$required" | while IFS= read -r line; do
        [ -z "$line" ] && continue
        grep -qxF "$line" "$log" || echo "no line '$line' in $log"
    done >"$log.missing"
    if [ -s "$log.missing" ]; then
        reason=$(head -n 1 "$log.missing")
    fi
    rm -f "$log.missing"
fi

if [ -n "$reason" ]; then
    tail -n 20 "$log"
    echo "CHECK $name FAIL cannot run: $reason"
    exit 1
fi
grep -E "^$name: " "$log"
echo "$verdict"
case $verdict in
    "CHECK $name PASS"*) exit 0 ;;
    *) exit 1 ;;
esac
