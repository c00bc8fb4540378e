#!/usr/bin/env python3
"""Picture of a metal ECO: the wire that it took off and the wire that it added.

Both final DEFs are read; every routed segment of a regular net that one DEF
holds and the other doesn't is drawn, widened so that it shows at the
picture's scale, red where the ECO took it off and green where it added it,
over the die, the macros (grey) and the cells of the nets it changed (blue).
KLayout draws the PNG.
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    """segments {(net, layer, x1, y1, x2, y2)}, components {name: (master, x, y)}, die box"""
    segments = set()
    components = {}
    die = None
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            if text.startswith(("COMPONENTS ", "NETS ")):
                section = text.split()[0]
                continue
            if text.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", whole)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
                continue
            match = re.match(r"-\s+(\S+)", whole)
            if not match:
                continue
            net = match.group(1)
            for part in re.split(r"\+\s*ROUTED|\bNEW\b", whole)[1:]:
                fields = part.split()
                if not fields:
                    continue
                layer = fields[0]
                points = []
                for x, y in POINT.findall(part):
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                for first, second in zip(points, points[1:]):
                    segments.add((net, layer, *first, *second))
    if die is None:
        sys.exit(f"eco picture: no DIEAREA in {path}")
    return segments, components, die


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif macro and fields[:1] == ["SIZE"]:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif fields[:1] == ["CLASS"] and macro and fields[1] == "BLOCK":
                    sizes.setdefault("_blocks", set()).add(macro)
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    before, components, die = read_def(args.before)
    after, _, _ = read_def(args.after)
    removed = before - after
    added = after - before
    if not removed and not added:
        sys.exit("eco picture: the DEFs hold the same wires")
    sizes = macro_sizes(args.lef)
    units = 1000

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {name: layout.layer(number, 0) for name, number in
              (("die", 1), ("macro", 2), ("removed", 4), ("added", 5))}
    top.shapes(layers["die"]).insert(db.Path([db.Point(die.left, die.bottom), db.Point(die.right, die.bottom),
                                              db.Point(die.right, die.top), db.Point(die.left, die.top),
                                              db.Point(die.left, die.bottom)], die.width() // 300))
    for name, (master, x, y) in components.items():
        if master in sizes.get("_blocks", set()):
            width, height = sizes[master]
            top.shapes(layers["macro"]).insert(db.Box(x, y, x + int(width * units), y + int(height * units)))
    thick = die.width() // 400
    nets = set()
    for kind, segments in (("removed", removed), ("added", added)):
        for net, layer, x1, y1, x2, y2 in segments:
            nets.add(net)
            top.shapes(layers[kind]).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], thick, thick // 2, thick // 2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    colours = {"die": 0x000000, "macro": 0xb0b0b0, "removed": 0xe02020, "added": 0x10a010}
    for name, index in layers.items():
        props = lay.LayerProperties()
        props.source = f"{layout.get_info(index).layer}/0"
        props.fill_color = colours[name]
        props.frame_color = colours[name]
        props.dither_pattern = 0 if name != "macro" else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(die.left / units, die.bottom / units, die.right / units, die.top / units))
    height = int(args.width * die.height() / die.width())
    view.save_image(args.out, args.width, height)
    print(f"eco picture: {len(removed)} segments off and {len(added)} on, on {len(nets)} nets, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
