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

# placed netlist without bond pads, corners and I/O fillers
cat > "$out/write_netlist.tcl" <<TCL
read_db $placed_odb
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000} $out/in/placed.v
TCL
laypnr -exit -no_init -no_splash -threads "$THREADS" "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1

# RTL as one flat reference
lib_args=()
for lib in $SLOW_LIBS; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top "$TOP" "${lib_args[@]}" --threads "$THREADS" -o "$out/in/ref.v" --findings "$out/ref.findings" \
    $(for file in $RTL_FILES; do echo "$root/$file"; done) > "$out/ref.log" 2>&1

# pad models
# eqcheck takes every pad cell of a Liberty file for a black box, and the held
# inputs and the clocks would then stop at the pads. We leave the I/O library
# out and read each signal pad as the wire that its Liberty function gives.
# Supply pads have no signal pin and stay boxes.
cat > "$out/in/pads.v" <<'VERILOG'
module sg13g2_IOPadIn (input pad, output p2c);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
    assign pad = c2p;
endmodule

(* blackbox *) module sg13g2_IOPadVdd (); endmodule
(* blackbox *) module sg13g2_IOPadVss (); endmodule
(* blackbox *) module sg13g2_IOPadIOVdd (); endmodule
(* blackbox *) module sg13g2_IOPadIOVss (); endmodule
VERILOG

cell_libs=()
for lib in $SLOW_LIBS; do
    case $lib in
        *sg13g2_io_*) ;;
        *) cell_libs+=("$lib") ;;
    esac
done

# job
# mode replace leaves the registers unpaired, because synthesis drops register
# bits that nothing reads (some of u_spi.hold_wdata). It takes no reset, so
# every power-up of the netlist is compared. coarse_cells reads the word-level
# reference. The three clocks are asynchronous and need control_rule off, so
# glitches on clocks and resets and the crossings between them go unchecked.
# test_mode and scan_en are held at their mission values, because the scan
# flip-flops and the clock muxes differ from the RTL in test on purpose.
cat > "$out/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes', 'in/pads.v']
  - ['in/placed.v', 'in/ref.v.boxes', 'in/pads.v']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(IFS=,; echo "${cell_libs[*]}" | sed 's/,/, /g')]
mode: replace
golden_x: free
coarse_cells: true
no_guess: true
clock: ['core_clk', 'port_clk', 'spi_sclk']
control_rule: off
constants: {test_mode: 0, scan_en: 0}
threads: $THREADS
budget_wall_s: ${EQUIV_BUDGET_S:-300}
report_json: 'equiv_report.json'
log_file: 'equiv.log'
YAML

cd "$out"
eqcheck --config job.yaml
