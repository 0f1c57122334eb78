# Drop-in comparison of two LEF abstracts

import sys
from decimal import Decimal, InvalidOperation

MACRO = "piave_sync"
HEADER_COMPARED = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "FIXEDMASK"}
PIN_COMPARED = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                "GROUNDSENSITIVITY", "TAPERRULE"}
ANTENNA = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
           "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMODEL", "ANTENNAMAXAREACAR",
           "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
SHAPES = {"RECT", "POLYGON", "PATH", "VIA"}
SUPPLY_USES = {"POWER", "GROUND"}
DETAIL_LIMIT = 12


class ParseError(Exception):
    pass


class NumberError(Exception):
    pass


def number(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise NumberError(f"expected a number, found '{text}'")
    if not value.is_finite():
        raise NumberError(f"expected a number, found '{text}'")
    if value == 0:
        return "0"
    return format(value.normalize(), "f")


def number_or_word(text):
    try:
        return number(text)
    except NumberError:
        return text


class Abstract:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        self.position = 0
        self.header = {}
        self.top = []
        self.pins = {}
        self.obs_shapes = 0
        self.antenna = 0
        self.properties = 0
        self.macros = []
        self.read()
        try:
            self.parse()
        except NumberError as error:
            raise ParseError(f"{self.path}:{self.tokens[self.position - 1][1]}: {error}")

    # Split into tokens, keeping line numbers
    def read(self):
        try:
            with open(self.path) as file:
                lines = file.readlines()
        except OSError as error:
            raise ParseError(f"cannot read {self.path}: {error.strerror}")
        for line_number, line in enumerate(lines, 1):
            column = 0
            while column < len(line):
                character = line[column]
                if character.isspace():
                    column += 1
                elif character == "#":
                    break
                elif character == '"':
                    end = line.find('"', column + 1)
                    if end < 0:
                        raise ParseError(f"{self.path}:{line_number}: unterminated string")
                    self.tokens.append((line[column:end + 1], line_number))
                    column = end + 1
                elif character == ";":
                    self.tokens.append((";", line_number))
                    column += 1
                else:
                    end = column
                    while end < len(line) and not line[end].isspace() and line[end] not in ";#":
                        end += 1
                    self.tokens.append((line[column:end], line_number))
                    column = end

    def where(self):
        if self.position < len(self.tokens):
            return f"{self.path}:{self.tokens[self.position][1]}"
        return f"{self.path}:end of file"

    def next(self):
        if self.position >= len(self.tokens):
            raise ParseError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def fail(self, message):
        self.position -= 1
        raise ParseError(f"{self.where()}: {message}")

    # Library level
    def parse(self):
        while self.position < len(self.tokens):
            keyword = self.next()
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.top.append(" ".join([keyword] + self.statement()))
            elif keyword == "UNITS":
                self.units()
            elif keyword == "PROPERTYDEFINITIONS":
                self.property_definitions()
            elif keyword == "MACRO":
                name = self.next()
                self.macros.append(name)
                self.macro(name)
            elif keyword == "END":
                if self.next() != "LIBRARY":
                    self.fail("expected END LIBRARY")
                if self.position < len(self.tokens):
                    self.position += 1
                    self.fail("text after END LIBRARY")
            else:
                self.fail(f"unparsed statement {keyword} at library level")
        if self.macros != [MACRO]:
            raise ParseError(f"{self.path}: expected the one macro {MACRO}, found {', '.join(self.macros) or 'none'}")

    def units(self):
        while True:
            keyword = self.next()
            if keyword == "END":
                if self.next() != "UNITS":
                    self.fail("expected END UNITS")
                return
            self.top.append(" ".join(["UNITS", keyword] + self.statement()))

    def property_definitions(self):
        while True:
            keyword = self.next()
            if keyword == "END":
                if self.next() != "PROPERTYDEFINITIONS":
                    self.fail("expected END PROPERTYDEFINITIONS")
                return
            self.statement()
            self.properties += 1

    # Macro header, pins and obstructions
    def macro(self, name):
        while True:
            keyword = self.next()
            if keyword in HEADER_COMPARED:
                words = self.statement()
                if keyword == "FOREIGN":
                    self.header.setdefault("FOREIGN", []).append(self.foreign(words))
                elif keyword in self.header:
                    self.fail(f"{keyword} given twice in the macro header")
                else:
                    self.header[keyword] = self.header_value(keyword, words)
            elif keyword == "PROPERTY":
                self.statement()
                self.properties += 1
            elif keyword == "PIN":
                pin = self.next()
                if pin in self.pins:
                    self.fail(f"pin {pin} given twice")
                self.pins[pin] = self.pin(pin)
            elif keyword == "OBS":
                self.obs_shapes += len(self.geometry())
            elif keyword == "END":
                if self.next() != name:
                    self.fail(f"expected END {name}")
                return
            else:
                self.fail(f"unparsed statement {keyword} in the header of macro {name}")

    def header_value(self, keyword, words):
        if keyword == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                self.fail("SIZE must read SIZE width BY height ;")
            return f"{number(words[0])} BY {number(words[2])}"
        if keyword == "ORIGIN":
            if len(words) != 2:
                self.fail("ORIGIN must read ORIGIN x y ;")
            return " ".join(number(word) for word in words)
        if keyword == "SYMMETRY":
            return " ".join(sorted(words))
        return " ".join(words)

    def foreign(self, words):
        if not words or len(words) > 4:
            self.fail("FOREIGN must read FOREIGN name [x y [orientation]] ;")
        x, y = (words[1], words[2]) if len(words) >= 3 else ("0", "0")
        orientation = words[3] if len(words) == 4 else "N"
        return f"{words[0]} {number(x)} {number(y)} {orientation}"

    def pin(self, name):
        attributes = {}
        ports = []
        while True:
            keyword = self.next()
            if keyword in PIN_COMPARED:
                attributes[keyword] = " ".join(self.statement())
            elif keyword in ANTENNA:
                self.statement()
                self.antenna += 1
            elif keyword == "PROPERTY":
                self.statement()
                self.properties += 1
            elif keyword == "PORT":
                ports.append(tuple(sorted(self.geometry(port=True))))
            elif keyword == "END":
                if self.next() != name:
                    self.fail(f"expected END {name}")
                return {"attributes": attributes, "ports": sorted(ports)}
            else:
                self.fail(f"unparsed statement {keyword} in pin {name}")

    # PORT and OBS bodies, each shape as one normalised line
    def geometry(self, port=False):
        shapes = []
        layer = None
        width = None
        port_class = None
        while True:
            keyword = self.next()
            if keyword == "END":
                if port_class:
                    shapes.append(f"CLASS {port_class}")
                return shapes
            words = self.statement()
            if keyword == "LAYER":
                if not words:
                    self.fail("LAYER without a name")
                layer = " ".join(words[:1] + [number_or_word(word) for word in words[1:]])
                width = None
            elif keyword == "WIDTH":
                if len(words) != 1:
                    self.fail("WIDTH must read WIDTH value ;")
                width = number(words[0])
            elif keyword == "CLASS" and port:
                port_class = " ".join(words)
            elif keyword in SHAPES:
                shapes.append(self.shape(keyword, words, layer, width))
            else:
                self.fail(f"unparsed statement {keyword} in {'PORT' if port else 'OBS'}")

    def shape(self, keyword, words, layer, width):
        mask = ""
        if words[:1] == ["MASK"]:
            if len(words) < 2:
                self.fail("MASK without a number")
            mask = f" MASK {words[1]}"
            words = words[2:]
        if "ITERATE" in words:
            self.fail(f"{keyword} ITERATE is not handled")
        if keyword == "VIA":
            if len(words) != 3:
                self.fail("VIA must read VIA x y name ;")
            return f"VIA{mask} {number(words[0])} {number(words[1])} {words[2]}"
        if layer is None:
            self.fail(f"{keyword} before any LAYER")
        values = [Decimal(number(word)) for word in words]
        if keyword == "RECT":
            if len(values) != 4:
                self.fail("RECT must have four numbers")
            x1, x2 = sorted(values[0::2])
            y1, y2 = sorted(values[1::2])
            values = [x1, y1, x2, y2]
        elif len(values) % 2 or len(values) < (6 if keyword == "POLYGON" else 2):
            self.fail(f"{keyword} has an odd or short list of coordinates")
        text = " ".join(number(str(value)) for value in values)
        if keyword == "PATH":
            if width is None:
                self.fail("PATH without a WIDTH")
            return f"{layer}{mask} PATH WIDTH {width} {text}"
        return f"{layer}{mask} {keyword} {text}"

    def outline(self):
        outline = {keyword: value for keyword, value in self.header.items() if keyword != "FOREIGN"}
        outline.setdefault("ORIGIN", "0 0")
        if "FOREIGN" in self.header:
            outline["FOREIGN"] = ", ".join(sorted(self.header["FOREIGN"]))
        return outline

    def is_supply(self, name):
        return self.pins[name]["attributes"].get("USE") in SUPPLY_USES


def shape_order(shape):
    return [(0, Decimal(word), "") if word[:1].isdigit() or word[:1] == "-" else (1, 0, word) for word in shape.split()]


def shape_count(pin):
    return sum(len([shape for shape in port if not shape.startswith("CLASS ")]) for port in pin["ports"])


def layers(pin):
    return sorted({shape.split()[0] for port in pin["ports"] for shape in port if not shape.startswith("CLASS ")})


def names(pins):
    listed = ", ".join(pins[:DETAIL_LIMIT])
    if len(pins) > DETAIL_LIMIT:
        listed += f" and {len(pins) - DETAIL_LIMIT} more"
    return listed


# List how two pins differ
def pin_differences(name, old, new):
    lines = []
    for keyword in sorted(set(old["attributes"]) | set(new["attributes"])):
        before = old["attributes"].get(keyword, "(none)")
        after = new["attributes"].get(keyword, "(none)")
        if before != after:
            lines.append(f"  {name}: {keyword} {before} in old, {after} in new")
    if old["ports"] != new["ports"]:
        if len(old["ports"]) != len(new["ports"]):
            lines.append(f"  {name}: {len(old['ports'])} PORTs in old, {len(new['ports'])} in new")
        old_shapes = sorted((shape for port in old["ports"] for shape in port), key=shape_order)
        new_shapes = sorted((shape for port in new["ports"] for shape in port), key=shape_order)
        only_old = [shape for shape in old_shapes if shape not in new_shapes]
        only_new = [shape for shape in new_shapes if shape not in old_shapes]
        for side, shapes in (("old", only_old), ("new", only_new)):
            for shape in shapes[:DETAIL_LIMIT]:
                lines.append(f"  {name}: only in {side}: {shape}")
            if len(shapes) > DETAIL_LIMIT:
                lines.append(f"  {name}: and {len(shapes) - DETAIL_LIMIT} more shapes only in {side}")
        if not only_old and not only_new:
            lines.append(f"  {name}: the same shapes grouped into PORTs differently")
    return lines


# Print the differences of the first pins, return the names of all that differ
def compare_pins(pin_names, old, new):
    differing = []
    for name in pin_names:
        lines = pin_differences(name, old.pins[name], new.pins[name])
        if lines:
            differing.append(name)
            if len(differing) <= DETAIL_LIMIT:
                print("\n".join(lines))
    if len(differing) > DETAIL_LIMIT:
        print(f"  and {len(differing) - DETAIL_LIMIT} more pins differ")
    return differing


def main():
    if len(sys.argv) != 3:
        print("usage: python3 scripts/compare_abstract.py OLD.lef NEW.lef")
        return 2

    # Read both abstracts
    sides = {}
    for side, path in (("old", sys.argv[1]), ("new", sys.argv[2])):
        print(f"abstract: reading {side} {path}")
        try:
            abstract = Abstract(path)
        except ParseError as error:
            print(f"ERROR {error}")
            return 2
        supply = [name for name in abstract.pins if abstract.is_supply(name)]
        print(f"abstract: {side} has macro {MACRO} with {len(abstract.pins)} pins "
              f"({len(abstract.pins) - len(supply)} signal, {len(supply)} supply: {', '.join(supply) or 'none'})")
        print(f"abstract: {side} library lines {'; '.join(abstract.top) or 'none'}")
        sides[side] = abstract
    old, new = sides["old"], sides["new"]

    # Note what is not compared
    print(f"ignored: OBS geometry, {old.obs_shapes} shapes in old, {new.obs_shapes} in new")
    print(f"ignored: antenna figures, {old.antenna} statements in old, {new.antenna} in new")
    print(f"ignored: property lines, {old.properties} in old, {new.properties} in new")
    passed = 0
    failed = 0

    # Compare the outline
    old_outline, new_outline = old.outline(), new.outline()
    differences = []
    for keyword in sorted(set(old_outline) | set(new_outline)):
        before = old_outline.get(keyword, "(none)")
        after = new_outline.get(keyword, "(none)")
        if before == after:
            print(f"  outline {keyword} {before}")
        else:
            print(f"  outline {keyword}: {before} in old, {after} in new")
            differences.append(keyword)
    if differences:
        print(f"FAIL outline: {', '.join(differences)} {'differs' if len(differences) == 1 else 'differ'}")
        failed += 1
    else:
        print(f"PASS outline: {', '.join(f'{keyword} {value}' for keyword, value in sorted(old_outline.items()))}")
        passed += 1

    # Compare the pin names
    # Pins are matched by name and not by position, because the abstract
    # writer puts the supply pins first in one release and last in another.
    only_old = sorted(set(old.pins) - set(new.pins))
    only_new = sorted(set(new.pins) - set(old.pins))
    common = [name for name in old.pins if name in new.pins]
    if only_old or only_new:
        if only_old:
            print(f"  pins only in old: {names(only_old)}")
        if only_new:
            print(f"  pins only in new: {names(only_new)}")
        print(f"FAIL pin set: {len(only_old)} pins only in old, {len(only_new)} only in new, {len(common)} in both")
        failed += 1
    else:
        print(f"PASS pin set: the same {len(common)} pin names")
        passed += 1

    # Compare each signal pin
    supply = [name for name in common if old.is_supply(name) or new.is_supply(name)]
    signal = [name for name in common if name not in supply]
    differing = compare_pins(signal, old, new)
    if differing:
        print(f"FAIL per-pin shapes: {len(differing)} of {len(signal)} signal pins differ: {names(differing)}")
        failed += 1
    elif not signal:
        print("FAIL per-pin shapes: no signal pin in both abstracts")
        failed += 1
    else:
        shapes = sum(shape_count(old.pins[name]) for name in signal)
        print(f"PASS per-pin shapes: {len(signal)} signal pins with {shapes} shapes have the same "
              f"DIRECTION, USE, layers and shapes")
        passed += 1

    # Compare the supply straps
    for name in supply:
        print(f"  {name}: {shape_count(old.pins[name])} shapes on {', '.join(layers(old.pins[name]))} in old, "
              f"{shape_count(new.pins[name])} on {', '.join(layers(new.pins[name]))} in new")
    missing = [name for name in only_old + only_new
               if (name in old.pins and old.is_supply(name)) or (name in new.pins and new.is_supply(name))]
    differing = compare_pins(supply, old, new)
    if differing or missing:
        print(f"FAIL supply straps: {', '.join(differing + missing)} differ or are missing on one side")
        failed += 1
    elif not supply:
        print("FAIL supply straps: neither abstract has a POWER or GROUND pin")
        failed += 1
    else:
        straps = sum(shape_count(old.pins[name]) for name in supply)
        print(f"PASS supply straps: {', '.join(supply)} have the same {straps} straps")
        passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
