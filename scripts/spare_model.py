#!/usr/bin/env python3
"""Spare-cell mix, island pitch and reach from the changes the chip has had so far."""

import argparse
import math
import re
import sys

# Cells that a metal-only fix would have needed at each site of each past
# change, in the spare types below, counted by hand from the patches and ECO
# 1's script. For the mix a reader or writer is taken at the middle of its
# tile channel, and a site that no record places ("elsewhere") adds nothing.
# On a placed design each site is the group of instances whose names start
# with the matching entry of "instances" (scripts/spare_supply.py).
CHANGES = [
    {
        "name": "ECO 1, switch-back acknowledge (eco/switch_back_ack.patch)",
        "note": "OR of eight acknowledges and a select mux; each NOR4 as two NOR2, a NAND2 "
                "and an INV, the final NAND2 of the two NOR4 as NOR2 and INV",
        "sites": ["centre"],
        "instances": ["u_core.u_mbist."],
        "cells": {"nor2": 5, "nand2": 2, "inv": 1, "mux2": 1},
    },
    {
        "name": "Release 2.1, reader holds its address (lp/ingress_reader_hold.patch)",
        "note": "9 address bits muxed onto the last read's address, and the SELECT load "
                "enable qualified by candidate_valid, in each of the four readers",
        "sites": ["channel0", "channel1", "channel2", "channel3"],
        "instances": [f"u_core.g_port[{port}].u_ingress_reader." for port in range(4)],
        "cells": {"mux2": 9, "nand2": 1, "inv": 1},
    },
    {
        "name": "Release 2.2, hold detours on four register outputs (ECO 2)",
        "note": "no cell was used; each detour could have been one buffer",
        "sites": ["channel2", "channel2", "elsewhere", "elsewhere"],
        "instances": ["u_core.g_port[2].u_ingress_writer.mem_addr[1]$",
                      "u_core.g_port[2].u_ingress_writer.mem_addr[0]$",
                      "u_core.g_port[2].u_credit.acknowledge$",
                      "u_core.g_port[2].u_egress_writer.commit_gray_q[0]$"],
        "cells": {"buf": 1},
    },
]

# Changes that a metal-only release would not make, and why.
EXCLUDED = [
    ("Release 2.1, clock gates on register groups (lp/clock_gating.patch)",
     "a power change that adds 27 gates to the clock trees, which a metal-only spin cannot "
     "rebalance"),
    ("Release 2.1, resets taken off data registers (lp/reset_pins.patch)",
     "an area and power change with no function to fix"),
    ("Release 3.0, the deep-buffer patches (deep/series)",
     "every patch widens a structure for the 1024-word buffer, none is a fix"),
    ("Release 2.2, the port clock detours (ECO 2)",
     "clock wire only, and spares are kept off the clock trees"),
]

TYPES = {
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "inv": "sg13g2_inv_1",
    "mux2": "sg13g2_mux2_1",
    "buf": "sg13g2_buf_1",
    "dfrbpq": "sg13g2_dfrbpq_1",
}
INPUTS = {"nand2": 2, "nor2": 2, "inv": 1, "mux2": 3, "buf": 1, "dfrbpq": 3}
TIE = "sg13g2_tielo"
TIE_FANOUT = 8


def lef_sizes(path, names):
    sizes = {}
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro in names and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    missing = [name for name in names if name not in sizes]
    if missing:
        sys.exit(f"FAIL: no SIZE in {path} for {' '.join(missing)}")
    return sizes


def floorplan(side, channel, halo, sram_w, sram_h):
    keepouts = []
    for west in (True, False):
        x0 = 0.0 if west else side - sram_w - 1.0
        for y0 in (side - sram_h, side - 2 * sram_h - channel, 0.0, sram_h + channel):
            keepouts.append((x0 - halo, y0 - halo, x0 + sram_w + halo, y0 + sram_h + halo))
    sites = {"centre": (side / 2, side / 2)}
    channel_y = {"north": side - sram_h - channel / 2, "south": sram_h + channel / 2}
    corners = [("west", "north"), ("east", "north"), ("east", "south"), ("west", "south")]
    for port, (ew, ns) in enumerate(corners):
        x = sram_w / 2 if ew == "west" else side - 1.0 - sram_w / 2
        sites[f"channel{port}"] = (x, channel_y[ns])
    return keepouts, sites


def inside(point, boxes):
    return any(b[0] <= point[0] <= b[2] and b[1] <= point[1] <= b[3] for b in boxes)


def snap(point, keepouts):
    for box in keepouts:
        if inside(point, [box]):
            x, y = point
            moves = [(box[0] - 1.0, y), (box[2] + 1.0, y), (x, box[1] - 1.0), (x, box[3] + 1.0)]
            moves = [m for m in moves if not inside(m, keepouts)]
            return min(moves, key=lambda m: manhattan(m, point)) if moves else None
    return point


def grid(side, pitch, keepouts):
    count = max(1, int(side // pitch))
    start = (side - (count - 1) * pitch) / 2
    points = []
    for row in range(count):
        for col in range(count):
            point = snap((start + col * pitch, start + row * pitch), keepouts)
            if point is None or not (0 <= point[0] <= side and 0 <= point[1] <= side):
                continue
            if any(manhattan(point, other) < pitch / 2 for _, _, other in points):
                continue
            points.append((row, col, point))
    return points


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def free_samples(side, step, keepouts):
    samples = []
    steps = int(side // step)
    for i in range(steps + 1):
        for j in range(steps + 1):
            point = (i * step, j * step)
            if not inside(point, keepouts):
                samples.append(point)
    return samples


def mix_for(islands, sites, draw):
    mix = {name: 1 for name in TYPES}
    for change in CHANGES:
        for site in change["sites"]:
            if site not in sites:
                continue
            near = sum(1 for _, _, point in islands if manhattan(point, sites[site]) <= draw)
            if near == 0:
                return None
            for kind, count in change["cells"].items():
                mix[kind] = max(mix[kind], math.ceil(count / near))
    return mix


def island_area(mix, areas):
    inputs = sum(INPUTS[kind] * count for kind, count in mix.items())
    ties = math.ceil(inputs / TIE_FANOUT)
    cells = sum(areas[TYPES[kind]] * count for kind, count in mix.items())
    return cells + ties * areas[TIE], ties, inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--core-side", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--budget", type=float, default=6000.0, help="spare cell area, um2")
    parser.add_argument("--draw", type=float, default=500.0,
                        help="Manhattan distance over which a fix takes spares, um")
    parser.add_argument("--margin", type=float, default=40.0,
                        help="added to the grid's reach for the target, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    side = math.ceil(args.core_side / 3.78) * 3.78
    areas = {name: w * h for name, (w, h) in
             lef_sizes(args.cell_lef, list(TYPES.values()) + [TIE]).items()}
    sram_w, sram_h = lef_sizes(args.sram_lef, [args.sram])[args.sram]
    keepouts, sites = floorplan(side, args.channel, args.halo, sram_w, sram_h)

    print(f"core {side:.2f} um square, 8 SRAMs of {sram_w} x {sram_h} um with {args.halo} um halos")
    print("cell areas from the LEF (um2):")
    for name in list(TYPES.values()) + [TIE]:
        print(f"  {name:18s} {areas[name]:8.3f}")

    print("\nchanges counted")
    for change in CHANGES:
        cells = ", ".join(f"{count} {kind}" for kind, count in change["cells"].items())
        print(f"  {change['name']}: {cells} at each of {len(change['sites'])} sites")
        print(f"    {change['note']}")
    print("changes left out")
    for name, reason in EXCLUDED:
        print(f"  {name}: {reason}")
    totals = {}
    for change in CHANGES:
        for kind, count in change["cells"].items():
            totals[kind] = totals.get(kind, 0) + count * len(change["sites"])
    print("  history in all: " + ", ".join(f"{totals[k]} {k}" for k in TYPES if k in totals)
          + "; no register")

    samples = free_samples(side, 10.0, keepouts)
    print(f"\npitch (um)  islands  mix                                     area (um2)  reach (um)")
    best = None
    for pitch in range(200, 801, 20):
        islands = grid(side, pitch, keepouts)
        mix = mix_for(islands, sites, args.draw)
        if mix is None:
            continue
        each, _, _ = island_area(mix, areas)
        total = each * len(islands)
        reach = max(min(manhattan(s, p) for _, _, p in islands) for s in samples)
        text = " ".join(f"{kind}:{count}" for kind, count in mix.items())
        fits = total <= args.budget
        print(f"  {pitch:5d}     {len(islands):4d}     {text:38s}  {total:9.1f}  {reach:9.1f}"
              f"{'' if fits else '  over budget'}")
        if fits and (best is None or reach < best[4]):
            best = (pitch, islands, mix, total, reach)
    if best is None:
        sys.exit("FAIL: no pitch keeps the spares within the budget")

    pitch, islands, mix, total, reach = best
    each, ties, inputs = island_area(mix, areas)
    reach_max = math.ceil((reach + args.margin) / 10) * 10
    print(f"\nchosen: the least reach within {args.budget:.0f} um2")
    print(f"  pitch {pitch} um, {len(islands)} islands, {each:.1f} um2 each "
          f"({inputs} spare inputs on {ties} tie cells), {total:.1f} um2 in all")
    print(f"  worst Manhattan reach on the grid {reach:.1f} um, target {reach_max} um "
          f"({args.margin:.0f} um for the island's row and legalization)")
    for site, point in sites.items():
        near = sum(1 for _, _, p in islands if manhattan(p, point) <= args.draw)
        print(f"  {site}: {near} islands within {args.draw:.0f} um")

    spare_mix = " ".join(f"{TYPES[kind]}:{count}" for kind, count in mix.items())
    with open(args.out, "w") as out:
        out.write("# Generated by make spare-model (scripts/spare_model.py); do not edit.\n")
        out.write(f"B_SPARE_MIX       := {spare_mix}\n")
        out.write(f"B_SPARE_TIE       := {TIE}:{ties}\n")
        out.write(f"B_SPARE_PITCH     := {pitch}\n")
        out.write(f"B_SPARE_ISLANDS   := {len(islands)}\n")
        out.write(f"B_SPARE_REACH_MAX := {reach_max}\n")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
