#!/usr/bin/env python3
"""Worst supply current density at the peak load, against half the LEF's DC limit.

Reads the segment currents that the sign-off's IR analysis writes for one
supply net (amperes, one row per wire segment or via between two nodes),
scales them to the peak load and divides each by half the technology LEF's
DCCURRENTDENSITY: per um of wire width on routing layers, per cut on via
layers. Widths and cut counts come from the final DEF, from the macros' LEF
pins where the grid reaches into a macro, and from the standard cells' own
rails where a Metal1 rail runs through a cell.
"""

import argparse
import bisect
import csv
import json
import math
import os
import re
import sys

PEAK_SCALE = 1.25
LIMIT_SHARE = 0.5
VIA_REACH_UM = 3.0
INDEX_UM = 20.0
# node points are whole nanometres, so an edge is read half a nanometre inside the cell
EDGE_UM = 0.0005
# Via1 cuts closer than this belong to one stack
STACK_UM = 2.0
# core supply pads and the rail that each feeds
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}
# The connection of a pad spans one pad width beyond it on either side,
# because its current also spreads along the IO ring's abutting supply bus
# to the ring straps beside its neighbours.
PAD_REACH_UM = 80.0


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


def read_cells_lef(path, net):
    """{cell: (width, height, rail)} of the cells with a pin named after the net.

    The rail is (width, centre y) of the pin's Metal1 rectangle that spans the
    whole cell on its top or bottom edge, or None where the pin has none. The
    pin's other shapes are its stubs into the cell.
    """
    cells, cell, size, pin, layer = {}, None, None, False, None
    for line in open(path, errors="replace"):
        words = line.split()
        if words[:1] == ["MACRO"]:
            cell, size, pin = words[1], None, False
        elif words[:1] == ["SIZE"] and cell:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"] and cell and size:
            pin = words[1] == net
            if pin:
                cells.setdefault(cell, (*size, None))
        elif words[:1] == ["LAYER"] and pin:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin and layer == "Metal1":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            on_edge = y0 <= 1e-6 <= y1 or y0 <= size[1] + 1e-6 and size[1] - 1e-6 <= y1
            if x0 <= 1e-6 and x1 >= size[0] - 1e-6 and on_edge:
                cells[cell] = (*size, (y1 - y0, (y0 + y1) / 2))
        elif words[:1] == ["END"] and pin and words[1:2] == [net]:
            pin = False
    return cells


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


def def_units(text):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise InputError("the DEF has no UNITS DISTANCE MICRONS")
    return float(units.group(1))


def def_components(text):
    """[(instance, cell, x, y, orientation)] in database units."""
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise InputError("the DEF has no COMPONENTS section")
    return re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section.group(1))


def read_def(text, net, macro_pins, macro_sizes):
    """Wires as (layer, box, width), vias as {(x, y): [(via, cuts)]} and the core ring's boxes, in um."""
    units = def_units(text)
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

    wires, vias, rings = [], {}, []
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
                if "SHAPE RING" in route.group(3):
                    rings.append(box)

    for _instance, macro, x, y, orient in def_components(text):
        if macro not in macro_pins:
            continue
        origin = (int(x) / units, int(y) / units)
        for layer, *rect in macro_pins[macro]:
            box = transform(rect, origin, orient, macro_sizes[macro])
            wires.append((layer, box, None))
    return wires, vias, rings


def supply_pads(text, macro_sizes):
    """The die's box and {net: [(instance, side, box)]} of the core supply pads, each on its nearest die edge."""
    units = def_units(text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise InputError("the DEF has no DIEAREA")
    die = tuple(int(value) / units for value in die.groups())
    pads = {}
    for instance, macro, x, y, orient in def_components(text):
        if macro not in SUPPLY_PADS:
            continue
        if macro not in macro_sizes:
            raise InputError(f"no LEF given sizes the supply pad {macro}")
        box = transform((0.0, 0.0, *macro_sizes[macro]), (int(x) / units, int(y) / units), orient, macro_sizes[macro])
        gaps = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
        pads.setdefault(SUPPLY_PADS[macro], []).append((instance.replace("\\", ""), min(gaps, key=gaps.get), box))
    for macro, net in SUPPLY_PADS.items():
        if net not in pads:
            raise InputError(f"the DEF places no {macro}, so {net} has no core supply pad")
    return die, pads


def pad_regions(die, pads, rings, net):
    """[(instance, region)] of each pad's connection to the core ring of its rail.

    A region runs from the die edge through the bond pad and the pad cell to
    the ring's inner edge, where the pad's current has joined the ring and
    the core grid takes it on.
    """
    regions = []
    for instance, side, box in pads:
        vertical = side in ("east", "west")
        inward = {"east": lambda ring: ring[2] <= box[0], "west": lambda ring: ring[0] >= box[2],
                  "north": lambda ring: ring[3] <= box[1], "south": lambda ring: ring[1] >= box[3]}[side]
        beside = [ring for ring in rings if inward(ring) and (ring[3] - ring[1] > ring[2] - ring[0]) == vertical
                  and (ring[1] < box[3] and box[1] < ring[3] if vertical else ring[0] < box[2] and box[0] < ring[2])]
        if not beside:
            raise InputError(f"no {net} ring runs inside {instance} on the {side} edge")

        low, high = (box[1], box[3]) if vertical else (box[0], box[2])
        low, high = low - PAD_REACH_UM, high + PAD_REACH_UM
        # the ring's side nearest to the pad, since the far side is also inward of it
        if side == "east":
            region = (max(beside, key=lambda ring: ring[2])[0], low, die[2], high)
        elif side == "west":
            region = (die[0], low, min(beside, key=lambda ring: ring[0])[2], high)
        elif side == "north":
            region = (low, max(beside, key=lambda ring: ring[3])[1], high, die[3])
        else:
            region = (low, die[1], high, min(beside, key=lambda ring: ring[1])[3])
        regions.append((instance, region))
    return regions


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


def read_cells(text, net, cells_lef):
    """{rail y: [(x0, x1, rail width, half row, instance)]} of the placed cells with a pin on the net."""
    units = def_units(text)
    rows = {}
    for instance, cell, x, y, orient in def_components(text):
        if cell not in cells_lef:
            continue
        width, height, rail = cells_lef[cell]
        if rail is None:
            raise InputError(f"cell {cell} has a {net} pin but no Metal1 rail across it in the LEF")
        if orient not in ("N", "FN", "S", "FS"):
            raise InputError(f"cell {instance} is placed {orient}, not in a row")
        x, y = int(x) / units, int(y) / units
        rail_y = round(y + (rail[1] if orient in ("N", "FN") else height - rail[1]), 4)
        rows.setdefault(rail_y, []).append((x, x + width, rail[0], height / 2, instance.replace("\\", "")))
    for placed in rows.values():
        placed.sort()
    return rows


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
    # A slanted segment takes the extent across its main direction, not the
    # smaller one. The pins of IO fillers are 1 um strips that abut the pads'
    # pins into a wide bus, and a segment that starts in one runs along it.
    run_x, run_y = abs(end[0] - start[0]), abs(end[1] - start[1])
    if run_y > run_x:
        return box[2] - box[0]
    if run_x > run_y:
        return box[3] - box[1]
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


def rail_of(rail_ys, rows, y):
    """The rail whose row band holds y, or None."""
    index = bisect.bisect_left(rail_ys, y)
    near = [rail_ys[i] for i in (index - 1, index) if 0 <= i < len(rail_ys)]
    if not near:
        return None
    rail = min(near, key=lambda rail_y: abs(rail_y - y))
    return rail if abs(rail - y) < rows[rail][0][3] else None


def covered_spans(cells):
    """([starts], [ends]) of the stretches of a rail that the cells of both rows cover."""
    starts, ends = [], []
    for low, high, *_rest in cells:
        if ends and low <= ends[-1]:
            ends[-1] = max(ends[-1], high)
        else:
            starts.append(low)
            ends.append(high)
    return starts, ends


def covered(spans, x):
    index = bisect.bisect_right(spans[0], x) - 1
    return index >= 0 and x <= spans[1][index]


def judge_cell_rails(rows, draws, volts, stacks, pieces, ohms_per_square, ground):
    """[(amperes, rail y, x, rail width, instance)]: the current in each cell's own piece of rail.

    The analysis ties each cell's supply shapes together through milliohm
    links that it leaves out of the segment file, so its listed rail currents
    miss what crosses a cell that way. Each stretch of rail between two via
    stacks is therefore taken as a line of the drawn rail's resistance, held
    at each stack at the analysis' voltage of the nearest cell and drained by
    every cell at the analysis' current. A cell's piece then carries the
    current of the cells beyond it up to where the flow divides, plus what
    the two stack voltages drive along the stretch. Past the last stack the
    cells hang on that stack alone. Where the listed currents across a cell's
    edges add up to more, as next to the core ring, they are taken instead.
    """
    judged = []
    for rail_y, cells in rows.items():
        landing = sorted(stacks.get(rail_y, []))
        if not landing:
            raise InputError(f"no via stack lands on the rail at y {rail_y}")
        events = sorted([((low + high) / 2, draws.get(instance, 0.0), volts.get(instance))
                         for low, high, _width, _half, instance in cells]
                        + [(x, None, None) for x in landing], key=lambda event: (event[0], event[1] is None))
        keys = [event[0] for event in events]
        drawn = [0.0]
        for _x, draw, _volts in events:
            drawn.append(drawn[-1] + (draw or 0.0))
        ohms_per_um = ohms_per_square / min(cell[2] for cell in cells)

        def stack_volts(index):
            nearest = [(abs(events[other][0] - events[index][0]), events[other][2])
                       for other in range(max(0, index - 40), min(len(events), index + 41))
                       if events[other][2] is not None]
            if not nearest:
                raise InputError(f"no cell near the via stack at ({events[index][0]:.2f}, {rail_y}) has a voltage")
            return min(nearest)[1]

        # segment k lies between events k - 1 and k
        current = [0.0] * (len(events) + 1)
        stack_index = [index for index, event in enumerate(events) if event[1] is None]
        for k in range(stack_index[0] + 1):
            current[k] = drawn[k]
        for k in range(stack_index[-1] + 1, len(events) + 1):
            current[k] = drawn[-1] - drawn[k]
        for left, right in zip(stack_index, stack_index[1:]):
            length = events[right][0] - events[left][0]
            if length <= 0:
                continue
            through = (stack_volts(left) - stack_volts(right)) / (ohms_per_um * length)
            share = sum((events[right][0] - events[index][0]) / length * events[index][1]
                        for index in range(left + 1, right))
            for k in range(left + 1, right + 1):
                current[k] = abs((-through if ground else through) + share - (drawn[k] - drawn[left + 1]))

        # the listed currents across each cell edge
        spans = pieces.get(rail_y, [])
        starts = sorted((low, amperes) for low, _high, amperes in spans)
        ends = sorted((high, amperes) for _low, high, amperes in spans)
        start_keys, end_keys = [point for point, _ in starts], [point for point, _ in ends]
        start_sums, end_sums = [0.0], [0.0]
        for _point, amperes in starts:
            start_sums.append(start_sums[-1] + amperes)
        for _point, amperes in ends:
            end_sums.append(end_sums[-1] + amperes)

        def listed(x):
            return start_sums[bisect.bisect_left(start_keys, x)] - end_sums[bisect.bisect_left(end_keys, x)]

        for low, high, width, _half_row, instance in cells:
            first, last = bisect.bisect_right(keys, low), bisect.bisect_left(keys, high)
            amperes, k = max((current[k], k) for k in range(first, last + 1))
            where = (max(low, keys[k - 1] if k else low) + min(high, keys[k] if k < len(keys) else high)) / 2
            edges = [(listed(low + EDGE_UM), low), (listed(high - EDGE_UM), high)]
            judged.append(max((amperes, rail_y, where, width, instance),
                              *[(edge, rail_y, x, width, instance) for edge, x in edges]))
    return judged


def group_stacks(points):
    """Via1 landing points on each rail, one per stack."""
    stacks = {}
    for rail_y, xs in points.items():
        for x in sorted(xs):
            if stacks.get(rail_y) and x - stacks[rail_y][-1][-1] < STACK_UM:
                stacks[rail_y][-1].append(x)
            else:
                stacks.setdefault(rail_y, []).append([x])
    return {rail_y: [sum(group) / len(group) for group in groups] for rail_y, groups in stacks.items()}


def read_analysis(path):
    """{instance: amperes} that the analysis draws from the net, and its {layer: ohms per square or cut}."""
    text = open(path).read()
    volts = re.search(r'set ::so::volts "([0-9.eE+-]+)"', text)
    watts = re.search(r"set ::so::watts \[list (.*?)\]\n", text, re.S)
    ohms = re.search(r"set ::so::ohms \[list (.*?)\]\n", text, re.S)
    if not volts or not watts or not ohms or float(volts.group(1)) <= 0:
        raise InputError(f"{path} sets no supply voltage, instance powers or layer resistances")
    pairs = re.findall(r'"((?:[^"\\]|\\.)*)" "([^"]*)"', watts.group(1))
    if re.sub(r'"((?:[^"\\]|\\.)*)" "([^"]*)"', "", watts.group(1)).strip() or not pairs:
        raise InputError(f"{path}: the instance powers are not all name and value pairs")
    try:
        draws = {name.replace("\\", ""): float(value) / float(volts.group(1)) for name, value in pairs}
        resistance = {layer: float(value) for layer, value in re.findall(r'"(\w+)" "([^"]*)"', ohms.group(1))}
    except ValueError as error:
        raise InputError(f"{path}: unreadable instance power or resistance ({error})")
    if "Metal1" not in resistance:
        raise InputError(f"{path} gives Metal1 no resistance")
    return draws, resistance


def read_volts(path, net):
    """{instance: volts} at each cell's terminal on the net."""
    volts = {}
    with open(path) as stream:
        for number, row in enumerate(csv.reader(stream), 1):
            if number == 1:
                if row[:1] != ["Instance"] or len(row) != 6:
                    raise InputError(f"{path}:1: not an instance voltage file: {row}")
                continue
            if len(row) != 6:
                raise InputError(f"{path}:{number}: {len(row)} columns, expected 6: {row}")
            try:
                if row[1] == net:
                    volts[row[0].replace("\\", "")] = float(row[5])
            except ValueError as error:
                raise InputError(f"{path}:{number}: unreadable line: {row} ({error})")
    if not volts:
        raise InputError(f"{path} holds no {net} terminal")
    return volts


def is_ground(text, net):
    use = re.search(r"\n\s*- " + re.escape(net) + r" [^;]*?\+ USE (POWER|GROUND)", text)
    if not use:
        raise InputError(f"the DEF gives {net} no USE POWER or GROUND")
    return use.group(1) == "GROUND"


def read_row_count(log_path):
    """Resistor count that the analysis states in its log beside the segment file."""
    if not os.path.exists(log_path):
        raise InputError(f"{log_path} is missing, so the segment file can't be checked for completeness")
    count = re.search(r"Number of resistors\s*:\s*(\d+)", open(log_path).read())
    if not count:
        raise InputError(f"{log_path} states no number of resistors")
    return int(count.group(1))


def read_workload(path, workload):
    """The sign-off's own line on the power that its IR analysis used, which must be the named run's."""
    try:
        report = json.load(open(path))
        items = report["checks"]["power"]["items"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path} has no power check ({error})")
    total = [item.get("text", "") for item in items if item.get("name") == "total"]
    if not total:
        raise InputError(f"{path} has no total power item")
    if f" on the run {workload}," not in total[0]:
        raise InputError(f"the IR analysis ran at {total[0]}, not on the run {workload} that sets the peak load")
    return total[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--current", nargs="+", required=True, help="ir/NET.current.csv files, each with its NET.log")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True, help="standard cells, whose supply pins hold the rails")
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--signoff-report", required=True, help="report.json of the run that wrote the segment files")
    parser.add_argument("--workload", default="test=bist", help="the bench run whose power the peak load scales")
    parser.add_argument("--report", help="also write the per-layer report here")
    parser.add_argument("--target", type=float,
                        help="a design's own bound on the worst ratio, below the limit's 1.000")
    args = parser.parse_args()

    layers, pad_layers = {}, {}
    counts = {"segments": 0, "vias": 0, "cells": 0, "links": 0}

    # the worst of each layer on each rail
    def keep(layer, ratio, milliamperes, size, net, place):
        key = (layer, net)
        if key not in layers or ratio > layers[key][0]:
            layers[key] = (ratio, milliamperes, size, net, place)

    # and the worst of each layer in each pad's connection
    def keep_pad(regions, layer, ratio, milliamperes, size, net, place, middle):
        for instance, region in regions:
            if region[0] <= middle[0] <= region[2] and region[1] <= middle[1] <= region[3]:
                key = (instance, layer)
                if key not in pad_layers or ratio > pad_layers[key][0]:
                    pad_layers[key] = (ratio, milliamperes, size, net, place)

    try:
        workload = read_workload(args.signoff_report, args.workload)
        tech = read_tech_lef(args.tech_lef)
        if tech.get("Metal1", ("", None))[0] != "ROUTING":
            raise InputError(f"{args.tech_lef} gives Metal1 no DC current limit")
        macro_sizes = read_macro_sizes(args.macro_lef)
        text = open(args.def_file).read()
        die, pads = supply_pads(text, macro_sizes)
        for path in args.current:
            net = re.sub(r"\.current\.csv$", "", os.path.basename(path))
            rows = read_cells(text, net, read_cells_lef(args.cell_lef, net))
            rail_ys = sorted(rows)
            spans = {rail_y: covered_spans(cells) for rail_y, cells in rows.items()}
            # supply pins of SRAMs (VDD!, VDDARRAY!), pads (vdd) and bond pads (pad)
            macro_pins = read_macro_pins(args.macro_lef, {net, net.lower(), f"{net}!", f"{net}ARRAY!", "pad"})
            wires, vias, rings = read_def(text, net, macro_pins, macro_sizes)
            if net not in pads:
                raise InputError(f"no core supply pad feeds {net}")
            regions = pad_regions(die, pads[net], rings, net)
            buckets = bucket_wires(wires)
            grid_points = {}
            via_index = {}
            for point, entries in vias.items():
                grid_points[(round(point[0], 3), round(point[1], 3))] = entries
                for on, count, reach in entries:
                    key = (on, int(point[0] // INDEX_UM), int(point[1] // INDEX_UM))
                    via_index.setdefault(key, []).append((point, count, reach))
            pieces, landing = {}, {}
            expected = read_row_count(os.path.join(os.path.dirname(path), f"{net}.log"))
            draws, resistance = read_analysis(os.path.join(os.path.dirname(path), f"{net}.tcl"))
            volts = read_volts(os.path.join(os.path.dirname(path), f"{net}.voltage.csv"), net)
            read = 0
            with open(path) as stream:
                for number, row in enumerate(csv.reader(stream), 1):
                    if number == 1:
                        if not any("current" in cell.lower() for cell in row):
                            raise InputError(f"{path}:1: header names no current column: {row}")
                        continue
                    if len(row) != 7:
                        raise InputError(f"{path}:{number}: {len(row)} columns, expected 7: {row}")
                    try:
                        layer0, x0, y0 = row[0].strip(), float(row[1]), float(row[2])
                        layer1, x1, y1 = row[3].strip(), float(row[4]), float(row[5])
                        amperes = abs(float(row[6]))
                    except ValueError as error:
                        raise InputError(f"{path}:{number}: unreadable line: {row} ({error})")
                    if not math.isfinite(amperes):
                        raise InputError(f"{path}:{number}: current is not a number: {row}")
                    read += 1
                    milliamperes = amperes * 1000.0 * PEAK_SCALE
                    where = ((x0 + x1) / 2, (y0 + y1) / 2)

                    # rail pieces and via stacks in the cell rows
                    if layer0 == layer1 == "Metal1":
                        rail = rail_of(rail_ys, rows, y0)
                        if rail is not None and rail_of(rail_ys, rows, y1) == rail:
                            pieces.setdefault(rail, []).append((min(x0, x1), max(x0, x1), amperes))
                    elif "Metal1" in (layer0, layer1):
                        low = (x0, y0) if layer0 == "Metal1" else (x1, y1)
                        rail = rail_of(rail_ys, rows, low[1])
                        if rail is not None:
                            landing.setdefault(rail, []).append(low[0])

                    if layer0 == layer1:
                        if layer0 not in tech:
                            raise InputError(f"{path}:{number}: layer {layer0} has no DC current limit in the LEF")
                        width = width_at(buckets, layer0, (x0, y0), (x1, y1))
                        if width is None and layer0 == "Metal1":
                            # A link into a cell's own supply pin, which no DEF wire
                            # holds. It is judged below as part of that cell's rail.
                            rail = rail_of(rail_ys, rows, where[1])
                            if rail is None or not covered(spans[rail], where[0]):
                                raise InputError(f"{path}:{number}: no {net} wire or cell on Metal1 holds "
                                                 f"({x0}, {y0}) to ({x1}, {y1})")
                            counts["links"] += 1
                            continue
                        if width is None:
                            raise InputError(f"{path}:{number}: no {net} wire on {layer0} holds ({x0}, {y0}) to ({x1}, {y1})")
                        ratio = milliamperes / (LIMIT_SHARE * tech[layer0][1] * width)
                        keep(layer0, ratio, milliamperes, f"{width:.2f} um", net, where)
                        keep_pad(regions, layer0, ratio, milliamperes, f"{width:.2f} um", net, where, where)
                        counts["segments"] += 1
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
                            cuts = nearest_via(via_index, cut, where)
                        if cuts is None:
                            raise InputError(f"{path}:{number}: no {net} via at ({x0}, {y0}) or ({x1}, {y1}) "
                                             f"between {layer0} and {layer1}")
                        ratio = milliamperes / (LIMIT_SHARE * tech[cut][1] * cuts)
                        keep(cut, ratio, milliamperes, f"{cuts} cuts", net, (x1, y1))
                        keep_pad(regions, cut, ratio, milliamperes, f"{cuts} cuts", net, (x1, y1), where)
                        counts["vias"] += 1
            if read != expected:
                raise InputError(f"{path}: {read} segments, but its log states {expected}")

            # cell rails, at the width that each cell's LEF draws
            judged = judge_cell_rails(rows, draws, volts, group_stacks(landing), pieces, resistance["Metal1"],
                                      is_ground(text, net))
            for amperes, rail_y, x, width, instance in judged:
                milliamperes = amperes * 1000.0 * PEAK_SCALE
                ratio = milliamperes / (LIMIT_SHARE * tech["Metal1"][1] * width)
                keep("Metal1 cell rails", ratio, milliamperes, f"{width:.2f} um", net, (x, rail_y, instance))
                counts["cells"] += 1
        if counts["segments"] + counts["vias"] == 0 or counts["cells"] == 0:
            raise InputError("no segment currents or no cell rails were read")
        judged_nets = {layers[key][3] for key in layers}
        for net in sorted(judged_nets):
            for instance, _side, _box in pads[net]:
                if not any(key[0] == instance for key in pad_layers):
                    raise InputError(f"no {net} segment or via lies in the connection of {instance} to its ring")
    except (InputError, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"current density: cannot judge: {error}", file=sys.stderr)
        return 2

    lines = report_lines(args, workload, layers, counts, tech) + pad_lines(pads, pad_layers, tech)
    worst = max(entry[0] for entry in layers.values())
    if args.target is not None:
        lines.append("")
        lines.append(f"target: worst ratio at most {args.target:.3f}, "
                     + ("FAIL, over the target" if worst > args.target else "met"))
    for line in lines:
        print(f"current density: {line}" if line else "")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("Supply current density at the peak load\n\n" + "\n".join(lines) + "\n")
    return 1 if worst > 1.0 or (args.target is not None and worst > args.target) else 0


def describe(place):
    text = f"({place[0]:.2f}, {place[1]:.2f})"
    return text + (f" in {place[2]}" if len(place) > 2 else "")


def report_lines(args, workload, layers, counts, tech):
    order = [name for name in tech if any(key[0].split()[0] == name for key in layers)]
    keys = [key for name in order for key in sorted(layers) if key[0].split()[0] == name]
    worst_key = max(layers, key=lambda key: layers[key][0])
    worst = layers[worst_key]
    lines = [
        f"segment currents: {', '.join(args.current)}",
        f"power of that analysis: {workload}",
        f"load: every segment current times {PEAK_SCALE}, the peak load over the {args.workload} run",
        f"limit: {LIMIT_SHARE} of the technology LEF's DCCURRENTDENSITY AVERAGE, "
        "so a ratio of 1.000 is half the LEF limit",
        "The SRAMs' share of the analysed power is the configured upper bound for BIST, so every ratio is an estimate.",
        "",
        f"{'layer':<18} {'ratio':>6} {'mA':>8} {'size':>9}  net  place (um)",
    ]
    for key in keys:
        ratio, milliamperes, size, net, place = layers[key]
        lines.append(f"{key[0]:<18} {ratio:6.3f} {milliamperes:8.4f} {size:>9}  {net:<4} {describe(place)}")
    lines += [
        "",
        f"judged: {counts['segments']} wire segments, {counts['vias']} vias and {counts['cells']} cell rails, "
        f"the last holding {counts['links']} links from rails to cell pins",
        f"worst ratio {worst[0]:.3f} (estimate) on {worst_key[0]}, {worst[3]}, at {describe(worst[4])}",
        "FAIL, over half the limit" if worst[0] > 1.0 else "within half the limit",
    ]
    return lines


def pad_lines(pads, pad_layers, tech):
    """Worst ratio of each layer in each pad's connection, one column a pad."""
    instances = sorted(instance for net in sorted(pads) for instance, _side, _box in pads[net]
                       if any(key[0] == instance for key in pad_layers))
    names = {instance: re.sub(r"^u_|_pad$", "", instance) for instance in instances}
    width = max([8] + [len(name) for name in names.values()])
    order = [name for name in tech if any(key[1] == name for key in pad_layers)]
    lines = [
        "",
        f"core supply pads: worst ratio of each layer from the die edge through the pad to the inner edge "
        f"of its ring, over the pad and {PAD_REACH_UM:.0f} um along the edge on either side",
        "",
        f"{'layer':<10} " + " ".join(f"{names[instance]:>{width}}" for instance in instances),
    ]
    for layer in order:
        cells = [f"{pad_layers[(instance, layer)][0]:.3f}" if (instance, layer) in pad_layers else "-"
                 for instance in instances]
        lines.append(f"{layer:<10} " + " ".join(f"{cell:>{width}}" for cell in cells))
    lines.append("")
    for instance in instances:
        key = max((key for key in pad_layers if key[0] == instance), key=lambda key: pad_layers[key][0])
        ratio, milliamperes, size, net, place = pad_layers[key]
        lines.append(f"{instance} ({net}): worst {ratio:.3f} on {key[1]}, {milliamperes:.4f} mA, {size}, "
                     f"at {describe(place)}")
    return lines


if __name__ == "__main__":
    sys.exit(main())
