#!/usr/bin/env bash
# Simulator and netlist commands for the testbenches
# Usage: tools/sim.sh rtl|gate LOG TOP FILE_LIST [+PLUSARG ...]
#        tools/sim.sh netlist LAYOUT_DB NETLIST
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
case $mode in
    rtl)  ;;
    # Cell models run without their specify blocks, so a netlist starts from X
    # with zero delays.
    gate) options+=(-nospecify) ;;
    *)    echo "sim.sh: unknown mode $mode" >&2; exit 2 ;;
esac

mkdir -p "$(dirname "$log")"
echo "poppy sim ${options[*]} $*" > "$log.cmd"
timeout "${SIM_TIMEOUT:-600}" poppy sim "${options[@]}" "$@" > "$log" 2>&1
status=$?

if [ $status -eq 124 ]; then
    echo "sim.sh: $log: timed out after ${SIM_TIMEOUT:-600} s" >&2
    exit 1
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
exit 0
