# -----------------------------------------------------------------------------
# gds_masks.py  Masks that differ between two GDS files
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Masks that a metal-only change may touch; every other layer is a base layer
METAL_MASKS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
               "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Kit purposes that mark, name or bound shapes and never reach a reticle. Every
# other purpose (drawing, filler, slit, mask, OPC, ...) counts as the mask's
# geometry, so a purpose that the list does not know is a mask change.
ANNOTATION_PURPOSES = {"pin", "label", "text", "net", "boundary", "lvs", "nofill",
                       "noqrc", "res", "iprobe", "diffprb"}

# Layer that carries the die area of the top cell
OUTLINE_LAYER = "prBoundary"

# Cells that the DEF reader of the GDS merge made for vias
VIA_PREFIX = "VIA_"

LAYER_PROPERTIES = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

LISTED = 5


class CannotRead(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def kit_layers():
    """Kit names ("Metal2.drawing") by GDS layer and datatype."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CannotRead("PDK_ROOT is not set")
    path = os.path.join(root, LAYER_PROPERTIES)
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRead(f"{path}: {error}")
    names = {}
    for entry in tree.getroot().iter("properties"):
        name = entry.findtext("name") or ""
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        if match and "." in name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise CannotRead(f"{path}: no layer names")
    return names


def read_gds(path):
    if not os.path.isfile(path):
        raise CannotRead(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRead(f"{path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise CannotRead(f"{path}: {len(tops)} top cells, not one")
    return layout, layout.top_cell()


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in layout.layer_infos()}


# -----------------------------------------------------------------------------
# Top cell, outline and instances
# -----------------------------------------------------------------------------

def outline(layout, top, names):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if names.get((info.layer, info.datatype), "").split(".")[0] == OUTLINE_LAYER:
            region.insert(top.shapes(index))
    return region.merged()


def instance_label(layout, instance, trans):
    names = [str(value) for _, value in layout.properties(instance.prop_id)] if instance.prop_id else []
    return " ".join(names + [instance.cell.name, str(trans)])


def instances(layout, top):
    """Cell and via instances of the top cell, arrays taken apart, keyed by
    cell name and transformation."""
    cells = collections.Counter()
    labels = {}
    vias = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith(VIA_PREFIX):
            vias += instance.size()
            continue
        base = instance.dcplx_trans
        steps = [(0, 0)]
        if instance.is_regular_array():
            steps = [(column, row) for column in range(instance.na) for row in range(instance.nb)]
        for column, row in steps:
            trans = db.DCplxTrans(instance.da * column + instance.db * row) * base
            key = (instance.cell.name, str(trans))
            cells[key] += 1
            labels.setdefault(key, (instance, trans))
    return cells, labels, vias


# -----------------------------------------------------------------------------
# Geometry and texts
# -----------------------------------------------------------------------------

def layer_region(layout, top, key, store):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def flat_summary(region, dbu):
    flat = db.Region()
    flat.insert(region)
    flat.merge()
    return flat.count(), flat.area() * dbu * dbu, flat.bbox()


def compare_layer(old, new, key, store):
    """Merged polygons and area only in the old file and only in the new one."""
    before = layer_region(old[0], old[1], key, store)
    after = layer_region(new[0], new[1], key, store)
    only_old, only_new = before, after
    if not before.is_empty() and not after.is_empty():
        # The XOR is cheap on equal hierarchies; its AND with each side then
        # splits it far faster than two subtractions of the whole layers
        difference = before ^ after
        only_old = difference & before
        only_new = difference & after
    dbu = old[0].dbu
    old_count, old_area, old_box = flat_summary(only_old, dbu)
    new_count, new_area, new_box = flat_summary(only_new, dbu)
    box = old_box + new_box
    return old_count, old_area, new_count, new_area, box


def layer_texts(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return collections.Counter()
    texts = db.Texts(top.begin_shapes_rec(index))
    return collections.Counter((text.string, str(text.trans)) for text in texts.each())


def compare_texts(old, new, key):
    before = layer_texts(old[0], old[1], key)
    after = layer_texts(new[0], new[1], key)
    return sum((before - after).values()), sum((after - before).values())


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def compare(args, held, start):
    names = kit_layers()
    old = read_gds(args.old)
    new = read_gds(args.new)
    print(f"read both files in {time.monotonic() - start:.1f} s", flush=True)

    keys = sorted(layer_keys(old[0]) | layer_keys(new[0]))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unnamed:
        raise CannotRead(f"layers without a name in the kit's layer properties: {' '.join(unnamed)}")

    failures = []
    lines = ["# Generated by scripts/gds_masks.py",
             f"old        {args.old}",
             f"new        {args.new}",
             f"held       {', '.join(held) or '(none)'}",
             ""]

    # Top cell and database unit
    old_top, new_top = old[1].name, new[1].name
    lines.append(f"top cell   {old_top} against {new_top}")
    if old_top != new_top:
        failures.append(f"top cell {old_top} against {new_top}")
    lines.append(f"dbu        {old[0].dbu} against {new[0].dbu} um")
    if abs(old[0].dbu - new[0].dbu) > 1e-12:
        failures.append("database units differ")

    # Die outline
    old_outline = outline(old[0], old[1], names)
    new_outline = outline(new[0], new[1], names)
    lines.append(f"outline    {old_outline.bbox().to_dtype(old[0].dbu)}, {old_outline.count()} polygons,"
                 f" against {new_outline.bbox().to_dtype(new[0].dbu)}, {new_outline.count()} polygons")
    if old_outline.is_empty() or new_outline.is_empty():
        failures.append(f"no die outline on {OUTLINE_LAYER} in the top cell")
    elif not (old_outline ^ new_outline).is_empty():
        failures.append("die outline differs")

    # Cell instances of the top cell
    old_cells, old_labels, old_vias = instances(*old)
    new_cells, new_labels, new_vias = instances(*new)
    only_old = sorted((old_cells - new_cells).elements())
    only_new = sorted((new_cells - old_cells).elements())
    lines.append(f"cells      {sum(old_cells.values())} against {sum(new_cells.values())} instances,"
                 f" {len(only_old)} only in old, {len(only_new)} only in new")
    lines.append(f"vias       {old_vias} against {new_vias} instances")
    differing = [f"only in old: {instance_label(old[0], *old_labels[key])}" for key in only_old[:LISTED]] + \
                [f"only in new: {instance_label(new[0], *new_labels[key])}" for key in only_new[:LISTED]]
    lines += ["  " + entry for entry in differing]
    if differing:
        failures.append(f"cell instances differ, {len(only_old)} only in old and {len(only_new)} only in new"
                        f" (first {differing[0]})")
    print(f"top cell, outline and instances done at {time.monotonic() - start:.1f} s", flush=True)

    # Layer by layer
    lines += ["",
              "A mask's geometry is every datatype of its layer whose kit purpose is none of",
              f"{', '.join(sorted(ANNOTATION_PURPOSES))}.",
              "Text objects are annotation on every datatype. Polygons are counted flat and merged.",
              ""]
    header = f"{'layer':<22} {'gds':>7}  {'class':<5}  {'kind':<10}" \
             f" {'old only':>8} {'old um2':>12} {'new only':>8} {'new um2':>12}" \
             f" {'texts old':>9} {'texts new':>9}  verdict"
    lines += [header, "-" * len(header)]

    store = db.DeepShapeStore()
    store.threads = args.threads
    changed_masks = []
    annotated = []
    base_changed = []
    boxes = []
    for key in keys:
        layer_start = time.monotonic()
        name = names[key]
        mask, purpose = name.split(".", 1)
        layer_class = "metal" if mask in METAL_MASKS else "base"
        kind = "annotation" if purpose in ANNOTATION_PURPOSES else "mask"
        old_count, old_area, new_count, new_area, box = compare_layer(old, new, key, store)
        old_texts, new_texts = compare_texts(old, new, key)
        geometry_changed = bool(old_count or new_count)
        changed = geometry_changed or bool(old_texts or new_texts)
        lines.append(f"{name:<22} {key[0]:>3}/{key[1]:<3}  {layer_class:<5}  {kind:<10}"
                     f" {old_count:>8} {old_area:>12.3f} {new_count:>8} {new_area:>12.3f}"
                     f" {old_texts:>9} {new_texts:>9}  {'changed' if changed else 'unchanged'}")
        if geometry_changed:
            boxes.append(f"{name:<22} {box.to_dtype(old[0].dbu)}")
        if geometry_changed and kind == "mask":
            if mask not in changed_masks:
                changed_masks.append(mask)
        elif changed and mask not in annotated:
            annotated.append(mask)
        if changed and layer_class == "base" and mask not in base_changed:
            base_changed.append(mask)
        print(f"{name:<22} {'changed' if changed else 'unchanged':<9} {time.monotonic() - layer_start:6.1f} s", flush=True)

    # Verdict
    if boxes:
        lines += ["", "Bounding boxes of the differences (um)"] + ["  " + box for box in boxes]
    lines.append("")
    lines += [f"MASK CHANGED {mask}" for mask in changed_masks]
    if base_changed:
        failures.append(f"base layers changed: {', '.join(base_changed)}")
    held_changed = [mask for mask in held if mask in changed_masks]
    if held_changed:
        failures.append(f"held masks changed: {', '.join(held_changed)}")
    annotated = [mask for mask in annotated if mask not in changed_masks and mask not in base_changed]

    elapsed = time.monotonic() - start
    lines.append(f"run time {elapsed:.0f} s")
    if failures:
        lines.append(f"FAIL gds masks: {'; '.join(failures)}")
    else:
        summary = f"{len(changed_masks)} masks changed ({', '.join(changed_masks)})" if changed_masks else "no mask changed"
        notes = f", annotation changed on {', '.join(annotated)}" if annotated else ""
        lines.append(f"PASS gds masks: {summary}; base layers, held masks, cell instances, top cell and die outline"
                     f" unchanged{notes}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("report")
    parser.add_argument("--hold", default="", help="metal and via masks that must not change, comma separated")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    held = [name for name in args.hold.split(",") if name]
    unknown = [name for name in held if name not in METAL_MASKS]
    if unknown:
        parser.error(f"--hold names no metal or via mask: {', '.join(unknown)}")

    start = time.monotonic()
    lines = []
    try:
        lines, failures = compare(args, held, start)
        status = 1 if failures else 0
    except CannotRead as error:
        lines.append(f"FAIL gds masks: cannot read {error}")
        status = 2
    except Exception as error:
        traceback.print_exc()
        lines.append(f"FAIL gds masks: stopped on {type(error).__name__}: {error}")
        status = 2

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith(("MASK CHANGED", "PASS", "FAIL", "run time")):
            print(line)
    sys.exit(status)


if __name__ == "__main__":
    main()
