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

from def_layout import DefError, statements  # noqa: E402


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
    return tokens[1], connections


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
    arguments = parser.parse_args()
    limit = arguments.limit

    masters = read_lef(arguments.lef)
    leakage, leakage_unit = read_leakage(arguments.liberty)

    # Reference area
    _, reference, _ = read_def(arguments.reference, False, None)
    reference_spares = [name for name in reference if name.startswith("spare")]
    if reference_spares:
        raise InputError(f"the reference holds spare cells, such as {reference_spares[0]}")
    reference_count = 0
    reference_area = 0.0
    for name, (master, *_) in reference.items():
        if kind_of(masters, master) == "cell":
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

    # Report
    def verdict(passed):
        return "PASS" if passed else "FAIL"

    def distance_text(distance):
        return "none reachable" if math.isinf(distance) else f"{distance:.2f} um"

    unused_total = sum(state == "unused" for state, _ in states.values())
    lines = ["Spare cells", "=" * 11, ""]
    lines += table([
        ["Layout", arguments.layout],
        ["Reference", arguments.reference],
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

    report_folder = os.path.dirname(arguments.report)
    if report_folder:
        os.makedirs(report_folder, exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Bars
    print(f"{verdict(area_pass)} spare area: {number(spare_area)} um2 of {len(spares):,} spare cells is "
          f"{share:.3f} % of the reference's {number(reference_area)} um2 "
          f"(bar {arguments.area_min:.2f} to {arguments.area_max:.2f} %)")
    print(f"{verdict(register_pass)} spare registers: worst {register_worst[1]} at "
          f"{distance_text(register_worst[0])} from {register_worst[2]}, "
          f"{register_beyond:,} of {len(registers):,} registers beyond {limit:.2f} um of an unused spare flop")
    print(f"{verdict(cell_pass)} spare gates: worst {cell_worst[1]} at {distance_text(cell_worst[0])} "
          f"from group {cell_worst[2]}, {cell_beyond:,} of {len(logic_cells):,} cells beyond "
          f"{limit:.2f} um of a complete gate set")
    return 0 if area_pass and register_pass and cell_pass else 1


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
