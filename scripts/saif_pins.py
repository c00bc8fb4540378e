#!/usr/bin/env python3
"""Net activity of a gate-level SAIF file moved onto the pins of every net, from the layout's DEF.

The simulator writes the flat netlist's nets, and the cells' pins only where a cell is a
module of the bench (the SRAM model). Power analysis reads activity by pin, so every pin
of a net gets that net's durations and toggles.
"""

import argparse
import re
import sys

from layout_cells import read_def


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


ENTRY = re.compile(r"^\((\S+) (\(T0 .*\))\)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design, such as vergennes_tb/dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, connections, _ = read_def(args.def_file)
    scope = args.scope.split("/")

    header = []
    path = []
    nets = {}
    pins = {}
    in_net = False
    with open(args.saif) as saif:
        for line in saif:
            line = line.rstrip("\n")
            if line.startswith("(INSTANCE "):
                path.append(unescape(line[len("(INSTANCE "):]))
            elif line == "(NET":
                in_net = True
            elif line == ")":
                if in_net:
                    in_net = False
                elif path:
                    path.pop()
            elif in_net:
                match = ENTRY.match(line)
                if not match:
                    sys.exit(f"saif pins: {args.saif}: unreadable entry '{line}'")
                name, values = unescape(match.group(1)), match.group(2)
                if path == scope:
                    nets[name] = values
                elif path[:len(scope)] == scope and len(path) == len(scope) + 1:
                    pins[(path[-1], name)] = values
            elif not path:
                header.append(line)
    if not nets:
        sys.exit(f"saif pins: {args.saif} has no nets under {args.scope}")

    # each pin of a net that the simulator saw, unless the simulator gave the pin itself
    moved = 0
    for net, values in nets.items():
        for instance, pin in connections.get(net, []):
            if instance != "PIN" and (instance, pin) not in pins:
                pins[(instance, pin)] = values
                moved += 1
    by_instance = {}
    for (instance, pin), values in pins.items():
        by_instance.setdefault(instance, []).append((pin, values))

    with open(args.out, "w") as out:
        out.write("\n".join(header) + "\n")
        for level in scope:
            out.write(f"(INSTANCE {escape(level)}\n")
        out.write("(NET\n")
        for net, values in nets.items():
            out.write(f"({escape(net)} {values})\n")
        out.write(")\n")
        for instance, entries in by_instance.items():
            out.write(f"(INSTANCE {escape(instance)}\n(NET\n")
            for pin, values in entries:
                out.write(f"({escape(pin)} {values})\n")
            out.write(")\n)\n")
        out.write(")\n" * len(scope) + ")\n")
    missing = sum(1 for net in nets if net not in connections)
    print(f"saif pins: {len(nets)} nets, {moved} pins from nets, {len(pins) - moved} pins from the simulator, "
          f"{missing} nets not in the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
