#!/usr/bin/env python3
"""Streams the routed DEF with the kit's cell, pad and macro layouts into one GDS."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells, pads and macros")
    parser.add_argument("--map", required=True, help="the kit's layer map for LEF and DEF")
    parser.add_argument("--seal", help="a seal ring GDS, placed at the origin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.dbu = 0.001
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # The DEF reader leaves each cell as its LEF abstract. Every one of them
    # takes its full layout from the kit's GDS instead.
    wanted = {cell.name: cell for cell in layout.each_cell()
              if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")}
    replaced = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            target = wanted.get(source.name)
            if target is None or source.name in replaced:
                continue
            target.clear()
            target.copy_tree(source)
            replaced.add(source.name)
    # via cells of the DEF are drawn by the reader itself
    missing = sorted(name for name, cell in wanted.items()
                     if name not in replaced and not cell.is_empty() and cell.parent_cells() > 0
                     and not name.startswith("VIA"))
    if missing:
        print(f"merge: no layout for {len(missing)} cells: {', '.join(missing[:10])}", file=sys.stderr)
        return 1

    if args.seal:
        seal = db.Layout()
        seal.read(args.seal)
        seal_top = layout.create_cell(seal.top_cell().name)
        seal_top.copy_tree(seal.top_cell())
        top.insert(db.CellInstArray(seal_top.cell_index(), db.Trans()))

    layout.write(args.out)
    print(f"merge: {len(replaced)} cell layouts, top {top.name}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
