# Pin list from the PINS section of a DEF

import sys
from decimal import Decimal, InvalidOperation

SUPPLY_USES = {"POWER", "GROUND"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
IGNORED = {"ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
           "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
           "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR", "NETEXPR", "SUPPLYSENSITIVITY",
           "GROUNDSENSITIVITY"}

# Orientation as the image of a point relative to the pin's location
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def integer(text, what):
    try:
        return int(Decimal(text))
    except (InvalidOperation, ValueError):
        raise DefError(f"{what}: expected a number, found '{text}'")


def split(line):
    tokens = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
        elif line[position] == '"':
            end = line.find('"', position + 1)
            if end < 0:
                raise DefError("unterminated string")
            tokens.append(line[position:end + 1])
            position = end + 1
        else:
            end = position
            while end < len(line) and not line[end].isspace():
                end += 1
            tokens.append(line[position:end])
            position = end
    if "#" in tokens:
        tokens = tokens[:tokens.index("#")]
    return tokens


# Read the header and the PINS section, stopping at END PINS
def read_def(path):
    units = None
    die_area = None
    declared = None
    records = []
    record = None
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            try:
                tokens = split(line)
            except DefError as error:
                raise DefError(f"{path}:{line_number}: {error}")
            if not tokens:
                continue
            where = f"{path}:{line_number}"
            if declared is None:
                if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = integer(tokens[3], where)
                elif tokens[0] == "DIEAREA":
                    die_area = " ".join(tokens[1:]).rstrip(" ;")
                elif tokens[0] == "PINS":
                    declared = integer(tokens[1], where)
                continue
            if tokens[:2] == ["END", "PINS"]:
                if record is not None:
                    raise DefError(f"{where}: END PINS inside pin {record[0][0]}")
                return units, die_area, declared, records
            for token in tokens:
                if record is None:
                    if token != "-":
                        raise DefError(f"{where}: expected '-' to start a pin, found '{token}'")
                    record = [[], line_number]
                elif token == ";":
                    records.append(record)
                    record = None
                else:
                    record[0].append(token)
    if declared is None:
        raise DefError(f"{path}: no PINS section")
    raise DefError(f"{path}: no END PINS")


def point(tokens, index, where):
    if len(tokens) < index + 4 or tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"{where}: expected a point ( x y )")
    return integer(tokens[index + 1], where), integer(tokens[index + 2], where)


# Split one pin into its attributes and its ports
def parse_pin(tokens, where):
    name = tokens[0]
    where = f"{where} pin {name}"
    groups = []
    for token in tokens[1:]:
        if token == "+":
            groups.append([])
        elif not groups:
            raise DefError(f"{where}: expected '+', found '{token}'")
        else:
            groups[-1].append(token)
    pin = {"name": name, "use": "SIGNAL", "direction": None, "special": False, "ports": []}
    port = None
    for group in groups:
        if not group:
            raise DefError(f"{where}: empty '+' statement")
        keyword = group[0]
        if keyword in ("NET", "DIRECTION", "USE"):
            if len(group) != 2:
                raise DefError(f"{where}: {keyword} takes one value")
            pin[keyword.lower()] = group[1]
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword in IGNORED:
            continue
        elif keyword == "PORT":
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            port["shapes"].append(parse_shape(group, where))
        elif keyword in PLACEMENTS:
            if port is None:
                raise DefError(f"{where}: {keyword} before any shape")
            if port["placement"] is not None:
                raise DefError(f"{where}: a port placed twice")
            x, y = point(group, 1, where)
            if len(group) != 6 or group[5] not in ORIENTATIONS:
                raise DefError(f"{where}: {keyword} must end in one of {' '.join(ORIENTATIONS)}")
            port["placement"] = (x, y, group[5])
        else:
            raise DefError(f"{where}: unparsed statement + {keyword}")
    return pin


def parse_shape(group, where):
    keyword = group[0]
    if len(group) < 2:
        raise DefError(f"{where}: {keyword} without a name")
    index = 2
    while index < len(group) and group[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        index += 2
    if keyword == "LAYER":
        if len(group) != index + 8:
            raise DefError(f"{where}: LAYER must give two points")
        first = point(group, index, where)
        second = point(group, index + 4, where)
        return ("LAYER", group[1], first, second)
    return (keyword, group[1], None, None)


def microns(value, units):
    result = Decimal(value) / Decimal(units)
    return "0" if result == 0 else format(result.normalize(), "f")


def main():
    if len(sys.argv) != 3:
        print("usage: python3 scripts/pin_list.py FINAL.def OUT.tsv")
        return 2
    def_path, out_path = sys.argv[1:]

    # Read the pins
    print(f"pins: reading the PINS section of {def_path}")
    try:
        units, die_area, declared, records = read_def(def_path)
        if units is None or die_area is None:
            raise DefError(f"{def_path}: UNITS or DIEAREA missing before PINS")
        pins = [parse_pin(tokens, f"{def_path}:{line_number}") for tokens, line_number in records]
    except OSError as error:
        print(f"ERROR cannot read {def_path}: {error.strerror}")
        return 1
    except DefError as error:
        print(f"ERROR {error}")
        return 1
    print(f"pins: UNITS DISTANCE MICRONS {units}, DIEAREA {die_area}")
    if len(pins) != declared:
        print(f"ERROR {def_path}: PINS declares {declared} pins, the section holds {len(pins)}")
        return 1

    # Place each signal pin's rectangle
    rows = []
    skipped = []
    try:
        for pin in pins:
            name = pin["name"]
            if pin["use"] in SUPPLY_USES:
                skipped.append(name)
                continue
            if pin["direction"] is None:
                raise DefError(f"pin {name} has no DIRECTION")
            shapes = [shape for port in pin["ports"] for shape in port["shapes"]]
            if len(pin["ports"]) != 1 or len(shapes) != 1 or shapes[0][0] != "LAYER":
                raise DefError(f"pin {name} must have exactly one port with one LAYER rectangle")
            if pin["ports"][0]["placement"] is None:
                raise DefError(f"pin {name} is not placed")
            _, layer, first, second = shapes[0]
            x, y, orientation = pin["ports"][0]["placement"]
            corners = [ORIENTATIONS[orientation](*corner) for corner in (first, second)]
            xs = sorted(x + corner[0] for corner in corners)
            ys = sorted(y + corner[1] for corner in corners)
            box = [xs[0], ys[0], xs[1], ys[1]]
            rows.append([name, pin["direction"], layer] + [microns(value, units) for value in box])
    except DefError as error:
        print(f"ERROR {def_path}: {error}")
        return 1
    print(f"pins: {len(pins)} pins, {len(rows)} signal pins listed, "
          f"{len(skipped)} supply pins skipped ({', '.join(skipped) or 'none'})")
    if not rows:
        print(f"ERROR {def_path}: no signal pins")
        return 1

    # Count the pins on each edge of a rectangular die
    die = [token for token in die_area.split() if token not in "()"]
    if len(die) == 4:
        left, bottom, right, top = (microns(integer(value, def_path), units) for value in die)
        edges = {"west": 0, "east": 0, "south": 0, "north": 0, "inside": 0}
        for row in rows:
            x1, y1, x2, y2 = row[3:]
            edge = ("west" if x1 == left else "east" if x2 == right else
                    "south" if y1 == bottom else "north" if y2 == top else "inside")
            edges[edge] += 1
        print("pins: " + ", ".join(f"{edge} {count}" for edge, count in edges.items()))

    # Write the list
    try:
        with open(out_path, "w") as file:
            file.write(f"# generated by scripts/pin_list.py from {def_path}, "
                       f"DIEAREA {die_area}, UNITS DISTANCE MICRONS {units}, rectangles in microns\n")
            file.write("name\tdirection\tlayer\tx1\ty1\tx2\ty2\n")
            for row in rows:
                file.write("\t".join(row) + "\n")
    except OSError as error:
        print(f"ERROR cannot write {out_path}: {error.strerror}")
        return 1
    print(f"pins: wrote {len(rows)} pins to {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
