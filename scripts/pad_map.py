#!/usr/bin/env python3
"""Print the pad map of a routed DEF as a reStructuredText table."""

import argparse
import re

from check_floorplan import read_def, read_lef_sizes

SUPPLY_PADS = {
    "sg13g2_IOPadVdd": "core supply",
    "sg13g2_IOPadVss": "core ground",
    "sg13g2_IOPadIOVdd": "I/O supply",
    "sg13g2_IOPadIOVss": "I/O ground",
}
SIGNAL_PADS = {"sg13g2_IOPadIn": "input", "sg13g2_IOPadOut16mA": "output"}
# clockwise from the north-west corner
SIDES = ["north", "east", "south", "west"]


def centre_of(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return x / dbu + width / 2, y / dbu + height / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    sizes, _ = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = (value / dbu for value in design["die"])
    components = design["components"]

    # bond pad of each pad cell, and the net on it
    bond_net = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if pin == "pad" and instance.startswith("IO_BOND_"):
                bond_net[instance] = net

    rows = []
    for name, component in components.items():
        kind = SUPPLY_PADS.get(component["master"]) or SIGNAL_PADS.get(component["master"])
        if kind is None:
            continue
        x, y = centre_of(component, sizes, dbu)
        gaps = {"north": die_y1 - y, "east": die_x1 - x, "south": y - die_y0, "west": x - die_x0}
        side = min(gaps, key=gaps.get)
        along = {"north": x, "east": -y, "south": -x, "west": y}[side]
        bond = components.get("IO_BOND_" + name)
        bond_x, bond_y = centre_of(bond, sizes, dbu) if bond else (None, None)
        net = bond_net.get("IO_BOND_" + name, "unbonded")
        rows.append((SIDES.index(side), along, side, net, kind, component["master"], x, y, bond_x, bond_y))

    rows.sort()
    header = ["side", "order", "pad", "kind", "cell", "pad centre (um)", "bond pad centre (um)"]
    table = []
    order = {}
    for _, _, side, net, kind, master, x, y, bond_x, bond_y in rows:
        order[side] = order.get(side, 0) + 1
        bond = f"{bond_x:.1f}, {bond_y:.1f}" if bond_x is not None else "none"
        table.append([side, str(order[side]), f"``{net}``", kind, master, f"{x:.1f}, {y:.1f}", bond])

    widths = [max(len(cell) for cell in column) for column in zip(header, *table)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for line in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)
    counts = ", ".join(f"{side} {order.get(side, 0)}" for side in SIDES)
    print(f"\n{len(table)} pads: {counts}.")


if __name__ == "__main__":
    main()
