# -----------------------------------------------------------------------------
# power_breakdown.py  Power by unit and cell group from instance reports
# -----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Cell groups by master, then by instance name, first match wins
MASTER_GROUPS = [
    ("macro",       r"^RM_IHPSG13_"),
    ("clock_gate",  r"^sg13g2_(s?lgcp)_"),
    ("flop",        r"^sg13g2_s?dfr"),
    ("latch",       r"^sg13g2_dll"),
    ("fill",        r"^sg13g2_(fill|decap|antenna)"),
]
NAME_GROUPS = [
    ("clock_buffer",  r"^(clkbuf_|eco_sat_clock_)"),
    ("repair_buffer", r"^(rebuffer|fanout|remap|load_slew|max_cap|eco_sat_repair_)"),
    ("hold_buffer",   r"^hold\d"),
    ("port_buffer",   r"^(input\d|output\d|port_buffer|scan_out_buffer)"),
]

# Units by the top-level name of an instance; the lanes are summed
UNIT_NAME = re.compile(r"^\\?(u_lane|u_[a-z_]+?\d*|eco_sat)(\\?\[\d+\])?[._]")

GROUP_ORDER = ["clock_buffer", "clock_gate", "flop", "latch", "logic", "repair_buffer",
               "hold_buffer", "port_buffer", "macro", "fill"]


def master_group(master, name):
    for group, pattern in MASTER_GROUPS:
        if re.search(pattern, master):
            return group
    for group, pattern in NAME_GROUPS:
        if re.search(pattern, name):
            return group
    return "logic"


def name_unit(name):
    match = UNIT_NAME.match(name)
    if not match:
        return None
    unit = match.group(1)
    if unit == "eco_sat":
        return "u_regs"
    return re.sub(r"\d+$", "", unit) if unit.startswith("u_level_bank") or unit.startswith("u_state_bank") else unit

# -----------------------------------------------------------------------------
# Liberty and netlist
# -----------------------------------------------------------------------------


def output_pins(liberty_files):
    outputs = collections.defaultdict(set)
    for path in liberty_files:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        sys.exit("power_breakdown: no instance read from the netlist")
    return instances

# -----------------------------------------------------------------------------
# Unit of each cell
# -----------------------------------------------------------------------------


def assign_units(instances, outputs):
    """Named cells keep their unit. An unnamed cell takes the unit of the
    nearest named cell that it drives, and failing that of the nearest that
    drives it."""
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            net = net.lstrip("\\")
            if pin in outputs.get(master, ()):
                driver[net] = name
            else:
                loads[net].append(name)

    unit = {}
    for name in instances:
        named = name_unit(name)
        if named:
            unit[name] = named

    # Backward from named cells through the cells that drive them
    frontier = list(unit)
    while frontier:
        following = []
        for name in frontier:
            master, pins = instances[name]
            for pin, net in pins.items():
                if not net or pin in outputs.get(master, ()):
                    continue
                source = driver.get(net.lstrip("\\"))
                if source and source not in unit:
                    unit[source] = unit[name]
                    following.append(source)
        frontier = following

    # Forward for cells that drive only ports or unnamed ends
    frontier = list(unit)
    while frontier:
        following = []
        for name in frontier:
            master, pins = instances[name]
            for pin, net in pins.items():
                if not net or pin not in outputs.get(master, ()):
                    continue
                for load in loads.get(net.lstrip("\\"), ()):
                    if load not in unit:
                        unit[load] = unit[name]
                        following.append(load)
        frontier = following
    return unit

# -----------------------------------------------------------------------------
# Instance reports
# -----------------------------------------------------------------------------


def read_report(path):
    power = {}
    line_pattern = re.compile(r"^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = line_pattern.match(line)
            if match:
                values = [float(value) * 1000.0 for value in match.groups()[:4]]
                power[match.group(5).lstrip("\\").replace("\\", "")] = values
            elif line.strip() and not re.match(r"^\s*(Internal|Power|-+)", line.strip()):
                sys.exit(f"power_breakdown: unparsed line in {path}: {line.rstrip()}")
    if not power:
        sys.exit(f"power_breakdown: no instance in {path}")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--load", action="append", required=True, help="NAME=REPORT")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    outputs = output_pins(args.liberty)
    unit = assign_units(instances, outputs)

    loads = []
    reports = {}
    for entry in args.load:
        name, path = entry.split("=", 1)
        loads.append(name)
        reports[name] = read_report(path)

    missing = [name for name in reports[loads[0]] if name.replace("\\", "") not in instances
               and name not in instances]
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} reported instances not in the netlist, such as {missing[0]}")

    # Sums in mW: [internal, switching, leakage, total] by group, unit and both
    by_group = {load: collections.defaultdict(lambda: [0.0] * 4) for load in loads}
    by_unit = {load: collections.defaultdict(lambda: [0.0] * 4) for load in loads}
    by_both = {load: collections.defaultdict(lambda: [0.0] * 4) for load in loads}
    counts = collections.Counter()
    for name, (master, pins) in instances.items():
        group = master_group(master, name)
        cell_unit = unit.get(name, "none")
        counts[(group, "all")] += 1
        counts[(cell_unit, "unit")] += 1
        for load in loads:
            values = reports[load].get(name)
            if values is None:
                sys.exit(f"power_breakdown: {name} has no power in the {load} report")
            for index in range(4):
                by_group[load][group][index] += values[index]
                by_unit[load][cell_unit][index] += values[index]
                by_both[load][(cell_unit, group)][index] += values[index]

    with open(args.out, "w") as handle:
        handle.write("Power in mW at the typical corner, by cell group\n\n")
        handle.write(f"{'group':<14} {'cells':>6}" + "".join(f" {load + '_int':>10} {load + '_sw':>10} {load:>10}"
                                                               for load in loads) + "\n")
        totals = {load: 0.0 for load in loads}
        for group in GROUP_ORDER:
            if not counts[(group, "all")]:
                continue
            row = f"{group:<14} {counts[(group, 'all')]:>6}"
            for load in loads:
                internal, switching, leakage, total = by_group[load][group]
                row += f" {internal:>10.3f} {switching:>10.3f} {total:>10.3f}"
                totals[load] += total
            handle.write(row + "\n")
        handle.write(f"{'total':<14} {len(instances):>6}" + "".join(f" {'':>10} {'':>10} {totals[load]:>10.3f}"
                                                                     for load in loads) + "\n\n")

        handle.write("Power in mW at the typical corner, by unit (unnamed cells take the unit they drive)\n\n")
        units = sorted({key for load in loads for key in by_unit[load]},
                       key=lambda key: -by_unit[loads[-1]][key][3])
        handle.write(f"{'unit':<14} {'cells':>6}" + "".join(f" {load:>10}" for load in loads) + "\n")
        for cell_unit in units:
            handle.write(f"{cell_unit:<14} {counts[(cell_unit, 'unit')]:>6}"
                         + "".join(f" {by_unit[load][cell_unit][3]:>10.3f}" for load in loads) + "\n")
        handle.write("\n")

        handle.write("Power in mW at the typical corner, by unit and group\n\n")
        handle.write(f"{'unit':<14} {'group':<14}" + "".join(f" {load:>10}" for load in loads) + "\n")
        keys = sorted({key for load in loads for key in by_both[load]},
                      key=lambda key: -by_both[loads[-1]][key][3])
        for key in keys:
            if by_both[loads[-1]][key][3] < 0.05:
                continue
            handle.write(f"{key[0]:<14} {key[1]:<14}" + "".join(f" {by_both[load][key][3]:>10.3f}" for load in loads)
                         + "\n")
    print(open(args.out).read())


if __name__ == "__main__":
    main()
