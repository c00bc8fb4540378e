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
PIN_LINK_UM = 2.0
VIA_REACH_UM = 3.0
INDEX_UM = 20.0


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


def read_min_widths(path):
    """{routing layer: minimum width in um}."""
    widths, name, kind = {}, None, None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            name, kind = words[1], None
        elif name and words[:1] == ["TYPE"]:
            kind = words[1].rstrip(";")
        elif name and kind == "ROUTING" and words[:1] == ["WIDTH"] and len(words) == 3 and words[2] == ";":
            widths.setdefault(name, float(words[1]))
        elif words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return widths


def read_macro_pins(paths, net_pins):
    """{macro: [(layer, x0, y0, x1, y1)]} of the supply pins named in net_pins."""
    pins = {}
    for path in paths:
        macro, pin, layer = None, None, None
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


# DEF orientation: the cell's (x, y) in the placed cell, for a cell of width w
# and height h, with the placed cell's lower left corner at the origin
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


def transform(rect, origin, orient, size):
    """A macro's rectangle in the die."""
    if orient not in ORIENTATIONS:
        raise InputError(f"macro orientation {orient} is not handled")
    x0, y0, x1, y1 = rect
    corners = [ORIENTATIONS[orient](x, y, *size) for x, y in ((x0, y0), (x1, y1))]
    xs, ys = sorted(point[0] for point in corners), sorted(point[1] for point in corners)
    return (origin[0] + xs[0], origin[1] + ys[0], origin[0] + xs[1], origin[1] + ys[1])


def read_def(path, net, macro_pins, macro_sizes):
    """Wires as (layer, box, width), vias as {(x, y): [(via, cuts)]}, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    via_cuts = {}
    via_metal = {}
    vias_section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    for block in (re.split(r"\n\s*- ", vias_section.group(1))[1:] if vias_section else []):
        name = block.split()[0]
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", block)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", block)
        rects = re.findall(r"\+ RECT (\S*Via\S*) ", block)
        if layers:
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            via_cuts[name] = (layers.group(2), rows * columns)
            # the metal of both layers around the cut array, from the via rule
            cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", block)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", block)
            enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", block)
            if cut and enclosure and not re.search(r"\+ (ORIGIN|OFFSET) ", block):
                space_x, space_y = (int(spacing.group(1)), int(spacing.group(2))) if spacing else (0, 0)
                half_x = (columns * int(cut.group(1)) + (columns - 1) * space_x) / 2 / units
                half_y = (rows * int(cut.group(2)) + (rows - 1) * space_y) / 2 / units
                bottom_x, bottom_y, top_x, top_y = (int(value) / units for value in enclosure.groups())
                via_metal[name] = [
                    (layers.group(1), (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)),
                    (layers.group(3), (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y))]
        elif rects:
            via_cuts[name] = (rects[0], len(rects))
            via_metal[name] = [(layer, tuple(int(value) / units for value in corners))
                               for layer, *corners in re.findall(
                                   r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block)
                               if "Via" not in layer]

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
                    cut_layer, count = via_cuts[match.group(3)]
                    metal = via_metal.get(match.group(3), [])
                    reach = VIA_REACH_UM + max([0.0] + [max(abs(value) for value in rect) for _on, rect in metal])
                    vias.setdefault(previous, []).append((cut_layer, count, reach))
                    for on, rect in metal:
                        wires.append((on, (previous[0] + rect[0], previous[1] + rect[1],
                                           previous[0] + rect[2], previous[1] + rect[3]), None))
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
            wires.append((layer, box, None))
    return wires, vias


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SITE"] and len(words) == 2:
                # a site's own SIZE, not the macro's
                macro = None
            elif words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


BUCKET_UM = 50.0


def bucket_wires(wires):
    """Wires by layer and 50 um square, so that a segment is looked up nearby."""
    buckets = {}
    for wire in wires:
        on, box, _width = wire
        for column in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
            for row in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
                buckets.setdefault((on, column, row), []).append(wire)
    return buckets


def across(box, width, start, end):
    """A wire's own width, or a pin shape's extent across the segment."""
    if width is not None:
        return width
    if start[1] == end[1]:
        return box[3] - box[1]
    if start[0] == end[0]:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def holds(box, point):
    return box[0] - 1e-3 <= point[0] <= box[2] + 1e-3 and box[1] - 1e-3 <= point[1] <= box[3] + 1e-3


def width_at(buckets, layer, start, end):
    """Width of the wire that holds the segment from start to end.

    A segment from a bond pad into its pad's pin, or from a strap onto a
    macro pin, runs across two abutting shapes. It then takes the narrower of
    the two shapes that hold its ends.
    """
    best, at_start, at_end = None, None, None
    nearby = buckets.get((layer, int(start[0] // BUCKET_UM), int(start[1] // BUCKET_UM)), []) + \
        buckets.get((layer, int(end[0] // BUCKET_UM), int(end[1] // BUCKET_UM)), [])
    for on, box, width in nearby:
        size = across(box, width, start, end)
        if holds(box, start) and holds(box, end):
            best = size if best is None else min(best, size)
        elif holds(box, start):
            at_start = size if at_start is None else min(at_start, size)
        elif holds(box, end):
            at_end = size if at_end is None else min(at_end, size)
    if best is None and at_start is not None and at_end is not None:
        best = min(at_start, at_end)
    return best


def nearest_via(via_index, cut, point):
    """Cut count of the nearest via on that cut layer whose metal reaches the point, or None."""
    best = None
    column, row = int(point[0] // INDEX_UM), int(point[1] // INDEX_UM)
    for near_column in (column - 1, column, column + 1):
        for near_row in (row - 1, row, row + 1):
            for where, count, reach in via_index.get((cut, near_column, near_row), []):
                distance = max(abs(where[0] - point[0]), abs(where[1] - point[1]))
                if distance <= reach and (best is None or distance < best[0]):
                    best = (distance, count)
    return None if best is None else best[1]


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
        min_widths = read_min_widths(args.tech_lef)
        worst = (0.0, "nothing")
        worst_link = (0.0, "nothing")
        rows = 0
        pin_links = 0
        for path in args.current:
            net = re.sub(r"\.current\.csv$", "", path.split("/")[-1])
            # supply pins of SRAMs (VDD!, VDDARRAY!), pads (vdd) and bond pads (pad)
            macro_pins = read_macro_pins(args.macro_lef, {net, net.lower(), f"{net}!", f"{net}ARRAY!", "pad"})
            wires, vias = read_def(args.def_file, net, macro_pins, macro_sizes)
            buckets = bucket_wires(wires)
            grid_points = {}
            via_index = {}
            for point, entries in vias.items():
                grid_points[(round(point[0], 3), round(point[1], 3))] = entries
                for on, count, reach in entries:
                    key = (on, int(point[0] // INDEX_UM), int(point[1] // INDEX_UM))
                    via_index.setdefault(key, []).append((point, count, reach))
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
                        width = width_at(buckets, layer0, (x0, y0), (x1, y1))
                        if width is None and layer0 in min_widths and math.hypot(x1 - x0, y1 - y0) < PIN_LINK_UM:
                            # The analysis joins each cell's supply pin to its rail by a link
                            # of up to half a row that no DEF wire holds, with the whole
                            # cell's current. That metal is the cell's own, which the kit
                            # lays out, so it is reported at the layer's minimum width and
                            # not judged.
                            ratio = milliamperes / (LIMIT_SHARE * tech[layer0][1] * min_widths[layer0])
                            if ratio > worst_link[0]:
                                worst_link = (ratio, f"{net} {layer0} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), "
                                                     f"{milliamperes:.4f} mA")
                            pin_links += 1
                            continue
                        if width is None:
                            raise InputError(f"{path}:{number}: no {net} wire on {layer0} holds ({x0}, {y0}) to ({x1}, {y1})")
                        capacity = LIMIT_SHARE * tech[layer0][1] * width
                        where = f"{net} {layer0} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {width:.2f} um wide"
                    else:
                        cut = via_layer(layer0, layer1, tech)
                        if cut is None:
                            raise InputError(f"{path}:{number}: no single cut layer with a limit between {layer0} and {layer1}")
                        # The analysis puts the ends of a via on nodes of its wires, which
                        # need not be the via's own point, so the nearest via of that cut
                        # layer within VIA_REACH_UM of its metal is taken.
                        entries = grid_points.get((round(x0, 3), round(y0, 3)), []) + \
                            grid_points.get((round(x1, 3), round(y1, 3)), [])
                        cuts = max((count for on, count, _reach in entries if on == cut), default=None)
                        if cuts is None:
                            cuts = nearest_via(via_index, cut, ((x0 + x1) / 2, (y0 + y1) / 2))
                        if cuts is None:
                            raise InputError(f"{path}:{number}: no {net} via at ({x0}, {y0}) or ({x1}, {y1}) "
                                             f"between {layer0} and {layer1}")
                        capacity = LIMIT_SHARE * tech[cut][1] * cuts
                        where = f"{net} {cut} at ({x1:.2f}, {y1:.2f}), {cuts} cuts"
                    ratio = milliamperes / capacity
                    if ratio > worst[0]:
                        worst = (ratio, where)
                    rows += 1
        if rows == 0:
            raise InputError("no segment currents were read")
    except (InputError, OSError, AttributeError) as error:
        print(f"current density: cannot judge: {error}", file=sys.stderr)
        return 2

    print(f"current density: {rows} segments and vias of the grid at {PEAK_SCALE} times the workload's current")
    print(f"current density: worst ratio {worst[0]:.3f} of half the LEF limit, at {worst[1]}")
    print(f"current density: {pin_links} links from rails to cell pins, not judged; at the layer's minimum "
          f"width the worst would be {worst_link[0]:.3f}, at {worst_link[1]}")
    if worst[0] > 1.0:
        print("current density: FAIL, over half the limit")
        return 1
    print("current density: within half the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
