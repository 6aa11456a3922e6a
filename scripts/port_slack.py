#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# port_slack.py  Worst slack of each port group, for the datasheet
# -----------------------------------------------------------------------------
#
# Reads the timing records that sign-off writes for the functional mode
# (timing/func/CORNER/sta.tsv under a sign-off output folder) and prints the
# table of the integration datasheet, section 5.2: the worst setup slack at
# the slow corner and the worst hold slack at the fast corner of each port
# group. An input's slack is that of the paths that sign-off reports from the
# port; an output's is that of the port's own output check.
#
# Usage: port_slack.py SIGNOFF_DIR [OUTPUT]
#
# Fails on a missing record, on a slack line it cannot read, and on a group
# with no path.

import fnmatch
import sys

SETUP_CORNER = "slow_1p08V_125C"
HOLD_CORNER = "fast_1p32V_m40C"

# (label, direction, port patterns)
GROUPS = [
    ("``s_axis_tvalid``, ``s_axis_tdata``", "input", ["s_axis_tvalid", "s_axis_tdata[[]*"]),
    ("``s_axis_tready``", "output", ["s_axis_tready"]),
    ("``m_axis_tready``", "input", ["m_axis_tready"]),
    ("``m_axis`` outputs", "output", ["m_axis_tvalid", "m_axis_tdata[[]*", "m_axis_tuser*", "m_axis_tlast"]),
    ("APB inputs", "input", ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr[[]*", "apb_pwdata[[]*"]),
    ("APB outputs", "output", ["apb_prdata[[]*", "apb_pready", "apb_pslverr"]),
    ("``scan_in``", "input", ["scan_in[[]*"]),
    ("``scan_out``", "output", ["scan_out[[]*"]),
]

# Check kinds of the slack lines, by direction and bound
KINDS = {("input", "max"): "setup", ("input", "min"): "hold",
         ("output", "max"): "output setup", ("output", "min"): "output hold"}


def read_slacks(path):
    """Slack lines of one record as (bound, kind, slack, endpoint, startpoint)."""
    slacks = []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"port_slack: cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                sys.exit(f"port_slack: {path} line {number}: cannot read the slack line")
            try:
                slack = float(fields[4])
            except ValueError:
                sys.exit(f"port_slack: {path} line {number}: slack {fields[4]!r} is not a number")
            slacks.append((fields[1], fields[2], slack, fields[5], fields[6]))
    if not slacks:
        sys.exit(f"port_slack: {path} holds no slack line")
    return slacks


def port_name(pin):
    """A port is a start or end point without an instance pin."""
    return None if "/" in pin else pin


def worst(slacks, direction, bound, patterns):
    kind = KINDS[(direction, bound)]
    values = []
    for line_bound, line_kind, slack, endpoint, startpoint in slacks:
        if line_bound != bound or line_kind != kind:
            continue
        port = port_name(startpoint if direction == "input" else endpoint)
        if port and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            values.append(slack)
    return min(values) if values else None


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: port_slack.py SIGNOFF_DIR [OUTPUT]")
    folder = sys.argv[1]
    setup = read_slacks(f"{folder}/timing/func/{SETUP_CORNER}/sta.tsv")
    hold = read_slacks(f"{folder}/timing/func/{HOLD_CORNER}/sta.tsv")

    rule = "=" * 38 + " " + "=" * 12 + " " + "=" * 13
    lines = [rule,
             f"{'Ports':38} {'Setup slow':12} {'Hold fast':13}".rstrip(),
             f"{'':38} {'(ns)':12} {'(ns)':13}".rstrip(),
             rule]
    for label, direction, patterns in GROUPS:
        setup_slack = worst(setup, direction, "max", patterns)
        hold_slack = worst(hold, direction, "min", patterns)
        if setup_slack is None or hold_slack is None:
            sys.exit(f"port_slack: no {direction} path of {label} in {folder}")
        lines.append(f"{label:38} {setup_slack:<12.3f} {hold_slack:<13.3f}".rstrip())
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as out:
            out.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
