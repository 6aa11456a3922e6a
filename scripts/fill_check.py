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
    parser.add_argument("--spares", required=True, help="outlines of the spare cells")
    parser.add_argument("--spare-halo", type=float, required=True)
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

    spares = db.Region()
    for line in open(args.spares):
        fields = line.split()
        if len(fields) != 5 or fields[0] != "Spare":
            sys.exit(f"fill_check: unparsed spare line: {line.rstrip()}")
        spares.insert(db.Box(*(int(value) for value in fields[1:])))

    faults = []
    lines = []
    if macros.is_empty():
        faults.append("no SRAM macro in the layout")
    if spares.is_empty():
        faults.append("no spare cell given")

    # Filler and no-fill shapes on layers the block does not fill, or below
    # the top cell
    owned = {layer for _, layer, *_ in fill.LAYERS}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype not in (fill.FILLER, fill.NOFILL):
            continue
        if info.layer not in owned and not top.shapes(index).is_empty():
            faults.append(f"{top.shapes(index).size()} shapes on {info.layer}/{info.datatype}, "
                          f"a layer the block does not fill")
        for cell in layout.each_cell():
            if cell.cell_index() != top.cell_index() and not cell.shapes(index).is_empty():
                faults.append(f"shapes on {info.layer}/{info.datatype} inside cell {cell.name}")

    # Each filled layer: inside the die less its edge, outside the keep-outs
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
        if name in fill.SPARE_LAYERS:
            keepout += spares.sized(fill.um(args.spare_halo))
        inside = shapes.overlapping(keepout)

        # The die marked as filled on the layer
        index = layout.find_layer(layer, fill.NOFILL)
        marked = db.Region(top.shapes(index)) if index is not None else db.Region()
        if not (db.Region(die) - marked).is_empty():
            faults.append(f"{name}: the die is not marked as filled (datatype {fill.NOFILL})")

        lines.append(f"{name:10s} {shapes.count():8d} tiles  {outside.count():4d} off the die's inner edge  "
                     f"{inside.count():4d} in a keep-out")
        for polygon in list(outside.each())[:5]:
            faults.append(f"{name}: tile {polygon.bbox().to_dtype(layout.dbu)} within {edge} um of the die edge")
        for polygon in list(inside.each())[:5]:
            faults.append(f"{name}: tile {polygon.bbox().to_dtype(layout.dbu)} in an SRAM or spare keep-out")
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
