# -----------------------------------------------------------------------------
# eco_picture.py  Final ECO layout with added and removed cells
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import sys

import klayout.db as db

from floorplan_picture import FILL_MASTER, Picture, find_lefs, lef_sizes, read_def

# -----------------------------------------------------------------------------
# Kinds and colours
# -----------------------------------------------------------------------------

# Added cells by name: (key, colour, patterns, marker size in pixels).
# The first match wins, so the delay stage of a new clock gate is taken as a
# clock cell before the gate patterns see it.
KINDS = [
    ("clock",    0xff8c00, ["eco_sat_clock_*", "*_delay_*"], 9),
    ("register", 0xd7191c, ["u_regs.sat*", "u_rndsat.sat_*", "u_regs.u_sat_gate*", "u_rndsat.u_sat_gate*"], 6),
    ("logic",    0x1f5fbf, ["eco_sat_*"], 3),
]
REPAIR_PATTERN = "eco_sat_repair_*"

REMOVED_COLOUR = 0x9a3fb0
REMOVED_SIZE   = 5
CELL_COLOUR    = 0xcfcfcf
ROW_COLOUR     = 0xf2f2f2
MACRO_COLOUR   = 0x2a2a2a
NOTCH_COLOUR   = 0xc8c8c8
FRAME_COLOUR   = 0x202020

# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------


def read(path):
    # The reader stops with its own message on a missing section, so that
    # message is passed on with the file's name.
    try:
        design = read_def(path)
    except OSError as error:
        sys.exit(f"eco_picture: cannot read {path}: {error.strerror}")
    except AttributeError:
        sys.exit(f"eco_picture: {path} has no UNITS or DIEAREA")
    except SystemExit as error:
        sys.exit(f"eco_picture: {path}: {error}")
    if not design["components"]:
        sys.exit(f"eco_picture: {path} has no placed components")
    return design


def kind_of(name):
    for key, _, patterns, _ in KINDS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return key
    return None


def is_fill(master):
    return bool(FILL_MASTER.match(master))

# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------


def marker(picture, layer, x, y, pixels, diamond=False):
    half = pixels * picture.pixel / 2
    if diamond:
        points = [db.DPoint(x - half, y), db.DPoint(x, y + half), db.DPoint(x + half, y), db.DPoint(x, y - half)]
        picture.top.shapes(layer).insert(db.DPolygon(points))
    else:
        picture.box(layer, x - half, y - half, x + half, y + half)


def draw(final, added, removed, kept, sizes, title, path, width):
    x_min, y_min, x_max, y_max = final["die"]
    notch = next((box for box in final["blockages"]
                  if box[2] >= x_max and box[3] >= y_max and box[0] > x_min and box[1] > y_min), None)
    if notch is None:
        sys.exit("eco_picture: no notch blockage in the final DEF")

    margin = 12.0
    area = db.DBox(x_min - margin, y_min - margin, x_max + margin, y_max + margin)
    picture = Picture(area, width)

    # Layers, lowest first
    rows = picture.layer(ROW_COLOUR)
    cells = picture.layer(CELL_COLOUR)
    macro_layer = picture.layer(MACRO_COLOUR)
    notch_layer = picture.layer(NOTCH_COLOUR, NOTCH_COLOUR, "hatch")
    outline = picture.layer(0x000000, FRAME_COLOUR, 1, 2)
    panel = picture.layer(0xffffff, 0x404040, 0, 1)
    cell_swatch = picture.layer(CELL_COLOUR)
    macro_swatch = picture.layer(MACRO_COLOUR)
    notch_swatch = picture.layer(NOTCH_COLOUR, 0x606060, "hatch")

    # Removed cells above the added logic, which mostly takes their place, and
    # the few register and clock markers on top
    colours = {key: (colour, size) for key, colour, _, size in KINDS}
    kind_layers = {}
    kind_layers["logic"] = picture.layer(colours["logic"][0])
    removed_layer = picture.layer(REMOVED_COLOUR, REMOVED_COLOUR, 1, 1)
    for key in ("clock", "register"):
        kind_layers[key] = picture.layer(colours[key][0], FRAME_COLOUR)
    text = picture.layer(0x101010)

    row_height = next(sizes[master][1] for _, master, *_ in final["components"] if master.startswith("sg13g2_"))
    for x, y, length in final["rows"]:
        picture.box(rows, x, y, x + length, y + row_height)

    # Release 1.0 cells and macros at true size
    macro_count = 0
    for name, master, x, y, orient in final["components"]:
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if not master.startswith("sg13g2_"):
            picture.box(macro_layer, x, y, x + cell_width, y + cell_height)
            macro_count += 1
        elif name in kept:
            picture.box(cells, x, y, x + cell_width, y + cell_height)

    picture.box(notch_layer, *notch)
    corners = [(x_min, y_min), (x_max, y_min), (x_max, notch[1]), (notch[0], notch[1]),
               (notch[0], y_max), (x_min, y_max), (x_min, y_min)]
    picture.top.shapes(outline).insert(db.DPath([db.DPoint(*corner) for corner in corners], 0.1))

    # Markers of a few pixels, since a cell covers only a pixel or two here
    for x, y in removed.values():
        marker(picture, removed_layer, x, y, REMOVED_SIZE)
    for key, _, _, size in KINDS:
        for x, y in added[key].values():
            marker(picture, kind_layers[key], x, y, size, diamond=key == "clock")

    # Legend and title on a panel in the notch
    repair = sum(fnmatch.fnmatchcase(name, REPAIR_PATTERN) for name in added["logic"])
    labels = {
        "register": f"Added registers and clock gates ({len(added['register'])})",
        "logic":    f"Added copied logic ({len(added['logic']) - repair}) and repair ({repair})",
        "clock":    f"Added clock buffers and delay stages ({len(added['clock'])})",
    }
    legend = [(kind_layers[key], labels[key], colours[key][1], key == "clock") for key in ("register", "logic", "clock")]
    legend += [(removed_layer, f"Removed cells of the old logic ({len(removed)})", REMOVED_SIZE, False),
               (cell_swatch, f"Standard cells of release 1.0 ({len(kept)})", None, False),
               (macro_swatch, f"SRAM macro ({macro_count})", None, False),
               (notch_swatch, "Notch for the subband switch", None, False)]

    pitch = 20 * picture.pixel
    note = "Fill cells are not drawn"
    panel_width = max(picture.text_width(label) for _, label, _, _ in legend) + 64 * picture.pixel
    panel_width = max(panel_width, picture.text_width(title) + 32 * picture.pixel)
    panel_height = (len(legend) + 4) * pitch
    left = (notch[0] + notch[2] - panel_width) / 2
    top = (notch[1] + notch[3] + panel_height) / 2
    picture.box(panel, left, top - panel_height, left + panel_width, top)

    y = top - pitch
    picture.text(text, title, left + 14 * picture.pixel, y)
    y -= 1.5 * pitch
    swatch = left + 24 * picture.pixel
    for layer, label, size, diamond in legend:
        if size:
            marker(picture, layer, swatch, y, size + 2, diamond)
        else:
            picture.box(layer, swatch - 11 * picture.pixel, y - 5 * picture.pixel,
                        swatch + 11 * picture.pixel, y + 5 * picture.pixel)
        picture.text(text, label, swatch + 20 * picture.pixel, y)
        y -= pitch
    picture.text(text, note, left + 14 * picture.pixel, y - 0.5 * pitch)

    picture.save(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    start = read(args.start_def)
    final = read(args.final_def)

    # Sort the final cells into kept and added, fill left out
    start_places = {name: (x, y) for name, master, x, y, _ in start["components"] if not is_fill(master)}
    added = {key: {} for key, *_ in KINDS}
    kept = set()
    unmatched = []
    for name, master, x, y, _ in final["components"]:
        if is_fill(master):
            continue
        if name in start_places:
            if master.startswith("sg13g2_"):
                kept.add(name)
            continue
        key = kind_of(name)
        if key is None:
            unmatched.append(name)
        else:
            added[key][name] = (x, y)
    if unmatched:
        sys.exit(f"eco_picture: {len(unmatched)} added cells of no known kind, such as {unmatched[0]}")
    if not any(added.values()):
        sys.exit("eco_picture: no added cells in the final DEF")

    # Removed cells at their release 1.0 places
    final_names = {name for name, *_ in final["components"]}
    removed = {name: place for name, place in start_places.items() if name not in final_names}

    masters = {master for _, master, *_ in final["components"]}
    try:
        sizes = lef_sizes(find_lefs({master for master in masters if not master.startswith("sg13g2_")}))
    except SystemExit as error:
        sys.exit(f"eco_picture: {error}")
    missing = sorted(master for master in masters if master not in sizes)
    if missing:
        sys.exit(f"eco_picture: no LEF size of {' '.join(missing)}")

    names = [os.path.splitext(os.path.basename(path))[0] for path in (args.final_def, args.start_def)]
    title = f"bude_chn ECO, {names[0]} against {names[1]}"
    draw(final, added, removed, kept, sizes, title, args.png_file, args.width)

    counts = ", ".join(f"{key} {len(added[key])}" for key, *_ in KINDS)
    print(f"eco_picture: added {counts}, removed {len(removed)}, kept {len(kept)}, wrote {args.png_file}")


if __name__ == "__main__":
    main()
