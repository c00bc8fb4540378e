#!/usr/bin/env python3
"""Worst supply current density at the peak load, against half the LEF's DC limit.

Reads the segment currents that the sign-off's IR analysis writes for one
supply net (amperes, one row per wire segment or via between two nodes),
scales them to the peak load and divides each by half the technology LEF's
DCCURRENTDENSITY: per um of wire width on routing layers, per cut on via
layers. Widths and cut counts come from the final DEF, and from the macros'
LEF pins where the grid reaches into a macro.
"""

import argparse
import csv
import math
import re
import sys

PEAK_SCALE = 1.25
LIMIT_SHARE = 0.5


class InputError(Exception):
    pass


def read_tech_lef(path):
    """{layer: (type, limit)}, with limits in mA per um or per cut."""
    layers, name, kind = {}, None, None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            name, kind = words[1], None
        elif name and words[:1] == ["TYPE"]:
            kind = words[1].rstrip(";")
        elif name and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            layers[name] = (kind, float(words[2].rstrip(";")))
        elif words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return layers


def read_macro_pins(paths, net_pins):
    """{macro: [(layer, x0, y0, x1, y1)]} of the supply pins named in net_pins."""
    pins, macro, pin, layer = {}, None, None, None
    for path in paths:
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["LAYER"] and pin in net_pins:
                layer = words[1]
            elif words[:1] == ["RECT"] and pin in net_pins and layer:
                values = [float(value) for value in words[1:5]]
                pins.setdefault(macro, []).append((layer, *values))
            elif words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
    return pins


def transform(rect, origin, orient, size):
    """A macro's rectangle in the die, for the orientations the floorplan uses."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orient == "MX":
        y0, y1 = height - y1, height - y0
    elif orient == "MY":
        x0, x1 = width - x1, width - x0
    elif orient == "R180":
        x0, x1, y0, y1 = width - x1, width - x0, height - y1, height - y0
    elif orient != "N":
        raise InputError(f"macro orientation {orient} is not handled")
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def read_def(path, net, macro_pins, macro_sizes):
    """Wires as (layer, box, width), vias as {(x, y): [(via, cuts)]}, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    via_cuts = {}
    vias_section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    for block in (re.split(r"\n\s*- ", vias_section.group(1))[1:] if vias_section else []):
        name = block.split()[0]
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", block)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", block)
        rects = re.findall(r"\+ RECT (\S*Via\S*) ", block)
        if layers:
            via_cuts[name] = (layers.group(2), int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1)
        elif rects:
            via_cuts[name] = (rects[0], len(rects))

    wires, vias = [], {}
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not special:
        raise InputError("the DEF has no special nets")
    for block in re.split(r"\n\s*- ", special.group(1))[1:]:
        if block.split()[0] != net:
            continue
        for route in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+)((?: \+ [A-Z]+ \w+)*) ([^\n;]*)", block):
            layer, width, rest = route.group(1), int(route.group(2)) / units, route.group(4)
            points, previous = [], None
            for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)|(\w+)\s*$", rest):
                if match.group(3):
                    if previous is None:
                        raise InputError(f"via {match.group(3)} with no point")
                    if match.group(3) not in via_cuts:
                        raise InputError(f"via {match.group(3)} of {net} is not defined in the DEF")
                    vias.setdefault(previous, []).append(via_cuts[match.group(3)])
                    continue
                x = previous[0] if match.group(1) == "*" else int(match.group(1)) / units
                y = previous[1] if match.group(2) == "*" else int(match.group(2)) / units
                previous = (x, y)
                points.append(previous)
            for start, end in zip(points, points[1:]):
                half = width / 2
                box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                       max(start[0], end[0]) + half, max(start[1], end[1]) + half)
                wires.append((layer, box, width))

    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\w+)", components.group(1)):
        macro = match.group(2)
        if macro not in macro_pins:
            continue
        origin = (int(match.group(3)) / units, int(match.group(4)) / units)
        for layer, *rect in macro_pins[macro]:
            box = transform(rect, origin, match.group(5), macro_sizes[macro])
            wires.append((layer, box, min(box[2] - box[0], box[3] - box[1])))
    return wires, vias


def read_macro_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def width_at(wires, layer, start, end):
    """Width of the wire that holds the segment from start to end."""
    best = None
    for on, box, width in wires:
        if on != layer:
            continue
        if all(box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3 for x, y in (start, end)):
            if best is None or width < best:
                best = width
    return best


def via_layer(lower, upper, tech):
    """The cut layer between two routing layers, by the LEF's order."""
    names = list(tech)
    if lower not in names or upper not in names:
        return None
    low, high = sorted((names.index(lower), names.index(upper)))
    cuts = [name for name in names[low + 1:high] if tech[name][0] == "CUT"]
    return cuts[0] if len(cuts) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--current", nargs="+", required=True, help="ir/NET.current.csv files")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    args = parser.parse_args()

    try:
        tech = read_tech_lef(args.tech_lef)
        macro_sizes = read_macro_sizes(args.macro_lef)
        worst = (0.0, "nothing")
        rows = 0
        for path in args.current:
            net = re.sub(r"\.current\.csv$", "", path.split("/")[-1])
            macro_pins = read_macro_pins(args.macro_lef, {net, f"{net}!", f"{net}ARRAY!"})
            wires, vias = read_def(args.def_file, net, macro_pins, macro_sizes)
            grid_points = {}
            for point, entries in vias.items():
                grid_points[(round(point[0], 3), round(point[1], 3))] = entries
            with open(path) as stream:
                for number, row in enumerate(csv.reader(stream), 1):
                    if not row or (number == 1 and not re.match(r"^-?[0-9.]+(e-?\d+)?$", row[1].strip())):
                        if number == 1 and not any("current" in cell.lower() for cell in row):
                            raise InputError(f"{path}:1: header names no current column: {row}")
                        continue
                    if len(row) < 7:
                        raise InputError(f"{path}:{number}: {len(row)} columns, expected 7: {row}")
                    try:
                        layer0, x0, y0 = row[0].strip(), float(row[1]), float(row[2])
                        layer1, x1, y1 = row[3].strip(), float(row[4]), float(row[5])
                        amperes = abs(float(row[6]))
                    except ValueError as error:
                        raise InputError(f"{path}:{number}: unreadable line: {row} ({error})")
                    if not math.isfinite(amperes):
                        raise InputError(f"{path}:{number}: current is not a number: {row}")
                    milliamperes = amperes * 1000.0 * PEAK_SCALE
                    if layer0 == layer1:
                        if layer0 not in tech:
                            raise InputError(f"{path}:{number}: layer {layer0} has no DC current limit in the LEF")
                        width = width_at(wires, layer0, (x0, y0), (x1, y1))
                        if width is None:
                            raise InputError(f"{path}:{number}: no {net} wire on {layer0} holds ({x0}, {y0}) to ({x1}, {y1})")
                        capacity = LIMIT_SHARE * tech[layer0][1] * width
                        where = f"{net} {layer0} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {width:.2f} um wide"
                    else:
                        cut = via_layer(layer0, layer1, tech)
                        if cut is None:
                            raise InputError(f"{path}:{number}: no single cut layer with a limit between {layer0} and {layer1}")
                        entries = grid_points.get((round(x0, 3), round(y0, 3)), [])
                        cuts = max((count for on, count in entries if on == cut), default=None)
                        if cuts is None:
                            raise InputError(f"{path}:{number}: no {net} via at ({x0}, {y0}) between {layer0} and {layer1}")
                        capacity = LIMIT_SHARE * tech[cut][1] * cuts
                        where = f"{net} {cut} at ({x0:.2f}, {y0:.2f}), {cuts} cuts"
                    ratio = milliamperes / capacity
                    if ratio > worst[0]:
                        worst = (ratio, where)
                    rows += 1
        if rows == 0:
            raise InputError("no segment currents were read")
    except (InputError, OSError, AttributeError) as error:
        print(f"current density: cannot judge: {error}", file=sys.stderr)
        return 2

    print(f"current density: {rows} segments and vias at {PEAK_SCALE} times the workload's current")
    print(f"current density: worst ratio {worst[0]:.3f} of half the LEF limit, at {worst[1]}")
    if worst[0] > 1.0:
        print("current density: FAIL, over half the limit")
        return 1
    print("current density: within half the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
