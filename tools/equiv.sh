#!/usr/bin/env bash
# Equivalence of the placed netlist with the RTL, by gatesyn's reference and eqcheck.
# Usage: tools/equiv.sh PLACED_ODB OUT_DIR
set -euo pipefail

placed_odb=$1
out=$2
root=$PROJECT_ROOT

# eqcheck refuses paths through a link and inputs in its working folder
mkdir -p "$out/in"
out=$(realpath "$out")
placed_odb=$(realpath "$placed_odb")

# the placed netlist, without fill or tap cells
cat > "$out/write_netlist.tcl" <<TCL
read_db $placed_odb
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000} $out/in/placed.v
TCL
laypnr -exit -no_init -no_splash -threads "$THREADS" "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1

# the RTL as one flat reference
lib_args=()
for lib in $SLOW_LIBS; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top "$TOP" "${lib_args[@]}" -o "$out/in/ref.v" --findings "$out/ref.findings" \
    $(for file in $RTL_FILES; do echo "$root/$file"; done) > "$out/ref.log" 2>&1

# one job: every functional clock, test inputs held at their mission values
cat > "$out/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/placed.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(echo $SLOW_LIBS | sed 's/ /, /g')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'port_clk', 'spi_sclk']
control_rule: off
constants: {test_mode: 0, scan_en: 0}
hints: ['$(realpath "${SYNTH_STAGES:-$root/build/synth/stages}")']
threads: $THREADS
budget_wall_s: ${EQUIV_BUDGET_S:-1500}
report_json: 'equiv_report.json'
log_file: 'equiv.log'
YAML

cd "$out"
eqcheck --config job.yaml
