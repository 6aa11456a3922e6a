#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_check.py  Spare cell area, leakage and reach on a layout
# -----------------------------------------------------------------------------

# A spare counts as unused when its inputs sit on nets that tie cells drive
# and its outputs reach no pin outside its group's clock gate and flops.
# Exit status 1 on a failed bar, 2 on an input that cannot be read.

import argparse
import math
import os
import re
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from def_layout import ORIENTATIONS as TURNS, DefError, statements  # noqa: E402


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Naming convention
# -----------------------------------------------------------------------------

# Kind, master pattern
SPARE_KINDS = {
    "flop":  r"sg13g2_sdfrbpq_1",
    "icg":   r"sg13g2_slgcp_1",
    "nand2": r"sg13g2_nand2_\d+",
    "nor2":  r"sg13g2_nor2_\d+",
    "and2":  r"sg13g2_and2_\d+",
    "or2":   r"sg13g2_or2_\d+",
    "aoi21": r"sg13g2_a21oi_1",
    "oai21": r"sg13g2_o21ai_1",
    "xor2":  r"sg13g2_xor2_\d+",
    "mux2":  r"sg13g2_mux2_\d+",
    "inv":   r"sg13g2_inv_\d+",
    "buf":   r"sg13g2_buf_8",
}
TIE_KINDS = {"tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"}
KIND_ORDER = list(SPARE_KINDS) + list(TIE_KINDS)

SPARE_NAME = re.compile(r"^spare_g(\d{2,})_(" + "|".join(SPARE_KINDS) + r")_(\d+)$")
TIE_NAME = re.compile(r"^spare_g(\d{2,})_(tielo|tiehi)(_\d+)?$")

# Kinds whose unused cells must all lie within the limit of a cell
GATE_KINDS = ["nand2", "nor2", "and2", "or2", "aoi21", "oai21", "xor2", "mux2", "inv", "buf"]

# Each entry is met by one unused cell of any of its kinds
GATE_SET = [("nand2",), ("nor2",), ("and2", "or2"), ("aoi21", "oai21"), ("xor2",), ("mux2",), ("inv",)]

# Registers, and the names that look like flip-flops
REGISTER_MASTERS = re.compile(r"^sg13g2_(sdfrbpq|sdfrbp|dfrbpq|dfrbp)_\d+$")
FLOP_LIKE = re.compile(r"^sg13g2_s?df")
LATCH_LIKE = re.compile(r"^sg13g2_dl[hl]")

TIE_MASTERS = set(TIE_KINDS.values())

POWER_UNITS = {"W": 1e6, "mW": 1e3, "uW": 1.0, "nW": 1e-3, "pW": 1e-6, "fW": 1e-9}


# -----------------------------------------------------------------------------
# Cell views
# -----------------------------------------------------------------------------

def read_lef(paths):
    """Masters as {name: {"class", "width", "height", "inputs", "outputs"}}."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        properties = False
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue

            # Property definitions hold lines that start with MACRO
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                properties = False
            if properties:
                continue

            if macro is None:
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"class": None, "width": None, "height": None,
                             "inputs": [], "outputs": [], "name": words[1]}
                continue
            if pin is not None:
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        if pin["direction"] == "INPUT":
                            macro["inputs"].append(pin["name"])
                        elif pin["direction"] in ("OUTPUT", "INOUT"):
                            macro["outputs"].append(pin["name"])
                    pin = None
                continue
            if words[0] == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path} line {number}: cannot read SIZE of {macro['name']}")
                macro["width"] = float(words[1])
                macro["height"] = float(words[3])
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                if macro["width"] is None or macro["class"] is None:
                    raise InputError(f"{path}: macro {macro['name']} has no SIZE or CLASS")
                masters[macro["name"]] = macro
                macro = None
    return masters


def read_leakage(path):
    """Cell leakage in uW, and the Liberty's unit as written."""
    unit_text = None
    scale = None
    leakage = {}
    cell = None
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    leakage_pattern = re.compile(r"^\s*cell_leakage_power\s*:\s*([-+\d.eE]+)\s*;")
    unit_pattern = re.compile(r"^\s*leakage_power_unit\s*:\s*\"?\s*(\d+(?:\.\d*)?)\s*([munpf]?W)\s*\"?\s*;")
    for line in open(path):
        match = cell_pattern.match(line)
        if match:
            cell = match.group(1)
            continue
        match = leakage_pattern.match(line)
        if match:
            if cell is None or scale is None:
                raise InputError(f"{path}: cell_leakage_power before a cell and the leakage unit")
            leakage.setdefault(cell, float(match.group(1)) * scale)
            continue
        match = unit_pattern.match(line)
        if match:
            unit_text = match.group(1) + match.group(2)
            scale = float(match.group(1)) * POWER_UNITS[match.group(2)]
    if scale is None:
        raise InputError(f"{path}: no leakage_power_unit")
    return leakage, unit_text


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# Component keys with the number of words that follow, where fixed
COMPONENT_KEYS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASK": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}

ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


def parse_component(tokens, line):
    """One COMPONENTS statement as (name, master, x, y, orientation)."""
    if len(tokens) < 3 or tokens[0] != "-":
        raise InputError(f"line {line}: cannot read component statement '{' '.join(tokens[:6])}'")
    name, master = tokens[1], tokens[2]
    place = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise InputError(f"line {line}: unread word '{tokens[index]}' in component {name}")
        key = tokens[index + 1]
        index += 2
        if key in ("PLACED", "FIXED", "COVER"):
            point = tokens[index:index + 5]
            if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS:
                raise InputError(f"line {line}: cannot read the placement of component {name}")
            try:
                place = (float(point[1]), float(point[2]), point[4])
            except ValueError:
                raise InputError(f"line {line}: cannot read the placement of component {name}")
            index += 5
        elif key == "UNPLACED":
            pass
        elif key in COMPONENT_KEYS:
            index += COMPONENT_KEYS[key]
        elif key == "HALO":
            index += 5 if index < len(tokens) and tokens[index] == "SOFT" else 4
        elif key == "PROPERTY":
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise InputError(f"line {line}: unread key '+ {key}' in component {name}")
    if place is None:
        raise InputError(f"line {line}: component {name} is not placed")
    return name, master, place[0], place[1], place[2]


def parse_net(tokens, line):
    """One NETS statement as (name, [(instance, pin), ...]); ports as ('PIN', name)."""
    name, connections, _ = net_connections(tokens, line)
    return name, connections


def net_connections(tokens, line):
    """Name and connections of a NETS statement, and the index of its first key."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"line {line}: cannot read net statement '{' '.join(tokens[:6])}'")
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = index + 3
        if end + 1 < len(tokens) and tokens[end] == "+" and tokens[end + 1] == "SYNTHESIZED":
            end += 2
        if end >= len(tokens) or tokens[end] != ")":
            raise InputError(f"line {line}: cannot read a connection of net {tokens[1]}")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = end + 1
    if index < len(tokens) and tokens[index] != "+":
        raise InputError(f"line {line}: unread word '{tokens[index]}' in net {tokens[1]}")
    return tokens[1], connections, index


def read_def(path, with_nets, keep_net):
    """Units, components {name: (master, x, y, orientation)} and, when asked,
    the nets for which keep_net(components, connections) holds."""
    units = None
    components = {}
    nets = {}
    section = None
    for line, tokens in statements(path):
        head = tokens[0]
        if head == "END":
            if len(tokens) > 1 and tokens[1] == "DESIGN":
                break
            if section is None or len(tokens) < 2 or tokens[1] != section:
                raise InputError(f"line {line}: unexpected '{' '.join(tokens)}'")
            if section == "COMPONENTS" and not with_nets:
                break
            section = None
            continue
        if section is None:
            if head == "UNITS":
                if len(tokens) < 4 or tokens[1:3] != ["DISTANCE", "MICRONS"]:
                    raise InputError(f"line {line}: cannot read UNITS")
                units = float(tokens[3])
            elif head in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "BLOCKAGES", "VIAS",
                          "FILLS", "REGIONS", "GROUPS", "SCANCHAINS", "NONDEFAULTRULES",
                          "PROPERTYDEFINITIONS", "PINPROPERTIES", "SLOTS", "STYLES",
                          "COMPONENTMASKSHIFT"):
                section = head
            continue
        if section == "COMPONENTS":
            name, master, x, y, orientation = parse_component(tokens, line)
            if name in components:
                raise InputError(f"line {line}: component {name} appears twice")
            components[name] = (master, x, y, orientation)
        elif section == "NETS" and with_nets:
            name, connections = parse_net(tokens, line)
            for instance, _ in connections:
                if instance != "PIN" and instance not in components:
                    raise InputError(f"line {line}: net {name} names component {instance}, which COMPONENTS lacks")
            if keep_net(components, connections):
                nets[name] = connections
    else:
        raise InputError(f"{path}: no END DESIGN")
    if units is None:
        raise InputError(f"{path}: no UNITS")
    if not components:
        raise InputError(f"{path}: no components")
    return units, components, nets


def centre(masters, master, x, y, orientation, units):
    """Cell centre in um from its placed corner."""
    width = masters[master]["width"]
    height = masters[master]["height"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def kind_of(masters, master):
    """macro, filler, or cell, from the LEF class."""
    if master not in masters:
        raise InputError(f"master {master} has no size in the LEF")
    lef_class = masters[master]["class"]
    if lef_class.startswith("BLOCK") or lef_class.startswith("PAD") or lef_class.startswith("RING"):
        return "macro"
    if lef_class == "CORE SPACER":
        return "filler"
    return "cell"


# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

def find_spares(components):
    """Spares {name: (group, kind)} and groups {group: {kind: [names]}}."""
    spares = {}
    groups = {}
    for name, (master, *_) in components.items():
        if not name.startswith("spare"):
            continue
        match = SPARE_NAME.match(name)
        if match:
            group, kind = match.group(1), match.group(2)
            expected = SPARE_KINDS[kind]
        else:
            match = TIE_NAME.match(name)
            if not match:
                raise InputError(f"spare {name} does not follow the naming convention")
            group, kind = match.group(1), match.group(2)
            expected = TIE_KINDS[kind]
        if not re.fullmatch(expected, master):
            raise InputError(f"spare {name} is a {master}, where its kind needs {expected}")
        spares[name] = (group, kind)
        groups.setdefault(group, {}).setdefault(kind, []).append(name)
    for group, kinds in groups.items():
        if "tielo" not in kinds:
            raise InputError(f"spare group {group} has no tielo cell")
    return spares, groups


def spare_states(spares, components, masters, nets):
    """Unused or used for each spare, with the reason for used ones."""
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in spares:
                if (instance, pin) in pin_net:
                    raise InputError(f"pin {pin} of {instance} is on nets {pin_net[(instance, pin)]} and {net}")
                pin_net[(instance, pin)] = net

    tie_nets = set()
    for net, connections in nets.items():
        for instance, pin in connections:
            master = components[instance][0] if instance != "PIN" else None
            if master in TIE_MASTERS and pin in masters[master]["outputs"]:
                tie_nets.add(net)

    def group_pins(net, group, kind, pin):
        """Connections of the net that are the given pin of the group's spares of a kind."""
        return [(instance, name) for instance, name in nets[net]
                if spares.get(instance) == (group, kind) and name == pin]

    # A group may keep its flops on the clock of its own gate, and the gate's
    # enable on one of its flops. The gate's clock input is not judged, since
    # every group's gate hangs on the clock tree.
    def parked_input(group, kind, pin, net):
        if net in tie_nets:
            return True
        if kind == "flop" and pin == "CLK":
            return bool(group_pins(net, group, "icg", "GCLK"))
        if kind == "icg" and pin == "GATE":
            return bool(group_pins(net, group, "flop", "Q"))
        return kind == "icg" and pin == "CLK"

    def parked_output(name, group, kind, pin, net):
        others = [connection for connection in nets[net] if connection != (name, pin)]
        if kind == "flop" and pin == "Q":
            return len(group_pins(net, group, "icg", "GATE")) == len(others)
        if kind == "icg" and pin == "GCLK":
            return len(group_pins(net, group, "flop", "CLK")) == len(others)
        return not others

    states = {}
    for name, (group, kind) in spares.items():
        if kind in TIE_KINDS:
            continue
        master = masters[components[name][0]]
        reasons = []
        for pin in master["inputs"]:
            net = pin_net.get((name, pin))
            if net is None:
                reasons.append(f"{pin} open")
            elif not parked_input(group, kind, pin, net):
                reasons.append(f"{pin} on {net}")
        for pin in master["outputs"]:
            net = pin_net.get((name, pin))
            if net is not None and not parked_output(name, group, kind, pin, net):
                reasons.append(f"{pin} drives {net}")
        states[name] = ("used", ", ".join(reasons)) if reasons else ("unused", "")
    return states


# -----------------------------------------------------------------------------
# Distances
# -----------------------------------------------------------------------------

def nearest_in_grid(points, size):
    """A lookup of the nearest point by Manhattan distance over a square grid."""
    grid = {}
    for point in points:
        key = (int(point[0] // size), int(point[1] // size))
        grid.setdefault(key, []).append(point)
    if not grid:
        return lambda x, y: (math.inf, None)
    columns = [key[0] for key in grid]
    rows = [key[1] for key in grid]
    low_column, high_column = min(columns), max(columns)
    low_row, high_row = min(rows), max(rows)

    def nearest(x, y):
        column, row = int(x // size), int(y // size)
        best, best_name = math.inf, None
        reach = max(abs(column - low_column), abs(column - high_column),
                    abs(row - low_row), abs(row - high_row))
        for ring in range(reach + 1):
            for step_column in range(column - ring, column + ring + 1):
                for step_row in range(row - ring, row + ring + 1):
                    if max(abs(step_column - column), abs(step_row - row)) != ring:
                        continue
                    for px, py, name in grid.get((step_column, step_row), ()):
                        distance = abs(px - x) + abs(py - y)
                        if distance < best:
                            best, best_name = distance, name

            # Points beyond this ring lie at least ring * size away
            if best <= ring * size:
                break
        return best, best_name

    return nearest


def group_reach(groups, states, centres):
    """For each group with the full gate set, its unused gates' box in the
    frame (x + y, x - y), where the farthest Manhattan distance from a point
    is the largest of the four distances to the box's sides."""
    boxes = {}
    missing = {}
    for group, kinds in groups.items():
        unused = {kind: [name for name in kinds.get(kind, []) if states[name][0] == "unused"]
                  for kind in GATE_KINDS}
        lacking = [" or ".join(entry) for entry in GATE_SET if not any(unused[kind] for kind in entry)]
        if lacking:
            missing[group] = lacking
            continue
        sums = [centres[name][0] + centres[name][1] for kind in GATE_KINDS for name in unused[kind]]
        differences = [centres[name][0] - centres[name][1] for kind in GATE_KINDS for name in unused[kind]]
        boxes[group] = (min(sums), max(sums), min(differences), max(differences))
    return boxes, missing


def nearest_group(boxes):
    items = list(boxes.items())

    def nearest(x, y):
        total, difference = x + y, x - y
        best, best_group = math.inf, None
        for group, (low_sum, high_sum, low_difference, high_difference) in items:
            farthest = max(total - low_sum, high_sum - total,
                           difference - low_difference, high_difference - difference)
            if farthest < best:
                best, best_group = farthest, group
        return best, best_group

    return nearest


# -----------------------------------------------------------------------------
# Pin access
# -----------------------------------------------------------------------------

ACCESS_LAYERS = ("Metal1", "Metal2")

# Metal1 and Metal2 track pitch of the flow, in um
TRACK_PITCH_X = 0.48
TRACK_PITCH_Y = 0.42

# Zone lookup grid, in um
ZONE_GRID = 10.0

ROUTING_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# Net keys with the number of words that follow
NET_KEYS = {"USE": 1, "SOURCE": 1, "ORIGINAL": 1, "PATTERN": 1, "WEIGHT": 1, "ESTCAP": 1,
            "XTALK": 1, "FREQUENCY": 1, "SHIELDNET": 1, "FIXEDBUMP": 0}

# Generated via keys with the number of words that follow
VIA_PARAMETERS = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                  "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}

SPECIAL_WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON", "VIA"}


def lef_lines(path):
    """Words of each LEF line, comments dropped, with the line number."""
    for number, line in enumerate(open(path), 1):
        if '"' not in line:
            line = line.split("#", 1)[0]
        words = line.replace(";", " ; ").split()
        if words:
            yield number, words


def lef_box(words, path, number):
    """Box of a RECT or POLYGON line. A polygon stands as its bounding box,
    which can only add violations."""
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if values[-1:] != [";"]:
        raise InputError(f"{path} line {number}: cannot read '{' '.join(words)}'")
    try:
        numbers = [float(value) for value in values[:-1]]
    except ValueError:
        raise InputError(f"{path} line {number}: cannot read '{' '.join(words)}'")
    if (words[0] == "RECT" and len(numbers) != 4) or len(numbers) < 4 or len(numbers) % 2:
        raise InputError(f"{path} line {number}: cannot read '{' '.join(words)}'")
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def read_pin_shapes(paths, wanted):
    """Metal1 port boxes in um of the signal pins of the wanted masters."""
    shapes = {}
    for path in paths:
        macro = None
        pin = None
        properties = False
        for number, words in lef_lines(path):
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                properties = False
                continue
            if properties:
                continue

            if macro is None:
                if words[0] == "MACRO" and len(words) > 1 and words[1] in wanted:
                    macro, origin, pins = words[1], (0.0, 0.0), {}
                continue
            if pin is None:
                if words[:2] == ["END", macro]:
                    shapes[macro] = pins
                    macro = None
                elif words[0] == "ORIGIN":
                    try:
                        origin = (float(words[1]), float(words[2]))
                    except (IndexError, ValueError):
                        raise InputError(f"{path} line {number}: cannot read the ORIGIN of {macro}")
                elif words[0] == "PIN" and len(words) > 1:
                    pin, use, port, layer, boxes = words[1], "SIGNAL", False, None, []
                continue

            if words[:2] == ["END", pin]:
                if use not in ("POWER", "GROUND"):
                    pins[pin] = [(x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])
                                 for x1, y1, x2, y2 in boxes]
                pin = None
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "PORT":
                port, layer = True, None
            elif port:
                if words == ["END"]:
                    port = False
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    if layer == "Metal1":
                        boxes.append(lef_box(words, path, number))
                elif words[0] != "CLASS":
                    raise InputError(f"{path} line {number}: unread word '{words[0]}' in a port of {macro} {pin}")
    return shapes


def read_technology(path):
    """Layer types and widths, and via shapes, in um."""
    layers = {}
    vias = {}
    block = None
    for number, words in lef_lines(path):
        if block is None:
            key = words[0].upper()
            if key in ("LAYER", "VIA") and len(words) in (2, 3) and words[-1] != ";":
                block = (key, words[1])
                if key == "LAYER":
                    layers[words[1]] = {"type": None, "width": None}
                else:
                    vias[words[1]] = {}
                    layer = None
            elif key in ("MACRO", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                block = ("SKIP", words[1])
            elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
                block = ("SKIP", words[0])
            continue

        kind, name = block
        if words[:2] == ["END", name]:
            block = None
        elif kind == "LAYER":
            if words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and layers[name]["width"] is None:
                layers[name]["width"] = float(words[1])
        elif kind == "VIA":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    raise InputError(f"{path} line {number}: shape before a layer in via {name}")
                vias[name].setdefault(layer, []).append(lef_box(words, path, number))
            elif words[0] not in ("RESISTANCE", "PROPERTY", "FOREIGN"):
                raise InputError(f"{path} line {number}: unread word '{words[0]}' in via {name}")
    routing = {name: layer["width"] for name, layer in layers.items() if layer["type"] == "ROUTING"}
    for name in ACCESS_LAYERS:
        if routing.get(name) is None:
            raise InputError(f"{path}: no routing layer {name} with a width")
    return layers, routing, vias


def scaled(box, units):
    return tuple(round(value * units) for value in box)


def turned_box(box, orientation):
    corners = [TURNS[orientation](box[0], box[1]), TURNS[orientation](box[2], box[3])]
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def placed_box(box, width, height, x, y, orientation):
    """A box of a master placed at (x, y) with the orientation, in um."""
    frame = turned_box((0.0, 0.0, width, height), orientation)
    turned = turned_box(box, orientation)
    return (x + turned[0] - frame[0], y + turned[1] - frame[1],
            x + turned[2] - frame[0], y + turned[3] - frame[1])


def def_point(tokens, index, line):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise InputError(f"line {line}: point expected at '{' '.join(tokens[index:index + 4])}'")
    return float(tokens[index + 1]), float(tokens[index + 2])


def def_via(tokens, line, layers):
    """One VIAS statement as (name, {layer: [boxes]}) in DEF units."""
    name = tokens[1]
    parameters = {}
    shapes = {}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise InputError(f"line {line}: unread word '{tokens[index]}' in via {name}")
        key = tokens[index + 1]
        index += 2
        if key in VIA_PARAMETERS:
            parameters[key] = tokens[index:index + VIA_PARAMETERS[key]]
            index += VIA_PARAMETERS[key]
        elif key in ("RECT", "POLYGON"):
            layer = tokens[index]
            index += 1
            if tokens[index:index + 2] == ["+", "MASK"]:
                index += 3
            points = []
            while index < len(tokens) and tokens[index] == "(":
                points.append(def_point(tokens, index, line))
                index += 4
            if (key == "RECT" and len(points) != 2) or len(points) < 2:
                raise InputError(f"line {line}: cannot read a shape of via {name}")
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            shapes.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
        else:
            raise InputError(f"line {line}: unread key '+ {key}' in via {name}")

    # Cut array centred on the origin, metal enclosing it
    if "VIARULE" in parameters:
        try:
            cut_width, cut_height = (float(value) for value in parameters["CUTSIZE"])
            bottom, cut, top = parameters["LAYERS"]
            space_x, space_y = (float(value) for value in parameters["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (float(value) for value in parameters["ENCLOSURE"])
            rows, columns = (int(value) for value in parameters.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (float(value) for value in parameters.get("ORIGIN", ["0", "0"]))
            offsets = [float(value) for value in parameters.get("OFFSET", ["0", "0", "0", "0"])]
        except (KeyError, ValueError):
            raise InputError(f"line {line}: cannot read the parameters of via {name}")
        half_x = (columns * cut_width + (columns - 1) * space_x) / 2
        half_y = (rows * cut_height + (rows - 1) * space_y) / 2
        for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                         (top, top_x, top_y, offsets[2], offsets[3])):
            x = origin_x + shift_x
            y = origin_y + shift_y
            shapes.setdefault(layer, []).append((x - half_x - grow_x, y - half_y - grow_y,
                                                 x + half_x + grow_x, y + half_y + grow_y))
        shapes.setdefault(cut, []).append((origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y))
    if not shapes:
        raise InputError(f"line {line}: via {name} has no shapes")
    return name, shapes


def def_rule(tokens, line):
    """One NONDEFAULTRULES statement as (name, {layer: (width, extension)})."""
    name = tokens[1]
    rule = {}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise InputError(f"line {line}: unread word '{tokens[index]}' in rule {name}")
        key = tokens[index + 1]
        index += 2
        if key == "LAYER":
            layer = tokens[index]
            index += 1
            width = extension = None
            while index + 1 < len(tokens) and tokens[index] != "+":
                word, value = tokens[index], tokens[index + 1]
                if word == "WIDTH":
                    width = float(value)
                elif word == "WIREEXT":
                    extension = float(value)
                elif word not in ("DIAGWIDTH", "SPACING"):
                    raise InputError(f"line {line}: unread word '{word}' in rule {name}")
                index += 2
            if width is None:
                raise InputError(f"line {line}: layer {layer} of rule {name} has no width")
            rule[layer] = (width, extension)
        elif key in ("VIA", "VIARULE"):
            index += 1
        elif key == "MINCUTS":
            index += 2
        elif key == "HARDSPACING":
            pass
        elif key == "PROPERTY":
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise InputError(f"line {line}: unread key '+ {key}' in rule {name}")
    return name, rule


def segment_box(start, end, width, extension, line, net):
    """A wire between two points, extended past each end by its own value or
    the default."""
    (x1, y1, extension1), (x2, y2, extension2) = start, end
    extension1 = extension if extension1 is None else extension1
    extension2 = extension if extension2 is None else extension2
    half = width / 2
    if y1 == y2:
        if x1 > x2:
            x1, x2, extension1, extension2 = x2, x1, extension2, extension1
        return x1 - extension1, y1 - half, x2 + extension2, y1 + half
    if x1 == x2:
        if y1 > y2:
            y1, y2, extension1, extension2 = y2, y1, extension2, extension1
        return x1 - half, y1 - extension1, x1 + half, y2 + extension2
    raise InputError(f"line {line}: net {net} has a diagonal wire")


def route_shapes(words, line, net, rule, wiring):
    """Metal1 and Metal2 shapes of one routing statement as (layer, box, what)."""
    shapes = []
    index = 0
    while index < len(words):

        # Layer and width
        layer = words[index]
        index += 1
        if layer not in wiring["widths"]:
            raise InputError(f"line {line}: net {net} is routed on {layer}, which is no routing layer")
        width, extension = rule.get(layer, (wiring["widths"][layer], None))
        while index < len(words) and words[index] in ("TAPER", "TAPERRULE"):
            if words[index] == "TAPER":
                width, extension = wiring["widths"][layer], None
                index += 1
            else:
                taper = wiring["rules"].get(words[index + 1]) if index + 1 < len(words) else None
                if taper is None:
                    raise InputError(f"line {line}: net {net} tapers to an unknown rule")
                width, extension = taper.get(layer, (wiring["widths"][layer], None))
                index += 2
        if extension is None:
            extension = width / 2

        # Points, rectangles and vias
        point = None
        while index < len(words) and words[index] != "NEW":
            word = words[index]
            if word == "(":
                if words[index + 3:index + 4] == [")"]:
                    values, step = words[index + 1:index + 3], 4
                elif words[index + 4:index + 5] == [")"]:
                    values, step = words[index + 1:index + 4], 5
                else:
                    raise InputError(f"line {line}: cannot read a point of net {net}")
                if "*" in values[:2] and point is None:
                    raise InputError(f"line {line}: net {net} repeats a coordinate before any point")
                try:
                    x = point[0] if values[0] == "*" else float(values[0])
                    y = point[1] if values[1] == "*" else float(values[1])
                    own = float(values[2]) if len(values) == 3 else None
                except ValueError:
                    raise InputError(f"line {line}: cannot read a point of net {net}")
                if point is not None and layer in ACCESS_LAYERS:
                    shapes.append((layer, segment_box(point, (x, y, own), width, extension, line, net), "wire"))
                point = (x, y, own)
                index += step
            elif word == "MASK":
                index += 2
            elif word in ("RECT", "VIRTUAL"):
                count = 4 if word == "RECT" else 2
                if point is None or words[index + 1:index + 2] != ["("] or words[index + count + 2:index + count + 3] != [")"]:
                    raise InputError(f"line {line}: cannot read a {word} of net {net}")
                values = words[index + 2:index + count + 2]
                try:
                    if word == "RECT":
                        dx1, dy1, dx2, dy2 = (float(value) for value in values)
                        if layer in ACCESS_LAYERS:
                            box = (point[0] + min(dx1, dx2), point[1] + min(dy1, dy2),
                                   point[0] + max(dx1, dx2), point[1] + max(dy1, dy2))
                            shapes.append((layer, box, "rect"))
                    else:
                        x = point[0] if values[0] == "*" else float(values[0])
                        y = point[1] if values[1] == "*" else float(values[1])
                        point = (x, y, None)
                except ValueError:
                    raise InputError(f"line {line}: cannot read a {word} of net {net}")
                index += count + 3
            elif word in wiring["vias"]:
                if point is None:
                    raise InputError(f"line {line}: via {word} of net {net} before any point")
                index += 1
                orientation = "N"
                if index < len(words) and words[index] in TURNS:
                    orientation = words[index]
                    index += 1
                columns, rows, step_x, step_y = 1, 1, 0.0, 0.0
                if index < len(words) and words[index] == "DO":
                    if words[index + 2:index + 3] != ["BY"] or words[index + 4:index + 5] != ["STEP"]:
                        raise InputError(f"line {line}: cannot read a via array of net {net}")
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = float(words[index + 5]), float(words[index + 6])
                    index += 7
                via = wiring["vias"][word]
                for pad_layer, boxes in via["pads"].items():
                    for box in boxes:
                        low_x, low_y, high_x, high_y = turned_box(box, orientation)
                        for column in range(columns):
                            for row in range(rows):
                                x = point[0] + column * step_x
                                y = point[1] + row * step_y
                                shapes.append((pad_layer, (x + low_x, y + low_y, x + high_x, y + high_y), f"via {word}"))
                if layer == via["layers"][0]:
                    layer = via["layers"][1]
                elif layer == via["layers"][1]:
                    layer = via["layers"][0]
                else:
                    raise InputError(f"line {line}: via {word} of net {net} does not land on {layer}")
                width, extension = rule.get(layer, (wiring["widths"][layer], None))
                if extension is None:
                    extension = width / 2
            else:
                raise InputError(f"line {line}: unread word '{word}' in the routing of net {net}")
        index += 1
    return shapes


def via_table(vias, layers, units):
    """Vias by name with their two routing layers and their pads on Metal1
    and Metal2, in DEF units."""
    table = {}
    for name, shapes in vias.items():
        routing = sorted((layer for layer in shapes if layers.get(layer, {}).get("type") == "ROUTING"),
                         key=list(layers).index)
        if len(routing) != 2:
            continue
        table[name] = {"layers": routing,
                       "pads": {layer: boxes for layer, boxes in shapes.items() if layer in ACCESS_LAYERS}}
    return table


def pin_zones(spares, states, components, masters, pin_shapes, nets, units):
    """Pins of the unused spares with their Metal1 boxes and the zone one track
    around them, in DEF units."""
    pin_net = {(instance, pin): net for net, connections in nets.items() for instance, pin in connections}
    grow_x = round(TRACK_PITCH_X * units)
    grow_y = round(TRACK_PITCH_Y * units)
    pins = []
    for name in sorted(spares):
        if states.get(name, ("",))[0] != "unused":
            continue
        master, x, y, orientation = components[name]
        entry = masters[master]
        for pin in entry["inputs"] + entry["outputs"]:
            boxes = pin_shapes.get(master, {}).get(pin)
            if not boxes:
                raise InputError(f"pin {pin} of {master} has no Metal1 port in the LEF")
            placed = [scaled(placed_box(box, entry["width"], entry["height"], x / units, y / units, orientation), units)
                      for box in boxes]
            zones = [(x1 - grow_x, y1 - grow_y, x2 + grow_x, y2 + grow_y) for x1, y1, x2, y2 in placed]
            pins.append({"spare": name, "pin": pin, "group": spares[name][0],
                         "net": pin_net.get((name, pin)), "boxes": placed, "zones": zones})
    return pins


def read_wiring(path, units, technology, spares, pins):
    """Shapes of other nets on Metal1 and Metal2 over the pins' zones, and the
    count of nets and shapes read."""
    layers, widths, lef_vias = technology
    size = ZONE_GRID * units
    grid = {}
    for index, pin in enumerate(pins):
        for zone in pin["zones"]:
            for column in range(int(zone[0] // size), int(zone[2] // size) + 1):
                for row in range(int(zone[1] // size), int(zone[3] // size) + 1):
                    grid.setdefault((column, row), []).append((index, zone))

    vias = {name: {layer: [scaled(box, units) for box in boxes] for layer, boxes in shapes.items()}
            for name, shapes in lef_vias.items()}
    wiring = {"widths": {name: width * units for name, width in widths.items()}, "rules": {}, "vias": {}}
    violations = {}
    nets_read = 0
    shapes_read = 0
    section = None
    for line, tokens in statements(path):
        head = tokens[0]
        if head == "END":
            if len(tokens) > 1 and tokens[1] == "DESIGN":
                break
            if section == "VIAS":
                wiring["vias"] = via_table(vias, layers, units)
            section = None
            continue
        if section is None:
            if head in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"):
                section = head
            elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "FILLS", "REGIONS", "GROUPS", "SCANCHAINS",
                          "PROPERTYDEFINITIONS", "PINPROPERTIES", "SLOTS", "STYLES", "COMPONENTMASKSHIFT"):
                section = "OTHER"
            continue
        if section == "VIAS":
            name, shapes = def_via(tokens, line, layers)
            vias[name] = shapes
        elif section == "NONDEFAULTRULES":
            name, rule = def_rule(tokens, line)
            wiring["rules"][name] = rule
        elif section == "SPECIALNETS":
            keys = {tokens[index + 1]: tokens[index + 2:index + 3] for index in range(len(tokens) - 1)
                    if tokens[index] == "+"}
            use = keys.get("USE", [None])[0]
            if use not in ("POWER", "GROUND") and SPECIAL_WIRING.intersection(keys):
                raise InputError(f"line {line}: special net {tokens[1]} is no supply and has wiring, "
                                 "which the check does not read")
        elif section == "NETS":
            name, connections, index = net_connections(tokens, line)
            rule_name = None
            routes = []
            while index < len(tokens):
                if tokens[index] != "+" or index + 1 >= len(tokens):
                    raise InputError(f"line {line}: unread word '{tokens[index]}' in net {name}")
                key = tokens[index + 1]
                index += 2
                if key in NET_KEYS:
                    index += NET_KEYS[key]
                elif key == "NONDEFAULTRULE":
                    rule_name = tokens[index]
                    index += 1
                elif key in ROUTING_KEYS or key == "PROPERTY":
                    start = index
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
                    if key != "PROPERTY":
                        routes.append(tokens[start:index])
                else:
                    raise InputError(f"line {line}: unread key '+ {key}' in net {name}")
            if not routes:
                continue
            if rule_name is not None and rule_name not in wiring["rules"]:
                raise InputError(f"line {line}: net {name} names rule {rule_name}, which the DEF lacks")
            rule = wiring["rules"].get(rule_name, {})
            if not wiring["vias"]:
                wiring["vias"] = via_table(vias, layers, units)
            groups = {spares[instance][0] for instance, _ in connections if instance in spares}
            nets_read += 1
            for words in routes:
                for layer, box, what in route_shapes(words, line, name, rule, wiring):
                    shapes_read += 1
                    for column in range(int(box[0] // size), int(box[2] // size) + 1):
                        for row in range(int(box[1] // size), int(box[3] // size) + 1):
                            for index, zone in grid.get((column, row), ()):
                                if (box[0] < zone[2] and zone[0] < box[2] and box[1] < zone[3] and zone[1] < box[3]
                                        and pins[index]["group"] not in groups):
                                    violations.setdefault(index, set()).add((name, layer, what, box))
    else:
        raise InputError(f"{path}: no END DESIGN")
    if section is not None:
        raise InputError(f"{path}: section {section} has no END")
    return violations, nets_read, shapes_read


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def table(rows, right):
    """Rows of text aligned in columns; right holds the right-aligned columns."""
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [cell.rjust(widths[index]) if index in right else cell.ljust(widths[index])
                 for index, cell in enumerate(row)]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Spare cell area, leakage and reach on a layout")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--area-min", type=float, default=1.0)
    parser.add_argument("--area-max", type=float, default=3.0)
    parser.add_argument("--reference-without-spares", action="store_true",
                        help="leave the reference's spare cells out of its area, so that the layout can be its own reference")
    parser.add_argument("--pin-access", action="store_true",
                        help="check that no other net's wire or via lies over an unused spare's pins")
    parser.add_argument("--tech-lef", help="routing layers and vias, for the pin access")
    arguments = parser.parse_args()
    limit = arguments.limit
    if arguments.pin_access and not arguments.tech_lef:
        parser.error("--pin-access needs --tech-lef")

    masters = read_lef(arguments.lef)
    leakage, leakage_unit = read_leakage(arguments.liberty)

    # Reference area
    _, reference, _ = read_def(arguments.reference, False, None)
    reference_spares = [name for name in reference if name.startswith("spare")]
    if reference_spares and not arguments.reference_without_spares:
        raise InputError(f"the reference holds spare cells, such as {reference_spares[0]}")
    left_out = set(reference_spares)
    reference_count = 0
    reference_area = 0.0
    for name, (master, *_) in reference.items():
        if name not in left_out and kind_of(masters, master) == "cell":
            reference_count += 1
            reference_area += masters[master]["width"] * masters[master]["height"]

    # Layout and the nets of its spares
    def keep_net(components, connections):
        return any(instance.startswith("spare") for instance, _ in connections)

    units, components, nets = read_def(arguments.layout, True, keep_net)
    spares, groups = find_spares(components)
    centres = {}
    for name, (master, x, y, orientation) in components.items():
        if kind_of(masters, master) == "cell":
            centres[name] = centre(masters, master, x, y, orientation, units)
    states = spare_states(spares, components, masters, nets)

    # Registers
    unknown_flops = sorted({master for master, *_ in components.values()
                            if FLOP_LIKE.match(master) and not REGISTER_MASTERS.match(master)})
    if unknown_flops:
        raise InputError(f"flip-flop masters of unknown kind: {', '.join(unknown_flops)}")
    registers = [name for name, (master, *_) in components.items()
                 if name not in spares and REGISTER_MASTERS.match(master)]
    register_masters = sorted({components[name][0] for name in registers})
    latches = [name for name, (master, *_) in components.items() if LATCH_LIKE.match(master)]
    logic_cells = [name for name in centres if name not in spares]

    # Area and leakage
    spare_area = 0.0
    spare_leakage = 0.0
    by_kind = {}
    for name, (group, kind) in spares.items():
        master = components[name][0]
        if master not in leakage:
            raise InputError(f"the Liberty has no cell_leakage_power for {master}")
        area = masters[master]["width"] * masters[master]["height"]
        spare_area += area
        spare_leakage += leakage[master]
        entry = by_kind.setdefault(kind, {"masters": set(), "count": 0, "unused": 0, "area": 0.0, "leakage": 0.0})
        entry["masters"].add(master)
        entry["count"] += 1
        entry["unused"] += kind not in TIE_KINDS and states[name][0] == "unused"
        entry["area"] += area
        entry["leakage"] += leakage[master]
    share = 100.0 * spare_area / reference_area if reference_area > 0 else math.inf
    area_pass = arguments.area_min <= share <= arguments.area_max

    # Registers to unused spare flops
    flop_points = [(centres[name][0], centres[name][1], name) for name, (group, kind) in spares.items()
                   if kind == "flop" and states[name][0] == "unused"]
    nearest_flop = nearest_in_grid(flop_points, limit if limit > 0 else 1.0)
    register_worst = (-1.0, None, None)
    register_beyond = 0
    for name in registers:
        distance, flop = nearest_flop(*centres[name])
        register_beyond += distance > limit
        if distance > register_worst[0]:
            register_worst = (distance, name, flop)
    register_pass = bool(registers) and register_beyond == 0

    # Cells to complete gate groups
    boxes, missing = group_reach(groups, states, centres)
    nearest_box = nearest_group(boxes)
    cell_worst = (-1.0, None, None)
    cell_beyond = 0
    for name in logic_cells:
        distance, group = nearest_box(*centres[name])
        cell_beyond += distance > limit
        if distance > cell_worst[0]:
            cell_worst = (distance, name, group)
    cell_pass = bool(logic_cells) and cell_beyond == 0

    # Pin access of unused spares
    access_pass = True
    if arguments.pin_access:
        technology = read_technology(arguments.tech_lef)
        wanted = {components[name][0] for name, (state, _) in states.items() if state == "unused"}
        pin_shapes = read_pin_shapes(arguments.lef, wanted)
        pins = pin_zones(spares, states, components, masters, pin_shapes, nets, units)
        violations, nets_read, shapes_read = read_wiring(arguments.layout, units, technology, spares, pins)
        blocked = sorted(violations, key=lambda index: (pins[index]["spare"], pins[index]["pin"]))
        shape_count = sum(len(found) for found in violations.values())
        access_pass = bool(pins) and not violations

    # Report
    def verdict(passed):
        return "PASS" if passed else "FAIL"

    def distance_text(distance):
        return "none reachable" if math.isinf(distance) else f"{distance:.2f} um"

    unused_total = sum(state == "unused" for state, _ in states.values())
    lines = ["Spare cells", "=" * 11, ""]
    lines += table([
        ["Layout", arguments.layout],
        ["Reference", arguments.reference + (", spares left out" if arguments.reference_without_spares else "")],
        ["Cell views", ", ".join(arguments.lef)],
        ["Liberty", f"{arguments.liberty} (leakage unit {leakage_unit})"],
        ["Distance limit", f"{limit:.2f} um, Manhattan, between cell centres"],
        ["Area bar", f"{arguments.area_min:.2f} to {arguments.area_max:.2f} % of the reference cells"],
    ], set())

    lines += ["", "Area", "----", ""]
    lines += table([
        ["", "Cells", "Area um2", "Share %", ""],
        ["Spare cells, ties included", f"{len(spares):,}", number(spare_area), f"{share:.3f}", verdict(area_pass)],
        ["Reference cells", f"{reference_count:,}", number(reference_area), "", ""],
    ], {1, 2, 3})
    if arguments.reference_without_spares:
        lines += ["", f"Reference cells leave out fill, decap (LEF class CORE SPACER), macros and the",
                  f"reference's {len(left_out):,} spare cells."]
    else:
        lines += ["", "Reference cells leave out fill, decap (LEF class CORE SPACER) and macros."]

    lines += ["", "Leakage, typical corner", "-----------------------", ""]
    lines += table([["Spare cells", f"{spare_leakage:.4f} uW", f"Liberty unit {leakage_unit}"]], {1})

    lines += ["", "Spares by kind", "--------------", ""]
    rows = [["Kind", "Master", "Count", "Unused", "Used", "Area um2", "Leakage uW"]]
    for kind in KIND_ORDER:
        if kind not in by_kind:
            rows.append([kind, "-", "0", "0", "0", "0.0", "0.0000"])
            continue
        entry = by_kind[kind]
        tie = kind in TIE_KINDS
        rows.append([kind, ", ".join(sorted(entry["masters"])), str(entry["count"]),
                     "-" if tie else str(entry["unused"]),
                     "-" if tie else str(entry["count"] - entry["unused"]),
                     number(entry["area"]), f"{entry['leakage']:.4f}"])
    rows.append(["Total", "", str(len(spares)), str(unused_total), str(len(states) - unused_total),
                 number(spare_area), f"{spare_leakage:.4f}"])
    lines += table(rows, {2, 3, 4, 5, 6})

    lines += ["", "Spares by group", "---------------", ""]
    rows = [["Group", "Cells", "Unused", "Used", "Centre x um", "Centre y um", "Gate set"]]
    for group in sorted(groups, key=lambda text: (int(text), text)):
        names = [name for names in groups[group].values() for name in names]
        xs = [centres[name][0] for name in names]
        ys = [centres[name][1] for name in names]
        judged = [name for name in names if name in states]
        unused = sum(states[name][0] == "unused" for name in judged)
        gate_set = "complete" if group in boxes else "lacks " + ", ".join(missing[group])
        rows.append([group, str(len(names)), str(unused), str(len(judged) - unused),
                     f"{(min(xs) + max(xs)) / 2:.1f}", f"{(min(ys) + max(ys)) / 2:.1f}", gate_set])
    lines += table(rows, {1, 2, 3, 4, 5})

    lines += ["", "Used spares", "-----------", ""]
    used = sorted(name for name, (state, _) in states.items() if state == "used")
    if used:
        lines += table([[name, states[name][1]] for name in used], set())
    else:
        lines += ["  None"]

    lines += ["", "Registers to the nearest unused spare flop", "-" * 42, ""]
    lines += table([
        ["Registers", f"{len(registers):,}"],
        ["Register masters", ", ".join(register_masters) or "none"],
        ["Latches, not judged", f"{len(latches):,}"],
        ["Unused spare flops", f"{len(flop_points):,}"],
        ["Worst register", f"{register_worst[1]}"],
        ["Its distance", distance_text(register_worst[0])],
        ["Nearest unused flop", f"{register_worst[2]}"],
        [f"Beyond {limit:.2f} um", f"{register_beyond:,}"],
        ["Result", verdict(register_pass)],
    ], set())

    lines += ["", "Cells to the nearest group with a complete gate set", "-" * 51, ""]
    lines += table([
        ["Cells", f"{len(logic_cells):,}"],
        ["Groups with a complete set", f"{len(boxes)} of {len(groups)}"],
        ["Worst cell", f"{cell_worst[1]}"],
        ["Its distance", distance_text(cell_worst[0])],
        ["Group", f"{cell_worst[2]}"],
        [f"Beyond {limit:.2f} um", f"{cell_beyond:,}"],
        ["Result", verdict(cell_pass)],
    ], set())
    lines += ["", "A group serves a cell when it still has an unused nand2, nor2, and2 or or2,",
              "aoi21 or oai21, xor2, mux2 and inv, and its farthest unused gate (those kinds",
              "and buf) lies within the limit."]

    if arguments.pin_access:
        def microns(box):
            return [f"{value / units:.3f}" for value in box]

        title = "Pin access of unused spares"
        lines += ["", title, "-" * len(title), ""]
        lines += table([
            ["Technology LEF", arguments.tech_lef],
            ["Unused spares", f"{len({pin['spare'] for pin in pins}):,}"],
            ["Pins checked", f"{len(pins):,}"],
            ["Zone around a pin", f"{TRACK_PITCH_X:.2f} um in x, {TRACK_PITCH_Y:.2f} um in y, "
                                  f"on {' and '.join(ACCESS_LAYERS)}"],
            ["Routed nets read", f"{nets_read:,}"],
            ["Shapes read", f"{shapes_read:,} on {' and '.join(ACCESS_LAYERS)}"],
            ["Pins reached by another net", f"{len(violations):,}"],
            ["Shapes over them", f"{shape_count:,}"],
            ["Result", verdict(access_pass)],
        ], set())
        lines += ["", "A wire or via of a net reaches a pin when its Metal1 or Metal2 shape overlaps the",
                  "pin's Metal1 port grown by the zone. Nets with a pin in the spare's group, such",
                  "as its tie, clock and enable nets, are exempt, and supply nets are not read."]

        lines += ["", "Shapes over pins", "-" * 16, ""]
        if blocked:
            rows = [["Spare", "Pin", "Net", "Layer", "Shape", "x1 um", "y1 um", "x2 um", "y2 um"]]
            for index in blocked:
                for net, layer, what, box in sorted(violations[index]):
                    rows.append([pins[index]["spare"], pins[index]["pin"], net, layer, what] + microns(box))
            lines += table(rows, {5, 6, 7, 8})
        else:
            lines += ["  None"]

        lines += ["", "Pins checked", "-" * 12, ""]
        rows = [["Spare", "Pin", "Net", "x1 um", "y1 um", "x2 um", "y2 um", "Shapes over"]]
        for index, pin in enumerate(pins):
            xs = [value for box in pin["boxes"] for value in box[0::2]]
            ys = [value for box in pin["boxes"] for value in box[1::2]]
            rows.append([pin["spare"], pin["pin"], pin["net"] or "none"]
                        + microns((min(xs), min(ys), max(xs), max(ys))) + [str(len(violations.get(index, ())))])
        lines += table(rows, {3, 4, 5, 6, 7})
        lines += ["", "The box of a pin bounds its Metal1 port shapes."]

    report_folder = os.path.dirname(arguments.report)
    if report_folder:
        os.makedirs(report_folder, exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Bars
    print(f"{verdict(area_pass)} spare area: {number(spare_area)} um2 of {len(spares):,} spare cells is "
          f"{share:.3f} % of the reference's {number(reference_area)} um2 "
          f"{'without spares ' if arguments.reference_without_spares else ''}"
          f"(bar {arguments.area_min:.2f} to {arguments.area_max:.2f} %)")
    print(f"{verdict(register_pass)} spare registers: worst {register_worst[1]} at "
          f"{distance_text(register_worst[0])} from {register_worst[2]}, "
          f"{register_beyond:,} of {len(registers):,} registers beyond {limit:.2f} um of an unused spare flop")
    print(f"{verdict(cell_pass)} spare gates: worst {cell_worst[1]} at {distance_text(cell_worst[0])} "
          f"from group {cell_worst[2]}, {cell_beyond:,} of {len(logic_cells):,} cells beyond "
          f"{limit:.2f} um of a complete gate set")
    if arguments.pin_access:
        first = ""
        if blocked:
            net, layer, what, _ = min(violations[blocked[0]])
            first = f", first {pins[blocked[0]]['spare']} {pins[blocked[0]]['pin']} under {net} on {layer}"
        print(f"{verdict(access_pass)} spare pin access: {len(violations):,} of {len(pins):,} unused spare pins "
              f"have another net's wire or via on {' or '.join(ACCESS_LAYERS)} within one track "
              f"({shape_count:,} shapes{first})")
    return 0 if area_pass and register_pass and cell_pass and access_pass else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, DefError, OSError, ValueError) as error:
        print(f"spare_check: {error}", file=sys.stderr)
        sys.exit(2)

    # A crash is no failed bar, so it takes the status of an unreadable input
    except Exception:
        traceback.print_exc()
        sys.exit(2)
