#!/usr/bin/env python3
"""Fills the merged GDS with dummy shapes in tiles up to the kit's density rules."""

import argparse
import sys

import klayout.db as db

# layer: (drawing layer, passes of fill squares as (side, gap) in um, keep-out
# from drawn shapes in um, global density limits in % from the kit's density
# deck). Later passes fill what the earlier ones left, on grids of their own.
# Small squares fit between the rails of the filler cells and between routed
# wires, which is where the logic-heavy centre of the core needs its fill.
# Metal2 squares stand 0.42 um apart, the kit's least space between Metal2 fill
# shapes (M2Fil.b), because the 0.5 um gap left the 800 um window at the core
# centre at 24.9%.
SMALL = (1.5, 0.5)
METAL2_SMALL = (1.5, 0.42)
METALS = {
    "Metal1": (8, [SMALL, SMALL, SMALL], 0.45, 35.0, 60.0),
    "Metal2": (10, [METAL2_SMALL, METAL2_SMALL, METAL2_SMALL], 0.45, 35.0, 60.0),
    "Metal3": (30, [(4.0, 1.2), SMALL, SMALL], 0.45, 35.0, 60.0),
    "Metal4": (50, [(4.0, 1.2), SMALL, SMALL], 0.45, 35.0, 60.0),
    "Metal5": (67, [(4.0, 1.2), SMALL, SMALL], 0.45, 35.0, 60.0),
    "TopMetal1": (126, [(8.0, 4.0)], 3.5, 25.0, 70.0),
    "TopMetal2": (134, [(8.0, 4.0)], 3.5, 25.0, 70.0),
}
# the kit's Metal1 to Metal5 fill rules (MnFil.a1, a2, b): the least and the
# largest side of a fill shape, and the least space between fill shapes
METAL_FILL_SIDE = (1.0, 5.0)
METAL_FILL_GAP = 0.42
FILL_DATATYPE = 22
ACTIV, GATPOLY, CONT, NWELL, NBULAY, TRANS = (1, 0), (5, 0), (6, 0), (31, 0), (32, 0), (26, 0)
ACTIV_LIMITS = (35.0, 55.0)
GATPOLY_MIN = 15.0
SEAL_MARGIN_UM = 75.0
TILE_UM = 40.0


def region_of(layout, top, layer, datatypes=(0,)):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    return region.merged()


def fill_squares(area, layer, passes, dbu):
    """Lower-left corners of fill squares, in database units, for one layer.

    Each pass lays squares of its own side on a pitch of side + gap wherever
    they fit in what the passes before it left, keeping the gap to their
    squares. The footprint is the square alone, so a square needs only its
    own size of free area.
    """
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("fill")
    squares = []
    origin = db.Point(0, 0)
    for index, (side, gap) in enumerate(passes):
        cell = layout.create_cell(f"square_{index}")
        square = db.Box(0, 0, round(side / dbu), round(side / dbu))
        cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(square)
        pitch = round((side + gap) / dbu)
        margin = db.Vector(round(gap / dbu), round(gap / dbu))
        # Polygons that take no square at all come back apart from the rest of
        # the partly filled ones, and both go on to the next pass.
        remaining = db.Region()
        unfilled = db.Region()
        top.fill_region(area, cell.cell_index(), square, db.Vector(pitch, 0), db.Vector(0, pitch),
                        origin, remaining, margin, unfilled, square)
        remaining += unfilled
        for instance in top.each_inst():
            if instance.cell_index != cell.cell_index():
                continue
            array = instance.cell_inst
            if array.is_regular_array():
                squares.append((index, array.trans.disp.x, array.trans.disp.y,
                                array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb))
            else:
                squares.append((index, array.trans.disp.x, array.trans.disp.y, 0, 0, 0, 0, 1, 1))
        area = remaining
        origin = None
        if area.is_empty():
            break
    # merged here, while the layout that holds the squares still exists
    return squares, db.Region(top.begin_shapes_rec(layout.layer(layer, FILL_DATATYPE))).merged()


# A job's area is a function, so that a layer's flattened shapes are held
# only while that layer is filled.
JOBS = []
LAYOUT = db.Layout()


def fill_job(number):
    """Squares of one layer, and the layer's density in % with them, as the
    kit's deck counts it: drawn shapes and fill over the whole die."""
    name, layer, area, passes, dbu = JOBS[number]
    squares, fill = fill_squares(area(), layer, passes, dbu)
    covered = (region_of(LAYOUT, LAYOUT.top_cell(), layer) + fill).merged()
    return name, layer, passes, squares, 100.0 * covered.area() / LAYOUT.top_cell().bbox().area()


def metal_area(layout, top, free, layer, keep):
    return lambda: free - region_of(layout, top, layer, (0, 2)).sized(round(keep / layout.dbu))


def insert_squares(layout, top, name, layer, passes, squares):
    dbu = layout.dbu
    cells = []
    for index, (side, _gap) in enumerate(passes):
        cell = layout.create_cell(f"fill_{name}_{index}")
        cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(db.Box(0, 0, round(side / dbu), round(side / dbu)))
        cells.append(cell)
    for index, x, y, ax, ay, bx, by, na, nb in squares:
        trans = db.Trans(db.Vector(x, y))
        if na * nb > 1:
            top.insert(db.CellInstArray(cells[index].cell_index(), trans, db.Vector(ax, ay), db.Vector(bx, by), na, nb))
        else:
            top.insert(db.CellInstArray(cells[index].cell_index(), trans))
    # A pass that placed nothing would leave its square as a second top cell.
    for cell in cells:
        if cell.parent_cells() == 0:
            layout.delete_cell(cell.cell_index())


def passes_option(text):
    """LAYER=SIDE:GAP,SIDE:GAP,... in um: a layer's passes instead of its
    default ones, each inside the kit's fill rules."""
    name, _, value = text.partition("=")
    if name not in METALS or name.startswith("TopMetal"):
        raise argparse.ArgumentTypeError(f"no passes of Metal1 to Metal5 named {name!r}")
    passes = []
    for item in value.split(","):
        try:
            side, gap = (float(part) for part in item.split(":"))
        except ValueError:
            raise argparse.ArgumentTypeError(f"{text!r}: a pass is SIDE:GAP, not {item!r}") from None
        if not METAL_FILL_SIDE[0] <= side <= METAL_FILL_SIDE[1] or gap < METAL_FILL_GAP:
            raise argparse.ArgumentTypeError(
                f"{text!r}: {side}:{gap} breaks the fill rules (side {METAL_FILL_SIDE[0]} to "
                f"{METAL_FILL_SIDE[1]} um, space at least {METAL_FILL_GAP} um)")
        passes.append((side, gap))
    return name, passes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep-out-cells", nargs="*", default=[],
                        help="cells kept free of all fill (pads, macros, bond pads)")
    parser.add_argument("--passes", type=passes_option, action="append", default=[],
                        help="LAYER=SIDE:GAP,... : a metal layer's fill passes in um, instead of its defaults")
    args = parser.parse_args()
    for name, passes in args.passes:
        layer, _passes, keep, low, high = METALS[name]
        METALS[name] = (layer, passes, keep, low, high)

    layout = LAYOUT
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.bbox()
    inside = db.Region(die.enlarged(-round(SEAL_MARGIN_UM / dbu)))

    # Pads and macros keep their own layouts, and the standard cells' own
    # outlines keep Activ and GatPoly fill out of the rows. The seal ring is
    # one instance as large as the die, so its outline is no keep-out: the
    # margin inside the die edge keeps fill clear of it.
    blocked = db.Region()
    cell_outlines = db.Region()
    keep_out = set(args.keep_out_cells)
    for instance in top.each_inst():
        name = instance.cell.name
        if any(name.startswith(prefix) for prefix in keep_out):
            blocked.insert(instance.bbox().enlarged(round(2.0 / dbu)))
        elif not name.startswith(("VIA", "sg13g2_Filler", "sealring")):
            cell_outlines.insert(instance.bbox())
    blocked.merge()
    cell_outlines.merge()
    free = inside - blocked

    jobs = JOBS
    for name, (layer, passes, keep, _low, _high) in METALS.items():
        jobs.append((name, layer, metal_area(layout, top, free, layer, keep), passes, dbu))

    # Activ and GatPoly fill lie outside the rows and the n-wells. They share
    # the free area in tiles, one in three for GatPoly, with the GatPoly
    # fill's spacing to Activ kept at the tile edges.
    # The cells' own n-wells reach 0.24 um past their outlines, so the
    # outlines are widened by that and the 1 um spacing. Front-end shapes
    # are read only from the pad-ring fillers and the seal ring, because
    # flattening every cell's and SRAM's contacts took longer than the fill
    # itself, and the other cells lie inside the keep-outs anyway.
    active_free = free - cell_outlines.sized(round(1.3 / dbu))
    for layer, keep in ((ACTIV, 0.5), (GATPOLY, 1.2), (CONT, 1.2), (NWELL, 1.2), (NBULAY, 1.2), (TRANS, 1.2)):
        index = layout.find_layer(*layer)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells("sg13g2_[a-z]*")
        for prefix in keep_out:
            shapes.unselect_cells(f"{prefix}*")
        active_free -= db.Region(shapes).sized(round(keep / dbu))
    tile = round(TILE_UM / dbu)
    poly_tiles = db.Region()
    for column in range(die.left // tile, die.right // tile + 1):
        for row in range(die.bottom // tile, die.top // tile + 1):
            if (column + row) % 3 == 0:
                poly_tiles.insert(db.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))
    poly_tiles.merge()
    edge = round(0.6 / dbu)
    activ_area = (active_free - poly_tiles).sized(-edge)
    gatpoly_area = (active_free & poly_tiles).sized(-edge)
    jobs.append(("Activ", ACTIV[0], lambda: activ_area, [(4.0, 1.0)], dbu))
    jobs.append(("GatPoly", GATPOLY[0], lambda: gatpoly_area, [(4.0, 1.0)], dbu))

    # Layers are filled one after the other. Forked workers deadlocked on
    # locks that the layout library held in the parent.
    results = [fill_job(number) for number in range(len(jobs))]
    limits = {name: (low, high) for name, (_layer, _passes, _keep, low, high) in METALS.items()}
    limits["Activ"] = ACTIV_LIMITS
    limits["GatPoly"] = (GATPOLY_MIN, 100.0)
    failures = []
    for name, layer, passes, squares, value in results:
        insert_squares(layout, top, name, layer, passes, squares)
        low, high = limits[name]
        print(f"fill: {name:9s} {value:5.1f}% (limits {low} to {high})")
        if not low <= value <= high:
            failures.append(name)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        failures.append(f"top cells {', '.join(tops)}")

    layout.write(args.out)
    if failures:
        print(f"fill: out of limits on {', '.join(failures)}", file=sys.stderr)
        return 1
    print(f"fill: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
