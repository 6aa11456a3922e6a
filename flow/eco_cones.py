#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_cones.py  Fan-in cones of new and changed registers, as a Tcl patch
# -----------------------------------------------------------------------------
#
# Usage: eco_cones.py NEW_NETLIST OLD_NETLIST LIBERTY[:LIBERTY...] CHANGED OUT_TCL OUT_REPORT
#
# Registers and clock gates keep their RTL names through synthesis, so they
# pair by name between the patched netlist and the routed database. Gates and
# nets do not, so every combinational cell in a cone is copied under a new name.

import os
import re
import sys
from fnmatch import fnmatchcase

PREFIX      = os.environ.get("ECO_PREFIX", "eco_sat")
CELL_PREFIX = f"{PREFIX}_"
NET_PREFIX  = f"{PREFIX}_net_"

SEQUENTIAL  = re.compile(r"^sg13g2_(s?dfr|dll|dlh|slgcp|lgcp)")
CLOCK_GATE  = re.compile(r"^sg13g2_s?lgcp")
MACRO       = re.compile(r"^RM_")
TIE         = re.compile(r"^sg13g2_tie")

# Pins whose net is shared with registers of the database, not copied
ANCHORED    = {"RESET_B", "CLK", "SCE"}


def fail(message):
    sys.exit(f"eco_cones: {message}")


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def output_pins(liberty_paths):
    outputs = {}
    cell = None
    pin = None
    for line in (line for path in liberty_paths for line in open(path)):
        if True:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
    return outputs


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def database_name(name):
    # The database escapes the brackets of names that the netlist escapes
    name = plain(name)
    return name.replace("[", "\\[").replace("]", "\\]")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = kind
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit)
            elif net:
                pins[pin] = plain(net)
        cells[plain(name)] = (master, pins)
    return ports, cells


# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 7:
        fail("usage: eco_cones.py NEW_NETLIST OLD_NETLIST LIBERTY CHANGED OUT_TCL OUT_REPORT")
    new_path, old_path, liberty_path, changed_path, tcl_path, report_path = sys.argv[1:]

    outputs = output_pins(liberty_path.split(":"))
    ports, cells = read_netlist(new_path)
    _, old_cells = read_netlist(old_path)
    changed_patterns = [line.split("#")[0].strip() for line in open(changed_path)]
    changed_patterns = [line for line in changed_patterns if line]

    def is_output(master, pin):
        if master not in outputs:
            fail(f"no Liberty cell {master}")
        return pin.split("[")[0] in outputs[master]

    # Drivers and loads of every net
    driver = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    kept = {name for name, (master, _) in cells.items()
            if (SEQUENTIAL.match(master) or MACRO.match(master)) and name in old_cells}
    added_registers = sorted(name for name, (master, _) in cells.items()
                             if SEQUENTIAL.match(master) and name not in old_cells)
    changed = sorted(name for name in kept
                     if any(fnmatchcase(name, pattern) for pattern in changed_patterns))
    for pattern in changed_patterns:
        if not any(fnmatchcase(name, pattern) for name in kept):
            fail(f"changed pattern {pattern} matches no register of both netlists")
    # Lockup latches come from scan stitching and spare cells from the
    # layout, not synthesis
    removed_registers = sorted(name for name, (master, _) in old_cells.items()
                               if SEQUENTIAL.match(master) and not master.startswith("sg13g2_dll")
                               and not name.startswith("spare_") and name not in cells)
    if removed_registers:
        fail(f"registers removed by the patch are not handled: {removed_registers[:5]}")

    created = {}
    connections = []
    net_keys = {}
    counter = {"cell": 0, "net": 0}

    def new_net():
        counter["net"] += 1
        return ("new", f"{NET_PREFIX}{counter['net']}")

    def copy_cell(name):
        if name in created:
            return created[name]
        master = cells[name][0]
        if name in added_registers:
            new_name = name
        else:
            counter["cell"] += 1
            new_name = f"{CELL_PREFIX}{counter['cell']}"
        created[name] = new_name
        return new_name

    def anchor(net, pin):
        members = sorted(database_name(load) for load, load_pin in loads.get(net, [])
                         if load_pin == pin and load in kept and load not in changed)
        if not members:
            fail(f"net {net} on pin {pin} reaches no register of the database")
        return ("anchor", pin, members)

    # Reset pins of unchanged registers that the net reaches through buffers
    def reset_pins(net):
        found = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, load_pin in loads.get(current, []):
                load_master = cells[load][0]
                if load_pin == "RESET_B" and load in kept and load not in changed:
                    found.add(database_name(load))
                elif load_master.startswith("sg13g2_buf_") and load_pin == "A":
                    pending.append(cells[load][1]["X"])
        return sorted(found)

    def net_key(net):
        if net in net_keys:
            return net_keys[net]
        if net in ports:
            key = ("port", net)
        elif re.match(r"^\w+\[\d+\]$", net) and net.split("[")[0] in ports:
            key = ("port", net)
        elif net not in driver:
            fail(f"net {net} has no driver")
        else:
            source, pin = driver[net]
            master = cells[source][0]
            # The core reset, wherever unchanged registers take it, is shared
            # with them rather than built again from the port
            reset_loads = reset_pins(net)
            if source not in kept and not SEQUENTIAL.match(master) and reset_loads:
                key = ("anchor", "RESET_B", reset_loads)
                net_keys[net] = key
                return key
            if source in kept:
                key = ("pin", database_name(source), pin)
            elif source in added_registers or not SEQUENTIAL.match(master):
                key = new_net()
                net_keys[net] = key
                connect_cell(source)
                return key
            else:
                fail(f"net {net} is driven by {source}, which the database lacks")
        net_keys[net] = key
        return key

    def connect_cell(name):
        new_name = copy_cell(name)
        master, pins = cells[name]
        for pin, net in sorted(pins.items()):
            if is_output(master, pin):
                key = net_keys.get(net) or new_net()
                net_keys[net] = key
                connections.append((new_name, pin, key))
            elif name in added_registers and pin in ANCHORED and not (
                    pin == "CLK" and driver.get(net, ("", ""))[0] in added_registers):
                connections.append((new_name, pin, anchor(net, pin)))
            else:
                connections.append((new_name, pin, net_key(net)))

    # New registers and gates first, then the data cones of changed registers
    for name in added_registers:
        connect_cell(name)
    reconnected = []
    for name in changed:
        master, pins = cells[name]
        reconnected.append((database_name(name), "D", net_key(pins["D"])))

    # A kept register that reads new logic must be on the changed list, or
    # on the list of registers whose data pins a patch of its own rewires
    manual = os.environ.get("ECO_MANUAL", "").split()
    new_nets = {net for net, key in net_keys.items() if key[0] == "new"}
    for net in new_nets:
        for load, pin in loads.get(net, []):
            if load in kept and load not in changed and not any(fnmatchcase(load, pattern) for pattern in manual):
                fail(f"{load} reads new logic on {pin} but is not listed as changed")

    # -------------------------------------------------------------------------
    # Write
    # -------------------------------------------------------------------------

    def tcl_key(key):
        if key[0] == "anchor":
            return "{anchor %s {%s}}" % (key[1], " ".join("{%s}" % member for member in key[2]))
        return "{" + " ".join("{%s}" % part for part in key) + "}"

    masters = {created[name]: cells[name][0] for name in created}
    with open(tcl_path, "w") as handle:
        handle.write("# Generated by flow/eco_cones.py from the patched netlist. Do not edit.\n")
        handle.write("set eco_cells {\n")
        for name in created.values():
            handle.write("  {{%s} %s}\n" % (database_name(name) if name in added_registers else name, masters[name]))
        handle.write("}\nset eco_registers {\n")
        for name in added_registers:
            handle.write("  {%s}\n" % database_name(name))
        handle.write("}\nset eco_connections {\n")
        for inst, pin, key in connections:
            shown = database_name(inst) if inst in added_registers else inst
            handle.write("  {{%s} %s %s}\n" % (shown, pin, tcl_key(key)))
        handle.write("}\nset eco_reconnect {\n")
        for inst, pin, key in reconnected:
            handle.write("  {{%s} %s %s}\n" % (inst, pin, tcl_key(key)))
        handle.write("}\n")

    counts = {}
    for master in masters.values():
        counts[master] = counts.get(master, 0) + 1
    with open(report_path, "w") as handle:
        handle.write("Cone copy from the patched netlist\n\n")
        handle.write(f"{'new registers and gates':<28} {len(added_registers):6d}\n")
        handle.write(f"{'changed registers':<28} {len(changed):6d}\n")
        handle.write(f"{'cells copied':<28} {len(created):6d}\n")
        handle.write(f"{'nets created':<28} {counter['net']:6d}\n\n")
        for master in sorted(counts):
            handle.write(f"  {master:<26} {counts[master]:6d}\n")
        handle.write("\nNew registers and gates:\n")
        for name in added_registers:
            handle.write(f"  {name}\n")
        handle.write("\nChanged registers:\n")
        for name in changed:
            handle.write(f"  {name}\n")
    print(open(report_path).read())


if __name__ == "__main__":
    main()
