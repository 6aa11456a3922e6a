# -----------------------------------------------------------------------------
# fill_guard.py  Wires of the clock and near-critical nets
# -----------------------------------------------------------------------------

import argparse
import sys

# Drawn half width of a routed wire, um
HALF_WIDTH = {"Metal1": 0.08, "Metal2": 0.10, "Metal3": 0.10, "Metal4": 0.10, "Metal5": 0.10}


def plain(name):
    return name.replace("\\", "")


def statements(path):
    """Statements of the NETS section, as token lists."""
    inside = False
    tokens = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                return
            for word in line.replace("(", " ( ").replace(")", " ) ").split():
                if word == ";":
                    yield tokens
                    tokens = []
                else:
                    tokens.append(word)
    raise SystemExit(f"fill_guard: no NETS section ended in {path}")


def wires(tokens, units):
    """Boxes of the routed segments and patches of one net."""
    boxes = []
    index = 0
    layer = None
    last = None
    while index < len(tokens):
        word = tokens[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if word == "(" and layer is not None:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if word == "(" and len(values) >= 2:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and layer in HALF_WIDTH:
                    half = int(HALF_WIDTH[layer] * units)
                    boxes.append((layer, min(x, last[0]) - half, min(y, last[1]) - half,
                                  max(x, last[0]) + half, max(y, last[1]) + half))
                last = (x, y)
            index = close + 1
            continue
        if word == "RECT" and last is not None:
            close = tokens.index(")", index)
            left, bottom, right, top = (int(value) for value in tokens[index + 2:close])
            if layer in HALF_WIDTH:
                boxes.append((layer, last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
            index = close + 1
            continue
        if word == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER"):
            layer = None
        index += 1
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("nets", nargs="+", help="files of 'path net' lines")
    parser.add_argument("--clock-out", required=True)
    parser.add_argument("--critical-out", required=True)
    args = parser.parse_args()

    wanted = set()
    for path in args.nets:
        for line in open(path):
            fields = line.split(None, 1)
            if len(fields) != 2:
                sys.exit(f"fill_guard: unparsed line in {path}: {line.rstrip()}")
            wanted.add(plain(fields[1].strip()))
    if not wanted:
        sys.exit("fill_guard: no near-critical nets given")

    units = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
    if units is None:
        sys.exit(f"fill_guard: no UNITS in {args.def_file}")

    found = set()
    clocks = 0
    count = 0
    with open(args.clock_out, "w") as clock_out, open(args.critical_out, "w") as critical_out:
        for tokens in statements(args.def_file):
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            name = plain(tokens[1])
            clock = "CLOCK" in tokens and tokens[tokens.index("CLOCK") - 1] == "USE"
            if name not in wanted and not clock:
                continue
            found.add(name)
            clocks += clock
            out = clock_out if clock else critical_out
            for layer, left, bottom, right, top in wires(tokens, units):
                out.write(f"{layer} {left} {bottom} {right} {top}\n")
                count += 1

    missing = wanted - found
    print(f"fill_guard: {len(found)} nets ({clocks} clock nets), {count} wire boxes, "
          f"{len(missing)} near-critical nets not in the DEF")
    if missing:
        sys.exit(f"fill_guard: first net not in the DEF: {sorted(missing)[0]}")


if __name__ == "__main__":
    main()
