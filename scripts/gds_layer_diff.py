#!/usr/bin/env python3
"""Per-layer comparison of two GDS files of the same chip, for a metal ECO.

The files are compared cell by cell, by cell name. In a cell that both hold,
each layer and datatype of the cell's own shapes is compared by XOR, and its
instances (cell name, placement and array) as sets: an instance found in one
file only counts on every layer that its cell draws, its children included.
A cell that one file holds alone counts on the layers of its own shapes.
Where a layer's count comes from instances alone (a via cell's landing pad
on a cell's pin, say), both files are flattened on that layer inside the
instances' boxes and compared by XOR there, and the layer changes only if
that differs. A layer with any count left is a mask that changes. Geometry alone is compared,
so header time stamps don't count.

--held names layers (map names, all datatypes) that must not change, and
--allowed those that may: with it every other layer and datatype of either
file is held, the base layers that the map doesn't name among them. Any
difference on a held layer, or a name that the map doesn't know, fails the
run.
A file that can't be read, or two files whose top cells or database units
differ, fail too.
"""
import argparse
import sys

import klayout.db as db


def read_map(path):
    names = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#"):
                continue
            name, _, layer, datatype = fields
            if layer.isdigit() and datatype.isdigit():
                names.setdefault((int(layer), int(datatype)), name)
    return names


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"gds layer diff: can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds layer diff: {path} has {len(tops)} top cells")
    return layout, tops[0]


def cell_layers(layout, cell_index, memo):
    """(layer, datatype) pairs that a cell draws on, its children included"""
    if cell_index in memo:
        return memo[cell_index]
    cell = layout.cell(cell_index)
    found = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        found |= cell_layers(layout, child, memo)
    memo[cell_index] = found
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--map", required=True, help="the kit's stream layer map")
    parser.add_argument("--held", nargs="*", default=[], help="layer names that must not change")
    parser.add_argument("--allowed", nargs="*", help="layer names that may change; every other layer is held")
    parser.add_argument("--report", help="file for the table as well as standard output")
    args = parser.parse_args()

    names = read_map(args.map)
    known = set(names.values())
    unknown = [name for name in args.held + (args.allowed or []) if name not in known]
    if unknown:
        sys.exit(f"gds layer diff: the map names no layer {' '.join(unknown)}")

    before, before_top = load(args.before)
    after, after_top = load(args.after)
    if before_top.name != after_top.name:
        sys.exit(f"gds layer diff: top cells {before_top.name} and {after_top.name} differ")
    if before.dbu != after.dbu:
        sys.exit("gds layer diff: the files' database units differ")

    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    counts = {key: [0, 0] for key in keys}
    shape_counts = {key: [0, 0] for key in keys}
    boxes = {}
    memo = ({}, {})
    layouts = (before, after)

    def layer_key(layout, index):
        info = layout.get_info(index)
        return (info.layer, info.datatype)

    def instances(layout, cell):
        found = set()
        for inst in cell.each_inst():
            array = inst.cell_inst
            found.add((layout.cell(inst.cell_index).name, str(array.trans), array.is_regular_array()
                       and (str(array.a), str(array.b), array.na, array.nb)))
        return found

    cells = ({cell.name: cell for cell in before.each_cell()}, {cell.name: cell for cell in after.each_cell()})
    for name in sorted(set(cells[0]) | set(cells[1])):
        if name not in cells[1] or name not in cells[0]:
            side = 0 if name in cells[0] else 1
            cell = cells[side][name]
            for index in layouts[side].layer_indexes():
                if not cell.shapes(index).is_empty():
                    counts[layer_key(layouts[side], index)][side] += cell.shapes(index).size()
                    shape_counts[layer_key(layouts[side], index)][side] += cell.shapes(index).size()
            continue
        pair = (cells[0][name], cells[1][name])
        for key in keys:
            regions = []
            for side in (0, 1):
                index = layouts[side].find_layer(*key)
                regions.append(db.Region() if index is None else db.Region(pair[side].shapes(index)))
            if not (regions[0] ^ regions[1]).is_empty():
                for side in (0, 1):
                    differ = (regions[side] - regions[1 - side]).count()
                    counts[key][side] += differ
                    shape_counts[key][side] += differ
        placed = (instances(before, pair[0]), instances(after, pair[1]))
        for side in (0, 1):
            differing = placed[side] - placed[1 - side]
            if not differing:
                continue
            for inst in pair[side].each_inst():
                array = inst.cell_inst
                child = layouts[side].cell(inst.cell_index).name
                if (child, str(array.trans), array.is_regular_array()
                        and (str(array.a), str(array.b), array.na, array.nb)) not in differing:
                    continue
                for key in cell_layers(layouts[side], inst.cell_index, memo[side]):
                    counts[key][side] += 1
                    boxes.setdefault(key, []).append((name, inst.bbox()))

    # layers that differ by instances alone, compared flat where they do
    shape_keys = {key for key, (old, new) in shape_counts.items() if old or new}
    for key, found in boxes.items():
        if key in shape_keys:
            continue
        differs = 0.0
        for cell_name, box in found:
            regions = []
            for side in (0, 1):
                index = layouts[side].find_layer(*key)
                if index is None or cell_name not in cells[side]:
                    regions.append(db.Region())
                    continue
                cell = cells[side][cell_name]
                regions.append(db.Region(cell.begin_shapes_rec_overlapping(index, box)) & db.Region(box))
            differs += (regions[0] ^ regions[1]).area()
        if differs == 0:
            counts[key] = [0, 0]

    lines = [f"{'layer':<16} {'gds':>7} {'before_only':>12} {'after_only':>12}  mask"]
    changed = []
    failures = []
    for key in sorted(keys):
        old, new = counts[key]
        name = names.get(key, "?")
        lines.append(f"{name:<16} {key[0]:>3}/{key[1]:<3} {old:>12} {new:>12}  {'changes' if old or new else 'same'}")
        if old or new:
            changed.append(f"{name} {key[0]}/{key[1]}")
            if name in args.held or (args.allowed is not None and name not in args.allowed):
                failures.append(f"{name} {key[0]}/{key[1]} ({old} shapes or instances before only, {new} after only)")
    lines.append(f"changed: {', '.join(changed) if changed else 'none'}")
    if failures:
        lines.append("FAIL, held layers changed: " + "; ".join(failures))
    else:
        held = " ".join(args.held) if args.held else "(none named)"
        if args.allowed is not None:
            held += f"; every layer but {' '.join(args.allowed)}"
        lines.append(f"held layers unchanged: {held}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
