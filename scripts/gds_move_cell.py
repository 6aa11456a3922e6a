# -----------------------------------------------------------------------------
# gds_move_cell.py  Copy of a GDS with one cell moved
# -----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gds_masks

import klayout.db as db

FILLERS = ("fill", "decap")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--dx", type=float, default=0.48, help="shift in x, um (one placement site)")
    args = parser.parse_args()

    try:
        names = gds_masks.kit_layers()
        layout, top = gds_masks.read_gds(args.gds)
    except gds_masks.CannotRead as error:
        sys.exit(f"gds_move_cell: cannot read {error}")

    # A placed logic cell: a leaf with gate poly, so that the move shows on
    # base layers. Fillers and decaps are skipped because a row of equal cells
    # could hide a shift. The lowest, then leftmost, is taken.
    poly = [index for index in layout.layer_indexes()
            if names.get((layout.get_info(index).layer, layout.get_info(index).datatype)) == "GatPoly.drawing"]
    if not poly:
        sys.exit(f"gds_move_cell: no GatPoly.drawing in {args.gds}")
    candidates = []
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith(gds_masks.VIA_PREFIX) or cell.child_instances() or instance.is_regular_array():
            continue
        if any(word in cell.name for word in FILLERS):
            continue
        if any(not cell.shapes(index).is_empty() for index in poly):
            position = instance.dcplx_trans.disp
            candidates.append((position.y, position.x, cell.name, instance))
    if not candidates:
        sys.exit(f"gds_move_cell: no standard cell with gate poly in the top cell of {args.gds}")
    instance = min(candidates, key=lambda entry: entry[:3])[3]

    before = gds_masks.instance_label(layout, instance, instance.dcplx_trans)
    instance.transform(db.DTrans(db.DVector(args.dx, 0)))
    after = gds_masks.instance_label(layout, instance, instance.dcplx_trans)
    layout.write(args.out)
    print(f"moved {before}")
    print(f"   to {after}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
