#!/bin/sh
# Equivalence of a layout netlist with the RTL, by eqcheck on the stages of
# its synthesis.
#
#   eqcheck.sh TOP NETLIST STAGES WORK RTL...
#
# Environment: LIBS_SS, THREADS, EQUIV_CLOCKS (clock ports), EQUIV_CONSTANTS
# (port=value, held in the proof), EQUIV_REMOVE (outputs that the layout
# drives and the RTL ties, taken off both sides), EQUIV_WALL (seconds),
# EQUIV_MACRO_LIBS (macros' views, compared at their pins), EQUIV_BLACKBOXES
# (modules of the RTL that stand as boxes), EQUIV_UNDEFINED (every: the
# netlist agrees with each value of an x of the RTL, the default; any: such
# an x lets any value of the netlist pass). With two clocks or more the
# clock-control rule is off, so glitches and crossings stay unchecked here.

set -eu

top=$1
netlist=$2
stages=$3
work=$4
shift 4

case ${EQUIV_UNDEFINED:-every} in
    every) golden_x=free ;;
    any) golden_x=dont_care ;;
    *) echo "eqcheck.sh: EQUIV_UNDEFINED is every or any, not $EQUIV_UNDEFINED" >&2; exit 2 ;;
esac

# eqcheck refuses paths through links and inputs beside its job file
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in/libs"

libs=
for lib in $LIBS_SS; do
    base=$(basename "$lib" .gz)
    case $lib in
        *.gz) gzip -dc "$lib" >"$work/in/libs/$base" ;;
        *) cp "$lib" "$work/in/libs/$base" ;;
    esac
    libs="$libs${libs:+, }'in/libs/$base'"
done

remove=
for port in ${EQUIV_REMOVE:-}; do
    remove="$remove --remove-port $port"
done
for lib in ${EQUIV_MACRO_LIBS:-}; do
    base=$(basename "$lib")
    cp "$lib" "$work/in/libs/$base"
    libs="$libs${libs:+, }'in/libs/$base'"
done
lib_flags=
for lib in $LIBS_SS ${EQUIV_MACRO_LIBS:-}; do
    lib_flags="$lib_flags --lib $lib"
done
for box in ${EQUIV_BLACKBOXES:-}; do
    lib_flags="$lib_flags --blackbox $box"
done
# shellcheck disable=SC2086
gatesyn ref --top "$top" $lib_flags $remove -o "$work/in/ref.v" "$@"

cp -r "$stages" "$work/in/stages"
python3 - "$netlist" "$work/in/net.v" ${EQUIV_REMOVE:-} <<'PYTHON'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    # off the module's port list, and declared as a plain wire
    text = re.sub(r'(module\s+\w+\s*\()([^;]*?)\)\s*;',
                  lambda m: m.group(1) + ', '.join(p.strip() for p in m.group(2).split(',') if p.strip() != port) + ');',
                  text, count=1, flags=re.S)
    text = re.sub(r'\boutput\s+(\[\d+:\d+\]\s*)?' + re.escape(port) + r'\s*;', lambda m: 'wire ' + (m.group(1) or '') + port + ';', text)
open(target, 'w').write(text)
PYTHON

clocks=
control=
for clock in $EQUIV_CLOCKS; do
    [ -n "$clocks" ] && control="control_rule: off"
    clocks="$clocks${clocks:+, }'$clock'"
done
constants=
for pair in ${EQUIV_CONSTANTS:-}; do
    constants="$constants${constants:+, }${pair%%=*}: ${pair#*=}"
done
sed -e "s|@TOP@|$top|" -e "s|@LIBS@|$libs|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@CONSTANTS@|$constants|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@WALL@|${EQUIV_WALL:-900}|" -e "s|@THREADS@|${THREADS:-4}|" -e "s|@CONTROL@|$control|" \
    "$(dirname "$0")/eqcheck/job.yaml.in" >"$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "equivalence: $top netlist equals its RTL" ;;
    1) echo "equivalence: FAILED, $top netlist differs from its RTL (see $work/eqcheck.log)" ;;
    *) echo "equivalence: FAILED, no answer for $top (exit $status, see $work/eqcheck.log)" ;;
esac
exit $status
