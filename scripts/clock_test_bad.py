#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_test_bad.py  Bad layouts for the test clock part of clock_tree.tcl
# -----------------------------------------------------------------------------
# Takes the first SRAM test clock pin (A_BIST_CLK) off its net in a copy of a
# final DEF, and with "moved" puts it on the first register leaf net of the
# clock tree (a leaf net that reaches no SRAM clock pin), whose arrival is
# not its macro's A_CLK arrival.
#
#   clock_test_bad.py open|moved FINAL.def BAD.def

import re
import sys


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("open", "moved"):
        sys.exit("usage: clock_test_bad.py open|moved FINAL.def BAD.def")
    mode, source, target = sys.argv[1:]
    text = open(source).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"{source}: no NETS section")
    # Net statements start with "- " at the start of a line
    head, body, tail = text[:start], text[start:end], text[end:]
    parts = re.split(r"(?m)(?=^\s*- )", body)

    pin = None
    for index, part in enumerate(parts):
        found = re.search(r" \( \S+ A_BIST_CLK \)", part)
        if found and re.match(r"\s*- ", part):
            pin = found.group(0)
            parts[index] = part.replace(pin, "", 1)
            print(f"took{pin} off {part.split()[1]}")
            break
    if pin is None:
        sys.exit(f"{source}: no net reaches an A_BIST_CLK pin")

    if mode == "moved":
        for index, part in enumerate(parts):
            leaf = re.match(r"(\s*- clknet_leaf\S* \( \S+ \S+ \))", part)
            if leaf and " A_CLK " not in part and " A_BIST_CLK " not in part:
                parts[index] = leaf.group(1) + pin + part[leaf.end():]
                print(f"put{pin} on {part.split()[1]}")
                break
        else:
            sys.exit(f"{source}: no register leaf net of the clock tree")

    with open(target, "w") as handle:
        handle.write(head + "".join(parts) + tail)


if __name__ == "__main__":
    main()
