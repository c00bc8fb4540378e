#!/usr/bin/env python3
"""Whether each revision bit is routed on Metal2 and Via1 alone and its other tie pin is free."""

import argparse
import re
import sys

ALLOWED_WIRE = {"Metal2"}
ALLOWED_VIA = {"Metal1", "Via1", "Metal2"}
TIE = re.compile(r"(?P<bit>.*\.g_bit\[(?P<index>\d+)\])\.(?P<side>u_high|u_low)$")


def read_lef(paths):
    sizes, pins, vias = {}, {}, {}
    for path in paths:
        macro = pin = via = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0].upper()
                if key == "MACRO":
                    macro, pin, via = words[1], None, None
                elif key == "VIA" and len(words) >= 2:
                    via, macro, pin = words[1], None, None
                    vias[via] = {}
                elif key == "END" and len(words) >= 2 and words[1] in (macro, via, pin):
                    if words[1] == pin:
                        pin = None
                    elif words[1] == via:
                        via = None
                    else:
                        macro = None
                elif macro and key == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and key == "PIN":
                    pin = words[1]
                elif key == "LAYER" and len(words) >= 2:
                    layer = words[1]
                    if via:
                        vias[via].setdefault(layer, [])
                elif key == "RECT" and layer:
                    box = tuple(float(word) for word in words[1:5])
                    if via:
                        vias[via][layer].append(box)
                    elif macro and pin and layer == "Metal1":
                        pins.setdefault((macro, pin), []).append(box)
    return sizes, pins, vias


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def place_box(box, origin, orient, size):
    x0, y0, x1, y1 = box
    width, height = size
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "S", "FN", "FS"):
        raise ValueError(f"orientation {orient} not handled")
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def routing(statement):
    # Yields (layer, kind, shape) for each element of a net's regular wiring,
    # kind being wire, rect or via, coordinates in DEF units.
    routed = re.search(r"\+\s*(ROUTED|FIXED|COVER)\s(.*?)(?=\+\s*(USE|SOURCE|WEIGHT|PROPERTY)\b|$)",
                       statement, re.S)
    if not routed:
        return
    for element in re.split(r"\bNEW\b", routed.group(2)):
        words = element.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points, rest, index = [], [], 1
        while index < len(words):
            if words[index] == "(":
                end = words.index(")", index)
                points.append(words[index + 1:end])
                index = end + 1
            elif words[index] in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif words[index] == "TAPER":
                index += 1
            else:
                rest.append(words[index])
                index += 1
        coords = []
        for point in points:
            if len(point) < 2:
                continue
            x = coords[-1][0] if point[0] == "*" and coords else int(point[0]) if point[0] != "*" else 0
            y = coords[-1][1] if point[1] == "*" and coords else int(point[1]) if point[1] != "*" else 0
            coords.append((x, y))
        if "RECT" in rest:
            yield layer, "rect", (coords[0], [int(v) for v in points[1][:4]] if len(points) > 1 else None)
            continue
        if len(coords) >= 2:
            yield layer, "wire", coords
        vianame = next((word for word in rest if word != "VIRTUAL"), None)
        if vianame:
            yield layer, "via", (coords[-1], vianame)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="tech and cell LEF")
    parser.add_argument("--bits", type=int, required=True, help="revision bits expected")
    parser.add_argument("--ties", default="u_core.u_front.u_revision.g_bit[",
                        help="name prefix of the revision tie cells")
    args = parser.parse_args()

    failures = []
    try:
        sizes, pins, vias = read_lef(args.lef)
        with open(args.def_file) as def_file:
            text = def_file.read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
        if not units:
            raise ValueError("no UNITS")
        dbu = int(units.group(1))
        components = section(text, "COMPONENTS")
        nets = section(text, "NETS")
    except (OSError, ValueError) as error:
        print(f"FAIL: {args.def_file}: {error}")
        return 1
    del text
    try:
        def_vias = {}
        for statement in section(open(args.def_file).read(), "VIAS"):
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            if layers:
                def_vias[statement.split()[1]] = set(layers.groups())
    except ValueError:
        def_vias = {}

    # tie cells and their output pins
    ties = {}
    for statement in components:
        words = statement.replace("\\", "").split()
        if len(words) < 3 or not words[1].startswith(args.ties):
            continue
        match = TIE.match(words[1])
        place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not match or not place:
            failures.append(f"{words[1]}: not a placed revision tie cell")
            continue
        ties[words[1]] = {"bit": match.group("bit"), "master": words[2],
                          "at": (int(place.group(2)), int(place.group(3))), "orient": place.group(4)}

    # which tie drives each bit, and every other net's Metal2
    bit_nets, tie_nets, metal2 = {}, {}, []
    for statement in nets:
        head = statement.split("+", 1)[0].replace("\\", "")
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        drivers = [(inst, pin) for inst, pin in connections if inst in ties]
        if drivers:
            inst, pin = drivers[0]
            if len(connections) > 1:
                bit_nets.setdefault(ties[inst]["bit"], []).append((name, inst, pin, statement))
            tie_nets[inst] = (name, pin)
        for layer, kind, shape in routing(statement):
            if kind == "wire" and layer == "Metal2":
                half = 100
                for (xa, ya), (xb, yb) in zip(shape, shape[1:]):
                    metal2.append((name, (min(xa, xb) - half, min(ya, yb) - half,
                                          max(xa, xb) + half, max(ya, yb) + half)))
            elif kind == "rect" and layer == "Metal2" and shape[1]:
                (x, y), offset = shape
                metal2.append((name, (x + offset[0], y + offset[1], x + offset[2], y + offset[3])))
            elif kind == "via":
                (x, y), via = shape
                for box in vias.get(via, {}).get("Metal2", []):
                    metal2.append((name, (x + box[0] * dbu, y + box[1] * dbu, x + box[2] * dbu, y + box[3] * dbu)))
                if via not in vias and "Metal2" in def_vias.get(via, ()):
                    metal2.append((name, (x - 500, y - 500, x + 500, y + 500)))

    bits = sorted({tie["bit"] for tie in ties.values()}, key=lambda bit: int(re.search(r"\[(\d+)\]$", bit).group(1)))
    print(f"{args.def_file}: {len(ties)} revision tie cells, {len(bits)} bits, {len(bit_nets)} bit nets with a load")
    if len(bits) != args.bits or len(bit_nets) != args.bits:
        failures.append(f"expected {args.bits} revision bits, found {len(bits)} with {len(bit_nets)} bit nets")

    for bit in bits:
        entries = bit_nets.get(bit, [])
        if len(entries) != 1:
            failures.append(f"{bit}: {len(entries)} tie outputs drive a load, expected one")
            continue
        name, driver, pin, statement = entries[0]
        layers, via_names, problems = set(), set(), []
        for layer, kind, shape in routing(statement):
            if kind == "via":
                via = shape[1]
                via_layers = set(vias[via]) if via in vias else def_vias.get(via, {"unknown"})
                via_names.add(via)
                if not via_layers <= ALLOWED_VIA:
                    problems.append(f"via {via} on {'/'.join(sorted(via_layers))}")
            else:
                layers.add(layer)
                if layer not in ALLOWED_WIRE:
                    problems.append(f"{kind} on {layer}")
        if not layers and not via_names:
            problems.append("not routed")

        # the other tie cell, whose pin a flip would take
        other = next((inst for inst, tie in ties.items() if tie["bit"] == bit and inst != driver), None)
        blocked = []
        if other is None:
            problems.append("no second tie cell")
        else:
            tie = ties[other]
            other_pin = "L_HI" if other.endswith("u_high") else "L_LO"
            boxes = [place_box(tuple(v * dbu for v in box), tie["at"], tie["orient"],
                               tuple(v * dbu for v in sizes[tie["master"]]))
                     for box in pins.get((tie["master"], other_pin), [])]
            if not boxes:
                problems.append(f"no Metal1 pin {other_pin} on {tie['master']} in the LEF")
            own = {name, tie_nets.get(other, ("", ""))[0]}
            blocked = sorted({net for net, shape in metal2 if net not in own
                              and any(overlaps(shape, box) for box in boxes)})
            if blocked:
                problems.append(f"Metal2 of {' '.join(blocked)} over {other}/{other_pin}")
        verdict = "ok" if not problems else "; ".join(problems)
        print(f"  {bit:40s} net {name:10s} from {driver.split('.')[-1]:6s} "
              f"wires {'/'.join(sorted(layers)) or '-':8s} vias {' '.join(sorted(via_names)) or '-':24s} {verdict}")
        for problem in problems:
            failures.append(f"{bit}: {problem}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: {len(bits)} revision bits on Metal2 and Via1 alone, each other tie pin free of Metal2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
