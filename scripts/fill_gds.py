#!/usr/bin/env python3
"""Fills the merged GDS with dummy shapes in tiles up to the kit's density rules."""

import argparse
import sys

import klayout.db as db

# layer: (drawing layer, fill squares' side and gap in um, keep-out from
# drawn shapes in um, global density limits in % from the kit's density deck).
# Metal1 and Metal2 take small squares, which fit between the rails of the
# filler cells and between Metal2 wires. Pad-ring fillers take fill too.
METALS = {
    "Metal1": (8, 1.5, 0.5, 0.45, 35.0, 60.0),
    "Metal2": (10, 1.5, 0.5, 0.45, 35.0, 60.0),
    "Metal3": (30, 4.0, 1.2, 1.0, 35.0, 60.0),
    "Metal4": (50, 4.0, 1.2, 1.0, 35.0, 60.0),
    "Metal5": (67, 4.0, 1.2, 1.0, 35.0, 60.0),
    "TopMetal1": (126, 8.0, 4.0, 3.5, 25.0, 70.0),
    "TopMetal2": (134, 8.0, 4.0, 3.5, 25.0, 70.0),
}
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


def add_fill(layout, top, area, layer, side, gap, name, passes=1):
    """Squares of side um on a pitch of side + gap, wherever they fit in area."""
    dbu = layout.dbu
    cell = layout.create_cell(name)
    square = db.Box(0, 0, round(side / dbu), round(side / dbu))
    cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(square)
    # The footprint is the square alone, so a square needs only its own size
    # of free area, and the pitch keeps the squares apart. Narrow strips (a
    # row between its rails, say) miss the grid, so Metal1 and Metal2 take two
    # more passes that fill what is left on grids of their own.
    pitch = round((side + gap) / dbu)
    margin = db.Vector(round(gap / dbu), round(gap / dbu))
    origin = db.Point(0, 0)
    for attempt in range(passes):
        remaining = db.Region()
        top.fill_region(area, cell.cell_index(), square, db.Vector(pitch, 0), db.Vector(0, pitch),
                        origin, remaining, margin, None, square)
        area = remaining
        origin = None
        if area.is_empty():
            break
    return square.area() * dbu * dbu


def density(layout, top, layer, chip_area):
    region = region_of(layout, top, layer, (0, FILL_DATATYPE))
    return 100.0 * region.area() * layout.dbu * layout.dbu / chip_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep-out-cells", nargs="*", default=[],
                        help="cells kept free of all fill (pads, macros, bond pads)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.bbox()
    chip_area = die.area() * dbu * dbu
    inside = db.Region(die.enlarged(-round(SEAL_MARGIN_UM / dbu)))

    # Pads and macros keep their own layouts, and the standard cells' own
    # outlines keep Activ and GatPoly fill out of the rows.
    blocked = db.Region()
    cell_outlines = db.Region()
    keep_out = set(args.keep_out_cells)
    for instance in top.each_inst():
        name = instance.cell.name
        if any(name.startswith(prefix) for prefix in keep_out):
            blocked.insert(instance.bbox().enlarged(round(2.0 / dbu)))
        elif not name.startswith("VIA") and not name.startswith("sg13g2_Filler"):
            cell_outlines.insert(instance.bbox())
    blocked.merge()
    cell_outlines.merge()
    free = inside - blocked

    failures = []
    for name, (layer, side, gap, keep, low, high) in METALS.items():
        drawn = region_of(layout, top, layer, (0, 2))
        area = free - drawn.sized(round(keep / dbu))
        add_fill(layout, top, area, layer, side, gap, f"fill_{name}", 3 if layer in (8, 10) else 1)
        value = density(layout, top, layer, chip_area)
        print(f"fill: {name:9s} {value:5.1f}% (limits {low} to {high})")
        if not low <= value <= high:
            failures.append(name)

    # Activ and GatPoly fill lie outside the rows and the n-wells. They share
    # the free area in tiles, one in three for GatPoly, with the GatPoly
    # fill's spacing to Activ kept at the tile edges.
    active_free = free - cell_outlines
    for layer, keep in ((ACTIV, 0.5), (GATPOLY, 1.2), (CONT, 1.2), (NWELL, 1.2), (NBULAY, 1.2), (TRANS, 1.2)):
        active_free -= region_of(layout, top, layer[0], (layer[1],)).sized(round(keep / dbu))
    tile = round(TILE_UM / dbu)
    poly_tiles = db.Region()
    for column in range(die.left // tile, die.right // tile + 1):
        for row in range(die.bottom // tile, die.top // tile + 1):
            if (column + row) % 3 == 0:
                poly_tiles.insert(db.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))
    poly_tiles.merge()
    edge = round(0.6 / dbu)
    add_fill(layout, top, (active_free - poly_tiles).sized(-edge), ACTIV[0], 4.0, 1.0, "fill_Activ")
    add_fill(layout, top, (active_free & poly_tiles).sized(-edge), GATPOLY[0], 4.0, 1.0, "fill_GatPoly")
    activ = density(layout, top, ACTIV[0], chip_area)
    print(f"fill: Activ     {activ:5.1f}% (limits {ACTIV_LIMITS[0]} to {ACTIV_LIMITS[1]})")
    if not ACTIV_LIMITS[0] <= activ <= ACTIV_LIMITS[1]:
        failures.append("Activ")
    gatpoly = density(layout, top, GATPOLY[0], chip_area)
    print(f"fill: GatPoly   {gatpoly:5.1f}% (limit {GATPOLY_MIN})")
    if gatpoly < GATPOLY_MIN:
        failures.append("GatPoly")

    layout.write(args.out)
    if failures:
        print(f"fill: density out of limits on {', '.join(failures)}", file=sys.stderr)
        return 1
    print(f"fill: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
