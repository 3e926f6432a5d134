#!/usr/bin/env python3
import argparse
import collections
import filecmp
import os
import re
import sys
import time
import tomllib

import klayout.db as kdb

PARTITIONS = ("rme_bank", "rme_link")
CORNERS = ("ss", "tt", "ff")
SIGNOFF_CORNERS = {"slow": "ss", "typical": "tt", "fast": "ff"}
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class CheckError(Exception):
    pass


class Report:
    def __init__(self, title):
        self.lines = [title, ""]
        self.failures = []

    def add(self, text=""):
        self.lines.append(text)

    def table(self, header, rows):
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        for row in [header] + rows:
            self.lines.append("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())

    def inputs(self, paths):
        rows = []
        for path in paths:
            if os.path.exists(path):
                rows.append([path, time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(path)))])
            else:
                rows.append([path, "missing"])
        self.add("Inputs")
        self.table(["file", "modified"], rows)
        self.add()

    def fail(self, text):
        self.failures.append(text)
        self.lines.append(f"  FAIL {text}")

    def write(self, path):
        status = "FAIL" if self.failures else "PASS"
        self.lines += ["", f"Result: {status}"]
        self.lines += [f"  {text}" for text in self.failures]
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        return status


# TOKEN STREAMS
class Tokens:
    """Tokens of a whole file, for the LEF and Liberty files."""

    def __init__(self, path, pattern, skip):
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        self.items = [(match.group(), match.start()) for match in pattern.finditer(self.text)
                      if not skip(match.group())]
        self.index = 0

    def done(self):
        return self.index >= len(self.items)

    def peek(self):
        return self.items[self.index][0] if self.index < len(self.items) else None

    def next(self):
        if self.index >= len(self.items):
            raise CheckError(f"{self.path}: unexpected end of file")
        self.index += 1
        return self.items[self.index - 1][0]

    def fail(self, message):
        position = self.items[min(self.index, len(self.items)) - 1][1] if self.items else 0
        raise CheckError(f"{self.path} line {self.text.count(chr(10), 0, position) + 1}: {message}")

    def expect(self, word):
        token = self.next()
        if token != word:
            self.fail(f"expected {word}, found {token}")

    def statement(self):
        words = []
        while (token := self.next()) != ";":
            words.append(token)
        return words

    def until_end(self, name):
        while True:
            token = self.next()
            if token == "END" and self.peek() == name:
                self.next()
                return


class LineTokens:
    """Tokens of a DEF file, read line by line."""

    pattern = re.compile(r'"[^"]*"|\S+')

    def __init__(self, path):
        self.path = path
        self.handle = open(path)
        self.line = 0
        self.buffer = collections.deque()

    def fill(self, count):
        while len(self.buffer) < count:
            text = self.handle.readline()
            if not text:
                return False
            self.line += 1
            for token in self.pattern.findall(text):
                if token.startswith("#"):
                    break
                self.buffer.append(token)
        return True

    def done(self):
        return not self.fill(1)

    def peek(self, offset=0):
        return self.buffer[offset] if self.fill(offset + 1) else None

    def next(self):
        if not self.fill(1):
            raise CheckError(f"{self.path}: unexpected end of file")
        return self.buffer.popleft()

    def fail(self, message):
        raise CheckError(f"{self.path} line {self.line}: {message}")

    def expect(self, word):
        token = self.next()
        if token != word:
            self.fail(f"expected {word}, found {token}")

    def statement(self):
        words = []
        while (token := self.next()) != ";":
            words.append(token)
        return words

    def point(self, last=None):
        self.expect("(")
        values = []
        while (token := self.next()) != ")":
            values.append(token)
        if len(values) not in (2, 3):
            self.fail(f"a point with {len(values)} values")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        return x, y


# LEF
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+')


def lef_tokens(path):
    return Tokens(path, LEF_TOKEN, lambda token: token.startswith("#"))


def read_technology(path):
    """Type and width of every layer, and the layers of every fixed via."""
    stream = lef_tokens(path)
    layers, vias = {}, {}
    while not stream.done():
        word = stream.next()
        if word in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO"):
            name = stream.next()
            body = []
            while not (stream.peek() == "END" and stream.items[stream.index + 1][0] == name):
                body.append(stream.next())
            stream.next()
            stream.next()
            if word == "LAYER":
                kind = body[body.index("TYPE") + 1] if "TYPE" in body else None
                width = None
                for index, token in enumerate(body[:-2]):
                    if token == "WIDTH" and body[index + 2] == ";":
                        width = float(body[index + 1])
                        break
                layers[name] = {"type": kind, "width": width}
            elif word == "VIA":
                vias[name] = [body[index + 1] for index, token in enumerate(body) if token == "LAYER"]
        elif word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
            stream.until_end(word)
    if not layers:
        raise CheckError(f"{path}: no layers")
    return layers, vias


def read_cell_layers(paths):
    """Size and layers of every macro in the cell and macro LEFs."""
    masters = {}
    for path in paths:
        stream = lef_tokens(path)
        while not stream.done():
            word = stream.next()
            if word == "PROPERTYDEFINITIONS":
                stream.until_end(word)
            if word != "MACRO":
                continue
            name = stream.next()
            size, layers = None, set()
            while not (stream.peek() == "END" and stream.items[stream.index + 1][0] == name):
                token = stream.next()
                if token == "SIZE":
                    width, _, height = stream.statement()
                    size = (float(width), float(height))
                elif token == "LAYER":
                    layers.add(stream.next())
            stream.next()
            stream.next()
            masters[name] = {"size": size, "layers": layers}
    return masters


def read_abstract(path, units):
    """The one macro of an abstract LEF, in DEF database units."""
    stream = lef_tokens(path)
    scale = lambda value: round(float(value) * units)
    macro = None
    while not stream.done():
        word = stream.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN"):
            stream.statement()
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            stream.until_end(word)
        elif word == "END":
            stream.expect("LIBRARY")
        elif word == "MACRO":
            if macro:
                stream.fail("a second macro")
            macro = {"name": stream.next(), "size": None, "origin": (0, 0), "pins": {}, "obs": []}
            while (token := stream.next()) != "END":
                if token == "SIZE":
                    width, by, height = stream.statement()
                    if by != "BY":
                        stream.fail("a SIZE without BY")
                    macro["size"] = (scale(width), scale(height))
                elif token == "ORIGIN":
                    x, y = stream.statement()
                    macro["origin"] = (scale(x), scale(y))
                elif token in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"):
                    stream.statement()
                elif token == "PIN":
                    name = stream.next()
                    if name in macro["pins"]:
                        stream.fail(f"pin {name} twice")
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    while (word := stream.next()) != "END":
                        if word == "DIRECTION":
                            pin["direction"] = stream.statement()[0]
                        elif word == "USE":
                            pin["use"] = stream.statement()[0]
                        elif word == "PORT":
                            pin["shapes"] += read_geometry(stream, scale, "PORT")
                        elif word in ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                                      "MUSTJOIN", "PROPERTY") or word.startswith("ANTENNA"):
                            stream.statement()
                        else:
                            stream.fail(f"{word} in pin {name} is not read by this check")
                    stream.expect(name)
                    macro["pins"][name] = pin
                elif token == "OBS":
                    macro["obs"] += read_geometry(stream, scale, "OBS")
                else:
                    stream.fail(f"{token} in macro {macro['name']} is not read by this check")
            stream.expect(macro["name"])
        else:
            stream.fail(f"{word} is not read by this check")
    if not macro or not macro["size"]:
        raise CheckError(f"{path}: no macro with a SIZE")
    shift = lambda shapes: [(layer, orient_rect(rect, "N", macro["origin"])) for layer, rect in shapes]
    macro["obs"] = shift(macro["obs"])
    for pin in macro["pins"].values():
        pin["shapes"] = shift(pin["shapes"])
    return macro


def read_geometry(stream, scale, where):
    shapes, layer = [], None
    while (word := stream.next()) != "END":
        if word == "LAYER":
            layer = stream.statement()[0]
        elif word == "RECT":
            values = stream.statement()
            if values[0] == "MASK":
                values = values[2:]
            if len(values) != 4 or layer is None:
                stream.fail(f"a RECT in {where} that this check can't read")
            x1, y1, x2, y2 = (scale(value) for value in values)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word in ("CLASS", "WIDTH"):
            stream.statement()
        else:
            stream.fail(f"{word} in {where} is not read by this check")
    return shapes


# DEF
def orient_point(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def orient_rect(rect, orient, origin):
    x1, y1 = orient_point(rect[0], rect[1], orient)
    x2, y2 = orient_point(rect[2], rect[3], orient)
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1], max(x1, x2) + origin[0], max(y1, y2) + origin[1])


class Usage:
    """Boxes per layer that a DEF occupies, and where they came from."""

    def __init__(self):
        self.boxes = collections.defaultdict(list)
        self.sources = collections.defaultdict(set)

    def add(self, layer, box, source):
        self.boxes[layer].append(box)
        self.sources[layer].add(source)


def read_def(path, technology, vias, masters):
    stream = LineTokens(path)
    design = {"units": None, "die": None, "pins": {}, "usage": Usage(), "vias": dict(vias), "components": 0}
    usage = design["usage"]
    while not stream.done():
        word = stream.next()
        if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "ROW", "TRACKS",
                    "GCELLGRID", "HISTORY"):
            stream.statement()
        elif word == "UNITS":
            words = stream.statement()
            design["units"] = int(words[-1])
        elif word == "DIEAREA":
            words = stream.statement()
            points = [(int(words[index + 1]), int(words[index + 2])) for index, token in enumerate(words) if token == "("]
            xs, ys = [x for x, _ in points], [y for _, y in points]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
            if len(points) != 2:
                stream.fail("a die area that is not a rectangle")
        elif word in ("PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "SCANCHAINS",
                      "PINPROPERTIES", "STYLES", "SLOTS"):
            skip_section(stream, word)
        elif word == "VIAS":
            read_vias(stream, design["vias"])
        elif word == "COMPONENTS":
            read_components(stream, design, masters, technology)
        elif word == "PINS":
            read_pins(stream, design)
        elif word in ("SPECIALNETS", "NETS"):
            read_nets(stream, design, technology, word)
        elif word in ("BLOCKAGES", "FILLS"):
            read_layer_shapes(stream, design, word)
        elif word == "END":
            stream.expect("DESIGN")
            break
        else:
            stream.fail(f"{word} is not read by this check")
    stream.handle.close()
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    return design


def skip_section(stream, name):
    while not (stream.next() == "END" and stream.peek() == name):
        pass
    stream.next()


def section_items(stream, name):
    stream.statement()
    while True:
        token = stream.next()
        if token == "END":
            stream.expect(name)
            return
        if token != "-":
            stream.fail(f"expected - or END {name}, found {token}")
        yield stream.next()


def read_vias(stream, vias):
    for name in section_items(stream, "VIAS"):
        words = stream.statement()
        layers = []
        for index, token in enumerate(words):
            if token == "LAYERS":
                layers += words[index + 1:index + 4]
            elif token in ("RECT", "POLYGON") and words[index - 1] == "+":
                layers.append(words[index + 1])
        if not layers:
            stream.fail(f"via {name} names no layers")
        vias[name] = sorted(set(layers))


def read_components(stream, design, masters, technology):
    for name in section_items(stream, "COMPONENTS"):
        master = stream.next()
        words = stream.statement()
        design["components"] += 1
        for index, token in enumerate(words):
            if token in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                break
        else:
            continue
        if master not in masters or masters[master]["size"] is None:
            stream.fail(f"component {name} of {master}, which no LEF defines with a SIZE")
        width, height = (round(value * design["units"]) for value in masters[master]["size"])
        box = orient_rect((0, 0, width, height), orient, (0, 0))
        box = (x, y, x + box[2] - box[0], y + box[3] - box[1])
        for layer in masters[master]["layers"]:
            if technology.get(layer, {}).get("type") == "ROUTING":
                design["usage"].add(layer, box, "cells")


def read_pins(stream, design):
    for name in section_items(stream, "PINS"):
        pin = {"direction": None, "use": "SIGNAL", "ports": []}
        port = None
        while (token := stream.next()) != ";":
            if token != "+":
                stream.fail(f"unexpected {token} in pin {name}")
            keyword = stream.next()
            if keyword == "NET":
                stream.next()
            elif keyword == "SPECIAL":
                pass
            elif keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = stream.next()
            elif keyword == "PORT":
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            elif keyword in ("LAYER", "PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                if keyword == "LAYER":
                    layer = stream.next()
                    while stream.peek() != "(":
                        stream.next()
                    x1, y1 = stream.point()
                    x2, y2 = stream.point()
                    port["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                else:
                    point = stream.point()
                    orient = stream.next()
                    if orient not in ORIENTATIONS:
                        stream.fail(f"orientation {orient} of pin {name}")
                    port["place"] = (point, orient)
            elif keyword in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") or keyword.startswith("ANTENNA"):
                while stream.peek() not in ("+", ";"):
                    stream.next()
            else:
                stream.fail(f"+ {keyword} in pin {name} is not read by this check")
        shapes = []
        for port in pin["ports"]:
            if port["shapes"] and port["place"] is None:
                stream.fail(f"pin {name} has shapes and no location")
            for layer, rect in port["shapes"]:
                point, orient = port["place"]
                shapes.append((layer, orient_rect(rect, orient, point)))
                design["usage"].add(layer, shapes[-1][1], "pins")
        design["pins"][name] = {"direction": pin["direction"], "use": pin["use"], "shapes": shapes}


NET_SKIPS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
             "FREQUENCY", "VOLTAGE", "PROPERTY", "TAPERRULE"}


def read_nets(stream, design, technology, section):
    special = section == "SPECIALNETS"
    for name in section_items(stream, section):
        while stream.peek() not in ("+", ";"):
            stream.next()
        while (token := stream.next()) != ";":
            if token != "+":
                stream.fail(f"unexpected {token} in net {name}")
            keyword = stream.next()
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                read_route(stream, design, technology, special)
            elif keyword == "SHIELD":
                stream.next()
                read_route(stream, design, technology, special)
            elif keyword in ("RECT", "POLYGON") and special:
                layer = stream.next()
                while stream.peek() == "+":
                    stream.next()
                    stream.next()
                    stream.next()
                points = []
                while stream.peek() == "(":
                    points.append(stream.point(points[-1] if points else None))
                xs, ys = [x for x, _ in points], [y for _, y in points]
                design["usage"].add(layer, (min(xs), min(ys), max(xs), max(ys)), "special nets")
            elif keyword in NET_SKIPS:
                while stream.peek() not in ("+", ";"):
                    stream.next()
            else:
                stream.fail(f"+ {keyword} in net {name} is not read by this check")


def read_route(stream, design, technology, special):
    source = "special nets" if special else "nets"
    usage, vias, units = design["usage"], design["vias"], design["units"]

    def start(name):
        if name not in technology:
            stream.fail(f"layer {name}, which the technology LEF lacks")
        width = technology[name]["width"]
        return name, None, max(1, round((width or 0) * units / 2))

    layer, last, half = start(stream.next())
    while True:
        token = stream.peek()
        if token == ";":
            return
        if token == "+":
            if stream.peek(1) in ("SHAPE", "STYLE", "MASK"):
                stream.next()
                stream.next()
                stream.next()
                continue
            return
        if token == "NEW":
            stream.next()
            layer, last, half = start(stream.next())
        elif token == "(":
            point = stream.point(last)
            if last is not None:
                box = (min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                       max(last[0], point[0]) + half, max(last[1], point[1]) + half)
            else:
                box = (point[0] - half, point[1] - half, point[0] + half, point[1] + half)
            usage.add(layer, box, source)
            last = point
        elif token == "RECT":
            stream.next()
            stream.expect("(")
            dx1, dy1, dx2, dy2 = (int(stream.next()) for _ in range(4))
            stream.expect(")")
            if last is None:
                stream.fail("a RECT before any point")
            usage.add(layer, (last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                              last[0] + max(dx1, dx2), last[1] + max(dy1, dy2)), source)
        elif token == "VIRTUAL":
            stream.next()
            last = stream.point(last)
        elif token in ("MASK", "TAPERRULE"):
            stream.next()
            stream.next()
        elif token == "TAPER":
            stream.next()
        elif re.fullmatch(r"-?\d+", token):
            stream.next()
            if special and last is None:
                half = max(1, int(token) // 2)
        else:
            stream.next()
            if token not in vias:
                stream.fail(f"via {token}, which neither the DEF nor the technology LEF defines")
            if last is None:
                stream.fail(f"via {token} before any point")
            if stream.peek() in ORIENTATIONS:
                stream.next()
            for via_layer in vias[token]:
                usage.add(via_layer, (last[0] - 1, last[1] - 1, last[0] + 1, last[1] + 1), source)
            others = [name for name in vias[token] if name != layer and technology.get(name, {}).get("type") == "ROUTING"]
            if layer in vias[token] and len(others) == 1:
                layer, last, half = start(others[0])[0], last, start(others[0])[2]


def read_layer_shapes(stream, design, section):
    for kind in section_items(stream, section):
        words = stream.statement()
        if kind != "LAYER":
            continue
        points = [(int(words[index + 1]), int(words[index + 2])) for index, token in enumerate(words) if token == "("]
        if not points:
            stream.fail(f"a {section} shape without points")
        xs, ys = [x for x, _ in points], [y for _, y in points]
        design["usage"].add(words[0], (min(xs), min(ys), max(xs), max(ys)), section.lower())


# LIBERTY
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|\s+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments = kind, arguments
        self.attributes, self.groups = {}, []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    stream = Tokens(path, LIBERTY_TOKEN,
                    lambda token: token.isspace() or token.startswith("/*") or token.startswith("\\"))

    def arguments():
        stream.expect("(")
        values = []
        while (token := stream.next()) != ")":
            if token != ",":
                values.append(token.strip('"'))
        return values

    def group(kind):
        node = Group(kind, arguments())
        stream.expect("{")
        while (token := stream.next()) != "}":
            if stream.peek() == ":":
                stream.next()
                value = []
                while (word := stream.next()) != ";":
                    value.append(word.strip('"'))
                node.attributes[token] = " ".join(value)
            elif stream.peek() == "(":
                mark = stream.index
                values = arguments()
                if stream.peek() == "{":
                    stream.index = mark
                    node.groups.append(group(token))
                else:
                    if stream.peek() == ";":
                        stream.next()
                    node.attributes[token] = values
            else:
                stream.fail(f"unexpected {token}")
        return node

    stream.expect("library")
    library = group("library")
    if not stream.done():
        stream.fail("text after the library group")
    return library


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0]) if group.arguments else None
        self.variables, self.indexes = [], []
        for axis in ("1", "2"):
            index = group.attributes.get(f"index_{axis}") or (template and template.attributes.get(f"index_{axis}"))
            if index:
                self.indexes.append([float(value) for value in index[0].split(",")])
                variable = template.attributes.get(f"variable_{axis}") if template else None
                if not variable:
                    raise CheckError(f"table {group.kind} with template {group.arguments} has no variable_{axis}")
                self.variables.append(variable)
        self.values = [[float(value) for value in row.split(",")] for row in group.attributes["values"]]
        shape = [len(index) for index in self.indexes]
        if len(shape) == 2 and (len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values)):
            raise CheckError(f"table {group.kind} does not match its indexes")

    def lookup(self, point):
        if not self.indexes:
            return self.values[0][0]
        if len(self.indexes) == 1:
            row = self.values[0]
            return interpolate(self.indexes[0], row, point[self.variables[0]])
        column = [interpolate(self.indexes[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indexes[0], column, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    position = 1
    while position < len(index) - 1 and x > index[position]:
        position += 1
    x1, x2 = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (x - x1) / (x2 - x1)


def liberty_ports(path, cell_name):
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise CheckError(f"{path}: units other than 1ps and 1fF")
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.arguments == [cell_name]]
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell {cell_name}")
    pins = cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]
    ports = {}
    for pin in pins:
        arcs = []
        for timing in pin.children("timing"):
            tables = {table.kind: Table(table, templates) for table in timing.groups
                      if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")}
            arcs.append({"related": timing.attributes.get("related_pin"), "type": timing.attributes.get("timing_type"),
                         "tables": tables})
        capacitance = float(pin.attributes.get("capacitance", 0.0))
        ports[pin.arguments[0]] = {"direction": pin.attributes.get("direction"), "arcs": arcs,
                                   "rise": float(pin.attributes.get("rise_capacitance", capacitance)),
                                   "fall": float(pin.attributes.get("fall_capacitance", capacitance))}
    return ports


# PARTITION TIMING
def read_timing(path):
    figures = {"inputs": {}, "outputs": {}, "margins": {}, "arrivals": {}, "derated": {}, "slews": {}}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[-1] != ["end"]:
        raise CheckError(f"{path}: the timing session did not finish")

    def values(words):
        return {key: (None if value == "none" else float(value)) for key, value in zip(words[0::2], words[1::2])}

    for words in lines[:-1]:
        kind = words[0]
        if kind in ("level", "corner", "period", "clock", "unannotated"):
            figures[kind] = words[1:]
        elif kind == "input":
            figures["inputs"][words[1]] = values(words[2:])
        elif kind == "output":
            figures["outputs"][words[1]] = values(words[2:])
        elif kind == "slew":
            figures["slews"][float(words[1])] = float(words[2])
        elif kind == "margin":
            figures["margins"][(float(words[1]), words[2])] = values(words[3:])
        elif kind == "arrival" and words[1] in ("nominal", "derated"):
            figures["arrivals" if words[1] == "nominal" else "derated"][(float(words[2]), words[3])] = values(words[4:])
        else:
            raise CheckError(f"{path}: unexpected line {' '.join(words)}")
    return figures


def model_figures(port, clock, slew, load):
    """Setup and hold, or clock-to-output at max and min, from the view.

    An output is looked up at the external load plus the pin's own
    capacitance, which the reading level adds to the net as it does for any
    pin; the views put the partition's wire to the pin there.
    """
    arcs = [arc for arc in port["arcs"] if arc["related"] == clock]
    point = {"related_pin_transition": slew, "constrained_pin_transition": slew, "input_net_transition": slew}
    figures = {}
    for check in ("setup", "hold"):
        for rf in ("rise", "fall"):
            found = [arc["tables"][f"{rf}_constraint"].lookup(point) for arc in arcs
                     if arc["type"] == f"{check}_rising" and f"{rf}_constraint" in arc["tables"]]
            if found:
                figures[f"{check}_{rf}"] = max(found)
    for rf in ("rise", "fall"):
        point["total_output_net_capacitance"] = load + port[rf]
        found = [arc["tables"][f"cell_{rf}"].lookup(point) for arc in arcs
                 if arc["type"] == "rising_edge" and f"cell_{rf}" in arc["tables"]]
        if found:
            figures[f"max_{rf}"] = max(found)
            figures[f"min_{rf}"] = min(found)
    others = sorted({arc["type"] for arc in port["arcs"]} -
                    {"setup_rising", "hold_rising", "rising_edge", "min_pulse_width", "minimum_period",
                     "min_clock_tree_path", "max_clock_tree_path"})
    return figures, others


# A view may ask more setup or hold of an input than the netlist needs, which
# is safe for the reading level, by up to this much before it fails.
CONSERVATIVE_PS = 10.0


def failing(group, difference, tolerance):
    if group in ("setup", "hold") and 0.0 < difference <= CONSERVATIVE_PS:
        return False
    return abs(difference) > tolerance


def check_liberty(report, level, liberty_paths, timing_paths, macros, tolerance):
    report.add("Liberty views against the final netlist and SPEF")
    rows, worst_rows, over = [], [], []
    for corner in CORNERS:
        try:
            ports = liberty_ports(liberty_paths[corner], level)
            timing = read_timing(timing_paths[corner])
        except (OSError, CheckError, KeyError, ValueError, IndexError) as error:
            report.fail(f"{corner.upper()}: {error}")
            continue
        label = corner.upper()
        clock = timing["clock"][1]
        flat_ports = dict(timing["inputs"], **timing["outputs"])
        problems = []
        if set(ports) != set(flat_ports) | {clock}:
            problems.append(f"{len(set(ports) - set(flat_ports) - {clock})} view pins are not netlist ports and "
                            f"{len(set(flat_ports) - set(ports))} netlist ports are not view pins")
        problems += [f"{name} has a path straight to or from another port, which this check does not compare"
                     for name, figures in flat_ports.items() if figures.get("feed")]
        estimated = {name for name, figures in flat_ports.items() if figures.get("macro")}
        worst, worst_estimated, fails = {}, 0.0, {}
        for slew, clock_slew in sorted(timing["slews"].items()):
            if abs(clock_slew - slew) > 0.01:
                problems.append(f"the clock port's slew is {clock_slew} ps where {slew:g} ps was set")
            here = {"setup": 0.0, "hold": 0.0, "clk_to_out": 0.0, "derated": 0.0}
            compared = 0
            for name, flat in flat_ports.items():
                if name not in ports:
                    continue
                model, others = model_figures(ports[name], clock, slew, flat.get("load", 0.0))
                if others:
                    problems.append(f"{name} has view arcs of type {', '.join(others)}")
                table = "margins" if "ends" in flat else "arrivals"
                measured = timing[table].get((slew, name), {})
                if not measured and (flat.get("ends") or flat.get("starts")):
                    problems.append(f"{name} reaches registers but has no timing at slew {slew:g} ps")
                if set(measured) != set(model):
                    problems.append(f"{name} at slew {slew:g} ps: the netlist gives {sorted(measured) or 'no timing'},"
                                    f" the view {sorted(model) or 'no arcs'}")
                    continue
                if measured:
                    compared += 1
                derated = timing["derated"].get((slew, name), {})
                for key, flat_value in measured.items():
                    if flat_value is None:
                        problems.append(f"{name} {key} at slew {slew:g} ps: no path in the netlist")
                        continue
                    group = "clk_to_out" if table == "arrivals" else key.split("_")[0]
                    difference = model[key] - flat_value
                    if abs(difference) > abs(here[group]):
                        here[group] = difference
                    if abs(difference) > abs(worst.get(group, (0.0,))[0]):
                        worst[group] = (difference, f"{name} {key} at {slew:g} ps")
                    if name in estimated and abs(difference) > abs(worst_estimated):
                        worst_estimated = difference
                    if failing(group, difference, tolerance) and abs(difference) > abs(fails.get(group, (0.0,))[0]):
                        fails[group] = (difference, f"{name} {key} at {slew:g} ps")
                    if abs(difference) > tolerance:
                        note = "estimate" if name in estimated and corner != "tt" else ""
                        if not failing(group, difference, tolerance):
                            note = (note + " conservative").strip()
                        over.append([label, f"{slew:g}", name, key, f"{model[key]:.2f}", f"{flat_value:.2f}",
                                     f"{difference:+.2f}", note])
                    if derated.get(key) is not None and abs(model[key] - derated[key]) > abs(here["derated"]):
                        here["derated"] = model[key] - derated[key]
            within = not any(failing(group, here[group], tolerance) for group in ("setup", "hold", "clk_to_out"))
            rows.append([label, f"{slew:g}", compared] + [f"{here[group]:+.2f}" for group in here] +
                        ["yes" if within else "NO"])
        for problem in problems[:10]:
            report.fail(f"{label}: {problem}")
        if len(problems) > 10:
            report.fail(f"{label}: {len(problems) - 10} more problems of this kind")
        for group, (difference, where) in sorted(fails.items()):
            report.fail(f"{label}: {group} differs by {difference:+.2f} ps at worst ({where}), over {tolerance:g} ps"
                        + (f" or, where the view asks more, over {CONSERVATIVE_PS:g} ps" if group != "clk_to_out" else ""))
        difference, where = max(worst.values(), key=lambda item: abs(item[0])) if worst else (0.0, "-")
        if not estimated:
            macro = "no port reaches a macro"
        else:
            names = " ".join(sorted(estimated)[:3]) + (" ..." if len(estimated) > 3 else "")
            macro = (f"{names} reach{'es' if len(estimated) == 1 else ''} a macro, worst {worst_estimated:+.2f},"
                     + (" typical view at its own corner" if corner == "tt" else " an estimate"))
        worst_rows.append([label, f"{difference:+.2f}", where, f"{timing['unannotated'][0]} drivers", macro])

    report.add(f"  Differences are the view less the netlist in ps, with the same slew on the clock and data ports"
               f" and, on each output, the SDC's load plus the view pin's own capacitance (which the reading level adds),"
               f" and pass within {tolerance:g} ps, or up to {CONSERVATIVE_PS:g} ps where the view asks more setup or"
               " hold than the netlist needs (marked conservative). Setup and hold are compared"
               " with the margins under the SDC's derates, clock-to-output with the arrivals without derates, since"
               " the reading level derates a view's delay arcs itself (the column derated shows the view against the"
               " derated arrivals, for information).")
    report.table(["corner", "slew_ps", "ports", "setup", "hold", "clk_to_out", "derated", "within"], rows)
    report.add()
    report.add("Worst difference per corner")
    report.table(["corner", "worst_ps", "where", "unannotated", "macro"], worst_rows)
    if over:
        report.add()
        report.add(f"Figures over {tolerance:g} ps ({len(over)}, the first 40)")
        report.table(["corner", "slew_ps", "port", "figure", "view", "netlist", "difference", ""], over[:40])
    report.add()
    report.add(f"  The macros ({', '.join(macros)}) have one typical Liberty view, read at every corner. Figures of ports"
               " that reach a macro with no register between are marked as estimates at SS and FF.")
    report.add()


# ABSTRACT AGAINST DEF
def check_abstract(report, level, lef_path, def_path, technology, vias, masters):
    report.add("Abstract LEF against the final DEF")
    try:
        design = read_def(def_path, technology, vias, masters)
        macro = read_abstract(lef_path, design["units"])
    except (OSError, CheckError, ValueError, IndexError, KeyError) as error:
        report.fail(f"abstract: {error}")
        report.add()
        return
    units = design["units"]
    die = design["die"]
    shift = lambda rect: (rect[0] - die[0], rect[1] - die[1], rect[2] - die[0], rect[3] - die[1])
    microns = lambda value: f"{value / units:.3f}"
    if macro["name"] != level:
        report.fail(f"the LEF's macro is {macro['name']}, not {level}")

    # pins
    lef_pins, def_pins = macro["pins"], design["pins"]
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    directions, shapes = [], []
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if (lef_pin["direction"], lef_pin["use"]) != (def_pin["direction"], def_pin["use"]):
            directions.append(f"{name} ({lef_pin['direction']} {lef_pin['use']} in the LEF, "
                              f"{def_pin['direction']} {def_pin['use']} in the DEF)")
        lef_shapes = sorted(lef_pin["shapes"])
        def_shapes = sorted((layer, shift(rect)) for layer, rect in def_pin["shapes"])
        if lef_shapes != def_shapes:
            text = lambda items: "; ".join(f"{layer} {' '.join(microns(value) for value in rect)}" for layer, rect in items[:2])
            shapes.append(f"{name} has {text(sorted(set(def_shapes) - set(lef_shapes))) or 'nothing more'} in the DEF"
                          f" and {text(sorted(set(lef_shapes) - set(def_shapes))) or 'nothing more'} in the LEF")
    layer_counts = collections.Counter(layer for pin in lef_pins.values() for layer, _ in pin["shapes"])
    report.table(["item", "LEF", "DEF", "result"], [
        ["pins", len(lef_pins), len(def_pins), "same names" if not missing and not extra else
         f"{len(missing)} missing, {len(extra)} extra"],
        ["directions and use", "", "", "equal" if not directions else f"{len(directions)} differ"],
        ["pin shapes (layer, rectangle)", sum(len(pin["shapes"]) for pin in lef_pins.values()),
         sum(len(pin["shapes"]) for pin in def_pins.values()), "equal" if not shapes else f"{len(shapes)} pins differ"],
        ["size / die area um", f"{microns(macro['size'][0])} x {microns(macro['size'][1])}",
         f"{microns(die[2] - die[0])} x {microns(die[3] - die[1])}",
         "equal" if macro["size"] == (die[2] - die[0], die[3] - die[1]) else "DIFFER"],
    ])
    report.add("  pin shapes by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layer_counts.items())))
    for name in missing[:5]:
        report.fail(f"pin {name} is in the DEF but not in the LEF")
    for name in extra[:5]:
        report.fail(f"pin {name} is in the LEF but not in the DEF")
    for text in directions[:5]:
        report.fail(f"direction: {text}")
    for text in shapes[:5]:
        report.fail(f"pin shapes: {text}")
    if len(missing) + len(extra) + len(directions) + len(shapes) > 20:
        report.fail("more pin differences than are listed")
    if macro["size"] != (die[2] - die[0], die[3] - die[1]):
        report.fail("the macro SIZE differs from the DEF die area")

    # blockages
    obs = collections.defaultdict(kdb.Region)
    for layer, rect in macro["obs"]:
        obs[layer].insert(kdb.Box(*rect))
    outline = kdb.Region(kdb.Box(0, 0, die[2] - die[0], die[3] - die[1]))
    usage = design["usage"]
    rows = []
    routing = [name for name, layer in technology.items() if layer["type"] == "ROUTING"]
    for layer in routing:
        used = layer in usage.boxes
        if not used and layer not in obs:
            continue
        blocked = layer in obs
        full = blocked and (outline - obs[layer]).is_empty()
        outside = sum(1 for box in usage.boxes.get(layer, ())
                      if box[0] < die[0] - units or box[1] < die[1] - units or box[2] > die[2] + units or box[3] > die[3] + units)
        covered = "-"
        if used and blocked:
            if full:
                covered = "yes"
            else:
                wiring = kdb.Region()
                for box in usage.boxes[layer]:
                    wiring.insert(kdb.Box(*shift(box)))
                covered = "yes" if (wiring - obs[layer]).is_empty() else "NO"
        elif used:
            covered = "NO"
        rows.append([layer, ", ".join(sorted(usage.sources.get(layer, ()))) or "none", "yes" if blocked else "no",
                     "whole outline" if full else ("part" if blocked else "-"), covered, outside])
        if used and covered != "yes":
            report.fail(f"{layer} carries DEF wiring that the OBS does not cover")
        if outside:
            report.fail(f"{layer} has {outside} DEF shapes more than 1 um outside the die area")
    report.add()
    report.add("Routing layers used inside the outline, and the abstract's blockages")
    report.table(["layer", "used_by", "OBS", "OBS_extent", "use_covered", "outside_die"], rows)
    cut_layers = sorted(layer for layer in usage.boxes if technology.get(layer, {}).get("type") == "CUT")
    other_obs = sorted(layer for layer in obs if technology.get(layer, {}).get("type") != "ROUTING")
    report.add(f"  cut layers with DEF vias: {' '.join(cut_layers) or 'none'} (not blocked in the abstract, "
               "since a via needs both routing layers, which are)")
    report.add(f"  other blocked layers: {' '.join(other_obs) or 'none'}")
    partial = [row[0] for row in rows if row[3] == "part"]
    if partial:
        report.add(f"  blocked over part of the outline only: {' '.join(partial)}")
    else:
        report.add("  Every blocked layer spans the whole outline, which is how the views stage writes the abstract"
                   " (write_abstract_lef -bloat_occupied_layers).")
    unused = [row[0] for row in rows if row[1] == "none"]
    if unused:
        report.add(f"  blocked routing layers without DEF use: {' '.join(unused)}")
    report.add(f"  DEF read: {design['components']} components, {len(design['pins'])} pins, units {units} per um")
    report.add()


# TOP GDS
def read_top_components(path, masters):
    placements, units = {}, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                units = int(line.split()[-2])
            elif line.startswith("COMPONENTS"):
                break
        statement = []
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            statement += line.split()
            if statement and statement[-1] == ";":
                if len(statement) > 2 and statement[2] in masters:
                    index = next(i for i, token in enumerate(statement) if token in ("PLACED", "FIXED"))
                    placements[statement[1]] = (statement[2], int(statement[index + 2]), int(statement[index + 3]),
                                                statement[index + 5])
                statement = []
        else:
            raise CheckError(f"{path}: no END COMPONENTS")
    if units is None:
        raise CheckError(f"{path}: no UNITS")
    return placements, units


def cell_counts(layout, cell):
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    return shapes, cell.child_instances()


def check_gds(report, gds_path, def_path, partition_gds, abstracts, macros, allow_empty):
    report.add("Assembled GDS")
    try:
        layout = kdb.Layout()
        layout.read(gds_path)
        placements, units = read_top_components(def_path, set(partition_gds))
    except (OSError, RuntimeError, CheckError, ValueError, StopIteration) as error:
        report.fail(f"GDS: {error}")
        report.add()
        return []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["rme_top"]:
        report.fail(f"top cells {tops}, not rme_top alone")
        return []
    top = layout.cell("rme_top")
    report.add(f"  {gds_path}: {layout.cells()} cells, database unit {layout.dbu * 1000:g} nm, top cell rme_top")
    orientation = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}
    instances = collections.defaultdict(list)
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in partition_gds:
            instances[name].append(instance.dcplx_trans)
    expected = {f"u_bank{index}": "rme_bank" for index in range(4)}
    expected["u_link"] = "rme_link"
    rows = []
    for name, master in sorted(expected.items()):
        if name not in placements or placements[name][0] != master:
            report.fail(f"{name} is not a {master} component of the top DEF")
            continue
        _, x, y, orient = placements[name]
        width, height = (round(value * units) for value in abstracts[master])
        box = orient_rect((0, 0, width, height), orient, (0, 0))
        origin = kdb.DPoint((x - box[0]) / units, (y - box[1]) / units)
        match = [trans for trans in instances[master]
                 if kdb.DPoint(trans.disp.x, trans.disp.y).distance(origin) < layout.dbu * 1.5
                 and trans.rot() == orientation[orient]]
        cell = layout.cell(master) if layout.has_cell(master) else None
        ghost = cell is None or cell.is_ghost_cell()
        shapes = cell_counts(layout, cell) if cell else (0, 0)
        rows.append([name, master, f"{x / units:.3f} {y / units:.3f} {orient}", "yes" if match else "NO",
                     shapes[0], shapes[1], "ghost" if ghost else "defined"])
        if not match:
            report.fail(f"{name}: no {master} reference at the DEF location in rme_top")
        if ghost or shapes[0] == 0:
            report.fail(f"{name}: cell {master} has no shapes of its own")
    report.table(["instance", "cell", "DEF location um", "referenced", "own_shapes", "child_instances", "cell"], rows)
    for master, count in instances.items():
        if len(instances[master]) != sum(1 for value in expected.values() if value == master):
            report.fail(f"rme_top places {len(instances[master])} {master} cells")

    report.add()
    report.add("Partition cells against the partitions' own GDS")
    rows = []
    for master, path in partition_gds.items():
        try:
            own = kdb.Layout()
            own.read(path)
        except (OSError, RuntimeError) as error:
            report.fail(f"{path}: {error}")
            continue
        merged = cell_counts(layout, layout.cell(master)) if layout.has_cell(master) else (0, 0)
        alone = cell_counts(own, own.cell(master)) if own.has_cell(master) else (0, 0)
        rows.append([master, path, merged[0], alone[0], merged[1], alone[1], "equal" if merged == alone else "DIFFER"])
        if merged != alone:
            report.fail(f"{master} in the top GDS differs from {path} (shapes {merged[0]}/{alone[0]}, "
                        f"instances {merged[1]}/{alone[1]})")
    report.table(["cell", "own GDS", "top_shapes", "own_shapes", "top_instances", "own_instances", "result"], rows)

    report.add()
    report.add("Macros")
    empty_allowed = re.compile(allow_empty)
    rows = []
    for macro in macros:
        present = layout.has_cell(macro)
        cell = layout.cell(macro) if present else None
        parents = sorted({layout.cell(index).name for index in cell.each_parent_cell()}) if present else []
        shapes = cell_counts(layout, cell)[0] if present else 0
        rows.append([macro, "yes" if present else "NO", " ".join(parents) or "-", shapes,
                     "empty, the kit ships no layout" if present and shapes == 0 else ""])
        if not present or not parents:
            report.fail(f"{macro} is not a cell referenced in the top GDS")
    report.table(["cell", "present", "referenced_by", "shapes", "note"], rows)

    empty = sorted(layout.cell(index).name for index in top.called_cells()
                   if (layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell())
                   and not empty_allowed.fullmatch(layout.cell(index).name))
    if empty:
        report.fail(f"{len(empty)} cells without layout: {' '.join(empty[:10])}")
    cell_list = []
    for cell in layout.each_cell():
        shapes, children = cell_counts(layout, cell)
        cell_list.append(f"{cell.name} {shapes} {children}")
    report.add(f"  {len(cell_list)} cells in all; their shape and instance counts are in the cell list beside this report")
    report.add()
    return cell_list


# TOP SIGN-OFF CONFIGURATION
def check_signoff(report, config_path, build, top_abstracts):
    report.add("The top's sign-off configuration")
    try:
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        report.fail(f"{config_path}: {error}")
        report.add()
        return
    # The paths name the configuration's [vars] as $NAME, with this run's
    # build folder for $build as sign-off's -D build gives it, and the
    # environment for the rest.
    variables = {name: str(value) for name, value in config.get("vars", {}).items()}
    variables["build"] = build

    def expand(path):
        if not path:
            return path, None
        unknown = []

        def value(match):
            name = match.group(1) or match.group(2)
            if name in variables:
                return variables[name]
            if name in os.environ:
                return os.environ[name]
            unknown.append(name)
            return match.group(0)
        return re.sub(r"\$\{(\w+)\}|\$(\w+)", value, path), unknown

    entries = {entry.get("name"): entry for entry in config.get("macro", [])}
    rows = []
    for level in PARTITIONS:
        entry = entries.get(level)
        if entry is None:
            report.fail(f"{config_path} has no [[macro]] for {level}")
            continue
        wanted = {"lef": f"{build}/{level}/abstract/{level}.lef"}
        for key, corner in SIGNOFF_CORNERS.items():
            wanted[f"lib.{key}"] = f"{build}/{level}/abstract/{level}_{corner}.lib"
        found = {"lef": entry.get("lef")}
        for key in SIGNOFF_CORNERS:
            found[f"lib.{key}"] = (entry.get("lib") or {}).get(key)
        for key, path in wanted.items():
            expanded, unknown = expand(found[key])
            if unknown:
                report.fail(f"{level} {key} is {found[key]}, whose ${', $'.join(unknown)} the configuration does not set")
            good = bool(expanded) and not unknown and os.path.realpath(expanded) == os.path.realpath(path) and os.path.isfile(path)
            rows.append([level, key, found[key], expanded, "yes" if good else "NO"])
            if not good:
                report.fail(f"{level} {key} is {found[key]} ({expanded}), not the hand-off view {path}")
        rows.append([level, "gds", entry.get("gds"), expand(entry.get("gds"))[0], "-"])
    report.table(["macro", "field", "path", "expanded", "hand-off view"], rows)
    report.add()
    report.add("The top's layout copies of the views against the hand-off views")
    rows = []
    for level in PARTITIONS:
        for suffix in [".lef"] + [f"_{corner}.lib" for corner in CORNERS]:
            copy = f"{top_abstracts}/{level}{suffix}"
            original = f"{build}/{level}/abstract/{level}{suffix}"
            same = os.path.isfile(copy) and os.path.isfile(original) and filecmp.cmp(copy, original, shallow=False)
            rows.append([copy, "equal" if same else "DIFFER"])
            if not same:
                report.fail(f"{copy} is not the hand-off view {original}, so the top was laid out on other views")
    report.table(["copy", "result"], rows)
    report.add()


def check_copies(report, level, build):
    rows = []
    for final, handoff in ((f"{build}/{level}/final/final.v", f"{build}/{level}/abstract/{level}.v"),
                           (f"{build}/{level}/final/{level}.spef", f"{build}/{level}/abstract/{level}.spef")):
        same = os.path.isfile(final) and os.path.isfile(handoff) and filecmp.cmp(final, handoff, shallow=False)
        rows.append([handoff, final, "equal" if same else "DIFFER"])
        if not same:
            report.fail(f"{handoff} is not a copy of {final}")
    report.add("Hand-off netlist and SPEF")
    report.table(["hand-off", "final", "result"], rows)
    report.add()


def main():
    parser = argparse.ArgumentParser(description="Checks the partitions' hand-off views and the top's use of them.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--timing", required=True, help="folder of the timing sessions' LEVEL_CORNER.timing files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="LEVEL:MACRO for each partition")
    parser.add_argument("--allow-empty", default="fake(ram|regfile)_.*")
    parser.add_argument("--signoff", default="signoff/rme_top.toml")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    parser.add_argument("--only", default="abstract,liberty,gds,signoff")
    parser.add_argument("--levels", nargs="+", default=list(PARTITIONS) + ["rme_top"])
    parser.add_argument("--replace", nargs="*", default=[], metavar="FILE=COPY",
                        help="read COPY wherever FILE would be read")
    arguments = parser.parse_args()

    replacements = dict(item.split("=", 1) for item in arguments.replace)
    use = lambda path: replacements.get(path, path)
    only = set(arguments.only.split(","))
    build = arguments.build
    macros = collections.defaultdict(list)
    for item in arguments.macros:
        level, macro = item.split(":")
        macros[level].append(macro)
    os.makedirs(arguments.out, exist_ok=True)

    try:
        technology, vias = read_technology(arguments.tech_lef)
        masters = read_cell_layers(arguments.cell_lefs) if "abstract" in only else {}
    except (OSError, CheckError, ValueError, IndexError) as error:
        print(f"check-views: FAIL, the technology and cell LEFs can't be read: {error}")
        return 1
    summary = []
    abstracts = {}
    for level in [level for level in PARTITIONS if level in arguments.levels]:
        report = Report(f"{level} hand-off views")
        lef = use(f"{build}/{level}/abstract/{level}.lef")
        definition = use(f"{build}/{level}/final/final.def")
        libraries = {corner: use(f"{build}/{level}/abstract/{level}_{corner}.lib") for corner in CORNERS}
        timings = {corner: f"{arguments.timing}/{level}_{corner}.timing" for corner in CORNERS}
        report.inputs([lef, definition] + list(libraries.values()) +
                      [f"{build}/{level}/abstract/{level}.v", f"{build}/{level}/abstract/{level}.spef"] +
                      list(timings.values()))
        if "abstract" in only:
            check_abstract(report, level, lef, definition, technology, vias, masters)
        if "liberty" in only:
            check_copies(report, level, build)
            check_liberty(report, level, libraries, timings, macros[level], arguments.tolerance)
        summary.append((level, report.write(f"{arguments.out}/{level}.txt"), report.failures))

    if "rme_top" in arguments.levels and only & {"gds", "signoff"}:
        report = Report("rme_top use of the partition views")
        report.inputs([use(f"{build}/rme_top/final/rme_top.gds"), use(f"{build}/rme_top/final/final.def")] +
                      [use(f"{build}/{level}/final/{level}.gds") for level in PARTITIONS] + [use(arguments.signoff)])
        if "gds" in only:
            for level in PARTITIONS:
                try:
                    size = read_abstract(use(f"{build}/{level}/abstract/{level}.lef"), 1000)["size"]
                    abstracts[level] = (size[0] / 1000, size[1] / 1000)
                except (OSError, CheckError) as error:
                    report.fail(f"{level} abstract: {error}")
                    abstracts[level] = (0, 0)
            partition_gds = {level: use(f"{build}/{level}/final/{level}.gds") for level in PARTITIONS}
            cell_list = check_gds(report, use(f"{build}/rme_top/final/rme_top.gds"),
                                  use(f"{build}/rme_top/final/final.def"), partition_gds, abstracts,
                                  [macro for level in PARTITIONS for macro in macros[level]], arguments.allow_empty)
            with open(f"{arguments.out}/rme_top_cells.txt", "w") as handle:
                handle.write("cell shapes instances\n" + "\n".join(sorted(cell_list)) + "\n")
        if "signoff" in only:
            check_signoff(report, use(arguments.signoff), build, use(f"{build}/rme_top/abstract"))
        summary.append(("rme_top", report.write(f"{arguments.out}/rme_top.txt"), report.failures))

    failed = [level for level, status, _ in summary if status == "FAIL"]
    line = (f"check-views: {'FAIL' if failed else 'PASS'} "
            + ", ".join(f"{level} {status}" + (f" ({len(failures)} failures)" if failures else "")
                        for level, status, failures in summary)
            + f"; reports in {arguments.out}")
    with open(f"{arguments.out}/summary.txt", "w") as handle:
        handle.write(line + "\n")
    print(line)
    for level, status, failures in summary:
        for failure in failures:
            print(f"  {level}: {failure}")
    return 1 if failed or not summary else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check-views: FAIL, the check stopped: {type(error).__name__}: {error}")
        raise
