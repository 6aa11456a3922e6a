# -----------------------------------------------------------------------------
# def_layout.py  Die and pins read from a DEF
# -----------------------------------------------------------------------------

class DefError(Exception):
    pass


# Shape transform of a placed pin, by orientation
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

HEADER_KEYWORDS = {
    "VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
    "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY", "PROPERTYDEFINITIONS",
    "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS",
    "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS",
    "NETS", "SCANCHAINS", "GROUPS", "STYLES", "HISTORY", "END",
}

SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS",
    "COMPONENTMASKSHIFT", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
    "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES",
}


def statements(path):
    """Yields (line number, tokens) for every statement, ';' ended."""
    tokens = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            # END lines carry no ';'
            if not tokens and words[0] == "END":
                yield number, words
                continue
            if not tokens:
                start = number
            for word in words:
                if word == ";":
                    yield start, tokens
                    tokens = []
                    start = number
                elif word.endswith(";") and not word.startswith('"'):
                    tokens.append(word[:-1])
                    yield start, tokens
                    tokens = []
                    start = number
                else:
                    tokens.append(word)
    if tokens:
        raise DefError(f"line {start}: statement without ';' at the end of the file")


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.pins = {}


def _point(tokens, index, line):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"line {line}: point expected at '{' '.join(tokens[index:index + 4])}'")
    return float(tokens[index + 1]), float(tokens[index + 2])


def _pin(tokens, line, units):
    """One statement of the PINS section: '- name + NET ... ;'"""
    if tokens[0] != "-" or len(tokens) < 2:
        raise DefError(f"line {line}: pin statement expected")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"line {line}: unread word '{tokens[index]}' in pin {pin['name']}")
        key = tokens[index + 1]
        index += 2
        if key == "NET":
            pin["net"] = tokens[index]
            index += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif key == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low = _point(tokens, index, line)
            high = _point(tokens, index + 4, line)
            index += 8
            port["shapes"].append((layer, low, high))
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise DefError(f"line {line}: pin {pin['name']} placed before any shape")
            x, y = _point(tokens, index, line)
            orientation = tokens[index + 4]
            if orientation not in ORIENTATIONS:
                raise DefError(f"line {line}: orientation '{orientation}' of pin {pin['name']}")
            port["place"] = (x, y, orientation)
            index += 5
        else:
            raise DefError(f"line {line}: unread key '+ {key}' in pin {pin['name']}")

    rects = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise DefError(f"line {line}: pin {pin['name']} has a port without placement")
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, low, high in port["shapes"]:
            corners = [turn(*low), turn(*high)]
            xs = [x + point[0] for point in corners]
            ys = [y + point[1] for point in corners]
            rects.append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
    pin["rects"] = rects
    return pin


def read(path):
    """Reads the units, the die and the pins."""
    layout = Layout()
    section = None
    for line, tokens in statements(path):
        head = tokens[0]
        if section is None:
            if head not in HEADER_KEYWORDS:
                raise DefError(f"line {line}: unread statement '{head}'")
            if head == "UNITS":
                layout.units = float(tokens[3])
            elif head == "DIEAREA":
                low = _point(tokens, 1, line)
                high = _point(tokens, 5, line)
                layout.die = tuple(value / layout.units for value in low + high)
            elif head == "END" and len(tokens) > 1 and tokens[1] == "DESIGN":
                break
            elif head in SECTIONS:
                section = head
            continue
        if head == "END":
            if len(tokens) < 2 or tokens[1] != section:
                raise DefError(f"line {line}: END of {section} expected")
            if section == "PINS":
                break
            section = None
            continue
        if head != "-":
            raise DefError(f"line {line}: statement in {section} does not start with '-'")
        if section == "PINS":
            pin = _pin(tokens, line, layout.units)
            layout.pins[pin["name"]] = pin
    if layout.units is None or layout.die is None:
        raise DefError("no UNITS or DIEAREA")
    return layout
