#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layer_density.py  Global density of each routing layer of a GDS
# -----------------------------------------------------------------------------
# A measure, not a check: drawn and fill shapes of each layer, merged, over
# the top cell's bounding box (the die), in percent. Sign-off's density deck
# judges the rules; this gives the figures for comparing fill trials.
#
#   $PYTHON_EXE scripts/layer_density.py LAYOUT.gds

import sys

import klayout.db as db

# IHP SG13G2 layer numbers; datatype 0 is drawn, 22 is fill
LAYERS = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
          ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]
DATATYPES = (0, 22)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: layer_density.py LAYOUT.gds")
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    box = top.bbox()
    if box.empty():
        sys.exit(f"{sys.argv[1]}: empty top cell")
    die = box.width() * box.height()
    print(f"{'layer':10} {'density_pct':>11}")
    for name, number in LAYERS:
        region = db.Region()
        for datatype in DATATYPES:
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        region.merge()
        print(f"{name:10} {100.0 * region.area() / die:11.2f}")


if __name__ == "__main__":
    main()
