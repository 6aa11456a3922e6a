#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py  Hand-off views against the final layout and sign-off
# -----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_layout

import klayout.db as db

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Pin shapes are written on a 5 nm grid
SHAPE_TOLERANCE_UM = 0.0005

# Layers that must cover the block, and those that belong to the chip
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]

# Slew at the clock and data pins at which the views are read, about what a
# buf_4 gives on a port net
PORT_SLEW_NS = 0.05

# The views leave out the 5% OCV derate that sign-off puts on every cell and
# net, and sign-off drives each input and clock port with a buf_4 that the chip
# replaces with its own driver, so an arc may differ from sign-off by 5% of the
# delay it spans (port register clock and data path), plus the delay of that
# driver on the clock pin as sign-off's own path reports it, plus 50 ps.
SPAN_FRACTION = 0.05
FIXED_TOLERANCE_NS = 0.050

# Port groups whose arcs are compared in the functional mode
COMPARED_PORTS = r"^(s_axis_|m_axis_|apb_p|scan_in|scan_out)"


class Report:
    def __init__(self, record):
        self.record = record
        self.failures = []
        self.checks = 0

    def line(self, text):
        print(text)
        self.record.write(text + "\n")

    def detail(self, text):
        self.record.write(text + "\n")

    def result(self, name, passed, text):
        self.checks += 1
        self.line(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failures.append(name)

    def note(self, name, text):
        self.line(f"NOTE {name}: {text}")


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def rect_text(rect):
    return "(" + " ".join(um(value) for value in rect) + ")"


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

class LefError(Exception):
    pass


def read_lef(path):
    """The one macro of a block abstract: size, pins with shapes and antenna
    data, and obstructions by layer."""
    macro = None
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        lines = list(enumerate(handle, 1))
    for number, text in lines:
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        head = words[0]
        if section == "port" or section == "obs":
            if head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                values = [float(word) for word in words[1:5]]
                if len(words) != 6 or words[5] != ";":
                    raise LefError(f"line {number}: RECT with other than four values")
                shape = (layer, min(values[0], values[2]), min(values[1], values[3]),
                         max(values[0], values[2]), max(values[1], values[3]))
                if section == "port":
                    pin["rects"].append(shape)
                else:
                    macro["obstructions"].append(shape)
            elif head == "POLYGON" and section == "obs":
                values = [float(word) for word in words[1:-1]]
                if words[-1] != ";" or len(values) < 8 or len(values) % 2:
                    raise LefError(f"line {number}: POLYGON without three or more whole points")
                macro["polygons"].append((layer, list(zip(values[0::2], values[1::2]))))
            elif head == "END":
                section = "pin" if section == "port" else "macro"
            elif head == "CLASS" and section == "port":
                pass
            else:
                raise LefError(f"line {number}: unread statement '{head}' in a {section.upper()}")
            continue
        if section == "pin":
            if head == "DIRECTION":
                pin["direction"] = words[1]
            elif head == "USE":
                pin["use"] = words[1]
            elif head == "SHAPE":
                pin["shape"] = words[1]
            elif head.startswith("ANTENNA"):
                pin["antenna"].setdefault(head, []).append(words[1:-1])
            elif head == "PORT":
                section = "port"
            elif head == "END" and words[1] == pin["name"]:
                section = "macro"
            else:
                raise LefError(f"line {number}: unread statement '{head}' in pin {pin['name']}")
            continue
        if section == "macro":
            if head == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": [], "antenna": {}}
                macro["pins"][pin["name"]] = pin
                section = "pin"
            elif head == "OBS":
                section = "obs"
            elif head == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif head == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif head in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                macro[head.lower()] = words[1:-1]
            elif head == "END" and words[1] == macro["name"]:
                section = None
            else:
                raise LefError(f"line {number}: unread statement '{head}' in macro {macro['name']}")
            continue
        if section == "units":
            if head == "END":
                section = None
            elif head != "DATABASE":
                raise LefError(f"line {number}: unread statement '{head}' in UNITS")
            continue
        if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            continue
        if head == "UNITS":
            section = "units"
        elif head == "MACRO":
            if macro is not None:
                raise LefError(f"line {number}: a second MACRO {words[1]}")
            macro = {"name": words[1], "pins": {}, "obstructions": [], "polygons": [], "size": None,
                     "origin": (0.0, 0.0)}
            section = "macro"
        elif head == "END" and words[1:] == ["LIBRARY"]:
            section = "end"
        else:
            raise LefError(f"line {number}: unread statement '{head}'")
    if macro is None or macro["size"] is None:
        raise LefError("no MACRO with a SIZE")
    if section != "end":
        raise LefError("no END LIBRARY")
    if macro["origin"] != (0.0, 0.0):
        raise LefError(f"ORIGIN {macro['origin']} is not 0 0")
    return macro


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " \n")
    line = 1
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: unread text '{text[position:position + 20]}'")
        word = match.group(0)
        if not word.isspace() and not word.startswith("/*"):
            tokens.append((word, line))
        line += word.count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise LibertyError("unexpected end of file")
        word, line = tokens[index]
        if expected is not None and word != expected:
            raise LibertyError(f"line {line}: '{expected}' expected, '{word}' found")
        index += 1
        return word, line

    def value(word):
        return word[1:-1] if word.startswith('"') else word

    def body(group):
        nonlocal index
        while True:
            word, line = take()
            if word == "}":
                return
            name = word
            separator, _ = take()
            if separator == ":":
                parts = []
                while tokens[index][0] != ";":
                    parts.append(value(take()[0]))
                take(";")
                group.attributes[name] = " ".join(parts)
            elif separator == "(":
                arguments = []
                while tokens[index][0] != ")":
                    word, _ = take()
                    if word != ",":
                        arguments.append(value(word))
                take(")")
                if tokens[index][0] == "{":
                    take("{")
                    child = Group(name, arguments, line)
                    body(child)
                    group.groups.append(child)
                else:
                    take(";")
                    group.attributes.setdefault(name, []).append(arguments)
            else:
                raise LibertyError(f"line {line}: ':' or '(' expected after '{name}'")

    word, line = take()
    if word != "library":
        raise LibertyError(f"line {line}: 'library' expected")
    take("(")
    name, _ = take()
    take(")")
    take("{")
    library = Group("library", [value(name)], line)
    body(library)
    if index != len(tokens):
        raise LibertyError(f"line {tokens[index][1]}: text after the library")
    return library


def numbers(text):
    return [float(item) for item in text.replace(" ", "").split(",") if item != ""]


def interpolate(axis, point):
    """Index below and weight of point on axis, extrapolating at the ends."""
    if len(axis) == 1:
        return 0, 0.0
    lower = 0
    while lower < len(axis) - 2 and point > axis[lower + 1]:
        lower += 1
    return lower, (point - axis[lower]) / (axis[lower + 1] - axis[lower])


class Tables:
    def __init__(self, library):
        self.templates = {}
        for template in library.find("lu_table_template"):
            entry = {"variables": [], "indices": []}
            for position in (1, 2, 3):
                variable = template.attributes.get(f"variable_{position}")
                if variable is None:
                    break
                entry["variables"].append(variable)
                entry["indices"].append(numbers(template.attributes[f"index_{position}"][0][0]))
            self.templates[template.arguments[0]] = entry

    def lookup(self, table, values):
        """Table value at the named variables' values."""
        template = self.templates.get(table.arguments[0])
        if template is None:
            raise LibertyError(f"line {table.line}: unknown template {table.arguments[0]}")
        indices = list(template["indices"])
        for position in range(len(indices)):
            override = table.attributes.get(f"index_{position + 1}")
            if override:
                indices[position] = numbers(override[0][0])
        rows = [numbers(row) for row in table.attributes["values"][0]]
        if len(indices) == 1:
            grid = [rows[0]]
            axes = [[0.0], indices[0]]
            points = [0.0, values[template["variables"][0]]]
        elif len(indices) == 2:
            grid = rows
            axes = indices
            points = [values[template["variables"][0]], values[template["variables"][1]]]
        else:
            raise LibertyError(f"line {table.line}: table of {len(indices)} dimensions")
        if len(grid) != len(axes[0]) or any(len(row) != len(axes[1]) for row in grid):
            raise LibertyError(f"line {table.line}: values do not match the indices")
        row, row_weight = interpolate(axes[0], points[0])
        column, column_weight = interpolate(axes[1], points[1])

        def at(i, j):
            return grid[min(i, len(grid) - 1)][min(j, len(grid[0]) - 1)]

        low = at(row, column) + column_weight * (at(row, column + 1) - at(row, column))
        high = at(row + 1, column) + column_weight * (at(row + 1, column + 1) - at(row + 1, column))
        return low + row_weight * (high - low)


def liberty_pins(library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the library, one expected")
    pins = {}

    def collect(group):
        for child in group.groups:
            if child.kind == "pin":
                pins[child.arguments[0]] = child
            elif child.kind == "bus":
                collect(child)

    collect(cells[0])
    return cells[0], pins


# -----------------------------------------------------------------------------
# Sign-off timing
# -----------------------------------------------------------------------------

TSV_KINDS_READ = {"slack", "sink", "reference", "sdc", "clock"}
TSV_KINDS_PASSED = {"call", "cell", "cell_arc", "diode", "end", "loaded", "macro_pin",
                    "nearest", "port", "register", "width", "worst"}


def read_signoff(path):
    timing = {"slack": [], "sink": {}, "reference": {}, "clock": {}, "uncertainty": {},
              "derate": {}, "input": {}, "output": {}, "load": {}}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.rstrip("\n").split("\t")
            kind = fields[0]
            if kind in TSV_KINDS_PASSED:
                continue
            if kind not in TSV_KINDS_READ:
                raise ValueError(f"{path} line {number}: unread kind '{kind}'")
            if kind == "slack":
                if len(fields) != 7:
                    raise ValueError(f"{path} line {number}: slack line of {len(fields)} fields")
                timing["slack"].append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
            elif kind == "sink":
                instance = fields[2].rsplit("/", 1)[0]
                arrival = float(fields[3])
                timing["sink"][instance] = max(arrival, timing["sink"].get(instance, arrival))
            elif kind == "reference":
                timing["reference"][fields[1]] = float(fields[3])
            elif kind == "clock":
                timing["clock"][fields[1]] = float(fields[2])
            elif kind == "sdc":
                read_sdc_line(fields, timing, f"{path} line {number}")
    return timing


def read_sdc_line(fields, timing, where):
    command = fields[1]
    words = fields[2:]
    if command == "set_clock_uncertainty":
        timing["uncertainty"][(words[-1], words[0].lstrip("-"))] = float(words[1])
    elif command == "set_timing_derate":
        timing["derate"][words[0].lstrip("-")] = float(words[1])
    elif command in ("set_input_delay", "set_output_delay"):
        delay = float(words[0])
        clock = None
        bound = None
        port = None
        for index, word in enumerate(words):
            if word == "-clock":
                clock = words[index + 1].split(":", 1)[1]
            elif word in ("-min", "-max"):
                bound = word[1:]
            elif word.startswith("ports:"):
                port = word.split(":", 1)[1]
        if clock is None or bound is None or port is None:
            raise ValueError(f"{where}: {command} without clock, bound or port")
        key = "input" if command == "set_input_delay" else "output"
        timing[key][(port, bound)] = (clock, delay)
    elif command == "set_load":
        # Sign-off lists loads in fF, the views in pF
        value = [word for word in words if not word.startswith("-") and ":" not in word]
        timing["load"][words[-1].split(":", 1)[1]] = float(value[0]) / 1000.0


# -----------------------------------------------------------------------------
# Checks of the abstract
# -----------------------------------------------------------------------------

def region_of(rects, dbu):
    region = db.Region()
    for x1, y1, x2, y2 in rects:
        region.insert(db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
    region.merge()
    return region


def check_pins(report, lef, layout):
    def_pins = layout.pins
    missing = sorted(set(def_pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(def_pins))
    report.result("pins/names", not missing and not extra,
                  f"{len(lef['pins'])} pins in the LEF, {len(def_pins)} in the DEF"
                  + (f"; not in the LEF: {' '.join(missing)}" if missing else "")
                  + (f"; not in the DEF: {' '.join(extra)}" if extra else ""))

    moved = []
    turned = []
    for name in sorted(set(def_pins) & set(lef["pins"])):
        in_def = sorted(def_pins[name]["rects"])
        in_lef = sorted(lef["pins"][name]["rects"])
        same = len(in_def) == len(in_lef) and all(
            a[0] == b[0] and all(abs(p - q) <= SHAPE_TOLERANCE_UM for p, q in zip(a[1:], b[1:]))
            for a, b in zip(in_def, in_lef))
        if not same:
            if len(in_def) == len(in_lef) == 1:
                moved.append(f"{name} {in_lef[0][0]} {rect_text(in_lef[0][1:])} in the LEF, "
                             f"{in_def[0][0]} {rect_text(in_def[0][1:])} in the DEF")
            else:
                moved.append(f"{name} {len(in_lef)} shapes in the LEF differ from {len(in_def)} in the DEF")
        if lef["pins"][name]["direction"] != def_pins[name]["direction"]:
            turned.append(f"{name} {lef['pins'][name]['direction']} against {def_pins[name]['direction']}")
    report.result("pins/shapes", not moved,
                  "layer and position of every pin shape agree" if not moved
                  else f"{len(moved)} pins differ: " + "; ".join(moved[:8]))
    report.result("pins/directions", not turned,
                  "every direction agrees" if not turned else "; ".join(turned[:8]))


def check_notch(report, lef, notch, dbu):
    notch_box = db.Region(db.Box(*(round(value / dbu) for value in notch)))
    intrusions = []
    shapes = [("OBS", shape) for shape in lef["obstructions"]]
    shapes += [(f"pin {name}", shape) for name, pin in lef["pins"].items() for shape in pin["rects"]]
    for owner, (layer, x1, y1, x2, y2) in shapes:
        inside = region_of([(x1, y1, x2, y2)], dbu) & notch_box
        if not inside.is_empty():
            box = inside.bbox()
            depth = min(box.right - notch_box.bbox().left, box.top - notch_box.bbox().bottom) * dbu
            intrusions.append(f"{owner} {layer} {rect_text((x1, y1, x2, y2))} reaches {um(depth)} um into the notch")
    report.result("notch/lef", not intrusions,
                  f"no pin or obstruction inside the notch {rect_text(notch)} on any layer" if not intrusions
                  else f"{len(intrusions)} shapes inside the notch {rect_text(notch)}: " + "; ".join(intrusions[:8]))


def check_chip_layers(report, lef):
    found = [f"OBS {layer} {rect_text(rect)}" for layer, *rect in lef["obstructions"] if layer in CHIP_LAYERS]
    found += [f"pin {name} {layer}" for name, pin in lef["pins"].items()
              for layer, *rect in pin["rects"] if layer in CHIP_LAYERS]
    report.result("chip-layers/lef", not found,
                  f"no shape on {' or '.join(CHIP_LAYERS)}" if not found
                  else f"{len(found)} shapes on the chip's layers: " + "; ".join(found[:8]))


def block_region(die, notch, dbu):
    """The L is the die less the notch, the rectangle the die itself."""
    if notch is None:
        return region_of([die], dbu)
    return region_of([die], dbu) - region_of([notch], dbu)


def check_cover(report, lef, die, notch, dbu):
    block = block_region(die, notch, dbu)
    gaps = []
    for layer in BLOCK_LAYERS:
        rects = [shape[1:] for shape in lef["obstructions"] if shape[0] == layer]
        rects += [shape[1:] for pin in lef["pins"].values() for shape in pin["rects"] if shape[0] == layer]
        uncovered = block - region_of(rects, dbu)
        if not uncovered.is_empty():
            largest = max(uncovered.each_merged(), key=lambda polygon: polygon.area())
            gaps.append(f"{layer} leaves {um(uncovered.area() * dbu * dbu)} um2 open, the largest gap at "
                        f"{rect_text([value * dbu for value in (largest.bbox().left, largest.bbox().bottom, largest.bbox().right, largest.bbox().top)])}")
    report.result("cover/lef", not gaps,
                  f"obstructions and pins cover the {'die' if notch is None else 'L'} on {', '.join(BLOCK_LAYERS)}"
                  if not gaps
                  else "; ".join(gaps))


def overlap_region(lef, dbu):
    outline = region_of([shape[1:] for shape in lef["obstructions"] if shape[0] == "OVERLAP"], dbu)
    for layer, points in lef["polygons"]:
        if layer == "OVERLAP":
            outline.insert(db.Polygon([db.Point(round(x / dbu), round(y / dbu)) for x, y in points]))
    return outline


def difference_text(difference, dbu):
    box = difference.bbox()
    return (f"{um(difference.area() * dbu * dbu)} um2 within "
            + rect_text([value * dbu for value in (box.left, box.bottom, box.right, box.top)]))


def check_rectangle_outline(report, lef, die, dbu):
    """Without an OVERLAP shape a placer takes SIZE as the outline, so either
    must give the die."""
    outline = overlap_region(lef, dbu)
    source = "OVERLAP"
    if outline.is_empty():
        outline = region_of([(0.0, 0.0, lef["size"][0], lef["size"][1])], dbu)
        source = "SIZE, without an OVERLAP shape,"
    difference = outline ^ region_of([die], dbu)
    report.result("outline/lef", difference.is_empty(),
                  f"{source} gives the die {rect_text(die)}" if difference.is_empty()
                  else f"{source} differs from the die {rect_text(die)} by {difference_text(difference, dbu)}")


def check_outline(report, lef, die, notch, dbu):
    l_shape = block_region(die, notch, dbu)
    outline = overlap_region(lef, dbu)
    difference = outline ^ l_shape
    if outline.is_empty():
        text = "no OVERLAP shape, so a placer reads SIZE as the outline"
    elif difference.is_empty():
        text = f"OVERLAP gives the L, the die {rect_text(die)} less the notch {rect_text(notch)}"
    else:
        text = f"OVERLAP differs from the L by {difference_text(difference, dbu)}"
    report.result("outline/lef", not outline.is_empty() and difference.is_empty(), text)


def record_antenna(report, lef):
    inputs = [pin for pin in lef["pins"].values() if pin["use"] == "SIGNAL" and pin["direction"] == "INPUT"]
    outputs = [pin for pin in lef["pins"].values() if pin["use"] == "SIGNAL" and pin["direction"] == "OUTPUT"]
    gate_less = sorted(pin["name"] for pin in inputs if "ANTENNAGATEAREA" not in pin["antenna"])
    diff_less = sorted(pin["name"] for pin in outputs if "ANTENNADIFFAREA" not in pin["antenna"])
    metal = sum(1 for pin in inputs + outputs if "ANTENNAPARTIALMETALAREA" in pin["antenna"])
    report.note("antenna/lef",
                f"{len(inputs) - len(gate_less)} of {len(inputs)} inputs carry ANTENNAGATEAREA"
                + (f" (none on {' '.join(gate_less)})" if gate_less else "")
                + f", {len(outputs) - len(diff_less)} of {len(outputs)} outputs carry ANTENNADIFFAREA"
                + (f" (none on {' '.join(diff_less)})" if diff_less else "")
                + f", {metal} pins carry ANTENNAPARTIALMETALAREA")
    report.detail("")
    report.detail("Antenna data of each signal pin (um2; largest gate area, diffusion area and metal area below the pin)")
    report.detail(f"{'pin':24} {'dir':6} {'gate':>10} {'diff':>10} {'metal':>10} {'max_car':>10}")
    for pin in sorted(inputs + outputs, key=lambda item: item["name"]):
        def largest(key):
            entries = pin["antenna"].get(key, [])
            return max((float(entry[0]) for entry in entries), default=0.0)
        report.detail(f"{pin['name']:24} {pin['direction']:6} {largest('ANTENNAGATEAREA'):10.4f} "
                      f"{largest('ANTENNADIFFAREA'):10.4f} {largest('ANTENNAPARTIALMETALAREA'):10.4f} "
                      f"{largest('ANTENNAMAXAREACAR'):10.2f}")
    report.detail("")


# -----------------------------------------------------------------------------
# Checks of the layout
# -----------------------------------------------------------------------------

def read_layer_map(path):
    """GDS layers of each layer name, from the kit's LEF/DEF layer map."""
    names = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            words = text.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 4:
                raise ValueError(f"{path} line {number}: fewer than four fields")
            names.setdefault(words[0], set()).add(int(words[2]))
    return names


def check_gds(report, gds, layer_map, notch, die):
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        report.result("notch/gds" if notch else "die/gds", False, f"{len(tops)} top cells in {gds}")
        return
    top = tops[0]
    dbu = layout.dbu
    outline = layer_map.get("DIEAREA", set())
    chip = set().union(*(layer_map.get(name, set()) for name in CHIP_LAYERS))
    names = {}
    for name, numbers_ in layer_map.items():
        for number in numbers_:
            names.setdefault(number, name)
    if notch:
        check_gds_notch(report, gds, layout, top, notch, outline, names)
    else:
        check_gds_die(report, gds, layout, top, die, names)
    on_chip_layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in outline:
            continue
        if info.layer in chip and not db.Region(top.begin_shapes_rec(index)).is_empty():
            on_chip_layers.append(f"{names.get(info.layer, info.layer)} {info.layer}/{info.datatype}")
    report.result("chip-layers/gds", not on_chip_layers,
                  f"no shape on {' or '.join(CHIP_LAYERS)}" if not on_chip_layers
                  else "shapes on " + ", ".join(on_chip_layers))


def check_gds_notch(report, gds, layout, top, notch, outline, names):
    dbu = layout.dbu
    box = db.Box(*(round(value / dbu) for value in notch))
    intrusions = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in outline:
            continue
        inside = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
        if inside.is_empty():
            continue
        inside.merged_semantics = False
        depth = max(min(polygon.bbox().right - box.left, polygon.bbox().top - box.bottom) for polygon in inside.each())
        intrusions.append(f"{names.get(info.layer, '?')} {info.layer}/{info.datatype} {inside.count()} shapes, "
                          f"up to {um(depth * dbu)} um deep")
    report.result("notch/gds", not intrusions,
                  f"no shape of {os.path.basename(gds)} inside the notch, outline layer aside" if not intrusions
                  else "shapes inside the notch: " + "; ".join(intrusions))


def check_gds_die(report, gds, layout, top, die, names):
    if die is None:
        report.result("die/gds", False, "no die to check against, the DEF was not read")
        return
    dbu = layout.dbu
    box = db.Box(*(round(value / dbu) for value in die))
    outside = []
    for index in layout.layer_indexes():
        bounds = top.bbox(index)
        if bounds.empty() or bounds.inside(box):
            continue
        beyond = db.Region(top.begin_shapes_rec(index)) - db.Region(box)
        if beyond.is_empty():
            continue
        info = layout.get_info(index)
        extent = beyond.bbox()
        outside.append(f"{names.get(info.layer, '?')} {info.layer}/{info.datatype} {beyond.count()} shapes within "
                       + rect_text([value * dbu for value in (extent.left, extent.bottom, extent.right, extent.top)]))
    report.result("die/gds", not outside,
                  f"no shape of {os.path.basename(gds)} outside the die {rect_text(die)}" if not outside
                  else f"shapes outside the die {rect_text(die)}: " + "; ".join(outside))


# -----------------------------------------------------------------------------
# Timing views against sign-off
# -----------------------------------------------------------------------------

def corner_conditions(name):
    """Voltage and temperature in a sign-off corner name such as fast_1p32V_m40C."""
    match = re.fullmatch(r"[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C", name)
    if not match:
        raise ValueError(f"corner name {name} gives no voltage and temperature")
    volts = float(f"{match.group(1)}.{match.group(2)}")
    celsius = float(match.group(4)) * (-1 if match.group(3) else 1)
    return volts, celsius


def arc_value(tables, timing_group, kinds, values, pick):
    figures = [tables.lookup(table, values) for kind in kinds for table in timing_group.find(kind)]
    if not figures:
        raise LibertyError(f"line {timing_group.line}: no {' or '.join(kinds)} table")
    return pick(figures)


def clock_driver_delay(report_path, clock):
    """Largest delay at the clock pin itself (the driver sign-off puts there)
    in one of sign-off's path reports."""
    pattern = re.compile(r"^\s*(?:\d+\s+)?[\d.]+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[\^v]\s+" + re.escape(clock) + r" \(in\)\s*$")
    delays = []
    with open(report_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                delays.append(float(match.group(1)))
    if not delays:
        raise ValueError(f"{report_path}: no path starts at {clock} (in)")
    return max(delays)


def check_timing(report, corner, lib_path, signoff_corner, timing_dir, mode, def_pins, same_layout):
    name = f"timing/{corner}"
    tsv = os.path.join(timing_dir, mode, signoff_corner, "sta.tsv")
    for path in (lib_path, tsv):
        if not os.path.exists(path):
            report.result(name, False, f"missing {path}")
            return
    try:
        library = read_liberty(lib_path)
        tables = Tables(library)
        cell, pins = liberty_pins(library)
    except LibertyError as error:
        report.result(name, False, f"{lib_path}: {error}")
        return
    try:
        signoff = read_signoff(tsv)
        path_reports = [os.path.join(timing_dir, mode, signoff_corner, kind + ".rpt") for kind in ("setup", "hold")]
        driver = {}
        for clock in ("clk", "pclk"):
            found = []
            for path in path_reports:
                try:
                    found.append(clock_driver_delay(path, clock))
                except ValueError:
                    pass
            if not found:
                raise ValueError(f"no sign-off path report of {mode}/{signoff_corner} starts at {clock} (in)")
            driver[clock] = max(found)
    except (ValueError, OSError) as error:
        report.result(name, False, str(error))
        return

    volts, celsius = corner_conditions(signoff_corner)
    nominal = (float(library.attributes.get("nom_voltage", "nan")), float(library.attributes.get("nom_temperature", "nan")))
    report.result(f"liberty/{corner}/conditions", nominal == (volts, celsius),
                  f"{os.path.basename(lib_path)} is written at {um(nominal[0])} V and {um(nominal[1])} C, "
                  f"sign-off corner {signoff_corner}")

    signal_pins = {pin_name: pin for pin_name, pin in def_pins.items() if pin["use"] == "SIGNAL"}
    absent = sorted(set(signal_pins) - set(pins))
    foreign = sorted(set(pins) - set(signal_pins))
    wrong = sorted(pin_name for pin_name in set(pins) & set(signal_pins)
                   if pins[pin_name].attributes.get("direction", "").upper() != signal_pins[pin_name]["direction"])
    report.result(f"liberty/{corner}/pins", not absent and not foreign and not wrong,
                  f"{len(pins)} pins agree with the DEF in name and direction" if not (absent or foreign or wrong)
                  else f"not in the view: {' '.join(absent[:6])}; not in the DEF: {' '.join(foreign[:6])}; "
                       f"direction differs: {' '.join(wrong[:6])}")

    late = signoff["derate"].get("late", 1.0)
    early = signoff["derate"].get("early", 1.0)

    worst_setup = {}
    worst_hold = {}
    for bound, kind, slack, endpoint, startpoint in signoff["slack"]:
        if bound == "max" and kind == "setup" and "/" not in startpoint:
            if slack < worst_setup.get(startpoint, (float("inf"),))[0]:
                worst_setup[startpoint] = (slack, endpoint)
        elif bound == "min" and kind == "hold" and "/" not in startpoint:
            if slack < worst_hold.get(startpoint, (float("inf"),))[0]:
                worst_hold[startpoint] = (slack, endpoint)
        elif bound == "max" and kind == "output setup":
            worst_setup[endpoint] = (slack, startpoint)
        elif bound == "min" and kind == "output hold":
            worst_hold[endpoint] = (slack, startpoint)

    rows = []
    skipped = []
    for pin_name in sorted(pins, key=natural):
        if not re.match(COMPARED_PORTS, pin_name):
            continue
        pin = pins[pin_name]
        direction = pin.attributes.get("direction")
        for arc in pin.find("timing"):
            clock = arc.attributes.get("related_pin")
            arc_type = arc.attributes.get("timing_type")
            early_arc = "sdf_cond" in arc.attributes
            table = "output" if direction == "output" else "input"
            bound = {"setup_rising": "max", "hold_rising": "min"}.get(arc_type)
            if arc_type == "rising_edge":
                bound = "min" if early_arc else "max"
            if bound is None:
                skipped.append(f"{pin_name} {arc_type}")
                continue
            delay = signoff[table].get((pin_name, bound))
            if delay is None or delay[0] != clock:
                skipped.append(f"{pin_name} {arc_type} {clock} (sign-off times it from "
                               f"{delay[0] if delay else 'no clock'})")
                continue
            worst = (worst_setup if bound == "max" else worst_hold).get(pin_name)
            if worst is None:
                skipped.append(f"{pin_name} {arc_type} (no sign-off path ends or starts here)")
                continue
            slack, other_end = worst
            # A path that ends at a clock gate's enable is timed against the
            # gate's own clock arrival, which sign-off's records do not give
            if other_end.endswith("/GATE"):
                skipped.append(f"{pin_name} {arc_type} (ends at the clock gate enable {other_end})")
                continue
            period = signoff["clock"][clock]
            reference = signoff["reference"][clock] * (late if bound == "max" else early)
            external = delay[1]
            values = {"related_pin_transition": PORT_SLEW_NS, "constrained_pin_transition": PORT_SLEW_NS,
                      "input_net_transition": PORT_SLEW_NS,
                      "total_output_net_capacitance": float(pin.attributes.get("capacitance", 0.0)) + signoff["load"].get(pin_name, 0.0)}
            if arc_type == "setup_rising":
                view = arc_value(tables, arc, ("rise_constraint", "fall_constraint"), values, max)
                figure = period - signoff["uncertainty"][(clock, "setup")] - external - reference - slack
                register = signoff["sink"].get(other_end.rsplit("/", 1)[0], 0.0)
                span = register + max(figure + register, 0.0)
            elif arc_type == "hold_rising":
                view = arc_value(tables, arc, ("rise_constraint", "fall_constraint"), values, max)
                figure = reference + external - signoff["uncertainty"][(clock, "hold")] - slack
                register = signoff["sink"].get(other_end.rsplit("/", 1)[0], 0.0)
                span = register + max(register - figure, 0.0)
            elif bound == "max":
                view = arc_value(tables, arc, ("cell_rise", "cell_fall"), values, max)
                figure = period + reference - external - signoff["uncertainty"][(clock, "setup")] - slack
                span = figure
            else:
                view = arc_value(tables, arc, ("cell_rise", "cell_fall"), values, min)
                figure = slack + reference + signoff["uncertainty"][(clock, "hold")] - external
                span = figure
            tolerance = SPAN_FRACTION * span + driver[clock] + FIXED_TOLERANCE_NS
            rows.append((pin_name, arc_type + (" early" if early_arc else ""), clock, view, figure,
                         view - figure, tolerance))

    report.detail(f"Arcs of {os.path.basename(lib_path)} against sign-off {mode}/{signoff_corner} (ns)")
    report.detail(f"{'port':20} {'arc':20} {'clock':5} {'view':>8} {'signoff':>8} {'diff':>8} {'allowed':>8}")
    for row in rows:
        report.detail(f"{row[0]:20} {row[1]:20} {row[2]:5} {row[3]:8.3f} {row[4]:8.3f} {row[5]:8.3f} {row[6]:8.3f}"
                      + ("  OUT" if abs(row[5]) > row[6] else ""))
    report.detail(f"Not compared: {len(skipped)}")
    for item in skipped:
        report.detail(f"  {item}")
    report.detail("")

    outside = [row for row in rows if abs(row[5]) > row[6]]
    if not rows:
        report.result(name, False, "no arc could be compared")
        return
    worst = max(rows, key=lambda row: abs(row[5]) - row[6])
    summary = (f"{len(rows)} port arcs against {mode}/{signoff_corner}, largest difference "
               f"{worst[5]:+.3f} ns ({worst[0]} {worst[1]}, allowed {worst[6]:.3f}); {len(skipped)} arcs not compared")
    report.result(name, not outside,
                  (summary if not outside else
                   f"{len(outside)} of {len(rows)} arcs differ beyond the tolerance: "
                   + "; ".join(f"{row[0]} {row[1]} view {row[3]:.3f} sign-off {row[4]:.3f}" for row in outside[:6]))
                  + ("" if same_layout else " (sign-off timed another layout)"))
    for kind, clock_name in (("max_clock_tree_path", "clk"), ("min_clock_tree_path", "clk"),
                             ("max_clock_tree_path", "pclk"), ("min_clock_tree_path", "pclk")):
        if clock_name in pins:
            for arc in pins[clock_name].find("timing"):
                if arc.attributes.get("timing_type") == kind:
                    value = arc_value(tables, arc, ("cell_rise",), {"related_pin_transition": PORT_SLEW_NS,
                                                                    "input_net_transition": PORT_SLEW_NS}, max)
                    report.detail(f"{corner} {clock_name} {kind} {value:.3f} ns at a {PORT_SLEW_NS} ns slew")


def check_signoff_inputs(report, report_path, files):
    """Sign-off must have judged exactly the DEF and GDS being handed off."""
    if not os.path.exists(report_path):
        report.result("signoff/inputs", False, f"missing {report_path}")
        return False
    with open(report_path) as handle:
        signoff = json.load(handle)
    judged = signoff.get("inputs", {})
    unjudged = []
    for path in files:
        with open(path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        if digest not in judged.values():
            unjudged.append(f"{path} (sha256 {digest[:12]})")
    report.result("signoff/inputs", not unjudged,
                  f"the sign-off run in {os.path.dirname(report_path)} read this DEF and GDS, verdict {signoff.get('verdict')}"
                  if not unjudged else "sign-off did not read " + ", ".join(unjudged))
    return not unjudged


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--outline", choices=["L", "rect"], default="L")
    parser.add_argument("--notch", nargs=4, type=float)
    parser.add_argument("--view", nargs=3, action="append", metavar=("CORNER", "LIB", "SIGNOFF_CORNER"), required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--record", required=True)
    arguments = parser.parse_args()
    if arguments.outline == "L" and arguments.notch is None:
        parser.error("the L outline needs --notch")
    if arguments.outline == "rect" and arguments.notch is not None:
        parser.error("the rectangle has no notch")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.record)), exist_ok=True)
    with open(arguments.record, "w") as record:
        report = Report(record)
        for path in (arguments.lef, arguments.def_file, arguments.gds, arguments.layer_map):
            if not os.path.exists(path):
                report.result("files", False, f"missing {path}")
        if report.failures:
            report.line(f"check_views: FAIL, {len(report.failures)} of {report.checks} checks")
            return 1

        try:
            lef = read_lef(arguments.lef)
        except (LefError, ValueError, IndexError) as error:
            report.result("lef/read", False, f"{arguments.lef}: {error}")
            lef = None
        try:
            layout = def_layout.read(arguments.def_file)
        except (def_layout.DefError, ValueError, IndexError) as error:
            report.result("def/read", False, f"{arguments.def_file}: {error}")
            layout = None

        notch = arguments.notch
        dbu = 0.001
        if lef and layout:
            die = layout.die
            report.result("lef/size", abs(lef["size"][0] - die[2]) <= SHAPE_TOLERANCE_UM and abs(lef["size"][1] - die[3]) <= SHAPE_TOLERANCE_UM,
                          f"SIZE {um(lef['size'][0])} BY {um(lef['size'][1])} against the die {rect_text(die)}")
            if notch:
                check_outline(report, lef, die, notch, dbu)
            else:
                check_rectangle_outline(report, lef, die, dbu)
            check_pins(report, lef, layout)
            if notch:
                check_notch(report, lef, notch, dbu)
            else:
                report.note("notch", "not applicable to the rectangle, so notch/lef and notch/gds are left out")
            check_chip_layers(report, lef)
            check_cover(report, lef, die, notch, dbu)
            record_antenna(report, lef)

        try:
            layer_map = read_layer_map(arguments.layer_map)
            check_gds(report, arguments.gds, layer_map, notch, layout.die if layout else None)
        except (ValueError, RuntimeError) as error:
            report.result("gds/read", False, str(error))

        same_layout = check_signoff_inputs(report, arguments.signoff_report, [arguments.def_file, arguments.gds])

        if layout:
            for corner, lib_path, signoff_corner in arguments.view:
                check_timing(report, corner, lib_path, signoff_corner, arguments.timing, arguments.mode, layout.pins,
                             same_layout)

        if report.failures:
            report.line(f"check_views: FAIL, {len(report.failures)} of {report.checks} checks")
            return 1
        report.line(f"check_views: PASS, {report.checks} checks")
        return 0


if __name__ == "__main__":
    sys.exit(main())
