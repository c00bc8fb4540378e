#!/usr/bin/env bash
# Simulator and netlist commands for the testbenches
# Usage: tools/sim.sh rtl|gate LOG TOP FILE_LIST [+PLUSARG ...]
#        tools/sim.sh netlist LAYOUT_DB NETLIST
# A gate run is timed when SIM_SDF names an SDF file, annotated at the instance
# SIM_SDF_INSTANCE with its min or max values (SIM_SDF_DELAYS). SIM_SDF_DETACHED
# is the number of its wire delays that end on cells the netlist leaves out.
# A run writes SAIF activity when SIM_ACTIVITY names the file: the nets below
# SIM_ACTIVITY_SCOPE from SIM_ACTIVITY_FROM_PS on, and the run stops at
# SIM_STOP_PS without the bench's verdict. SIM_EXTRA_TOP names a module that
# runs as a second top beside the bench, such as an observer of its pins.
set -uo pipefail

# netlist of a layout database, without the cells that have no model
if [ "${1:-}" = netlist ] && [ $# -eq 3 ]; then
    netlist=$(realpath -m "$3")
    mkdir -p "$(dirname "$netlist")"
    script="${netlist%.v}.write.tcl"
    cat > "$script" <<TCL
read_db $(realpath "$2")
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000} $netlist
TCL
    if ! laypnr -exit -no_init -no_splash -threads 1 "$script" > "${netlist%.v}.write.log" 2>&1; then
        tail -n 5 "${netlist%.v}.write.log" >&2
        exit 1
    fi
    exit 0
fi

if [ $# -lt 4 ]; then
    echo "usage: $0 rtl|gate LOG TOP FILE_LIST [+PLUSARG ...]" >&2
    exit 2
fi
mode=$1
log=$2
top=$3
file_list=$4
shift 4

# One thread for the build and one for the run, because make runs four at once.
options=(-f "$file_list" --top "$top" --threads 1 --build-threads 1)
[ -z "${SIM_EXTRA_TOP:-}" ] || options+=(--top "$SIM_EXTRA_TOP")
case $mode in
    rtl)  ;;
    # Cell models run without their specify blocks, so a netlist starts from X
    # with zero delays.
    gate) [ -n "${SIM_SDF:-}" ] || options+=(-nospecify) ;;
    *)    echo "sim.sh: unknown mode $mode" >&2; exit 2 ;;
esac

# Timing checks only report, because the first flops of synchronizers and
# scan inputs fed across clock trees are expected to see violations. The
# caller judges the list.
timed=0
if [ "$mode" = gate ] && [ -n "${SIM_SDF:-}" ]; then
    for name in SIM_SDF_INSTANCE SIM_SDF_DELAYS SIM_SDF_DETACHED; do
        [ -n "${!name:-}" ] || { echo "sim.sh: $name is not set for a timed run" >&2; exit 2; }
    done
    [ -f "$SIM_SDF" ] || { echo "sim.sh: no SDF file $SIM_SDF" >&2; exit 1; }
    timed=1
    options+=(-sdf "$SIM_SDF_DELAYS:$SIM_SDF_INSTANCE=$SIM_SDF" -tchk_report "$log.tchk")
fi

# The simulator counts time in ticks of the finest precision, 1 ps here; the
# SAIF header is checked for that unit after the run.
windowed=0
if [ -n "${SIM_ACTIVITY:-}" ]; then
    for name in SIM_ACTIVITY_SCOPE SIM_ACTIVITY_FROM_PS SIM_STOP_PS; do
        [ -n "${!name:-}" ] || { echo "sim.sh: $name is not set for an activity run" >&2; exit 2; }
    done
    windowed=1
    rm -f "$SIM_ACTIVITY" "$log.status"
    options+=(--activity "$SIM_ACTIVITY" --activity-scope "$SIM_ACTIVITY_SCOPE" --activity-from "$SIM_ACTIVITY_FROM_PS"
              -timeout "$SIM_STOP_PS" --status "$log.status" --status-ended)
fi

mkdir -p "$(dirname "$log")"
echo "poppy sim ${options[*]} $*" > "$log.cmd"
rm -f "$log.tchk" "$log.annotation" "$log.violations"
if [ $timed = 1 ]; then
    # annotation and timing-check summaries come on stderr, after the bench's verdict
    timeout "${SIM_TIMEOUT:-600}" poppy sim "${options[@]}" "$@" > "$log" 2> "$log.annotation"
    status=$?
else
    timeout "${SIM_TIMEOUT:-600}" poppy sim "${options[@]}" "$@" > "$log" 2>&1
    status=$?
fi

if [ $status -eq 124 ]; then
    echo "sim.sh: $log: timed out after ${SIM_TIMEOUT:-600} s" >&2
    exit 1
fi
# An activity run must end at its stop time and nowhere else.
if [ $windowed = 1 ]; then
    ended=$(sed -n 2p "$log.status" 2>/dev/null)
    if [ "$ended" != "timeout $SIM_STOP_PS" ]; then
        echo "sim.sh: $log: the run ended with '${ended:-no status}', not at $SIM_STOP_PS ps" >&2
        exit 1
    fi
    status=0
    if ! grep -q '^(TIMESCALE 1 ps)$' "$SIM_ACTIVITY" ||
       ! grep -q "^(DURATION $((SIM_STOP_PS - SIM_ACTIVITY_FROM_PS)))\$" "$SIM_ACTIVITY"; then
        echo "sim.sh: $SIM_ACTIVITY: not 1 ps ticks over $((SIM_STOP_PS - SIM_ACTIVITY_FROM_PS)) ps" >&2
        exit 1
    fi
fi
if [ $status -ne 0 ]; then
    echo "sim.sh: $log: simulator exited with $status" >&2
    exit 1
fi

# $error, $fatal, failed assertions and compile errors
if grep -q -E '^(ERROR|FATAL):|: error:' "$log"; then
    echo "sim.sh: $log: $(grep -m1 -E '^(ERROR|FATAL):|: error:' "$log")" >&2
    exit 1
fi
[ $timed = 1 ] || exit 0

if grep -q -E '^(ERROR|FATAL):|: error:' "$log.annotation"; then
    echo "sim.sh: $log: $(grep -m1 -E '^(ERROR|FATAL):|: error:' "$log.annotation")" >&2
    exit 1
fi

# Every cell, path and check of the SDF must be annotated, and only the wire
# delays to cells outside the netlist may be left over.
python3 - "$log" "$SIM_SDF_DETACHED" "$SIM_SDF_INSTANCE" <<'PYTHON' || exit 1
import re
import sys

log, detached, scope = sys.argv[1], int(sys.argv[2]), sys.argv[3]
summary = [line for line in open(log + ".annotation") if line.startswith("[sdf] ")]
if len(summary) != 1:
    sys.exit(f"sim.sh: {log}: {len(summary)} SDF annotation summaries, expected one")
line = summary[0]
figures = {
    "cells": r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)",
    "iopath": r"IOPATH (\d+) \((\d+) applied\)",
    "wires": r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)",
    "checks": r"TIMINGCHECK (\d+) \((\d+) applied\)",
    "skipped": r"skipped constructs (\d+)",
    "parse": r"parse errors (\d+)",
    "macros": r"macro shells: (\d+)/(\d+) matched",
}
values = {}
for name, pattern in figures.items():
    match = re.search(pattern, line)
    if not match:
        sys.exit(f"sim.sh: {log}: no '{name}' figure in the annotation summary")
    values[name] = [int(group) for group in match.groups()]
faults = []
matched, cells, missing, mismatched = values["cells"]
if cells == 0 or matched != cells or missing or mismatched:
    faults.append(f"{matched} of {cells} cells matched, {missing} not found, {mismatched} of another type")
if values["iopath"][0] == 0 or values["iopath"][1] != values["iopath"][0]:
    faults.append("IOPATH %d of %d applied" % (values["iopath"][1], values["iopath"][0]))
if values["checks"][1] != values["checks"][0]:
    faults.append("TIMINGCHECK %d of %d applied" % (values["checks"][1], values["checks"][0]))
if values["wires"][2] != detached:
    faults.append(f"{values['wires'][2]} wire delays unresolved, {detached} end outside the netlist")
if values["skipped"][0] or values["parse"][0]:
    faults.append(f"{values['skipped'][0]} constructs skipped, {values['parse'][0]} parse errors")
if values["macros"][0] != values["macros"][1]:
    faults.append("%d of %d macros timed at their pins" % tuple(values["macros"]))
if faults:
    sys.exit(f"sim.sh: {log}: SDF not fully annotated: " + "; ".join(faults))

# timing-check violations as: time in ps, instance below the annotated one, check
rows = [row.rstrip("\n").split("\t") for row in open(log + ".tchk")]
if not rows or rows[0][:4] != ["t", "instance", "cell", "check"]:
    sys.exit(f"sim.sh: {log}.tchk: not a timing-check report")
with open(log + ".violations", "w") as out:
    for row in rows[1:]:
        instance = row[1][len(scope) + 1:] if row[1].startswith(scope + ".") else row[1]
        out.write(f"{row[0]} {instance} {row[3].lstrip('$')}\n")
PYTHON
exit 0
