#!/usr/bin/env python3
"""Count and area of every class of cell in a final DEF, the flow's inserted cells first."""

import argparse
import collections
import sys

from layout_cells import INSERTED, NOT_STANDARD, cell_class, read_def, synthesis_masters


def cell_areas(lef_files):
    areas = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--synthesis", help="synthesized netlist, to tell resized cells apart")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    components, _, _ = read_def(args.def_file, nets=False)
    areas = cell_areas(args.lef)
    before = synthesis_masters(args.synthesis) if args.synthesis else None

    counts = collections.Counter()
    area = collections.Counter()
    unknown = []
    scan_ties = 0
    synthesis_ties = 0
    resize_growth = 0.0
    for name, master in components.items():
        if master not in areas:
            sys.exit(f"cell census: no LEF size for {master} ({name})")
        kind = cell_class(name, master, before)
        if kind is None:
            unknown.append(f"{name} ({master})")
            continue
        counts[kind] += 1
        area[kind] += areas[master]
        if kind == "tie cell" and name.startswith("scan_lockup_"):
            scan_ties += 1
        elif kind == "tie cell" and before is not None and name in before:
            synthesis_ties += 1
        if kind == "timing repair resize":
            resize_growth += areas[master] - areas[before[name]]
    if unknown:
        sys.exit(f"cell census: FAILED, {len(unknown)} cells in no class, such as {', '.join(unknown[:5])}")

    # The sign-off's cell area counts every standard cell but the fillers.
    standard = set(counts) - NOT_STANDARD
    standard_area = sum(area[kind] for kind in standard)

    lines = ["Cells of the final layout by class", ""]
    header = ["class", "inserted", "cells", "area_um2", "share of cell area"]
    rows = []
    for kind in INSERTED + sorted(set(counts) - set(INSERTED)):
        if kind not in counts and kind not in INSERTED:
            continue
        share = f"{area[kind] / standard_area:.1%}" if kind in standard else "-"
        rows.append([kind, "yes" if kind in INSERTED else "no", str(counts[kind]), f"{area[kind]:.1f}", share])
    inserted_cells = sum(counts[kind] for kind in INSERTED if kind != "filler")
    inserted_area = sum(area[kind] for kind in INSERTED if kind != "filler")
    rows.append(["inserted, fillers aside", "", str(inserted_cells), f"{inserted_area:.1f}",
                 f"{inserted_area / standard_area:.1%}"])
    rows.append(["standard cells, fillers aside", "", str(sum(counts[kind] for kind in standard)),
                 f"{standard_area:.1f}", "100.0%"])
    rows.append(["every cell", "", str(sum(counts.values())), f"{sum(area.values()):.1f}", "-"])
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(widths[index]) if index == 0 else value.rjust(widths[index])
                               for index, value in enumerate(row)))
    lines += ["", f"cell_area_um2 {standard_area:.0f} (standard cells with tie and antenna cells, "
                  "without fillers, pads and SRAMs)"]
    if before is None:
        lines.append(f"tie cells: {scan_ties} from scan stitching, {counts['tie cell'] - scan_ties} from synthesis "
                     "or placement")
        lines.append("resized cells are counted with their class, since no synthesized netlist was given")
    else:
        # Placement's electrical repair gives each load of a tie net a tie cell of its own.
        lines.append(f"tie cells: {synthesis_ties} from synthesis, {scan_ties} from scan stitching, "
                     f"{counts['tie cell'] - scan_ties - synthesis_ties} added during placement, one per load")
        lines.append(f"timing repair resize: {resize_growth:.1f} um2 more than the same cells as synthesized")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
