# -----------------------------------------------------------------------------
# fill_guard.py  Wires of the clock and near-critical nets, and the spares
# -----------------------------------------------------------------------------

import argparse
import sys

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SPARE_PREFIX = "spare_g"


def plain(name):
    return name.replace("\\", "")


def read_tech(path):
    """Default wire widths of the metals and the metal shapes of each via, um."""
    widths = {}
    vias = {}
    layer = None
    via = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif keyword == "WIDTH" and via is None and layer in METALS and layer not in widths:
                widths[layer] = float(words[1].rstrip(";"))
            elif keyword == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
                layer = None
            elif via is not None and keyword == "LAYER":
                layer = words[1]
            elif via is not None and keyword == "RECT" and layer in METALS:
                vias[via].append((layer, *(float(value) for value in words[1:5])))
            elif via is not None and keyword == "END" and len(words) == 2 and words[1] == via:
                via = None
    missing = [metal for metal in METALS if metal not in widths]
    if missing:
        sys.exit(f"fill_guard: no width of {', '.join(missing)} in {path}")
    return widths, vias


def read_sizes(path):
    sizes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(path, section):
    """Statements of a DEF section, as token lists."""
    inside = False
    tokens = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            for word in line.replace("(", " ( ").replace(")", " ) ").split():
                if word == ";":
                    yield tokens
                    tokens = []
                else:
                    tokens.append(word)
    raise SystemExit(f"fill_guard: no {section} section ended in {path}")


KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "+", "RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"}


def wires(tokens, units, widths, vias):
    """Boxes of the routed segments, vias and patches of one net."""
    boxes = []
    index = tokens.index("ROUTED") if "ROUTED" in tokens else len(tokens)
    layer = None
    last = None
    while index < len(tokens):
        word = tokens[index]
        if word in ("ROUTED", "NEW"):
            layer = tokens[index + 1]
            if layer not in widths:
                raise ValueError(f"wire on layer {layer}")
            last = None
            index += 2
        elif word == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                half = int(round(widths[layer] / 2 * units))
                boxes.append((layer, min(x, last[0]) - half, min(y, last[1]) - half,
                              max(x, last[0]) + half, max(y, last[1]) + half))
            last = (x, y)
            index = close + 1
        elif word == "RECT":
            close = tokens.index(")", index)
            left, bottom, right, top = (int(value) for value in tokens[index + 2:close])
            boxes.append((layer, last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
            index = close + 1
        elif word == "MASK":
            index += 2
        elif word == "+":
            break
        elif word in KEYWORDS:
            index += 1
        else:
            if word not in vias or last is None:
                raise ValueError(f"unknown via or word {word}")
            for metal, left, bottom, right, top in vias[word]:
                boxes.append((metal, last[0] + int(round(left * units)), last[1] + int(round(bottom * units)),
                              last[0] + int(round(right * units)), last[1] + int(round(top * units))))
            index += 1
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("nets", nargs="+", help="files of 'path net' lines")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--clock-out", required=True)
    parser.add_argument("--critical-out", required=True)
    parser.add_argument("--spare-out", required=True)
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

    widths, vias = read_tech(args.tech_lef)
    sizes = read_sizes(args.cell_lef)

    units = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
    if units is None:
        sys.exit(f"fill_guard: no UNITS in {args.def_file}")

    # Wires of the guarded nets
    found = set()
    clocks = 0
    count = 0
    with open(args.clock_out, "w") as clock_out, open(args.critical_out, "w") as critical_out:
        for tokens in statements(args.def_file, "NETS"):
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            name = plain(tokens[1])
            clock = any(tokens[i] == "USE" and tokens[i + 1] == "CLOCK" for i in range(len(tokens) - 1))
            if name not in wanted and not clock:
                continue
            found.add(name)
            clocks += clock
            try:
                boxes = wires(tokens, units, widths, vias)
            except (ValueError, IndexError) as error:
                sys.exit(f"fill_guard: net {name}: {error}")
            out = clock_out if clock else critical_out
            for layer, left, bottom, right, top in boxes:
                out.write(f"{layer} {left} {bottom} {right} {top}\n")
                count += 1

    # Outlines of the spare cells
    spares = 0
    with open(args.spare_out, "w") as spare_out:
        for tokens in statements(args.def_file, "COMPONENTS"):
            if len(tokens) < 3 or tokens[0] != "-" or not tokens[1].startswith(SPARE_PREFIX):
                continue
            if "PLACED" not in tokens and "FIXED" not in tokens:
                sys.exit(f"fill_guard: spare {tokens[1]} is not placed")
            if tokens[2] not in sizes:
                sys.exit(f"fill_guard: no size of {tokens[2]} in {args.cell_lef}")
            at = tokens.index("(")
            x, y = int(tokens[at + 1]), int(tokens[at + 2])
            width, height = (int(round(value * units)) for value in sizes[tokens[2]])
            if tokens[at + 4] in ("E", "W", "FE", "FW"):
                width, height = height, width
            spare_out.write(f"Spare {x} {y} {x + width} {y + height}\n")
            spares += 1
    if spares == 0:
        sys.exit(f"fill_guard: no spare cell in {args.def_file}")

    missing = wanted - found
    print(f"fill_guard: {len(found)} nets ({clocks} clock nets), {count} wire and via boxes, "
          f"{spares} spare cells, {len(missing)} near-critical nets not in the DEF")
    if missing:
        sys.exit(f"fill_guard: first net not in the DEF: {sorted(missing)[0]}")


if __name__ == "__main__":
    main()
