#!/bin/sh
# Run one flow stage, unless its command and the content of its inputs are
# those of its last good run and its outputs are still there.
#
#   stage.sh -d DIR -n NAME -i "INPUTS" -o "OUTPUTS" -- COMMAND...
#
# An input that is a folder counts with every file below it, and so do the
# values of the environment variables that STAGE_ENV names. The stamp is
# DIR/NAME.stamp, the log DIR/logs/NAME.log. Lines of the log that begin
# with "flow:" or "check_...:" are shown.

set -eu

dir=
name=
inputs=
outputs=
while [ $# -gt 0 ]; do
    case $1 in
        -d) dir=$2; shift 2 ;;
        -n) name=$2; shift 2 ;;
        -i) inputs=$2; shift 2 ;;
        -o) outputs=$2; shift 2 ;;
        --) shift; break ;;
        *) echo "stage: unknown option $1" >&2; exit 2 ;;
    esac
done
if [ -z "$dir" ] || [ -z "$name" ] || [ $# -eq 0 ]; then
    echo "stage: usage: stage.sh -d DIR -n NAME -i INPUTS -o OUTPUTS -- COMMAND" >&2
    exit 2
fi

mkdir -p "$dir/logs"
stamp=$dir/$name.stamp
log=$dir/logs/$name.log

digest() {
    printf '%s\n' "$*"
    for variable in ${STAGE_ENV:-}; do
        printf '%s=%s\n' "$variable" "$(printenv "$variable" || true)"
    done
    for input in $inputs; do
        if [ -d "$input" ]; then
            find "$input" -type f | LC_ALL=C sort | xargs sha256sum
        elif [ -f "$input" ]; then
            sha256sum "$input"
        else
            echo "stage $name: input $input is missing" >&2
            return 1
        fi
    done
}

listing=$(digest "$@") || exit 1
sum=$(printf '%s\n' "$listing" | sha256sum | cut -d' ' -f1)

current=yes
for output in $outputs; do
    [ -e "$output" ] || current=no
done
if [ $current = yes ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    echo "$name: up to date ($stamp)"
    exit 0
fi

rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" >"$log" 2>&1; then
    tail -n 30 "$log" >&2
    echo "$name: FAILED after $(( $(date +%s) - start )) s, see $log" >&2
    exit 1
fi
for output in $outputs; do
    if [ ! -e "$output" ]; then
        echo "$name: FAILED, $output was not written, see $log" >&2
        exit 1
    fi
done
grep -E '^(flow|check_[a-z_]+): ' "$log" || true
echo "$sum" >"$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
