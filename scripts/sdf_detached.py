#!/usr/bin/env python3
"""Count the SDF's wire delays that end on cells left out of the simulated netlist."""

import argparse
import fnmatch
import os
import re
import sys

INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
UNESCAPE = re.compile(r"\\(.)")


def instances(path):
    masters = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE_LINE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters[match.group(2).lstrip("\\")] = match.group(1)
    return masters


def sdf_instance(pin):
    """Instance of an SDF pin path, or None for a port of the top."""
    split = None
    for index, character in enumerate(pin):
        if character == "/" and (index == 0 or pin[index - 1] != "\\"):
            split = index
    if split is None:
        return None
    return UNESCAPE.sub(r"\1", pin[:split])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True, help="the simulated netlist")
    parser.add_argument("--full-netlist", required=True, help="the netlist with every cell of the layout")
    parser.add_argument("--physical-cells", required=True, help="masters that the simulated netlist leaves out")
    args = parser.parse_args()

    for path in (args.sdf, args.netlist, args.full_netlist):
        if not os.path.isfile(path):
            sys.exit(f"sdf: no file {path}")
    simulated = instances(args.netlist)
    layout = instances(args.full_netlist)
    patterns = args.physical_cells.split()
    if not simulated:
        sys.exit(f"sdf: no instance found in {args.netlist}")

    # Bond pads and antenna diodes have wire delays in the SDF but no cell in
    # the logical netlist. Any other name that the netlist lacks is an error.
    problems = []
    detached = 0

    def check(name, where):
        nonlocal detached
        if name is None or name in simulated:
            return
        master = layout.get(name)
        if master and any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
            detached += 1
        elif len(problems) < 10:
            problems.append(f"{where}: {name} ({master or 'in neither netlist'})")
        else:
            problems.append(None)

    with open(args.sdf) as sdf:
        for number, line in enumerate(sdf, 1):
            words = line.split()
            if len(words) >= 2 and words[0] == "(INSTANCE" and words[1] != ")":
                check(UNESCAPE.sub(r"\1", words[1].rstrip(")")), f"{args.sdf}:{number}")
            elif len(words) >= 3 and words[0] == "(INTERCONNECT":
                for pin in words[1:3]:
                    check(sdf_instance(pin), f"{args.sdf}:{number}")

    if problems:
        for problem in filter(None, problems):
            print(f"sdf: {problem} is not a cell of the simulated netlist", file=sys.stderr)
        sys.exit(f"sdf: {len(problems)} names of {args.sdf} are missing from {args.netlist}")
    print(detached)
    return 0


if __name__ == "__main__":
    sys.exit(main())
