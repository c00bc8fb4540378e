#!/usr/bin/env python3
"""Static IR drop of each supply rail at the peak load, from the sign-off's own IR analysis."""

import argparse
import csv
import os
import re
import sys

from current_density import InputError, def_components, def_units, read_macro_sizes, read_workload, transform

PEAK_SCALE = 1.25
LIMIT_PERCENT = 2.0


def read_log(path):
    """Supply voltage, total power and worst drop that the analysis reports."""
    text = open(path).read()
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("power", "Total power"), ("worst", "Worstcase IR drop")):
        found = re.search(label + r"\s*:\s*([-0-9.eE+]+)", text)
        if not found:
            raise InputError(f"{path} reports no {label.lower()}")
        figures[key] = float(found.group(1))
    return figures


def read_script(path):
    """Supply voltage and feed boxes (layer, x0, y0, x1, y1 in database units) of the analysis."""
    text = open(path).read()
    volts = re.search(r'set ::so::volts "([0-9.eE+-]+)"', text)
    sources = re.search(r"set ::so::sources \[list (.*)\]\n", text)
    if not volts or not sources:
        raise InputError(f"{path} sets no supply voltage or no sources")
    boxes = [(layer, *(int(value) for value in corners))
             for layer, *corners in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                                               sources.group(1))]
    if not boxes:
        raise InputError(f"{path} feeds its net at no box")
    return float(volts.group(1)), boxes


def worst_point(path, supply, ground):
    """[drop in volts, instance, layer, x, y, other terminals at that drop] of the worst terminal."""
    worst = None
    with open(path) as stream:
        for number, row in enumerate(csv.reader(stream), 1):
            if number == 1:
                if row[:1] != ["Instance"] or len(row) != 6:
                    raise InputError(f"{path}:1: not an instance voltage file: {row}")
                continue
            if len(row) != 6:
                raise InputError(f"{path}:{number}: {len(row)} columns, expected 6: {row}")
            try:
                volts, x, y = float(row[5]), float(row[3]), float(row[4])
            except ValueError as error:
                raise InputError(f"{path}:{number}: unreadable line: {row} ({error})")
            drop = volts if ground else supply - volts
            if worst is None or drop > worst[0]:
                worst = [drop, row[0].replace("\\", ""), row[2], x, y, 0]
            elif drop == worst[0]:
                worst[5] += 1
    if worst is None:
        raise InputError(f"{path} holds no terminal")
    return worst


def supply_nets(text):
    """{net: (use, [bond pad instances])} of every special net with a USE of POWER or GROUND."""
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not section:
        raise InputError("the DEF has no special nets")
    nets = {}
    for block in re.split(r"\n\s*- ", section.group(1))[1:]:
        head = block.split(";")[0]
        use = re.search(r"\+ USE (POWER|GROUND)", head)
        if use:
            pads = [instance for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head) if pin == "pad"]
            nets[block.split()[0]] = (use.group(1), pads)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="the sign-off's ir folder of NET.voltage.csv, NET.log, NET.tcl")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pad-lef", nargs="+", required=True, help="LEFs of the bond pads and the pad cells")
    parser.add_argument("--signoff-report", required=True, help="report.json of the run that wrote the ir folder")
    parser.add_argument("--workload", default="test=bist", help="the bench run whose power the peak load scales")
    parser.add_argument("--report", help="also write the report here")
    args = parser.parse_args()

    rails, feeds, others = [], [], []
    try:
        workload = read_workload(args.signoff_report, args.workload)
        text = open(args.def_file).read()
        units = def_units(text)
        sizes = read_macro_sizes(args.pad_lef)
        boxes = {}
        for instance, cell, x, y, orient in def_components(text):
            if cell in sizes:
                box = transform((0, 0, *sizes[cell]), (int(x) / units, int(y) / units), orient, sizes[cell])
                boxes[instance] = (cell, box)
        nets = supply_nets(text)

        def pad_cell(bond_pad):
            """The pad cell that the bond pad abuts."""
            x0, y0, x1, y1 = boxes[bond_pad][1]
            for instance, (cell, box) in boxes.items():
                if instance != bond_pad and box[0] <= x1 + 1e-3 and x0 <= box[2] + 1e-3 \
                        and box[1] <= y1 + 1e-3 and y0 <= box[3] + 1e-3 and cell.startswith("sg13g2_IOPad"):
                    return instance, cell
            raise InputError(f"bond pad {bond_pad} abuts no pad cell")

        sources = []
        for net in args.nets:
            if net not in nets:
                raise InputError(f"the DEF has no supply net {net}")
            ground = nets[net][0] == "GROUND"
            log = read_log(os.path.join(args.ir, f"{net}.log"))
            supply, feed_boxes = read_script(os.path.join(args.ir, f"{net}.tcl"))
            voltages = os.path.join(args.ir, f"{net}.voltage.csv")
            drop, instance, layer, x, y, ties = worst_point(voltages, supply, ground)

            # The log gives its worst drop to three digits, over the grid's own nodes
            # rather than the cells' terminals; the two must agree to that precision.
            if abs(drop - log["worst"]) > 0.006 * log["worst"] + 2e-6:
                raise InputError(f"{net}: the voltage file's worst drop {drop * 1e3:.3f} mV differs from its "
                                 f"log's {log['worst'] * 1e3:.3f} mV")
            peak = drop * PEAK_SCALE
            rails.append((net, log["power"], drop, peak, 100 * peak / supply, layer, x, y, instance, ties))

            fed = set()
            for on, *corners in feed_boxes:
                box = tuple(value / units for value in corners)
                hits = [pad for pad in nets[net][1]
                        if pad in boxes and all(abs(a - b) < 1e-3 for a, b in zip(boxes[pad][1], box))]
                if not hits:
                    raise InputError(f"{net} is fed on {on} at {box}, which is no bond pad of {net}")
                fed.update(hits)
                sources.append(box)
            for pad in sorted(nets[net][1]):
                if pad not in boxes:
                    raise InputError(f"bond pad {pad} of {net} is not placed, or its cell is in no pad LEF")
                centre = ((boxes[pad][1][0] + boxes[pad][1][2]) / 2, (boxes[pad][1][1] + boxes[pad][1][3]) / 2)
                feeds.append((net, pad, *pad_cell(pad), centre, pad in fed))

        # the other supplies' pads, which must feed neither rail
        for net, (_use, pads) in sorted(nets.items()):
            if net in args.nets:
                continue
            for pad in sorted(pads):
                if pad not in boxes:
                    raise InputError(f"bond pad {pad} of {net} is not placed, or its cell is in no pad LEF")
                box = boxes[pad][1]
                if any(box[0] < s[2] and s[0] < box[2] and box[1] < s[3] and s[1] < box[3] for s in sources):
                    raise InputError(f"bond pad {pad} of {net} lies on a source of {', '.join(args.nets)}")
                others.append((net, pad, *pad_cell(pad), ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)))
    except (InputError, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"peak IR: cannot judge: {error}", file=sys.stderr)
        return 2

    lines = [
        f"IR analysis: {args.ir}",
        f"power of that analysis: {workload}",
        f"load: {PEAK_SCALE} times that power, the peak load over the {args.workload} run. The analysis is a "
        "resistive network with ideal supplies at the pads and a fixed current at every cell, so each drop "
        f"grows in proportion to the load, and the peak drops are {PEAK_SCALE} times the analysed ones.",
        f"limit: {LIMIT_PERCENT}% of the supply on each rail",
        "The SRAMs' share of the analysed power is the configured upper bound for BIST, so every drop is an estimate.",
        "",
        f"{'rail':<5} {'analysed W':>10} {'analysed mV':>11} {'peak mV':>8} {'peak %':>7}  {'result':<6}  "
        "worst point (um)",
    ]
    for net, watts, drop, peak, percent, layer, x, y, instance, ties in rails:
        result = "met" if percent <= LIMIT_PERCENT else "FAIL"
        lines.append(f"{net:<5} {watts:10.4f} {drop * 1e3:11.2f} {peak * 1e3:8.2f} {percent:7.3f}  {result:<6}  "
                     f"({x:.2f}, {y:.2f}) on {layer}, at {instance}" + (f" and {ties} more at that voltage" if ties else ""))
    lines += ["", "Bond pads of the analysed rails, and whether the analysis feeds the rail there:",
              f"{'rail':<6} {'bond pad':<28} {'pad cell':<20} {'cell type':<20} centre (um)      fed"]
    for net, pad, cell, master, centre, fed in feeds:
        lines.append(f"{net:<6} {pad:<28} {cell:<20} {master:<20} ({centre[0]:.1f}, {centre[1]:.1f})  "
                     f"{'yes' if fed else 'no'}")
    lines += ["", "Bond pads of the other supplies, none of which lies on a feed of the analysed rails:",
              f"{'net':<6} {'bond pad':<28} {'pad cell':<20} {'cell type':<20} centre (um)"]
    for net, pad, cell, master, centre in others:
        lines.append(f"{net:<6} {pad:<28} {cell:<20} {master:<20} ({centre[0]:.1f}, {centre[1]:.1f})")
    failed = [rail[0] for rail in rails if rail[4] > LIMIT_PERCENT]
    lines += ["", f"FAIL on {', '.join(failed)}, over {LIMIT_PERCENT}%" if failed
              else f"every rail within {LIMIT_PERCENT}% (estimate)"]

    for line in lines:
        print(f"peak IR: {line}" if line else "")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("Static IR drop at the peak load\n\n" + "\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
