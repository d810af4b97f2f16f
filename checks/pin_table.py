"""Pin table of the top from its DEF, in reStructuredText.

Usage: pin_table.py DEF RUN [OUTPUT] [--partition MASTER]
"""
import argparse
import re
import sys

ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "BEGINEXT")
COMPONENT_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "UNPLACED": 0}
SIDE_ORDER = ["west", "south", "east", "north"]


class DefError(Exception):
    pass


class Statement:
    def __init__(self, tokens, texts):
        self.tokens = [token for _, token in tokens]
        self.lines = [line for line, _ in tokens]
        self.texts = texts
        self.position = 0

    def fail(self, text):
        line = self.lines[min(max(self.position - 1, 0), len(self.lines) - 1)]
        raise DefError(f"line {line}: {text}: {self.texts[line]}")

    def done(self):
        return self.position >= len(self.tokens)

    def peek(self):
        return None if self.done() else self.tokens[self.position]

    def take(self, wanted="a token"):
        if self.done():
            self.fail(f"statement ends where {wanted} was expected")
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, token):
        found = self.take(f"'{token}'")
        if found != token:
            self.fail(f"expected '{token}', found {found}")

    def number(self):
        token = self.take("a number")
        try:
            return int(token)
        except ValueError:
            try:
                return float(token)
            except ValueError:
                self.fail(f"expected a number, found {token}")

    def point(self):
        self.expect("(")
        x = self.number()
        y = self.number()
        self.expect(")")
        return x, y

    def orient(self):
        token = self.take("an orientation")
        if token not in ORIENTS:
            self.fail(f"unknown orientation {token}")
        return token


def read_statements(lines, start, section):
    """Statements of one section up to its END line, and the index after that line."""
    statements = []
    tokens = []
    texts = {}
    index = start
    while index < len(lines):
        number, text = index + 1, lines[index].split("#", 1)[0].strip()
        index += 1
        words = text.split()
        if not words:
            continue
        if words[0] == "END" and not tokens:
            if words[1:2] != [section]:
                raise DefError(f"line {number}: expected END {section}: {text}")
            return statements, index
        if not tokens and words[0] != "-":
            raise DefError(f"line {number}: a {section} entry must begin with '-': {text}")
        texts[number] = text
        for word in words:
            if word.endswith(";") and word != ";":
                tokens += [(number, word[:-1]), (number, ";")]
            else:
                tokens.append((number, word))
        if tokens[-1][1] == ";":
            if any(token == ";" for _, token in tokens[:-1]):
                raise DefError(f"line {number}: two entries on one line: {text}")
            statements.append(Statement(tokens[:-1], texts))
            tokens = []
            texts = {}
    raise DefError(f"the file ends inside {section} (no END {section} line)")


def parse_component(statement):
    statement.expect("-")
    name = statement.take("a component name")
    master = statement.take("a master name")
    place = None
    while not statement.done():
        statement.expect("+")
        keyword = statement.take("an option")
        if keyword in ("PLACED", "FIXED", "COVER"):
            x, y = statement.point()
            place = (keyword, x, y, statement.orient())
        elif keyword == "HALO":
            if statement.peek() == "SOFT":
                statement.take()
            for _ in range(4):
                statement.number()
        elif keyword == "ROUTEHALO":
            statement.number()
            statement.take("a layer")
            statement.take("a layer")
        elif keyword == "PROPERTY":
            statement.take("a property name")
            statement.take("a property value")
        elif keyword in COMPONENT_OPTIONS:
            for _ in range(COMPONENT_OPTIONS[keyword]):
                statement.take(f"the value of {keyword}")
        else:
            statement.fail(f"unknown component option {keyword}")
    return name, master, place


def parse_pin(statement):
    statement.expect("-")
    pin = {"name": statement.take("a pin name"), "direction": "", "use": "SIGNAL", "ports": []}
    shapes = []
    while not statement.done():
        statement.expect("+")
        keyword = statement.take("an option")
        if keyword == "NET":
            statement.take("a net name")
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = statement.take("a direction")
        elif keyword == "USE":
            pin["use"] = statement.take("a use")
        elif keyword == "PORT":
            if shapes:
                pin["ports"].append((shapes, None))
            shapes = []
        elif keyword == "LAYER":
            layer = statement.take("a layer")
            while statement.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                statement.take()
                statement.number()
            shapes.append((layer, statement.point(), statement.point()))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y = statement.point()
            pin["ports"].append((shapes, (x, y, statement.orient())))
            shapes = []
        elif keyword in ("POLYGON", "VIA"):
            statement.fail(f"{keyword} pin shapes are not read")
        else:
            statement.fail(f"unknown pin option {keyword}")
    if shapes:
        pin["ports"].append((shapes, None))
    return pin


def read_def(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise DefError(f"cannot read the file ({error.strerror})")
    design = {"components": None, "pins": None}
    index = 0
    while index < len(lines):
        number, text = index + 1, lines[index].split("#", 1)[0].strip()
        index += 1
        words = text.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "DESIGN":
            if len(words) != 3 or words[2] != ";":
                raise DefError(f"line {number}: cannot read the design name: {text}")
            design["name"] = words[1]
        elif keyword == "UNITS":
            match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", " ".join(words))
            if match is None:
                raise DefError(f"line {number}: cannot read the units: {text}")
            design["dbu"] = int(match[1])
        elif keyword == "DIEAREA":
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if len(points) < 2 or not text.endswith(";"):
                raise DefError(f"line {number}: cannot read the die area: {text}")
            xs = [int(x) for x, _ in points]
            ys = [int(y) for _, y in points]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif keyword in ("COMPONENTS", "PINS"):
            match = re.fullmatch(keyword + r" (\d+) ;", " ".join(words))
            if match is None:
                raise DefError(f"line {number}: cannot read the {keyword} count: {text}")
            statements, index = read_statements(lines, index, keyword)
            if len(statements) != int(match[1]):
                raise DefError(f"line {number}: {keyword} gives {match[1]} entries, the section holds {len(statements)}")
            parse = parse_component if keyword == "COMPONENTS" else parse_pin
            design[keyword.lower()] = [parse(statement) for statement in statements]
        elif keyword in SECTIONS:
            end = f"END {keyword}"
            while index < len(lines) and lines[index].strip() != end:
                index += 1
            if index == len(lines):
                raise DefError(f"the file ends inside {keyword} (no {end} line)")
            index += 1
        elif keyword == "END" and words[1:2] == ["DESIGN"]:
            design["ended"] = True
    for key, text in (("name", "DESIGN"), ("dbu", "UNITS"), ("die", "DIEAREA"), ("components", "COMPONENTS"),
                      ("pins", "PINS"), ("ended", "END DESIGN")):
        if design.get(key) is None:
            raise DefError(f"no {text} line")
    return design


def edge_shapes(pin, die):
    """(side, layer, low, high) of every shape of the pin that touches the die's edge, in DEF units."""
    found = []
    for shapes, place in pin["ports"]:
        if place is None:
            continue
        x0, y0, orient = place
        for layer, (x1, y1), (x2, y2) in shapes:
            corners = [ORIENTS[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
            left = x0 + min(x for x, _ in corners)
            right = x0 + max(x for x, _ in corners)
            bottom = y0 + min(y for _, y in corners)
            top = y0 + max(y for _, y in corners)
            if left <= die[0]:
                found.append(("west", layer, bottom, top))
            if right >= die[2]:
                found.append(("east", layer, bottom, top))
            if bottom <= die[1]:
                found.append(("south", layer, left, right))
            if top >= die[3]:
                found.append(("north", layer, left, right))
    return found


def microns(value, dbu):
    text = f"{value / dbu:,.3f}"
    return text[:-1] if text.endswith("0") else text


def layer_text(run):
    layers = {member[0] % 2 if member[0] is not None else 0: member[3] for member in run}
    if len(set(layers.values())) == 1:
        return run[0][3]
    return f"{layers[0]} (even bits), {layers[1]} (odd bits)"


def alternates(layers):
    return len(layers) > 1 and layers[0] != layers[1] and all(
        layer == layers[index % 2] for index, layer in enumerate(layers))


def signal_rows(pins, die, dbu):
    """One row a port or a run of bus bits that lie on one side and keep to one layer or alternate two."""
    bits = {}
    for pin in pins:
        if not any(place for _, place in pin["ports"]):
            raise DefError(f"pin {pin['name']} is not placed")
        if not any(shapes for shapes, _ in pin["ports"]):
            raise DefError(f"pin {pin['name']} has no shapes")
        shapes = edge_shapes(pin, die)
        sides = {side for side, _, _, _ in shapes}
        if len(sides) != 1:
            where = "no die edge" if not sides else "more than one die edge"
            raise DefError(f"pin {pin['name']} touches {where}")
        side = sides.pop()
        layers = sorted({layer for _, layer, _, _ in shapes})
        if len(layers) != 1:
            raise DefError(f"pin {pin['name']} has shapes on {', '.join(layers)}")
        centre = sum(low + high for _, _, low, high in shapes) / (2 * len(shapes))
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (match[1], int(match[2])) if match else (pin["name"], None)
        bits.setdefault(base, []).append((bit, pin["direction"].lower(), side, layers[0], centre))
    rows = []
    for base, members in bits.items():
        members.sort(key=lambda member: -1 if member[0] is None else member[0])
        runs = []
        for member in members:
            if runs and member[0] is not None:
                run = runs[-1]
                last = run[-1]
                layers = [item[3] for item in run] + [member[3]]
                if (member[0] == last[0] + 1 and member[1:3] == last[1:3]
                        and (len(set(layers)) == 1 or alternates(layers))):
                    run.append(member)
                    continue
            runs.append([member])
        for run in runs:
            low, high = run[0], run[-1]
            if low[0] is None:
                name = base
            elif low is high:
                name = f"{base}[{low[0]}]"
            else:
                name = f"{base}[{high[0]}:{low[0]}]"
            centres = [item[4] for item in run]
            position = microns(min(centres), dbu)
            if len(run) > 1:
                position += f" to {microns(max(centres), dbu)}"
            rows.append((SIDE_ORDER.index(low[2]), min(centres), name, low[1], low[2],
                         layer_text(run), position))
    rows.sort()
    return [row[2:] for row in rows]


def supply_rows(pins, die, dbu):
    """One row a supply pin, side and layer, with the spans where its shapes meet the die's edge."""
    rows = []
    for pin in pins:
        spans = {}
        for side, layer, low, high in edge_shapes(pin, die):
            spans.setdefault((SIDE_ORDER.index(side), layer), set()).add((low, high))
        # Pieces of one ring segment share their span, so each span is listed once
        for (order, layer), found in sorted(spans.items()):
            text = ", ".join(f"{microns(low, dbu)} to {microns(high, dbu)}" for low, high in sorted(found))
            rows.append((pin["name"], pin["direction"].lower(), SIDE_ORDER[order], layer, text))
        if not spans:
            rows.append((pin["name"], pin["direction"].lower(), "none", "", ""))
    return rows


def list_table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + [(f"``{row[0]}``",) + tuple(row[1:]) for row in rows]:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}".rstrip())
    return lines


def render(design, run, partition):
    dbu = design["dbu"]
    die = design["die"]
    sites = [(name, place) for name, master, place in design["components"] if master == partition]
    if not sites:
        raise DefError(f"no instance of {partition} in COMPONENTS")
    unplaced = [name for name, place in sites if place is None]
    if unplaced:
        raise DefError(f"{', '.join(unplaced)} not placed")
    signals = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")]

    lines = [f'.. Generated by checks/pin_table.py from the DEF of the routed top, run "{run}".', ""]
    lines.append(f"The die of ``{design['name']}`` measures {microns(die[2] - die[0], dbu)} x "
                 f"{microns(die[3] - die[1], dbu)} um. Positions are in um from the die's southwest corner, "
                 "along the edge that a pin lies on, and give the pin's centre.")
    lines.append("")

    site_rows = [(name, f"{microns(place[1] - die[0], dbu)}, {microns(place[2] - die[1], dbu)}",
                  f"{ORIENT_NAMES[place[3]]} ({place[3]})") for name, place in sorted(sites)]
    lines += list_table([20, 40, 40], (f"Instance of {partition}", "Lower-left corner (um)", "Orientation"), site_rows)
    lines.append("")

    rows = signal_rows(signals, die, dbu)
    lines += list_table([30, 15, 10, 25, 20], ("Port", "Direction", "Side", "Layers", "Position (um)"), rows)
    lines.append("")

    lines.append("The supply pins are the power ring and the grid's straps. The table gives the spans where "
                 "they meet the die's edge, which is where the ring can be joined.")
    lines.append("")
    lines += list_table([10, 10, 10, 20, 50], ("Pin", "Direction", "Side", "Layer", "Span (um)"),
                        supply_rows(supplies, die, dbu))
    return "\n".join(lines) + "\n", len(signals), len(rows)


def main():
    parser = argparse.ArgumentParser(description="Pin table of the top from its DEF, in reStructuredText")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("run", metavar="RUN", help="name of the run that made the DEF")
    parser.add_argument("output", metavar="OUTPUT", nargs="?", help="file to write instead of standard output")
    parser.add_argument("--partition", default="ra_site", help="master of the partitions (default ra_site)")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_path)
        text, ports, rows = render(design, arguments.run, arguments.partition)
    except DefError as error:
        sys.exit(f"pin_table.py: {arguments.def_path}: {error}")

    if arguments.output is None:
        sys.stdout.write(text)
    else:
        with open(arguments.output, "w") as stream:
            stream.write(text)
        print(f"{arguments.output}: {ports} ports in {rows} rows")


if __name__ == "__main__":
    main()
