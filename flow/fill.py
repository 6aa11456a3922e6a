# -----------------------------------------------------------------------------
# fill.py  Density fill of the block's own layers in its GDS
# -----------------------------------------------------------------------------

import argparse
import multiprocessing
import sys

import klayout.db as db

DRAWN  = 0
FILLER = 22
NOFILL = 23
PIN    = 2
GRID   = 0.005

# Tiles are the free area of a layer, cut by a grid of gaps into cells of the
# largest filler width, less every part narrower than the smallest. Space is
# kept from every drawn shape of the layer (Activ: from the cells' outlines).
# Metal3 has no room for the guard's cover and still reaches its density.
# name         layer  width        gap   edge  space  macro     cover
#                     min   max                       keep-out
LAYERS = [
    ("Activ",       1, 1.0,  5.0,  0.60, 1.0,  1.10,  True,     False),
    ("Metal1",      8, 1.0,  5.0,  0.42, 1.0,  0.50,  True,     True),
    ("Metal2",     10, 1.0,  5.0,  0.42, 1.0,  0.42,  True,     True),
    ("Metal3",     30, 1.0,  5.0,  0.42, 1.0,  0.42,  True,     False),
    ("Metal4",     50, 1.0,  5.0,  0.42, 1.0,  1.00,  True,     True),
    ("Metal5",     67, 1.0,  5.0,  0.42, 1.0,  1.00,  False,    True),
    ("TopMetal1", 126, 5.0, 10.0,  3.00, 3.0,  3.00,  False,    True),
]

MACRO_PREFIX = "RM_IHPSG13"

# Metal stack, for the guard on the layers above and below a wire
STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# Layers of the spares' pins, kept clear for a metal change
SPARE_LAYERS = ["Metal1", "Metal2"]

layout = None
top = None
die = None
macros = None
cells = None
spares = None
guard = None
settings = None


def um(value):
    return int(round(value * 1000))


def region_of(layer, datatype):
    index = layout.find_layer(layer, datatype)
    region = db.Region()
    if index is not None:
        region.insert(top.begin_shapes_rec(index))
    return region


def cut_grid(pitch, gap):
    grid = db.Region()
    position = die.left
    while position < die.right:
        grid.insert(db.Box(position, die.bottom, position + gap, die.top))
        position += pitch
    position = die.bottom
    while position < die.top:
        grid.insert(db.Box(die.left, position, die.right, position + gap))
        position += pitch
    return grid


def fill_layer(entry):
    name, layer, width_min, width_max, gap, edge, space, macro_keepout, cover = entry
    space = settings.space.get(name, space)

    # Blocked area
    blocked = db.Region(die) - db.Region(die).sized(-um(edge))
    blocked += region_of(layer, PIN).sized(um(settings.pin_halo))
    if macro_keepout:
        blocked += macros.sized(um(settings.macro_halo))
    if name in SPARE_LAYERS:
        blocked += spares.sized(um(settings.spare_halo))
    if name == "Activ":
        blocked += cells.sized(um(space))
    else:
        blocked += region_of(layer, DRAWN).sized(um(space))
        level = STACK.index(name)
        for wires, space_beside, space_cover in guard:
            for other in STACK[max(level - 1, 0):level + 2]:
                distance = space_beside if other == name else (space_cover if cover else 0)
                if other in wires and distance > 0:
                    blocked += wires[other].sized(um(distance))
    blocked.merge()

    # Tiles
    free = db.Region(die) - blocked
    half = um(width_min / 2)
    cut = cut_grid(um(width_max + gap), um(gap))
    pieces = (free - cut).sized(-half).sized(half)

    # Opening leaves diagonal necks where two squares meet at a corner, which
    # break the Euclidean width and space of the filler rules: cut them out
    # and open again, then drop whatever still breaks them
    for _ in range(3):
        necks = pieces.width_check(um(width_min)).polygons(um(0.01))
        necks += pieces.space_check(um(gap)).polygons(um(0.01))
        if necks.is_empty():
            break
        cuts = necks.extents().sized(um(0.05)).snapped(um(GRID), um(GRID))
        pieces = (pieces - cuts).sized(-half).sized(half)
    necks = pieces.width_check(um(width_min)).polygons(um(0.01)) + pieces.space_check(um(gap)).polygons(um(0.01))
    pieces = pieces.not_interacting(necks)

    # Tiles as text, to leave the worker; metal tiles also as boxes for the
    # extraction, each trapezoid's box, which may only overstate a tile
    tiles = []
    boxes = []
    for polygon in pieces.each():
        tiles.append(str(polygon))
        for part in polygon.decompose_trapezoids(db.Polygon.TD_simple):
            box = part.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    return name, layer, space, pieces.area(), pieces.count(), tiles, boxes


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--report", required=True)
    parser.add_argument("--boxes", required=True, help="metal tiles, for extraction")
    parser.add_argument("--macro-halo", type=float, required=True)
    parser.add_argument("--pin-halo", type=float, required=True)
    parser.add_argument("--guard", nargs=3, action="append", required=True, metavar=("WIRES", "BESIDE", "COVER"),
                        help="guarded wires, um kept beside them and round them on the layers above and below")
    parser.add_argument("--spares", required=True, help="outlines of the spare cells")
    parser.add_argument("--spare-halo", type=float, required=True)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--layers", nargs="*", default=[])
    parser.add_argument("--space", nargs="*", default=[], help="NAME=UM in place of the table's space")
    args = parser.parse_args()
    args.space = {item.split("=")[0]: float(item.split("=")[1]) for item in args.space}
    return args


def main():
    global layout, top, die, macros, cells, spares, guard, settings
    settings = parse()
    layout = db.Layout()
    layout.read(settings.gds_in)
    top = layout.top_cell()
    die = top.bbox()

    # SRAMs and standard cells
    macros = db.Region()
    cells = db.Region()
    for inst in top.each_inst():
        if inst.cell.name.startswith(MACRO_PREFIX):
            macros.insert(inst.bbox())
        else:
            cells.insert(inst.bbox())
    if macros.is_empty():
        sys.exit(f"fill: no SRAM in {settings.gds_in}")
    cells.merge()

    spares = db.Region()
    with open(settings.spares) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or fields[0] != "Spare":
                sys.exit(f"fill: unparsed spare line: {line.rstrip()}")
            spares.insert(db.Box(*(int(value) for value in fields[1:])))
    if spares.is_empty():
        sys.exit(f"fill: no spare cells in {settings.spares}")

    # Guarded wires by layer
    guard = []
    for path, beside, cover in settings.guard:
        wires = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 5 or fields[0] not in STACK:
                    sys.exit(f"fill: unparsed guard line in {path}: {line.rstrip()}")
                wires.setdefault(fields[0], db.Region()).insert(db.Box(*(int(value) for value in fields[1:])))
        if not wires:
            sys.exit(f"fill: no guarded wires in {path}")
        guard.append((wires, float(beside), float(cover)))

    # Layers side by side, in forked copies of the loaded layout
    entries = [entry for entry in LAYERS if not settings.layers or entry[0] in settings.layers]
    with multiprocessing.get_context("fork").Pool(settings.processes) as pool:
        results = pool.map(fill_layer, entries, chunksize=1)

    area = die.area()
    with open(settings.boxes, "w") as boxes_out, open(settings.report, "w") as report:
        report.write(f"{'layer':10s} {'space_um':>8s} {'tiles':>8s} {'fill_um2':>12s} {'fill_pct':>8s}\n")
        for name, layer, space, fill_area, count, tiles, boxes in results:
            shapes = top.shapes(layout.layer(layer, FILLER))
            for tile in tiles:
                shapes.insert(db.Polygon.from_s(tile))

            # The whole die marked as filled, so a chip's fill step leaves it
            top.shapes(layout.layer(layer, NOFILL)).insert(die)
            if name != "Activ":
                for left, bottom, right, top_edge in boxes:
                    boxes_out.write(f"{name} {left} {bottom} {right} {top_edge}\n")
            line = f"{name:10s} {space:8.2f} {count:8d} {fill_area * 1e-6:12.1f} {100 * fill_area / area:8.2f}"
            report.write(line + "\n")
            print(line, flush=True)

    # No dates in the header, so that the same fill gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(settings.gds_out, options)


if __name__ == "__main__":
    main()
