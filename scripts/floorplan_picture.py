# -----------------------------------------------------------------------------
# floorplan_picture.py  Floorplan picture of a DEF, coloured by unit
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# -----------------------------------------------------------------------------
# Groups and colours
# -----------------------------------------------------------------------------

# Groups in the order the samples pass through them: (key, legend, colour,
# pattern of the top-level instance name)
GROUPS = [
    ("input",   "Input unit (u_axis_in)",          0x1f5fbf, r"u_axis_in$"),
    ("sched",   "Scheduler (u_sched)",             0x8a4fc4, r"u_sched$"),
    ("window",  "Tap window (u_window)",           0xf28b00, r"u_window$"),
    ("lane_i",  "I lanes (u_lane[0,2,4,6])",       0x1e7b2c, r"u_lane\[[0246]\]$"),
    ("lane_q",  "Q lanes (u_lane[1,3,5,7])",       0x7cc96a, r"u_lane\[[1357]\]$"),
    ("rndsat",  "Round and saturate (u_rndsat)",   0xd42a2a, r"u_rndsat$"),
    ("router",  "Leaf router (u_router)",          0x10a5c4, r"u_router$"),
    ("bank",    "SRAM wrappers (u_*_bank*)",       0x8c5a3c, r"u_(level|state)_bank\d$"),
    ("control", "APB, registers, clock and test",  0xcdbb8a, r"(u_regs|u_apb|u_core_reset\w*|u_apb_reset|"
                                                             r"u_pclk_mux|scan_\w+)$"),
]
BUFFER_COLOUR = 0x9c9c9c
FILL_COLOUR   = 0xe4e4e4
ROW_COLOUR    = 0xf3f3f3
MACRO_COLOUR  = 0x303030
TEXT_COLOUR   = 0x101010
NOTCH_COLOUR  = 0xa0a0a0

# Cells the flow inserts (clock tree, repair, hold and port buffers) are grey
# whatever unit they serve
BUFFER_NAME = re.compile(r"^(rebuffer|fanout|remap|load_slew|max_cap|hold|clkbuf|port_buffer|ANTENNA|"
                         r"input\d+$|output\d+$)")
FILL_MASTER = re.compile(r"^sg13g2_(fill|decap)")

# Pin groups: (name prefix, colour), the last taking every other pin
PIN_GROUPS = [("s_axis", 0x123c80), ("m_axis", 0x0b6e82), ("", 0x5a4a20)]

# Viewer's bitmap font and its character pitch in pixels
FONT_SIZE  = 1
CHAR_WIDTH = 9.3

# -----------------------------------------------------------------------------
# DEF and LEF reading
# -----------------------------------------------------------------------------


def section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        sys.exit(f"floorplan_picture: no {name} section in the DEF")
    return text[start:text.index(f"\nEND {name}", start)]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for master, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            if size:
                sizes[master] = (float(size.group(1)), float(size.group(2)))
    return sizes


def find_lefs(masters):
    # The platform's view of a macro first, the kit's second, as the flow reads them
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    paths = [os.path.join(platform, "sg13g2_stdcell.lef")]
    for master in sorted(masters):
        for folder in (platform, sram):
            path = os.path.join(folder, f"{master}.lef")
            if os.path.exists(path):
                paths.append(path)
                break
        else:
            sys.exit(f"floorplan_picture: no LEF of {master}")
    return paths


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    def microns(values):
        return [float(value) / units for value in values]

    design = {}
    design["die"] = microns(re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())

    design["rows"] = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+)", text, re.M):
        design["rows"].append((*microns((x, y)), int(count) * float(step) / units))

    design["components"] = []
    pattern = re.compile(r"^\s+- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", re.M)
    for name, master, x, y, orient in pattern.findall(section(text, "COMPONENTS")):
        design["components"].append((name.replace("\\", ""), master, *microns((x, y)), orient))

    design["pins"] = []
    for block in re.split(r"\n\s+- ", section(text, "PINS"))[1:]:
        place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
        if place and not re.search(r"USE (POWER|GROUND)", block):
            design["pins"].append((block.split()[0], *microns(place.groups())))

    regions = section(text, "REGIONS") if "\nREGIONS " in text else ""
    design["regions"] = [(name, microns(box)) for name, *box in
                         re.findall(r"^\s+- (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", regions, re.M)]
    design["blockages"] = [microns(box) for box in
                           re.findall(r"PLACEMENT RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                                      section(text, "BLOCKAGES"))]

    # Connections only: routing follows the first '+' of each net
    design["nets"] = []
    for block in re.split(r"\n\s+- ", section(text, "NETS"))[1:]:
        head = block.split("+", 1)[0]
        design["nets"].append([instance.replace("\\", "") for instance, _ in
                               re.findall(r"\( (\S+) (\S+) \)", head) if instance != "PIN"])
    return design

# -----------------------------------------------------------------------------
# Units of the cells
# -----------------------------------------------------------------------------


def group_of(instance):
    for key, _, _, pattern in GROUPS:
        if instance and re.match(pattern, instance):
            return key
    return None


def assign_units(components, nets):
    # Synthesis flattens the design and keeps the unit in register and macro
    # names alone, so an unnamed gate takes the unit that most of its labelled
    # neighbours belong to, spreading out from the registers one net at a time.
    # Nets of more than 24 pins (clocks, resets, scan enable, broadcasts) are
    # left out, because they would pull gates across units.
    unit = {}
    for name, *_ in components:
        instance = name.split(".", 1)[0]
        unit[name] = instance if group_of(instance) and not BUFFER_NAME.match(name) else None

    neighbours = collections.defaultdict(list)
    for members in nets:
        if 2 <= len(members) <= 24:
            weight = 1.0 / (len(members) - 1)
            for member in members:
                neighbours[member].extend((other, weight) for other in members if other != member)

    pending = [name for name, label in unit.items() if label is None and name in neighbours]
    while pending:
        votes = {}
        for name in pending:
            tally = collections.Counter()
            for other, weight in neighbours[name]:
                if unit.get(other):
                    tally[unit[other]] += weight
            if tally:
                votes[name] = tally.most_common(1)[0][0]
        if not votes:
            break
        unit.update(votes)
        pending = [name for name in pending if name not in votes]
    return unit


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------


class Picture:
    def __init__(self, area, width):
        self.area = area
        self.width = width
        self.pixel = area.width() / width
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []

    def layer(self, fill, frame=None, pattern=0, line_width=1, line_style=0):
        number = len(self.layers) + 1
        self.layers.append((number, fill, fill if frame is None else frame, pattern, line_width, line_style))
        return self.layout.layer(number, 0)

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    def text(self, layer, string, x, y, align="left"):
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[align]
        label.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(label)

    def text_width(self, string):
        return len(string) * CHAR_WIDTH * self.pixel

    def save(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.set_config("default-font-size", str(FONT_SIZE))
        view.set_config("text-color", f"#{TEXT_COLOUR:06x}")
        view.show_layout(self.layout, False)
        view.clear_layers()
        hatch = view.add_stipple("hatch", [0x8080, 0x4040, 0x2020, 0x1010, 0x0808, 0x0404, 0x0202, 0x0101] * 2, 16)
        for number, fill, frame, pattern, line_width, line_style in self.layers:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = hatch if pattern == "hatch" else pattern
            node.width = line_width
            node.line_style = line_style
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = int(round(self.width * self.area.height() / self.area.width()))
        view.save_image_with_options(path, self.width, height, 0, 2, 0, self.area, False)


def pin_side(x, y, die, notch):
    x_min, y_min, x_max, y_max = die
    if x <= x_min + 1:
        return "west"
    if y <= y_min + 1:
        return "south"
    if (abs(x - notch[0]) <= 1 and y >= notch[1]) or (abs(y - notch[1]) <= 1 and x >= notch[0]):
        return "notch"
    return "east" if x >= x_max - 1 else "north"


def densest(points, bin_size):
    # Centre of the busiest bin, after summing each bin with its neighbours
    counts = collections.Counter((int(x // bin_size), int(y // bin_size)) for x, y in points)
    best = max(counts, key=lambda b: sum(counts.get((b[0] + i, b[1] + j), 0)
                                         for i in (-1, 0, 1) for j in (-1, 0, 1)))
    return (best[0] + 0.5) * bin_size, (best[1] + 0.5) * bin_size


def draw(design, unit, source, path, width):
    x_min, y_min, x_max, y_max = design["die"]

    # Notch: the placement blockage in the die's north-east corner
    notch = next((box for box in design["blockages"]
                  if box[2] >= x_max and box[3] >= y_max and box[0] > x_min and box[1] > y_min), None)
    if notch is None:
        sys.exit("floorplan_picture: no notch blockage in the DEF")

    # Margins: pin labels on the west and south, legend below
    pixel = (x_max - x_min + 205) / width
    legend_rows = 5
    row_pitch = 17 * pixel
    legend_top = y_min - 50 * pixel
    area = db.DBox(x_min - 190, legend_top - (legend_rows + 0.5) * row_pitch, x_max + 15, y_max + 10)
    picture = Picture(area, width)

    # Layers, lowest first
    rows = picture.layer(ROW_COLOUR)
    fill = picture.layer(FILL_COLOUR)
    buffers = picture.layer(BUFFER_COLOUR)
    group_layers = {key: picture.layer(colour) for key, _, colour, _ in GROUPS}
    notch_layer = picture.layer(NOTCH_COLOUR, NOTCH_COLOUR, "hatch")
    macro_layer = picture.layer(0xffffff, MACRO_COLOUR, 0, 2)
    region_layer = picture.layer(0x000000, 0x202020, 1, 2, 3)
    outline = picture.layer(0x000000, 0x000000, 1, 2)
    pin_layers = [picture.layer(colour) for _, colour in PIN_GROUPS]
    tag_layer = picture.layer(0xffffff, 0x404040, 0, 1)
    text = picture.layer(TEXT_COLOUR)

    masters = {master for _, master, *_ in design["components"]}
    sizes = lef_sizes(find_lefs({master for master in masters if not master.startswith("sg13g2_")}))
    missing = sorted(master for master in masters if master not in sizes)
    if missing:
        sys.exit(f"floorplan_picture: no size for {' '.join(missing)}")

    cells = sorted(master for master in masters if master.startswith("sg13g2_"))
    if not cells:
        sys.exit("floorplan_picture: no placed standard cells in the DEF")
    row_height = sizes[cells[0]][1]
    for x, y, length in design["rows"]:
        picture.box(rows, x, y, x + length, y + row_height)

    # Cells
    macros = []
    members = collections.defaultdict(list)
    for name, master, x, y, orient in design["components"]:
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = (x, y, x + cell_width, y + cell_height)
        group = group_of(unit.get(name))
        if not master.startswith("sg13g2_"):
            macros.append((name.split(".", 1)[0], master, box))
        elif FILL_MASTER.match(master):
            picture.box(fill, *box)
        elif BUFFER_NAME.match(name) or group is None:
            picture.box(buffers, *box)
        else:
            picture.box(group_layers[group], *box)
            members[group].append((x, y))

    # SRAMs, named by their wrapper
    for bank, master, (x1, y1, x2, y2) in macros:
        picture.box(macro_layer, x1, y1, x2, y2)
        words = re.search(r"_(\d+x\d+)_", master)
        picture.text(text, bank, (x1 + x2) / 2, (y1 + y2) / 2 + 9 * picture.pixel, "centre")
        picture.text(text, f"SRAM {words.group(1) if words else master}", (x1 + x2) / 2,
                     (y1 + y2) / 2 - 9 * picture.pixel, "centre")

    for _, box in design["regions"]:
        picture.box(region_layer, *box)

    # Notch
    picture.box(notch_layer, *notch)
    tag = "Notch for the subband switch"
    centre_x, centre_y = (notch[0] + notch[2]) / 2, (notch[1] + notch[3]) / 2
    half = picture.text_width(tag) / 2 + 8 * picture.pixel
    picture.box(tag_layer, centre_x - half, centre_y - 11 * picture.pixel, centre_x + half, centre_y + 11 * picture.pixel)
    picture.text(text, tag, centre_x, centre_y, "centre")

    corners = [(x_min, y_min), (x_max, y_min), (x_max, notch[1]), (notch[0], notch[1]),
               (notch[0], y_max), (x_min, y_max), (x_min, y_min)]
    picture.top.shapes(outline).insert(db.DPath([db.DPoint(*corner) for corner in corners], 0.1))

    # Pins, as ticks pointing out of the block
    tick, half = 8 * picture.pixel, 1.0 * picture.pixel
    sides = collections.defaultdict(list)
    for name, x, y in design["pins"]:
        layer = next(pin_layers[i] for i, (prefix, _) in enumerate(PIN_GROUPS) if name.startswith(prefix))
        side = pin_side(x, y, design["die"], notch)
        if side == "west":
            box = (x - tick, y - half, x, y + half)
        elif side == "south":
            box = (x - half, y - tick, x + half, y)
        elif side == "east" or (side == "notch" and abs(x - notch[0]) <= 1):
            box = (x, y - half, x + tick, y + half)
        else:
            box = (x - half, y, x + half, y + tick)
        picture.box(layer, *box)
        sides[side].append((x, y))

    # Pin edge labels, next to the pins they name
    west = [y for _, y in sides["west"]]
    south = [x for x, _ in sides["south"]]
    notch_pins = sides["notch"]
    if west:
        middle = (min(west) + max(west)) / 2
        picture.text(text, "Input", x_min - tick - 6 * picture.pixel, middle + 7 * picture.pixel, "right")
        picture.text(text, "stream", x_min - tick - 6 * picture.pixel, middle - 7 * picture.pixel, "right")
    if south:
        picture.text(text, "APB, clocks, resets, scan", (min(south) + max(south)) / 2,
                     y_min - tick - 10 * picture.pixel, "centre")
    if notch_pins:
        picture.text(text, "Output stream", max(x for x, _ in notch_pins) + 8 * picture.pixel,
                     notch[1] + tick + 8 * picture.pixel, "left")

    # Unit tags at their densest placement. The input unit has none, because
    # a tag would hide its narrow strip
    for key, label, _, _ in GROUPS:
        if key in ("input", "bank", "control") or not members[key]:
            continue
        x, y = densest(members[key], 40.0)
        short = label[label.index("(") + 1:-1]
        half = picture.text_width(short) / 2 + 4 * picture.pixel
        x = min(max(x, x_min + half + 4 * picture.pixel), x_max - half - 4 * picture.pixel)
        picture.box(tag_layer, x - half, y - 9 * picture.pixel, x + half, y + 9 * picture.pixel)
        picture.text(text, short, x, y, "centre")

    # Legend, by columns
    legend = [(group_layers[key], label) for key, label, _, _ in GROUPS]
    legend += [(buffers, "Clock tree and repair buffers"), (macro_layer, "SRAM macro"),
               (region_layer, "Placement region"), (notch_layer, "Notch, no cells or wires")]
    column_width = area.width() / 3
    for index, (layer, label) in enumerate(legend):
        x = area.left + 10 * picture.pixel + (index // legend_rows) * column_width
        y = legend_top - (index % legend_rows) * row_pitch
        picture.box(layer, x, y - 5 * picture.pixel, x + 22 * picture.pixel, y + 5 * picture.pixel)
        picture.text(text, label, x + 30 * picture.pixel, y, "left")
    picture.text(text, f"bude_chn, {source}",
                 area.right - 10 * picture.pixel, legend_top - (legend_rows - 1) * row_pitch, "right")

    picture.save(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    design = read_def(args.def_file)
    unit = assign_units(design["components"], design["nets"])
    source = os.path.splitext(os.path.basename(args.def_file))[0]
    draw(design, unit, source, args.png_file, args.width)

    # Logic cells by group, and those left without a unit
    counts = collections.Counter(group_of(unit.get(name)) or "none" for name, master, *_ in design["components"]
                                 if master.startswith("sg13g2_") and not FILL_MASTER.match(master)
                                 and not BUFFER_NAME.match(name))
    print("floorplan_picture: " + ", ".join(f"{key} {count}" for key, count in counts.most_common()))


if __name__ == "__main__":
    main()
