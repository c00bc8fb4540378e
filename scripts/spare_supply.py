#!/usr/bin/env python3
"""Whether the spares near each past change's sites on a DEF would have covered it."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_model import CHANGES, TYPES  # noqa: E402
from spare_reach import SPARE, components, lef_sizes  # noqa: E402


def centre(master, location, sizes):
    width, height = sizes[master]
    return (location[0] + width / 2, location[1] + height / 2)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def allocate(sites, spares, draw):
    # Nearest pairs first over the whole change, so a spare that two sites
    # can reach goes to the nearer one and is counted once.
    need = [dict(site["cells"]) for site in sites]
    pairs = []
    for index, site in enumerate(sites):
        for spare_index, spare in enumerate(spares):
            distance = manhattan(site["at"], spare["at"])
            if distance <= draw and spare["kind"] in need[index]:
                pairs.append((distance, index, spare_index))
    pairs.sort()
    used = set()
    taken = [[] for _ in sites]
    for distance, index, spare_index in pairs:
        kind = spares[spare_index]["kind"]
        if spare_index in used or need[index][kind] == 0:
            continue
        need[index][kind] -= 1
        used.add(spare_index)
        taken[index].append((spares[spare_index], distance))
    return need, taken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF")
    parser.add_argument("--draw", type=float, default=500.0,
                        help="Manhattan distance over which a fix takes spares, um")
    parser.add_argument("--scale", type=int, default=1, help="multiplies every demand")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    try:
        cells = components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL: {args.def_file}: {error}")
        return 1

    failures = []
    kinds = {master: kind for kind, master in TYPES.items()}
    spares = []
    placed = {}
    for name, master, location in cells:
        if location is None or master not in sizes:
            continue
        point = centre(master, location, sizes)
        leaf = name.split("/")[-1]
        match = SPARE.match(leaf)
        if leaf.startswith("spare_") and match and master in kinds:
            spares.append({"name": leaf, "island": match.group(1), "kind": kinds[master], "at": point})
        else:
            placed[name] = point
    if not spares:
        failures.append("no spare cell (spare_<island>_<type>_<n>) found")
    print(f"{args.def_file}: {len(spares)} spare cells in "
          f"{len({spare['island'] for spare in spares})} islands, draw {args.draw:.0f} um, "
          f"demand times {args.scale}")

    for change in CHANGES:
        print(f"\n{change['name']}")
        sites = []
        for prefix in change["instances"]:
            points = [point for name, point in placed.items() if name.startswith(prefix)]
            if not points:
                failures.append(f"{change['name']}: no placed instance starts with {prefix}")
                continue
            at = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            cells_needed = {kind: count * args.scale for kind, count in change["cells"].items()}
            sites.append({"prefix": prefix, "at": at, "count": len(points), "cells": cells_needed})
        if len(sites) != len(change["instances"]):
            continue

        need, taken = allocate(sites, spares, args.draw)
        for site, short, used in zip(sites, need, taken):
            islands = sorted({spare["island"] for spare, _ in used})
            farthest = max((distance for _, distance in used), default=0.0)
            print(f"  {site['prefix']:52s} {site['count']:4d} cells at "
                  f"({site['at'][0]:.0f}, {site['at'][1]:.0f})  islands {' '.join(islands) or 'none'}"
                  f"  farthest {farthest:.0f} um")
        for kind in TYPES:
            demand = sum(site["cells"].get(kind, 0) for site in sites)
            if demand == 0:
                continue
            missing = sum(short.get(kind, 0) for short in need)
            verdict = "ok" if missing == 0 else f"short by {missing}"
            print(f"    {TYPES[kind]:18s} demand {demand:3d}  found {demand - missing:3d}  {verdict}")
            if missing:
                failures.append(f"{change['name']}: {TYPES[kind]} short by {missing} of {demand}")

    print()
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: every past change finds its cells within {args.draw:.0f} um of its sites")
    return 0


if __name__ == "__main__":
    sys.exit(main())
