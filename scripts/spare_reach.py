#!/usr/bin/env python3
"""Worst distance from a register to the nearest spare island of each type, from a DEF."""

import argparse
import re
import sys

REGISTER = r"sg13g2_(s?dfr\w*|sdfbbp\w*|dl[hl]\w*)"
SPARE = re.compile(r"spare_([A-Za-z0-9]+)_([a-z0-9]+(?:_[0-9]+)?)_([0-9]+)$")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise ValueError("no UNITS or COMPONENTS section")
    dbu = float(units.group(1))
    found = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"cannot read component: {statement[:80]}")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        location = (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None
        found.append((words[1].replace("\\", ""), words[2], location))
    if len(found) != int(section.group(1)):
        raise ValueError(f"COMPONENTS says {section.group(1)}, read {len(found)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--max", type=float, required=True, help="reach limit, um")
    parser.add_argument("--types", required=True,
                        help="spare masters to check, as SPARE_MIX (master:count ...)")
    parser.add_argument("--lef", action="append", default=[],
                        help="cell LEF; with it distances run between cell centres")
    parser.add_argument("--registers", default=REGISTER, help="register master pattern")
    args = parser.parse_args()

    failures = []
    masters = [word.split(":")[0] for word in args.types.split()]
    if not masters:
        failures.append("no spare type given")
    sizes = lef_sizes(args.lef)
    try:
        cells = components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL: {args.def_file}: {error}")
        return 1

    def centre(master, location):
        width, height = sizes.get(master, (0.0, 0.0))
        return (location[0] + width / 2, location[1] + height / 2)

    register = re.compile(args.registers + "$")
    registers = []
    islands = {}
    for name, master, location in cells:
        leaf = name.split("/")[-1].split(".")[-1]
        if leaf.startswith("spare_"):
            match = SPARE.match(leaf)
            if not match:
                failures.append(f"spare {name} does not read as spare_<island>_<type>_<n>")
                continue
            if location is None:
                failures.append(f"spare {name} is not placed")
                continue
            if args.lef and master not in sizes:
                failures.append(f"spare {name}: master {master} is in no LEF")
                continue
            kind = match.group(2)
            if kind != "tie" and master not in (f"sg13g2_{kind}", f"sg13g2_{kind}_1"):
                failures.append(f"spare {name} is a {master}, not a {kind}")
            island = islands.setdefault(match.group(1), {"points": [], "masters": set()})
            island["points"].append(centre(master, location))
            island["masters"].add(master)
        elif register.match(master):
            if location is None:
                failures.append(f"register {name} is not placed")
                continue
            if args.lef and master not in sizes:
                failures.append(f"register {name}: master {master} is in no LEF")
                continue
            registers.append((name, centre(master, location)))

    if not islands:
        failures.append("no spare instance (spare_*) found")
    if not registers:
        failures.append("no register found")
    print(f"{args.def_file}: {len(registers)} registers, {len(islands)} spare islands")

    for island in islands.values():
        points = island["points"]
        island["at"] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    for master in masters:
        holding = [island["at"] for island in islands.values() if master in island["masters"]]
        if not holding:
            failures.append(f"{master}: no island holds it")
            continue
        worst = (-1.0, None, None)
        for name, point in registers:
            reach = min(abs(point[0] - at[0]) + abs(point[1] - at[1]) for at in holding)
            if reach > worst[0]:
                worst = (reach, name, point)
        if worst[1] is None:
            continue
        reach, name, point = worst
        verdict = "ok" if reach <= args.max else "over"
        print(f"  {master:18s} {len(holding):3d} islands  worst {reach:8.1f} um  "
              f"from {name} at ({point[0]:.1f}, {point[1]:.1f})  {verdict}")
        if reach > args.max:
            failures.append(f"{master}: {reach:.1f} um from {name} exceeds {args.max:.1f} um")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: every register within {args.max:.1f} um of each spare type")
    return 0


if __name__ == "__main__":
    sys.exit(main())
