#!/usr/bin/env python3
"""Sort the setup endpoints that slack_classes.tcl wrote into classes.

Usage: slack_classes.py ENDPOINTS.tsv REPORT.txt

Classes, by the names of the endpoint and the startpoint, first match wins:
  sram_read    the path starts at an SRAM's read data (A_DOUT)
  sram_write   the path ends at an SRAM input
  mac          lane multiply and accumulate (product, acc registers)
  tap_window   tap window, broadcast operand and pre-add (u_window, lane taps)
  scheduler    scheduler control (u_sched)
  rndsat       round and saturate (u_rndsat)
  ports        a block port at either end
  other        the rest, by the unit of the endpoint

For each class: count, worst and total negative slack, and the worst path's
ends with the clock arrivals at both. A line that cannot be read stops it.
"""
import sys


def classify(endpoint, startpoint):
    if "u_macro/A_DOUT" in startpoint:
        return "sram_read"
    if ".u_macro/" in endpoint:
        return "sram_write"
    if "u_mac." in endpoint and any(k in endpoint for k in (".product", ".acc", ".product_first")):
        return "mac"
    if endpoint.startswith("u_window.") or "u_mac." in endpoint:
        return "tap_window"
    if endpoint.startswith("u_sched."):
        return "scheduler"
    if endpoint.startswith("u_rndsat."):
        return "rndsat"
    if "/" not in endpoint or "/" not in startpoint:
        return "ports"
    return "other:" + endpoint.split(".")[0].split("/")[0]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    rows = {}
    with open(sys.argv[1]) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["slack", "endpoint", "startpoint"]:
            sys.exit("FAIL slack classes: unexpected header in %s" % sys.argv[1])
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit("FAIL slack classes: line %d has %d fields, not %d" % (number, len(fields), len(header)))
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit("FAIL slack classes: line %d has no slack" % number)
            name = classify(fields[1], fields[2])
            rows.setdefault(name, []).append((slack, fields))
    with open(sys.argv[2], "w") as out:
        out.write("%-20s %6s %9s %9s  %s\n" % ("class", "count", "worst", "total", "worst path (launch and capture clock arrival, ns)"))
        for name in sorted(rows, key=lambda n: min(s for s, _ in rows[n])):
            items = sorted(rows[name])
            slack, fields = items[0]
            total = sum(s for s, _ in items if s < 0)
            out.write("%-20s %6d %9.3f %9.3f  %s <- %s (%s, %s)\n" % (
                name, len(items), slack, total, fields[1], fields[2], fields[3], fields[4]))
    sys.stdout.write(open(sys.argv[2]).read())


if __name__ == "__main__":
    main()
