#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# fill_guard_nets.py  Wire boxes of named nets, for a fill guard trial
# -----------------------------------------------------------------------------
# Reads 'tag net' lines (as written by clock_late_nets.tcl) and writes the
# wire and via boxes of those nets from a routed DEF in the form that
# flow/fill.py takes with --guard. Fails on a net that the DEF does not hold.
#
#   fill_guard_nets.py DEF NETS --tech-lef LEF --out BOXES

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from fill_guard import plain, read_tech, statements, wires  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("nets")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = set()
    for line in open(args.nets):
        fields = line.split(None, 1)
        if len(fields) != 2:
            sys.exit(f"fill_guard_nets: unparsed line in {args.nets}: {line.rstrip()}")
        wanted.add(plain(fields[1].strip()))
    if not wanted:
        sys.exit(f"fill_guard_nets: no nets in {args.nets}")

    widths, vias = read_tech(args.tech_lef)
    units = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
    if units is None:
        sys.exit(f"fill_guard_nets: no UNITS in {args.def_file}")

    found = set()
    count = 0
    with open(args.out, "w") as out:
        for tokens in statements(args.def_file, "NETS"):
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            name = plain(tokens[1])
            if name not in wanted:
                continue
            found.add(name)
            for layer, left, bottom, right, top in wires(tokens, units, widths, vias):
                out.write(f"{layer} {left} {bottom} {right} {top}\n")
                count += 1
    missing = wanted - found
    if missing:
        sys.exit(f"fill_guard_nets: {len(missing)} nets not in the DEF, first {sorted(missing)[0]}")
    print(f"fill_guard_nets: {len(found)} nets, {count} wire and via boxes")


if __name__ == "__main__":
    main()
