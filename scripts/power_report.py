#!/usr/bin/env python3
"""Power of one bench run by group, unit and clock domain, or two report folders side by side."""

import argparse
import collections
import json
import os
import re
import sys

from layout_cells import cell_class, read_def

GROUPS = ["clock network", "registers", "combinational", "macros", "pads"]
# a net with more pins than this (a clock, reset or scan_en net) ties no cell to a unit
UNIT_NET_LIMIT = 32
SUPPLY_BOND = re.compile(r"^IO_BOND_u_(io)?v(dd|ss)_\w+_pad/pad$")


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            for name in ("internal_w", "switching_w", "leakage_w", "total_w"):
                row[name] = float(row[name])
            rows.append(row)
    return rows


def group_of(row):
    master = row["master"]
    if row["kind"] == "macro":
        return "macros"
    if re.match(r"sg13g2_(IOPad|Corner|Filler\d)|bondpad", master):
        return "pads"
    if row["kind"] in ("clock_gate", "clock_logic"):
        return "clock network"
    if row["kind"] == "register":
        return "registers"
    return "combinational"


def named_unit(name):
    """Unit of a cell with a hierarchical name, or None"""
    parts = [re.sub(r"\[\d+\]", "", part) for part in name.split(".")]
    if re.match(r"IO_(BOND|FILL|CORNER)_", name) or parts[-1].endswith("_pad"):
        return "pad ring"
    if len(parts) > 3 and parts[:2] == ["u_core", "g_port"]:
        return f"port {parts[2]}"
    if len(parts) > 2 and parts[0] == "u_core":
        return f"core {parts[1]}"
    return None


def assign_units(rows, connections):
    """Units of named cells, and of synthesis's unnamed logic by the nearest named cells"""
    units = {}
    for row in rows:
        unit = named_unit(row["instance"])
        if unit is None:
            kind = cell_class(row["instance"], row["master"])
            if kind is None:
                sys.exit(f"power report: no class for {row['instance']} ({row['master']})")
            if kind != "synthesis logic":
                unit = f"top {kind}"
        units[row["instance"]] = unit

    neighbours = collections.defaultdict(list)
    for pins in connections.values():
        cells = sorted({instance for instance, _ in pins if instance != "PIN"})
        if len(cells) > UNIT_NET_LIMIT:
            continue
        for cell in cells:
            neighbours[cell].extend(other for other in cells if other != cell)

    # One wave at a time, each open cell takes the commonest unit among its
    # named neighbours, so logic goes to the unit it sits closest to.
    waves = 0
    while True:
        found = {}
        for name, unit in units.items():
            if unit is not None:
                continue
            votes = collections.Counter(units[other] for other in neighbours[name]
                                        if units.get(other) and not units[other].startswith("top "))
            if votes:
                found[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        if not found:
            break
        units.update(found)
        waves += 1
    left = [name for name, unit in units.items() if unit is None]
    for name in left:
        units[name] = "top synthesis logic, no unit reached"
    return units, waves, len(left)


def check_annotation(path):
    with open(path) as report:
        lines = [line.strip() for line in report if line.strip()]
    counts = {}
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    if "unannotated" not in counts:
        sys.exit(f"power report: {path} gives no count of unannotated pins")
    annotated = sum(value for name, value in counts.items() if name != "unannotated")
    pins = [line.replace("\\", "") for line in lines[lines.index("Unannotated pins:") + 1:]] \
        if "Unannotated pins:" in lines else []
    if len(pins) != counts["unannotated"]:
        sys.exit(f"power report: {path} counts {counts['unannotated']} unannotated pins and lists {len(pins)}")

    # Only the bond pads of supply pads may go without activity, since their nets are supplies.
    unexpected = [pin for pin in pins if not SUPPLY_BOND.match(pin)]
    if annotated == 0 or unexpected:
        example = f", such as {unexpected[0]}" if unexpected else ""
        sys.exit(f"power report: activity annotation FAILED: {annotated} pins annotated, "
                 f"{len(unexpected)} signal pins without activity{example}")
    return annotated, len(pins)


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = [title]
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(widths[index]) if index == 0 else str(value).rjust(widths[index])
                               for index, value in enumerate(row)))
    lines.append("")
    return lines


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def report(args):
    annotated, supply_pins = check_annotation(args.annotation)
    rows = read_instances(args.instances)
    _, connections, _ = read_def(args.def_file)
    units, waves, unreached = assign_units(rows, connections)
    sram_count = sum(1 for row in rows if row["kind"] == "macro")
    extra_w = args.sram_extra_mw * 1e-3 * sram_count
    extra_text = f"{sram_count} x {args.sram_extra_mw} mW"
    if args.sram_extra_by:
        figures = {}
        for item in args.sram_extra_by:
            master, _, value = item.partition("=")
            figures[master] = float(value)
        masters = collections.Counter(row["master"] for row in rows if row["kind"] == "macro")
        missing = sorted(set(masters) - set(figures))
        if missing:
            sys.exit(f"power report: no SRAM BIST figure for {', '.join(missing)}")
        extra_w = sum(figures[master] * 1e-3 * count for master, count in masters.items())
        extra_text = " + ".join(f"{count} x {figures[master]} mW" for master, count in sorted(masters.items()))

    sums = {"internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0, "total_w": 0.0}
    by_group = collections.defaultdict(lambda: collections.Counter())
    by_unit = collections.defaultdict(lambda: collections.Counter())
    by_domain = collections.defaultdict(lambda: collections.Counter())
    for row in rows:
        group = group_of(row)
        for name in sums:
            sums[name] += row[name]
        by_group[group]["total_w"] += row["total_w"]
        by_group[group]["cells"] += 1
        for name in ("internal_w", "switching_w", "leakage_w"):
            by_group[group][name] += row[name]
        by_unit[units[row["instance"]]]["total_w"] += row["total_w"]
        by_unit[units[row["instance"]]]["cells"] += 1
        if group in ("registers", "clock network"):
            domain = row["clocks"] if row["clocks"] != "-" else "no clock"
            by_domain[(domain, group)]["total_w"] += row["total_w"]
            by_domain[(domain, group)]["cells"] += 1
    total = sums["total_w"] + extra_w

    lines = [f"Power of run {args.run}, slow corner, {args.window}", ""]
    lines.append(f"activity: {annotated} pins annotated from the run's SAIF, "
                 f"{supply_pins} bond-pad pins of supply pads without activity")
    lines.append(f"units: unnamed synthesis logic placed by {waves} waves of neighbours, {unreached} cells reached none")
    lines.append("")
    summary = [["cells, by the analysis", milliwatts(sums["internal_w"]), milliwatts(sums["switching_w"]),
                milliwatts(sums["leakage_w"]), milliwatts(sums["total_w"])]]
    if extra_w:
        summary.append([f"SRAM BIST figure, {extra_text}", "", "", "", milliwatts(extra_w)])
    summary.append(["total", "", "", "", milliwatts(total)])
    lines += table("Total (mW)", ["part", "internal", "switching", "leakage", "total"], summary)

    group_rows = []
    for group in GROUPS:
        values = by_group[group]
        group_rows.append([group, values["cells"], milliwatts(values["internal_w"]), milliwatts(values["switching_w"]),
                           milliwatts(values["leakage_w"]), milliwatts(values["total_w"]),
                           f"{values['total_w'] / sums['total_w']:.1%}"])
    lines += table("By group, without the SRAM BIST figure (mW)",
                   ["group", "cells", "internal", "switching", "leakage", "total", "share"], group_rows)

    unit_rows = [[unit, values["cells"], milliwatts(values["total_w"]), f"{values['total_w'] / sums['total_w']:.1%}"]
                 for unit, values in sorted(by_unit.items(), key=lambda item: -item[1]["total_w"])]
    lines += table("By unit, ports summed, without the SRAM BIST figure (mW)", ["unit", "cells", "total", "share"],
                   unit_rows)

    domain_rows = [[domain, group, values["cells"], milliwatts(values["total_w"])]
                   for (domain, group), values in sorted(by_domain.items())]
    lines += table("By clock domain: registers by their clock pin, clock cells by their tree (mW)",
                   ["clock", "group", "cells", "total"], domain_rows)

    text = "\n".join(lines)
    with open(args.out, "w") as out:
        out.write(text)
    summary_data = {"run": args.run, "window": args.window, "total_mw": total * 1e3,
                    "cells_mw": sums["total_w"] * 1e3, "sram_extra_mw": extra_w * 1e3,
                    "groups_mw": {group: by_group[group]["total_w"] * 1e3 for group in GROUPS},
                    "units_mw": {unit: values["total_w"] * 1e3 for unit, values in by_unit.items()}}
    with open(os.path.splitext(args.out)[0] + ".json", "w") as out:
        json.dump(summary_data, out, indent=1)
    print(text)
    return 0


def compare(args):
    lines = []
    for run in args.runs:
        paths = [os.path.join(folder, f"{run}.json") for folder in (args.before, args.after)]
        for path in paths:
            if not os.path.exists(path):
                sys.exit(f"power compare: no {path}")
        before, after = [json.load(open(path)) for path in paths]
        rows = [["total", f"{before['total_mw']:.3f}", f"{after['total_mw']:.3f}",
                 f"{after['total_mw'] - before['total_mw']:+.3f}"]]
        for group in GROUPS:
            rows.append([group, f"{before['groups_mw'][group]:.3f}", f"{after['groups_mw'][group]:.3f}",
                         f"{after['groups_mw'][group] - before['groups_mw'][group]:+.3f}"])
        if before["sram_extra_mw"] or after["sram_extra_mw"]:
            rows.append(["SRAM BIST figure", f"{before['sram_extra_mw']:.3f}", f"{after['sram_extra_mw']:.3f}",
                         f"{after['sram_extra_mw'] - before['sram_extra_mw']:+.3f}"])
        units = sorted(set(before["units_mw"]) | set(after["units_mw"]),
                       key=lambda unit: -max(before["units_mw"].get(unit, 0), after["units_mw"].get(unit, 0)))
        for unit in units[:args.units]:
            old, new = before["units_mw"].get(unit, 0.0), after["units_mw"].get(unit, 0.0)
            rows.append([f"unit {unit}", f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}"])
        lines += table(f"Run {run} (mW)", ["part", args.before_name, args.after_name, "change"], rows)
    text = "\n".join(lines)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    print(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("report")
    one.add_argument("--run", required=True)
    one.add_argument("--window", required=True, help="text naming the window")
    one.add_argument("--instances", required=True, help="table of the power session")
    one.add_argument("--annotation", required=True, help="activity annotation report of the power session")
    one.add_argument("--def", dest="def_file", required=True)
    one.add_argument("--sram-extra-mw", type=float, default=0.0, help="added power of each SRAM")
    one.add_argument("--sram-extra-by", action="append", default=[], metavar="MASTER=MW",
                     help="added power of each SRAM of one master, in place of --sram-extra-mw")
    one.add_argument("--out", required=True)
    two = commands.add_parser("compare")
    two.add_argument("--before", required=True, help="report folder")
    two.add_argument("--after", required=True, help="report folder")
    two.add_argument("--before-name", default="before")
    two.add_argument("--after-name", default="after")
    two.add_argument("--runs", nargs="+", required=True)
    two.add_argument("--units", type=int, default=12, help="largest units shown")
    two.add_argument("--out")
    args = parser.parse_args()
    return report(args) if args.command == "report" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
