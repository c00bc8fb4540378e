#!/usr/bin/env python3
"""Write the design file of an ECO: the released design file with its RTL and
bench sources taken from the patched copy."""

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--source", required=True, help="folder that holds the patched rtl/ and tb/")
parser.add_argument("--core-period", type=float, help="period of core_clk in ns, for a speed grade")
parser.add_argument("--sdc", help="the speed grade's functional-mode SDC")
parser.add_argument("--extra", action="append", default=[],
                    help="a source file that the patches add, compiled ahead of the released ones")
parser.add_argument("--bench-extra", action="append", default=[],
                    help="a bench file that the patches add, compiled ahead of the released ones")
parser.add_argument("--macro", action="append", default=[], help="a further SRAM macro of the design")
parser.add_argument("--bench-data", action="append", default=[], help="the bench's data files, in place of the released ones")
parser.add_argument("--bench-run", action="append", default=[], help="a further bench run, as its plusarg")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)


def patched(path):
    copy = os.path.join(args.source, path)
    if not os.path.isfile(copy):
        sys.exit(f"eco_design: {copy} is missing")
    return copy


design["files"] = [patched(path) for path in args.extra + design["files"]]
# added bench files follow the released SRAM model, whose package they use
bench = list(design["bench"]["files"])
models = [index for index, path in enumerate(bench) if path.endswith("sram_model.sv")]
position = models[0] + 1 if models else 0
bench[position:position] = args.bench_extra
design["bench"]["files"] = [patched(path) for path in bench]
design["macros"] += [name for name in args.macro if name not in design["macros"]]
design["bench"]["data"] = args.bench_data or design["bench"]["data"]
design["bench"]["plusargs"] += [run for run in args.bench_run if run not in design["bench"]["plusargs"]]
if args.core_period is not None:
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit("eco_design: the design file has no single core_clk")
    clocks[0]["period_ns"] = args.core_period
    clocks[0]["target_ns"] = args.core_period
if args.sdc is not None:
    design["flow"]["sdc"] = [args.sdc]

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
