# -----------------------------------------------------------------------------
# fill_check.py  Fill tiles against the die and the SRAM keep-outs
# -----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import fill  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--macro-halo", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.bbox()

    macros = db.Region()
    for inst in top.each_inst():
        if inst.cell.name.startswith(fill.MACRO_PREFIX):
            macros.insert(inst.bbox())

    faults = []
    lines = []
    if macros.is_empty():
        faults.append("no SRAM macro in the layout")

    # Filler shapes on layers the block does not fill, or below the top cell
    owned = {layer for _, layer, *_ in fill.LAYERS}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != fill.FILLER:
            continue
        if info.layer not in owned and not top.shapes(index).is_empty():
            faults.append(f"{top.shapes(index).size()} filler shapes on layer {info.layer}, which the block does not fill")
        for cell in layout.each_cell():
            if cell.cell_index() != top.cell_index() and not cell.shapes(index).is_empty():
                faults.append(f"filler shapes on layer {info.layer} inside cell {cell.name}")

    # Each filled layer: inside the die less its edge, outside the SRAM keep-out
    total = 0
    for name, layer, _width_min, _width_max, _gap, edge, _space, macro_keepout, _cover in fill.LAYERS:
        index = layout.find_layer(layer, fill.FILLER)
        shapes = db.Region()
        if index is not None:
            shapes.insert(top.shapes(index))
        if shapes.is_empty():
            faults.append(f"{name}: no fill")
            continue
        total += shapes.count()

        inner = db.Region(die).sized(-fill.um(edge))
        outside = shapes.not_inside(inner)
        keepout = macros.sized(fill.um(args.macro_halo)) if macro_keepout else db.Region()
        inside = shapes.overlapping(keepout)

        lines.append(f"{name:10s} {shapes.count():8d} tiles  {outside.count():4d} off the die's inner edge  "
                     f"{inside.count():4d} in an SRAM keep-out")
        for polygon in list(outside.each())[:5]:
            faults.append(f"{name}: tile {polygon.bbox().to_dtype(layout.dbu)} within {edge} um of the die edge")
        for polygon in list(inside.each())[:5]:
            faults.append(f"{name}: tile {polygon.bbox().to_dtype(layout.dbu)} in an SRAM keep-out")
        if outside.count() + inside.count() > 5:
            faults.append(f"{name}: {outside.count() + inside.count()} misplaced tiles in all")

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
        out.write("\n".join(faults) + "\n")
    print("\n".join(lines))
    if faults:
        print("\n".join(faults))
        print(f"fill check: FAIL ({len(faults)} faults)")
        sys.exit(1)
    print(f"fill check: PASS ({total} tiles, {macros.count()} SRAMs)")


if __name__ == "__main__":
    main()
