#!/usr/bin/env python3
"""Holds a level's DEF and flow settings to its floorplan and scan targets.

Each level has its targets in LEVELS and a list of checks. A check returns a
list of faults, and any fault makes the script exit with 1. A file that can't
be read is a fault too.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

LEVELS = {
    "sru_tile": {
        "utilization": (0.60, 0.05),
        "layers": ("M1", "M6"),
        "supply_layers": {"M6"},
        "sides": {"INPUT": "north", "OUTPUT": "south"},
        "west_share": 0.4,
        "chains": 8,
        "port_register_um": 12.0,
    },
}

REPEATER = re.compile(r"^(BUF|INV|HB)")
SCAN_FLOP = re.compile(r"^SDF")


# DEF orientations as (x, y) -> (a x + b y, c x + d y)
ORIENTS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found.group(1)) if found else None


# Readers

def read_lef_sizes(paths):
    """Width and height of every macro and site."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE") and not line.startswith(" "):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def def_statements(path, section):
    """The statements of one DEF section, each as a list of words."""
    statements = []
    inside = False
    words = []
    with open(path) as text:
        for line in text:
            if not inside:
                inside = re.match(rf"\s*{section}\b", line) is not None
                continue
            if re.match(rf"\s*END\s+{section}\b", line):
                break
            words += line.split()
            if words and words[-1] == ";":
                statements.append(words[:-1])
                words = []
    return statements


class Layout:
    def __init__(self, path):
        self.path = path
        with open(path) as text:
            head = text.read(200000)
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", head, re.M)
        self.components = {}
        self.places = {}
        for words in def_statements(path, "COMPONENTS"):
            self.components[words[1]] = words[2]
            for status in ("PLACED", "FIXED"):
                if status in words:
                    index = words.index(status)
                    self.places[words[1]] = (int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu)
        self.pins = []
        for words in def_statements(path, "PINS"):
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "layers": set(), "box": None}
            rect = None
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].add(words[index + 1])
                    if rect is None:
                        rect = [int(words[index + value]) for value in (3, 4, 7, 8)]
                elif word in ("PLACED", "FIXED", "COVER") and pin["box"] is None and rect:
                    x, y = int(words[index + 2]), int(words[index + 3])
                    a, b, c, d = ORIENTS[words[index + 5]]
                    xs = [x + a * rect[i] + b * rect[j] for i, j in ((0, 1), (2, 3))]
                    ys = [y + c * rect[i] + d * rect[j] for i, j in ((0, 1), (2, 3))]
                    pin["box"] = [min(xs) / self.dbu, min(ys) / self.dbu, max(xs) / self.dbu, max(ys) / self.dbu]
            self.pins.append(pin)
        self.nets = {}
        for words in def_statements(path, "NETS"):
            terms = []
            index = 2
            while index < len(words) and words[index] == "(":
                terms.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[words[1]] = terms
        self.special_layers = set()
        for words in def_statements(path, "SPECIALNETS"):
            for index, word in enumerate(words[:-1]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and layer_number(words[index + 1]):
                    self.special_layers.add(words[index + 1])

    def core_area(self, sizes):
        area = 0.0
        for site, count_x, count_y in self.rows:
            width, height = sizes[site]
            area += int(count_x) * int(count_y) * width * height
        return area


# Shapes against the outline

class DefError(ValueError):
    pass


LEF_NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE", "ARRAY"}
LEF_KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE", "IRDROP"}


def read_lef_geometry(paths):
    """Default width and wire extension of each layer, the box of each via on each of its
    layers, and the size of each macro and site, all in um."""
    geometry = {"widths": {}, "extensions": {}, "vias": {}, "sizes": {}}
    for path in paths:
        block = end = layer = None
        with open(path) as text:
            for number, line in enumerate(text, 1):
                words = line.split("#")[0].split()
                if not words:
                    continue
                if block is None:
                    if words[-1].endswith(";") or words[0] == "END":
                        continue
                    if words[0] in LEF_NAMED_BLOCKS and len(words) >= 2:
                        block, end = words[0], words[1]
                    elif words[0] in LEF_KEYWORD_BLOCKS:
                        block, end = words[0], words[0]
                    else:
                        raise DefError(f"{path} line {number}: no reader for the LEF block {words[0]}")
                    if block == "VIA":
                        geometry["vias"][end] = {}
                    continue
                if words[:2] == ["END", end]:
                    block = end = layer = None
                elif block == "LAYER":
                    if words[0] == "WIDTH" and len(words) == 3 and end not in geometry["widths"]:
                        geometry["widths"][end] = float(words[1])
                    elif words[0] == "WIREEXTENSION":
                        geometry["extensions"][end] = float(words[1])
                elif block == "VIA":
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        box = [float(value) for value in words[-5:-1]]
                        known = geometry["vias"][end].get(layer)
                        geometry["vias"][end][layer] = merge(known, box) if known else box
                    elif words[0] not in ("DEFAULT", "RESISTANCE", "PROPERTY"):
                        raise DefError(f"{path} line {number}: no reader for {words[0]} in the via {end}")
                elif block in ("MACRO", "SITE") and words[0] == "SIZE":
                    geometry["sizes"][end] = (float(words[1]), float(words[3]))
    return geometry


def merge(box, other):
    return [min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3])]


def turn(box, orient):
    a, b, c, d = ORIENTS[orient]
    xs = (a * box[0] + b * box[1], a * box[2] + b * box[3])
    ys = (c * box[0] + d * box[1], c * box[2] + d * box[3])
    return [min(xs), min(ys), max(xs), max(ys)]


def shift(box, x, y):
    return [box[0] + x, box[1] + y, box[2] + x, box[3] + y]


class Statement:
    """The words of one DEF statement. A word that the reader does not expect is an error
    that names its line."""

    def __init__(self, words, lines, path):
        self.words, self.lines, self.path, self.index = words, lines, path, 0

    def line(self, index=None):
        index = min(self.index if index is None else index, len(self.words) - 1)
        return next(number for start, number in reversed(self.lines) if start <= index)

    def fail(self, what):
        word = self.words[self.index] if self.index < len(self.words) else "the end of the statement"
        raise DefError(f"{self.path} line {self.line()}: {what}, found {word}")

    def more(self):
        return self.index < len(self.words)

    def peek(self, ahead=0):
        index = self.index + ahead
        return self.words[index] if index < len(self.words) else None

    def take(self):
        if self.index >= len(self.words):
            self.fail("the statement ends early")
        self.index += 1
        return self.words[self.index - 1]

    def expect(self, *words):
        for word in words:
            if self.peek() != word:
                self.fail(f"{word} expected")
            self.index += 1

    def number(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            try:
                return float(word)
            except ValueError:
                self.index -= 1
                self.fail("a number expected")

    def text(self):
        """A word, or a quoted string of several."""
        word = self.take()
        while word.startswith('"') and not (len(word) > 1 and word.endswith('"')) and self.more():
            word += " " + self.take()
        return word

    def point(self, last=None):
        """( x y [extension] ), in which * repeats the last point's value."""
        self.expect("(")
        values = []
        while self.peek() != ")" or len(values) < 2:
            if len(values) == 3:
                self.fail("a point of two or three values expected")
            if self.peek() == "*" and last is not None and len(values) < 2:
                self.index += 1
                values.append(last[len(values)])
            else:
                values.append(self.number())
        self.index += 1
        return values

    def rectangle(self):
        x1, y1 = self.point()[:2]
        x2, y2 = self.point()[:2]
        return [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]

    def deltas(self):
        """( dx1 dy1 dx2 dy2 ) of a RECT on a wire."""
        self.expect("(")
        values = [self.number() for _ in range(4)]
        self.expect(")")
        return [min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]),
                max(values[1], values[3])]

    def polygon(self):
        points = []
        while self.peek() == "(":
            points.append(self.point(points[-1] if points else None))
        if len(points) < 3:
            self.fail("a polygon of three or more points expected")
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        return [min(xs), min(ys), max(xs), max(ys)]

    def mask(self):
        if self.peek() == "MASK":
            self.index += 1
            self.number()


DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
              "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
# Sections that draw nothing
DEF_NO_SHAPES = {"PROPERTYDEFINITIONS", "REGIONS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "SCANCHAINS", "GROUPS"}
PIN_ANTENNA = {"ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
               "ANTENNAPINDIFFAREA", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
               "ANTENNAPINMAXCUTCAR"}


def statements_of(path):
    """Each statement of a DEF as (section, Statement); the header's have no section."""
    section, words, lines = None, [], []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            parts = line.split()
            if not parts or parts[0].startswith("#"):
                continue
            if not words and parts[0] == "END":
                if len(parts) == 2 and (parts[1] == section or (section is None and parts[1] == "DESIGN")):
                    section = None
                    continue
                raise DefError(f"{path} line {number}: {line.strip()} closes no open section")
            if not words and section is None and parts[0] in DEF_SECTIONS:
                section = parts[0]
                continue
            lines.append((len(words), number))
            for part in parts:
                if part == ";":
                    yield section, Statement(words, lines, path)
                    words, lines = [], [(0, number)]
                else:
                    words.append(part)
            if not words:
                lines = []
    if words or section:
        raise DefError(f"{path}: the file ends inside {section or 'a statement'}")


class Outline:
    """Every shape of a DEF held to its die area: components by their LEF size, pins,
    special and regular wiring with their vias, and fill. Of the shapes past the die the
    farthest on each layer is kept with its name."""

    def __init__(self, path, lef_paths):
        self.path = path
        self.lef = read_lef_geometry(lef_paths)
        self.dbu = self.die = None
        self.vias = {}
        self.rules = {}
        self.past = {}
        self.shapes = 0
        readers = {"VIAS": self.read_via, "NONDEFAULTRULES": self.read_rule, "COMPONENTS": self.read_component,
                   "PINS": self.read_pin, "SPECIALNETS": self.read_special_net, "NETS": self.read_net,
                   "FILLS": self.read_fill}
        for section, statement in statements_of(path):
            if section is None:
                self.read_header(statement)
            elif section in readers:
                if self.die is None:
                    statement.fail(f"{section} before DIEAREA")
                readers[section](statement)
            elif section not in DEF_NO_SHAPES:
                statement.fail(f"no reader for {section}")
        if self.die is None:
            raise DefError(f"{path}: no DIEAREA")

    def add(self, layer, box, owner, detail, statement):
        """detail names the shape. It is called only for a shape past the die, and the
        statement then gives its line."""
        self.shapes += 1
        west, south, east, north = self.die
        if box[0] >= west and box[1] >= south and box[2] <= east and box[3] <= north:
            return
        sides = {"west": west - box[0], "south": south - box[1], "east": box[2] - east, "north": box[3] - north}
        entry = self.past.setdefault(layer, {"count": 0, "sides": {}, "worst": None})
        entry["count"] += 1
        for side, distance in sides.items():
            if distance > 0:
                entry["sides"][side] = max(entry["sides"].get(side, 0), distance)
        farthest = max(sides.values())
        if entry["worst"] is None or farthest > entry["worst"][0]:
            box_text = " ".join(self.um(value) for value in box)
            entry["worst"] = (farthest, f"{owner}, {detail()}, box {box_text} (line {statement.line()})")

    def um(self, value):
        return f"{value / self.dbu:g}"

    def at(self, x, y):
        return f"({self.um(x)} {self.um(y)})"

    def add_via(self, via, x, y, owner, statement, orient="N"):
        for layer, box in self.vias[via].items():
            self.add(layer, shift(turn(box, orient), x, y), owner, lambda: f"via {via} at {self.at(x, y)}",
                     statement)

    def faults(self):
        faults = []
        for layer, entry in sorted(self.past.items(), key=lambda item: -item[1]["worst"][0]):
            what = f"shapes on {layer}" if layer else "component boxes"
            sides = ", ".join(f"{side} {1000 * distance / self.dbu:g}" for side, distance in entry["sides"].items())
            farthest, name = entry["worst"]
            faults.append(f"{entry['count']} {what} pass the outline by up to "
                          f"{1000 * farthest / self.dbu:g} nm ({sides}), the farthest {name}")
        return faults

    # Header, vias and rules

    def read_header(self, statement):
        keyword = statement.peek()
        if keyword not in DEF_HEADER:
            statement.fail("a DEF header statement expected")
        statement.index += 1
        if keyword == "UNITS":
            statement.expect("DISTANCE", "MICRONS")
            self.dbu = statement.number()
            self.vias = {name: {layer: [value * self.dbu for value in box] for layer, box in via.items()}
                         for name, via in self.lef["vias"].items()}
        elif keyword == "DIEAREA":
            if self.dbu is None:
                statement.fail("UNITS must come before DIEAREA")
            self.die = statement.rectangle()
            if statement.more():
                statement.fail("a rectangular die expected")

    def read_via(self, statement):
        statement.expect("-")
        name = statement.take()
        via = self.vias[name] = {}
        rule = {"ROWCOL": (1, 1), "ORIGIN": (0, 0), "OFFSET": (0, 0, 0, 0)}
        while statement.more():
            statement.expect("+")
            keyword = statement.take()
            if keyword in ("RECT", "POLYGON"):
                layer = statement.take()
                if statement.peek() == "+" and statement.peek(1) == "MASK":
                    statement.index += 3
                box = statement.rectangle() if keyword == "RECT" else statement.polygon()
                via[layer] = merge(via[layer], box) if layer in via else box
            elif keyword in ("VIARULE", "PATTERN"):
                statement.take()
            elif keyword == "LAYERS":
                rule[keyword] = [statement.take() for _ in range(3)]
            elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[keyword] = (statement.number(), statement.number())
            elif keyword in ("ENCLOSURE", "OFFSET"):
                rule[keyword] = tuple(statement.number() for _ in range(4))
            else:
                statement.index -= 1
                statement.fail("an item of a via definition expected")
        if "LAYERS" in rule:
            if not all(key in rule for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE")):
                statement.fail(f"the via {name} lacks its cut size, spacing or enclosure")
            rows, columns = rule["ROWCOL"]
            width = columns * rule["CUTSIZE"][0] + (columns - 1) * rule["CUTSPACING"][0]
            height = rows * rule["CUTSIZE"][1] + (rows - 1) * rule["CUTSPACING"][1]
            x, y = rule["ORIGIN"]
            cut = [x - width / 2, y - height / 2, x + width / 2, y + height / 2]
            bottom, cut_layer, top = rule["LAYERS"]
            enclosure, offset = rule["ENCLOSURE"], rule["OFFSET"]
            via[cut_layer] = cut
            via[bottom] = [cut[0] - enclosure[0] + offset[0], cut[1] - enclosure[1] + offset[1],
                           cut[2] + enclosure[0] + offset[0], cut[3] + enclosure[1] + offset[1]]
            via[top] = [cut[0] - enclosure[2] + offset[2], cut[1] - enclosure[3] + offset[3],
                        cut[2] + enclosure[2] + offset[2], cut[3] + enclosure[3] + offset[3]]
        if not via:
            statement.fail(f"the via {name} has no shapes")

    def read_rule(self, statement):
        statement.expect("-")
        rule = self.rules.setdefault(statement.take(), {})
        while statement.more():
            statement.expect("+")
            keyword = statement.take()
            if keyword == "LAYER":
                layer = statement.take()
                width, extension = None, None
                while statement.more() and statement.peek() != "+":
                    key = statement.take()
                    value = statement.number()
                    if key == "WIDTH":
                        width = value
                    elif key == "WIREEXT":
                        extension = value
                    elif key not in ("SPACING", "DIAGWIDTH"):
                        statement.index -= 2
                        statement.fail("a width, spacing or extension of a rule expected")
                rule[layer] = (width, extension)
            elif keyword in ("VIA", "VIARULE"):
                statement.take()
            elif keyword == "MINCUTS":
                statement.take()
                statement.number()
            elif keyword == "PROPERTY":
                while statement.more() and statement.peek() != "+":
                    statement.text()
            elif keyword != "HARDSPACING":
                statement.index -= 1
                statement.fail("an item of a non-default rule expected")

    # Components, pins and fill

    def read_component(self, statement):
        statement.expect("-")
        name, master = statement.take(), statement.take()
        if master not in self.lef["sizes"]:
            statement.index -= 1
            statement.fail("a master with a LEF size expected")
        while statement.more():
            statement.expect("+")
            keyword = statement.take()
            if keyword in ("PLACED", "FIXED", "COVER"):
                x, y = statement.point()[:2]
                orient = statement.take()
                if orient not in ORIENTS:
                    statement.index -= 1
                    statement.fail("an orientation expected")
                width, height = (self.dbu * value for value in self.lef["sizes"][master])
                if orient in ("W", "E", "FW", "FE"):
                    width, height = height, width
                self.add(None, [x, y, x + width, y + height], f"component {name} ({master})",
                         lambda: f"placed at {self.at(x, y)} {orient}", statement)
            elif keyword in ("EEQMASTER", "SOURCE", "WEIGHT", "REGION"):
                statement.take()
            elif keyword == "UNPLACED":
                pass
            elif keyword == "HALO":
                if statement.peek() == "SOFT":
                    statement.index += 1
                for _ in range(4):
                    statement.number()
            elif keyword == "ROUTEHALO":
                statement.number()
                statement.take()
                statement.take()
            elif keyword == "PROPERTY":
                while statement.more() and statement.peek() != "+":
                    statement.text()
            else:
                statement.index -= 1
                statement.fail("an item of a component expected")

    def read_pin(self, statement):
        statement.expect("-")
        name = statement.take()
        owner = f"pin {name}"
        shapes = []
        while statement.more():
            statement.expect("+")
            keyword = statement.take()
            if keyword in ("LAYER", "POLYGON"):
                layer = statement.take()
                while statement.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    statement.index += 1
                    statement.number()
                shapes.append((layer, statement.rectangle() if keyword == "LAYER" else statement.polygon()))
            elif keyword == "VIA":
                via = statement.take()
                statement.mask()
                if via not in self.vias:
                    statement.fail(f"the via {via} is not defined")
                x, y = statement.point()[:2]
                shapes += [(layer, shift(box, x, y)) for layer, box in self.vias[via].items()]
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y = statement.point()[:2]
                orient = statement.take()
                if orient not in ORIENTS:
                    statement.index -= 1
                    statement.fail("an orientation expected")
                for layer, box in shapes:
                    self.add(layer, shift(turn(box, orient), x, y), owner,
                             lambda: f"placed at {self.at(x, y)} {orient}", statement)
                shapes = []
            elif keyword == "PORT":
                shapes = []
            elif keyword in ("NET", "DIRECTION", "USE", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAMODEL"):
                statement.take()
            elif keyword == "NETEXPR":
                statement.text()
            elif keyword == "SPECIAL":
                pass
            elif keyword in PIN_ANTENNA:
                statement.number()
                if statement.peek() == "LAYER":
                    statement.index += 2
            else:
                statement.index -= 1
                statement.fail("an item of a pin expected")

    def read_fill(self, statement):
        statement.expect("-")
        keyword = statement.take()
        owner = "fill"
        if keyword == "LAYER":
            layer = statement.take()
            while statement.peek() == "+":
                statement.index += 1
                if statement.take() == "MASK":
                    statement.number()
            while statement.more():
                kind = statement.take()
                if kind not in ("RECT", "POLYGON"):
                    statement.index -= 1
                    statement.fail("RECT or POLYGON expected")
                box = statement.rectangle() if kind == "RECT" else statement.polygon()
                self.add(layer, box, owner, lambda: kind.lower(), statement)
        elif keyword == "VIA":
            via = statement.take()
            while statement.peek() == "+":
                statement.index += 1
                if statement.take() == "MASK":
                    statement.number()
            if via not in self.vias:
                statement.fail(f"the via {via} is not defined")
            while statement.more():
                x, y = statement.point()[:2]
                self.add_via(via, x, y, owner, statement)
        else:
            statement.index -= 1
            statement.fail("LAYER or VIA expected")

    # Wiring

    def read_path(self, statement, layer, width, extension, owner):
        """The points, vias and rectangles of one wire, up to NEW, + or the end."""
        last = None
        half = width / 2
        while statement.more() and statement.peek() not in ("NEW", "+"):
            statement.mask()
            word = statement.peek()
            if word == "(":
                point = statement.point(last)
                if last is not None:
                    self.add_segment(statement, layer, half, extension, last, point, owner)
                last = point
            elif word == "RECT":
                statement.index += 1
                if last is None:
                    statement.fail("a point before RECT expected")
                self.add(layer, shift(statement.deltas(), last[0], last[1]), owner,
                         lambda: f"rectangle on a wire at {self.at(last[0], last[1])}", statement)
            elif word == "VIRTUAL":
                statement.index += 1
                last = statement.point(last)
            elif last is None:
                statement.fail("a first point expected")
            elif word not in self.vias:
                statement.fail("a point, RECT, VIRTUAL or a known via expected")
            else:
                statement.index += 1
                orient = "N"
                if statement.peek() in ORIENTS:
                    orient = statement.take()
                if statement.peek() == "DO":
                    statement.index += 1
                    columns = statement.number()
                    statement.expect("BY")
                    rows = statement.number()
                    statement.expect("STEP")
                    step_x, step_y = statement.number(), statement.number()
                    for column in range(columns):
                        for row in range(rows):
                            self.add_via(word, last[0] + column * step_x, last[1] + row * step_y, owner, statement,
                                         orient)
                else:
                    self.add_via(word, last[0], last[1], owner, statement, orient)
        if last is None:
            statement.fail("a wire with no point")

    def add_segment(self, statement, layer, half, extension, start, end, owner):
        start_extension = start[2] if len(start) == 3 else extension
        end_extension = end[2] if len(end) == 3 else extension
        if start[1] == end[1]:
            (west, west_extension), (east, east_extension) = sorted(
                [(start[0], start_extension), (end[0], end_extension)])
            box = [west - west_extension, start[1] - half, east + east_extension, start[1] + half]
        elif start[0] == end[0]:
            (south, south_extension), (north, north_extension) = sorted(
                [(start[1], start_extension), (end[1], end_extension)])
            box = [start[0] - half, south - south_extension, start[0] + half, north + north_extension]
        else:
            statement.fail("a wire along x or y expected")
        self.add(layer, box, owner, lambda: f"wire of width {self.um(2 * half)} from {self.at(start[0], start[1])} "
                 f"to {self.at(end[0], end[1])}", statement)

    def read_special_net(self, statement):
        statement.expect("-")
        name = statement.take()
        owner = f"special net {name}"
        while statement.peek() == "(":
            while statement.take() != ")":
                pass
        while statement.more():
            statement.expect("+")
            keyword = statement.take()
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if keyword == "SHIELD":
                    statement.take()
                while True:
                    layer = statement.take()
                    width = statement.number()
                    while statement.peek() == "+" and statement.peek(1) in ("SHAPE", "MASK", "STYLE"):
                        if statement.peek(1) == "STYLE":
                            statement.index += 1
                            statement.fail("a special wire without STYLE expected")
                        statement.index += 3
                    self.read_path(statement, layer, width, 0, owner)
                    if statement.peek() != "NEW":
                        break
                    statement.index += 1
            elif keyword in ("RECT", "POLYGON"):
                layer = statement.take()
                if statement.peek() == "+" and statement.peek(1) == "MASK":
                    statement.index += 3
                box = statement.rectangle() if keyword == "RECT" else statement.polygon()
                self.add(layer, box, owner, lambda: keyword.lower(), statement)
            elif keyword == "VIA":
                via = statement.take()
                if statement.peek() == "+" and statement.peek(1) == "MASK":
                    statement.index += 3
                if via not in self.vias:
                    statement.fail(f"the via {via} is not defined")
                orient = statement.take() if statement.peek() in ORIENTS else "N"
                while statement.peek() == "(":
                    x, y = statement.point()[:2]
                    self.add_via(via, x, y, owner, statement, orient)
            elif keyword in ("USE", "SOURCE", "PATTERN", "ORIGINAL", "VOLTAGE", "WEIGHT", "ESTCAP"):
                statement.take()
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "PROPERTY":
                while statement.more() and statement.peek() != "+":
                    statement.text()
            else:
                statement.index -= 1
                statement.fail("an item of a special net expected")

    def read_net(self, statement):
        statement.expect("-")
        name = statement.take()
        owner = f"net {name}"
        rule = {}
        while statement.peek() in ("(", "MUSTJOIN"):
            if statement.take() == "MUSTJOIN":
                statement.expect("(")
            while statement.take() != ")":
                pass
        while statement.more():
            statement.expect("+")
            keyword = statement.take()
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                while True:
                    layer = statement.take()
                    layer_rule = rule
                    if statement.peek() == "TAPER":
                        statement.index += 1
                        layer_rule = {}
                    elif statement.peek() == "TAPERRULE":
                        statement.index += 1
                        taper = statement.take()
                        if taper not in self.rules:
                            statement.index -= 1
                            statement.fail("a known non-default rule expected")
                        layer_rule = self.rules[taper]
                    if statement.peek() == "STYLE":
                        statement.fail("a wire without STYLE expected")
                    if layer not in self.lef["widths"]:
                        statement.fail(f"the layer {layer} has no width in the LEF")
                    width, extension = layer_rule.get(layer, (None, None))
                    width = width if width is not None else self.dbu * self.lef["widths"][layer]
                    if extension is None:
                        extension = self.dbu * self.lef["extensions"].get(layer, 0) or width / 2
                    self.read_path(statement, layer, width, extension, owner)
                    if statement.peek() != "NEW":
                        break
                    statement.index += 1
            elif keyword == "NONDEFAULTRULE":
                ndr = statement.take()
                if ndr not in self.rules:
                    statement.index -= 1
                    statement.fail("a known non-default rule expected")
                rule = self.rules[ndr]
            elif keyword in ("USE", "SOURCE", "PATTERN", "ORIGINAL", "SHIELDNET", "XTALK", "FREQUENCY",
                             "WEIGHT", "ESTCAP"):
                statement.take()
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "PROPERTY":
                while statement.more() and statement.peek() != "+":
                    statement.text()
            else:
                statement.index -= 1
                statement.fail("an item of a net expected")


# Checks

def check_utilization(layout, settings, target, lef_sizes):
    wanted, tolerance = target["utilization"]
    missing = sorted({master for master in layout.components.values() if master not in lef_sizes})
    if missing:
        return [f"no LEF size for {len(missing)} masters, such as {missing[0]}"]
    cells = sum(lef_sizes[master][0] * lef_sizes[master][1] for master in layout.components.values())
    core = layout.core_area(lef_sizes)
    utilization = cells / core
    print(f"utilization {100 * utilization:.1f}% ({cells:.0f} of {core:.0f} um2)")
    if abs(utilization - wanted) > tolerance:
        return [f"utilization {100 * utilization:.1f}% is not within {100 * tolerance:.0f} points of {100 * wanted:.0f}%"]
    return []


def check_outline(layout, settings, target, lef_sizes):
    faults = []
    for name in ("DIE_AREA", "CORE_AREA"):
        if name not in settings:
            faults.append(f"the settings give no {name}")
    if faults:
        return faults
    die = [float(value) for value in settings["DIE_AREA"].split()]
    if any(abs(a - b) > 0.001 for a, b in zip(die, layout.die)):
        faults.append(f"die {layout.die} is not the outline {die}")
    print(f"die {layout.die[2] - layout.die[0]:.3f} x {layout.die[3] - layout.die[1]:.3f} um")
    return faults


def check_layers(layout, settings, target, lef_sizes):
    low, high = (layer_number(name) for name in target["layers"])
    faults = []
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        for layer in settings.get(name, "").split():
            if not low <= layer_number(layer) <= high:
                faults.append(f"{name} names {layer}, outside {target['layers'][0]}-{target['layers'][1]}")
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if name not in settings:
            faults.append(f"the settings give no {name}")
    used = set(layout.special_layers)
    for pin in layout.pins:
        used |= pin["layers"]
    for layer in sorted(used):
        if not low <= layer_number(layer) <= high:
            faults.append(f"the layout uses {layer}, outside {target['layers'][0]}-{target['layers'][1]}")
    supply_pins = [pin for pin in layout.pins if pin["use"] in ("POWER", "GROUND")]
    if not supply_pins:
        faults.append("the layout has no supply pins")
    for pin in supply_pins:
        if pin["layers"] - target["supply_layers"]:
            faults.append(f"supply pin {pin['name']} lies on {sorted(pin['layers'])}")
    print(f"layers in use {sorted(used, key=layer_number)}, routing "
          f"{settings.get('MIN_ROUTING_LAYER')}-{settings.get('MAX_ROUTING_LAYER')}")
    return faults


def check_pins(layout, settings, target, lef_sizes):
    west, south, east, north = layout.die
    west_end = west + target["west_share"] * (east - west)
    faults = []
    placed = 0
    for pin in layout.pins:
        if pin["use"] != "SIGNAL":
            continue
        side = target["sides"].get(pin["direction"])
        if pin["box"] is None:
            faults.append(f"pin {pin['name']} is not placed")
            continue
        left, bottom, right, top = pin["box"]
        on = {"north": abs(top - north) < 1e-3, "south": abs(bottom - south) < 1e-3}
        if side is None or not on.get(side):
            faults.append(f"pin {pin['name']} ({pin['direction']}) at ({left:.3f}, {bottom:.3f}) "
                          f"is not on the {side} edge")
        elif left < west - 1e-3 or right > west_end + 1e-3:
            faults.append(f"pin {pin['name']} at x {left:.3f} to {right:.3f} lies outside the west "
                          f"{100 * target['west_share']:.0f}% of its edge ({west:.3f} to {west_end:.3f})")
        placed += 1
    print(f"{placed} signal pins, inputs north and outputs south, west of x {west_end:.3f}")
    return faults


def connections(layout):
    loads = defaultdict(list)
    net_of = {}
    port_net = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[pin] = net
            else:
                net_of[(inst, pin)] = net
                loads[net].append((inst, pin))
    return loads, net_of, port_net


def check_port_registers(layout, settings, target, lef_sizes):
    """Each input is registered, and each output leaves a register, near its pin."""
    loads, net_of, port_net = connections(layout)
    drivers = {}
    for (inst, pin), net in net_of.items():
        if pin in ("Y", "QN"):
            drivers[net] = (inst, pin)

    def centre(inst):
        x, y = layout.places[inst]
        width, height = lef_sizes[layout.components[inst]]
        return x + width / 2, y + height / 2

    def input_registers(net):
        # through buffers and inverters, and one gate for a synchronous reset
        found, seen, todo = [], set(), [(net, 1)]
        while todo:
            current, gates = todo.pop()
            if (current, gates) in seen:
                continue
            seen.add((current, gates))
            for inst, pin in loads[current]:
                master = layout.components[inst]
                if SCAN_FLOP.match(master):
                    if pin == "D":
                        found.append(inst)
                elif (inst, "Y") in net_of and (REPEATER.match(master) or gates):
                    todo.append((net_of[(inst, "Y")], gates if REPEATER.match(master) else gates - 1))
        return found

    def output_register(net):
        while net in drivers:
            inst, pin = drivers[net]
            if SCAN_FLOP.match(layout.components[inst]):
                return inst
            if not REPEATER.match(layout.components[inst]) or (inst, "A") not in net_of:
                return None
            net = net_of[(inst, "A")]
        return None

    faults = []
    worst = 0.0
    for pin in layout.pins:
        if pin["use"] != "SIGNAL" or re.match(r"^(clk|scan_)", pin["name"]) or pin["box"] is None:
            continue
        x = (pin["box"][0] + pin["box"][2]) / 2
        y = (pin["box"][1] + pin["box"][3]) / 2
        net = port_net.get(pin["name"])
        registers = input_registers(net) if pin["direction"] == "INPUT" else [output_register(net)]
        if not registers or None in registers:
            faults.append(f"port {pin['name']} has no register of its own")
            continue
        for register in registers:
            register_x, register_y = centre(register)
            distance = abs(register_x - x) + abs(register_y - y)
            worst = max(worst, distance)
            if distance > target["port_register_um"]:
                faults.append(f"port {pin['name']} is registered {distance:.1f} um from its pin, at {register}")
    print(f"port registers at most {worst:.1f} um from their pins")
    return faults


def check_chains(layout, settings, target, lef_sizes):
    loads, net_of, port_net = connections(layout)

    def next_links(net):
        """Scan inputs and ports that a net reaches, through repeaters."""
        inputs, ports, seen, todo = [], [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            ports += [port for port, where in port_net.items() if where == current]
            for inst, pin in loads[current]:
                master = layout.components.get(inst, "")
                if SCAN_FLOP.match(master) and pin == "SI":
                    inputs.append(inst)
                elif REPEATER.match(master) and pin == "A" and (inst, "Y") in net_of:
                    todo.append(net_of[(inst, "Y")])
        return inputs, ports

    faults = []
    flops = {inst for inst, master in layout.components.items() if SCAN_FLOP.match(master)}
    plain = [inst for inst, master in layout.components.items() if re.match(r"^(DFF|DHL|DLL)", master)]
    if plain:
        faults.append(f"{len(plain)} flops are no scan flops, such as {plain[0]}")
    chained = set()
    lengths = []
    for index in range(target["chains"]):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        if start not in port_net or end not in port_net:
            faults.append(f"chain {index} has no {start} or {end} on a net")
            continue
        net, length = port_net[start], 0
        while True:
            inputs, ports = next_links(net)
            if end in ports and not inputs:
                break
            if len(inputs) != 1:
                faults.append(f"chain {index} breaks after {length} flops: {len(inputs)} scan inputs follow")
                break
            flop = inputs[0]
            if flop in chained:
                faults.append(f"chain {index} meets {flop} a second time")
                break
            chained.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
            if net is None:
                faults.append(f"chain {index} ends at {flop}, whose QN is open")
                break
        lengths.append(length)
    left = flops - chained
    if left:
        faults.append(f"{len(left)} scan flops are in no chain, such as {sorted(left)[0]}")
    print(f"{target['chains']} chains of {lengths} flops, {len(chained)} of {len(flops)} scan flops")
    return faults


CHECKS = [check_outline, check_utilization, check_layers, check_pins, check_port_registers, check_chains]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF of the level")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--lef", nargs="*", help="LEF files for cell sizes (default: the platform's)")
    args = parser.parse_args()

    try:
        layout = Layout(args.layout)
        settings = read_settings(args.config)
        lefs = args.lef
        if not lefs:
            platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
            lefs = [f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
            lefs.append(f"{platform}/lef/asap7_tech_1x_201209.lef")
        lef_sizes = read_lef_sizes(lefs)
        design = re.search(r"^DESIGN\s+(\S+)", open(args.layout).read(4000), re.M).group(1)
        outline = Outline(args.layout, lefs)
    except (OSError, AttributeError, ValueError, KeyError) as error:
        sys.exit(f"check floorplan: can't read the inputs: {error}")
    if design not in LEVELS:
        sys.exit(f"check floorplan: no targets for {design}")

    faults = []
    for check in CHECKS:
        faults += [f"{check.__name__[6:]}: {fault}" for fault in check(layout, settings, LEVELS[design], lef_sizes)]
    print(f"{outline.shapes} shapes held to the die")
    faults += [f"shapes: {fault}" for fault in outline.faults()]
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check floorplan: {design} {'fails' if faults else 'passes'} ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
