#!/usr/bin/env python3
"""Wiring of a fixed DEF against its base: every net that the fix does not reconnect keeps its wires."""

import argparse
import collections
import multiprocessing
import re
import sys
import time

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_SOURCES = {"DIST", "NETLIST", "TEST", "TIMING", "USER"}
NUMBER = re.compile(r"-?\d+$")


class DefError(Exception):
    pass


# Technology LEF: routing and cut layers, and the layers of each via
def read_tech_lef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DefError(f"cannot read the technology LEF {path}: {error}")
    layer_types, vias = {}, {}
    block, name = None, None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0].upper()
        if block is None:
            if keyword == "LAYER" and len(words) > 1:
                block, name = "layer", words[1]
            elif keyword == "VIA" and len(words) > 1:
                block, name = "via", words[1]
                vias[name] = []
            elif keyword in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                block, name = "other", words[1]
            elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                block, name = "other", keyword
            continue
        if keyword == "END" and len(words) > 1 and words[1] == name:
            block, name = None, None
        elif block == "layer" and keyword == "TYPE":
            layer_types[name] = words[1].rstrip(";")
        elif block == "via" and keyword == "LAYER" and words[1].rstrip(";") not in vias[name]:
            vias[name].append(words[1].rstrip(";"))
    routing = [layer for layer, kind in layer_types.items() if kind == "ROUTING"]
    cuts = {layer for layer, kind in layer_types.items() if kind == "CUT"}
    if not routing or not vias:
        raise DefError(f"{path} has no routing layers or no vias")
    order = [layer for layer in layer_types if layer in cuts or layer in routing]
    return routing, cuts, order, {name: via_stack(name, layers, routing, cuts) for name, layers in vias.items()}


def via_stack(name, layers, routing, cuts):
    metals = sorted((layer for layer in layers if layer in routing), key=routing.index)
    cut = [layer for layer in layers if layer in cuts]
    if len(metals) != 2 or len(cut) != 1:
        raise DefError(f"via {name} has layers {' '.join(layers)}, not two metals and a cut")
    return metals[0], cut[0], metals[1]


# Statements of a DEF file
def statements(path):
    """Yields (line number, tokens) per statement; a section's END line counts as one."""
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    buffer, start = [], 0
    with handle:
        for number, line in enumerate(handle, 1):
            if '"' in line or "#" in line:
                stripped = line.strip()
                if stripped.startswith("#"):
                    continue
                if not re.fullmatch(r'(DIVIDERCHAR|BUSBITCHARS) "[^" ]+" ;', stripped):
                    raise DefError(f"{path}:{number}: quoted or commented text is not read here: {stripped[:80]}")
            words = line.split()
            if not words:
                continue
            if not buffer:
                start = number
                if words[0] == "END":
                    if len(words) != 2:
                        raise DefError(f"{path}:{number}: unreadable END line")
                    yield number, words
                    continue
            if ";" not in line:
                buffer += words
                continue
            for word in words:
                if word == ";":
                    buffer.append(word)
                    yield start, buffer
                    buffer, start = [], number
                elif ";" in word:
                    raise DefError(f"{path}:{number}: ';' joined to a word: {word}")
                else:
                    buffer.append(word)
    if buffer:
        raise DefError(f"{path}: the file ends inside a statement that starts at line {start}")


class Layout:
    def __init__(self, path, technology):
        self.path = path
        self.routing, self.cuts, self.order, lef_vias = technology
        self.vias = dict(lef_vias)
        self.def_vias = {}
        self.rules = {}
        self.header = []
        self.units = None
        self.components = {}
        self.component_status = collections.Counter()
        self.pins = {}
        self.blockages = []
        self.special = {}
        self.nets = {}
        self.layer_set = set(self.routing)

    def error(self, line, message):
        raise DefError(f"{self.path}:{line}: {message}")

    def read(self):
        stream = statements(self.path)
        sections = {"VIAS": self.read_via, "NONDEFAULTRULES": self.read_rule, "COMPONENTS": self.read_component,
                    "PINS": self.read_pin, "BLOCKAGES": self.read_blockage, "SPECIALNETS": self.read_special,
                    "NETS": self.read_net}
        seen = set()
        ended = False
        for line, tokens in stream:
            keyword = tokens[0]
            if ended:
                self.error(line, "text after END DESIGN")
            if keyword in sections:
                if keyword in seen:
                    self.error(line, f"second {keyword} section")
                seen.add(keyword)
                if len(tokens) != 3 or not tokens[1].isdigit():
                    self.error(line, f"unreadable {keyword} line")
                declared = int(tokens[1])
                count = 0
                for item_line, item in stream:
                    if item[0] == "END":
                        if item[1] != keyword:
                            self.error(item_line, f"END {item[1]} inside {keyword}")
                        break
                    if item[0] != "-":
                        self.error(item_line, f"unknown statement in {keyword}: {' '.join(item[:6])}")
                    sections[keyword](item_line, item)
                    count += 1
                else:
                    self.error(line, f"{keyword} has no END")
                if count != declared:
                    self.error(line, f"{keyword} declares {declared} items and holds {count}")
            elif keyword == "END":
                if tokens[1] != "DESIGN":
                    self.error(line, f"END {tokens[1]} outside its section")
                ended = True
            else:
                self.read_header(line, tokens)
        if not ended:
            raise DefError(f"{self.path}: no END DESIGN")
        for keyword in ("COMPONENTS", "PINS", "NETS"):
            if keyword not in seen:
                raise DefError(f"{self.path}: no {keyword} section")
        if self.units is None:
            raise DefError(f"{self.path}: no UNITS line")
        return self

    # Header lines
    HEADER = {
        "VERSION": r"VERSION \S+ ;",
        "DIVIDERCHAR": r'DIVIDERCHAR "\S" ;',
        "BUSBITCHARS": r'BUSBITCHARS "\S\S" ;',
        "DESIGN": r"DESIGN \S+ ;",
        "UNITS": r"UNITS DISTANCE MICRONS \d+ ;",
        "DIEAREA": r"DIEAREA( \( -?\d+ -?\d+ \)){2,} ;",
        "ROW": r"ROW \S+ \S+ -?\d+ -?\d+ (N|S|E|W|FN|FS|FE|FW)( DO \d+ BY \d+( STEP \d+ \d+)?)? ;",
        "TRACKS": r"TRACKS [XY] -?\d+ DO \d+ STEP \d+( MASK \d+( SAMEMASK)?)?( LAYER \S+)+ ;",
        "GCELLGRID": r"GCELLGRID [XY] -?\d+ DO \d+ STEP \d+ ;",
    }

    def read_header(self, line, tokens):
        pattern = self.HEADER.get(tokens[0])
        text = " ".join(tokens)
        if pattern is None or not re.fullmatch(pattern, text):
            self.error(line, f"statement not understood: {text[:100]}")
        if tokens[0] == "UNITS":
            self.units = int(tokens[3])
        self.header.append(text)

    # Vias and rules
    VIA_KEYS = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}

    def read_via(self, line, tokens):
        name = tokens[1]
        layers = []
        index = 2
        while tokens[index] == "+":
            key = tokens[index + 1]
            if key in self.VIA_KEYS:
                values = tokens[index + 2:index + 2 + self.VIA_KEYS[key]]
                if key == "LAYERS":
                    layers += values
                index += 2 + self.VIA_KEYS[key]
            elif key in ("RECT", "POLYGON"):
                layers.append(tokens[index + 2])
                index += 3
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 2
                while index < len(tokens) and tokens[index] == "(":
                    self.expect_point(line, tokens, index)
                    index += 4
            else:
                self.error(line, f"via {name}: unknown key {key}")
        if tokens[index:] != [";"]:
            self.error(line, f"via {name}: unreadable after {' '.join(tokens[index:index + 4])}")
        self.vias[name] = via_stack(name, list(dict.fromkeys(layers)), self.routing, self.cuts)
        self.def_vias[name] = " ".join(tokens)

    RULE_KEYS = {"HARDSPACING", "LAYER", "VIA", "VIARULE", "MINCUTS"}

    def read_rule(self, line, tokens):
        name = tokens[1]
        for index, token in enumerate(tokens[2:-1], 2):
            if token == "+" and tokens[index + 1] not in self.RULE_KEYS:
                self.error(line, f"rule {name}: unknown key {tokens[index + 1]}")
        self.rules[name] = " ".join(tokens)

    def expect_point(self, line, tokens, index):
        if tokens[index] != "(" or tokens[index + 3] != ")" or not NUMBER.match(tokens[index + 1]) \
                or not NUMBER.match(tokens[index + 2]):
            self.error(line, f"unreadable point: {' '.join(tokens[index:index + 4])}")
        return int(tokens[index + 1]), int(tokens[index + 2])

    # Components and pins
    def read_component(self, line, tokens):
        name, master = tokens[1], tokens[2]
        place = None
        index = 3
        while tokens[index] == "+":
            key = tokens[index + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                x, y = self.expect_point(line, tokens, index + 2)
                orient = tokens[index + 6]
                if orient not in ORIENTS:
                    self.error(line, f"component {name}: orientation {orient}")
                place = (x, y, orient)
                self.component_status[key] += 1
                index += 7
            elif key == "UNPLACED":
                place = ("unplaced",)
                index += 2
            elif key in ("SOURCE", "WEIGHT", "EEQMASTER"):
                index += 3
            elif key == "HALO":
                index += 7 if tokens[index + 2] == "SOFT" else 6
            else:
                self.error(line, f"component {name}: unknown key {key}")
        if tokens[index:] != [";"]:
            self.error(line, f"component {name}: unreadable after {' '.join(tokens[index:index + 4])}")
        if name in self.components:
            self.error(line, f"component {name} twice")
        self.components[name] = (master, place)

    PIN_KEYS = {"NET": 1, "SPECIAL": 0, "DIRECTION": 1, "USE": 1, "PORT": 0}

    def read_pin(self, line, tokens):
        name = tokens[1]
        index = 2
        while tokens[index] == "+":
            key = tokens[index + 1]
            if key in self.PIN_KEYS:
                index += 2 + self.PIN_KEYS[key]
            elif key == "LAYER":
                index += 3
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                self.expect_point(line, tokens, index)
                self.expect_point(line, tokens, index + 4)
                index += 8
            elif key in ("PLACED", "FIXED", "COVER"):
                self.expect_point(line, tokens, index + 2)
                if tokens[index + 6] not in ORIENTS:
                    self.error(line, f"pin {name}: orientation {tokens[index + 6]}")
                index += 7
            elif key == "VIA":
                index += 3
                self.expect_point(line, tokens, index)
                index += 4
            else:
                self.error(line, f"pin {name}: unknown key {key}")
        if tokens[index:] != [";"]:
            self.error(line, f"pin {name}: unreadable after {' '.join(tokens[index:index + 4])}")
        if name in self.pins:
            self.error(line, f"pin {name} twice")
        self.pins[name] = " ".join(tokens)

    def read_blockage(self, line, tokens):
        text = " ".join(tokens)
        if not re.fullmatch(r"- (PLACEMENT|LAYER \S+)( \+ [A-Z]+( \d+)?)*( RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+ ;",
                            text):
            self.error(line, f"blockage not understood: {text[:100]}")
        self.blockages.append(text)

    # Connections of a net
    def connections(self, line, tokens, name):
        found = []
        index = 2
        while index < len(tokens) and tokens[index] in ("(", "MUSTJOIN"):
            if tokens[index] == "MUSTJOIN":
                self.error(line, f"net {name}: MUSTJOIN is not read here")
            if tokens[index + 3] == ")":
                found.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            elif tokens[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
                found.append((tokens[index + 1], tokens[index + 2]))
                index += 6
            else:
                self.error(line, f"net {name}: unreadable connection {' '.join(tokens[index:index + 5])}")
        return found, index

    # Regular nets
    def read_net(self, line, tokens):
        name = tokens[1]
        found, index = self.connections(line, tokens, name)
        use, rule, status, shapes = None, None, set(), []
        while tokens[index] == "+":
            key = tokens[index + 1]
            if key == "USE":
                use = tokens[index + 2]
                index += 3
            elif key == "NONDEFAULTRULE":
                rule = tokens[index + 2]
                if rule not in self.rules:
                    self.error(line, f"net {name}: rule {rule} is not defined")
                index += 3
            elif key in WIRE_STATUS:
                status.add(key)
                index = self.wiring(line, tokens, index + 2, name, shapes)
            elif key == "SOURCE" and tokens[index + 2] in NET_SOURCES:
                index += 3
            elif key == "WEIGHT" and tokens[index + 2].isdigit():
                index += 3
            else:
                self.error(line, f"net {name}: unknown key {key}")
        if index != len(tokens) - 1:
            self.error(line, f"net {name}: unreadable after {' '.join(tokens[index:index + 4])}")
        if name in self.nets:
            self.error(line, f"net {name} twice")
        self.nets[name] = (frozenset(found), len(found), use, rule, frozenset(status), shapes)

    def wiring(self, line, tokens, index, name, shapes):
        """Reads one ROUTED/FIXED/COVER statement with its NEW pieces into shapes."""
        vias, layers = self.vias, self.layer_set
        while True:
            layer = tokens[index]
            if layer not in layers:
                self.error(line, f"net {name}: {layer} is not a routing layer")
            index += 1
            width = ""
            if tokens[index] == "TAPER":
                width = "TAPER"
                index += 1
            elif tokens[index] == "TAPERRULE":
                width = "TAPERRULE " + tokens[index + 1]
                index += 2
            if tokens[index] == "STYLE":
                width += " STYLE " + tokens[index + 1]
                index += 2
            point = None
            mask = 0
            single = False
            while True:
                token = tokens[index]
                if token == "(":
                    if tokens[index + 3] == ")":
                        x, y, extension = tokens[index + 1], tokens[index + 2], -1
                        index += 4
                    elif tokens[index + 4] == ")":
                        x, y, extension = tokens[index + 1], tokens[index + 2], int(tokens[index + 3])
                        index += 5
                    else:
                        self.error(line, f"net {name}: unreadable point {' '.join(tokens[index:index + 5])}")
                    if point is None:
                        if x == "*" or y == "*":
                            self.error(line, f"net {name}: '*' in the first point of a wire")
                        point = (int(x), int(y), extension)
                        single = True
                    else:
                        following = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y),
                                     extension)
                        ends = (point, following) if point <= following else (following, point)
                        shapes.append(("wire", layer, width, mask) + ends[0] + ends[1])
                        point = following
                        single = False
                    mask = 0
                elif token == "MASK":
                    mask = int(tokens[index + 1])
                    index += 2
                elif token == "RECT":
                    if point is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        self.error(line, f"net {name}: unreadable RECT")
                    x1, y1, x2, y2 = (int(value) for value in tokens[index + 2:index + 6])
                    x, y = point[0], point[1]
                    shapes.append(("rect", layer, mask, x + min(x1, x2), y + min(y1, y2),
                                   x + max(x1, x2), y + max(y1, y2)))
                    single = False
                    mask = 0
                    index += 7
                elif token == "VIRTUAL":
                    x, y = self.expect_point(line, tokens, index + 1)
                    shapes.append(("virtual", layer, x, y))
                    point = (x, y, -1)
                    single = False
                    index += 5
                elif token in ("NEW", "+", ";"):
                    break
                else:
                    stack = vias.get(token)
                    if stack is None:
                        self.error(line, f"net {name}: unknown via or word {token}")
                    if point is None:
                        self.error(line, f"net {name}: via {token} without a point")
                    orient = "N"
                    if tokens[index + 1] in ORIENTS:
                        orient = tokens[index + 1]
                        index += 1
                    shapes.append(("via", token, orient, mask, point[0], point[1]))
                    if layer == stack[0]:
                        layer = stack[2]
                    elif layer == stack[2]:
                        layer = stack[0]
                    else:
                        self.error(line, f"net {name}: via {token} does not touch {layer}")
                    single = False
                    mask = 0
                    index += 1
            if point is None:
                self.error(line, f"net {name}: a wire on {layer} without a point")
            if single:
                shapes.append(("wire", layer, width, mask) + point + point)
            if tokens[index] != "NEW":
                return index
            index += 1

    # Special nets
    SPECIAL_KEYS = {"USE": 1, "VOLTAGE": 1, "WEIGHT": 1, "SOURCE": 1, "FIXEDBUMP": 0, "ORIGINAL": 1,
                    "PATTERN": 1, "ESTCAP": 1}

    def read_special(self, line, tokens):
        name = tokens[1]
        found, index = self.connections(line, tokens, name)
        attributes, shapes = [], []
        while tokens[index] == "+":
            key = tokens[index + 1]
            if key in self.SPECIAL_KEYS:
                attributes.append(" ".join(tokens[index + 1:index + 2 + self.SPECIAL_KEYS[key]]))
                index += 2 + self.SPECIAL_KEYS[key]
            elif key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                status = key
                index += 2
                if key == "SHIELD":
                    status += " " + tokens[index]
                    index += 1
                index = self.special_wiring(line, tokens, index, name, status, shapes)
            elif key == "RECT":
                layer = tokens[index + 2]
                index += 3
                mask = 0
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    mask = int(tokens[index + 2])
                    index += 3
                first = self.expect_point(line, tokens, index)
                second = self.expect_point(line, tokens, index + 4)
                shapes.append(("rect", layer, mask, min(first[0], second[0]), min(first[1], second[1]),
                               max(first[0], second[0]), max(first[1], second[1])))
                index += 8
            elif key in ("POLYGON", "VIA"):
                item = [key, tokens[index + 2]]
                index += 3
                if key == "VIA" and tokens[index] in ORIENTS:
                    item.append(tokens[index])
                    index += 1
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    item.append("MASK " + tokens[index + 2])
                    index += 3
                while tokens[index] == "(":
                    item.append(self.expect_point(line, tokens, index))
                    index += 4
                shapes.append(tuple(item))
            else:
                self.error(line, f"special net {name}: unknown key {key}")
        if index != len(tokens) - 1:
            self.error(line, f"special net {name}: unreadable after {' '.join(tokens[index:index + 4])}")
        self.special[name] = (frozenset(found), tuple(sorted(attributes)), shapes)

    def special_wiring(self, line, tokens, index, name, status, shapes):
        while True:
            layer = tokens[index]
            if layer not in self.layer_set:
                self.error(line, f"special net {name}: {layer} is not a routing layer")
            if not NUMBER.match(tokens[index + 1]):
                self.error(line, f"special net {name}: no width after {layer}")
            width = int(tokens[index + 1])
            index += 2
            options = []
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                options.append(tokens[index + 1] + " " + tokens[index + 2])
                index += 3
            kind = (status, layer, width, " ".join(options))
            point = None
            single = True
            while True:
                token = tokens[index]
                if token == "(":
                    if tokens[index + 3] == ")":
                        x, y, extension = tokens[index + 1], tokens[index + 2], -1
                        index += 4
                    elif tokens[index + 4] == ")":
                        x, y, extension = tokens[index + 1], tokens[index + 2], int(tokens[index + 3])
                        index += 5
                    else:
                        self.error(line, f"special net {name}: unreadable point")
                    if point is None:
                        if x == "*" or y == "*":
                            self.error(line, f"special net {name}: '*' in the first point of a wire")
                        point = (int(x), int(y), extension)
                    else:
                        following = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y),
                                     extension)
                        shapes.append(("wire",) + kind + ((point, following) if point <= following else (following, point)))
                        point = following
                        single = False
                elif token in ("NEW", ";") or (token == "+" and tokens[index + 1] not in ("SHAPE", "STYLE", "MASK")):
                    break
                elif token in self.vias:
                    if point is None:
                        self.error(line, f"special net {name}: via {token} without a point")
                    item = ("via",) + kind + (token, point[0], point[1])
                    index += 1
                    if tokens[index] in ORIENTS:
                        item += (tokens[index],)
                        index += 1
                    if tokens[index] == "DO":
                        if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                            self.error(line, f"special net {name}: unreadable via array")
                        item += tuple(tokens[index:index + 7])
                        index += 7
                    shapes.append(item)
                    single = False
                else:
                    self.error(line, f"special net {name}: unknown via or word {token}")
            if point is None:
                self.error(line, f"special net {name}: a wire without a point")
            if single:
                shapes.append(("wire",) + kind + (point, point))
            if tokens[index] != "NEW":
                return index
            index += 1


def read_layout(path, technology):
    start = time.time()
    layout = Layout(path, technology).read()
    layout.seconds = time.time() - start
    return layout


def read_both(base_path, fixed_path, technology, jobs):
    if jobs < 2:
        return read_layout(base_path, technology), read_layout(fixed_path, technology)
    with multiprocessing.Pool(2) as pool:
        pending = [pool.apply_async(read_layout, (path, technology)) for path in (base_path, fixed_path)]
        return [item.get() for item in pending]


# Shapes as text, and the layers they occupy
def shape_text(shape, units):
    def um(value):
        return f"{value / units:.3f}"

    kind = shape[0]
    if kind == "wire":
        _, layer, width, mask, x1, y1, e1, x2, y2, e2 = shape
        extra = "".join(f" {item}" for item in (width, f"MASK {mask}" if mask else "") if item)
        return f"{layer}{extra} wire ({um(x1)} {um(y1)}) to ({um(x2)} {um(y2)})" + \
            (f" extension {e1}/{e2}" if e1 >= 0 or e2 >= 0 else "")
    if kind == "rect":
        _, layer, mask, x1, y1, x2, y2 = shape
        return f"{layer} patch ({um(x1)} {um(y1)}) to ({um(x2)} {um(y2)})" + (f" MASK {mask}" if mask else "")
    if kind == "via":
        _, name, orient, mask, x, y = shape
        return f"via {name} {orient} at ({um(x)} {um(y)})" + (f" MASK {mask}" if mask else "")
    if kind == "virtual":
        _, layer, x, y = shape
        return f"{layer} virtual point ({um(x)} {um(y)})"
    return " ".join(map(str, shape))


def shape_layers(shape, vias):
    kind = shape[0]
    if kind in ("wire", "rect"):
        return {shape[1]}
    if kind == "via":
        return set(vias[shape[1]])
    return set()


def special_layers(shape, vias):
    if shape[0] == "wire":
        return {shape[2]}
    if shape[0] == "via":
        return {shape[2]} | set(vias[shape[5]])
    if shape[0] in ("rect", "POLYGON"):
        return {shape[1]}
    if shape[0] == "VIA":
        return set(vias.get(shape[1], ()))
    return set()


def lengths(shapes, units):
    totals = collections.Counter()
    for shape in shapes:
        if shape[0] == "wire":
            totals[shape[1]] += abs(shape[7] - shape[4]) + abs(shape[8] - shape[5])
    return {layer: value / units for layer, value in totals.items()}


def length_text(values, order):
    if not values:
        return "none"
    return ", ".join(f"{layer} {values[layer]:.2f}" for layer in order if layer in values)


def multiset_difference(before, after):
    removed = collections.Counter(before)
    removed.subtract(collections.Counter(after))
    gone = sorted(shape for shape, count in removed.items() for _ in range(count) if count > 0)
    new = sorted(shape for shape, count in removed.items() for _ in range(-count) if count < 0)
    return gone, new


def same_shapes(first, second):
    return first == second or (len(first) == len(second) and sorted(first) == sorted(second))


# Comparison
def compare(base, fixed, show, lines):
    failures = []
    changed_layers = set()
    units = base.units
    vias = dict(base.vias)
    vias.update(fixed.vias)
    layer_order = base.order

    # Header, vias and rules
    if base.units != fixed.units:
        failures.append(f"DEF units {base.units} against {fixed.units}")
    header_gone, header_new = multiset_difference(base.header, fixed.header)
    for text in header_gone:
        failures.append(f"header line only in the base: {text}")
    for text in header_new:
        failures.append(f"header line only in the fixed DEF: {text}")
    for kind, before, after in (("via", base.def_vias, fixed.def_vias), ("rule", base.rules, fixed.rules)):
        for name in sorted(set(before) & set(after)):
            if before[name] != after[name]:
                failures.append(f"{kind} {name} is defined differently: {before[name]} -> {after[name]}")
        added = sorted(set(after) - set(before))
        if added:
            lines.append(f"{kind} definitions added: {' '.join(added)}")
    blockages_gone, blockages_new = multiset_difference(base.blockages, fixed.blockages)
    for text in blockages_gone + blockages_new:
        failures.append(f"blockage differs: {text}")

    # Components and pins
    moved = [name for name in base.components if base.components[name] != fixed.components.get(name)]
    added = [name for name in fixed.components if name not in base.components]
    lines.append(f"components: {len(base.components)} in the base, {len(fixed.components)} in the fixed DEF, "
                 f"{len(moved)} changed or removed, {len(added)} added")
    for name in sorted(moved)[:show]:
        failures.append(f"component {name}: {base.components[name]} -> {fixed.components.get(name, 'removed')}")
    for name in sorted(added)[:show]:
        failures.append(f"component {name} added: {fixed.components[name]}")
    if len(moved) + len(added) > show:
        failures.append(f"{len(moved) + len(added) - show} more component differences")
    pins_changed = sorted(name for name in set(base.pins) | set(fixed.pins) if base.pins.get(name) != fixed.pins.get(name))
    lines.append(f"pins: {len(base.pins)} in the base, {len(pins_changed)} differ")
    for name in pins_changed[:show]:
        failures.append(f"pin {name}: {base.pins.get(name, 'absent')} -> {fixed.pins.get(name, 'absent')}")
        for text in (base.pins.get(name, ""), fixed.pins.get(name, "")):
            changed_layers.update(re.findall(r"\+ LAYER (\S+)", text))

    # Special nets
    special_identical = 0
    for name in sorted(set(base.special) | set(fixed.special)):
        before, after = base.special.get(name), fixed.special.get(name)
        if before is None or after is None:
            failures.append(f"special net {name} only in the {'fixed DEF' if before is None else 'base'}")
            for shape in (before or after)[2]:
                changed_layers |= special_layers(shape, vias)
            continue
        problems = []
        if before[0] != after[0]:
            problems.append(f"connections {sorted(before[0] ^ after[0])}")
        if before[1] != after[1]:
            problems.append(f"attributes {before[1]} -> {after[1]}")
        if not same_shapes(before[2], after[2]):
            gone, new = multiset_difference(before[2], after[2])
            problems.append(f"{len(gone)} shapes removed and {len(new)} added")
            for shape in gone[:show]:
                problems.append(f"  - {' '.join(map(str, shape))}")
            for shape in new[:show]:
                problems.append(f"  + {' '.join(map(str, shape))}")
            for shape in gone + new:
                changed_layers |= special_layers(shape, vias)
        if problems:
            failures.append(f"special net {name} differs: " + "\n    ".join(problems))
        else:
            special_identical += 1
    lines.append(f"special nets: {len(base.special)} in the base, {special_identical} identical")

    # Regular nets
    common = [name for name in base.nets if name in fixed.nets]
    touched = sorted(name for name in common if base.nets[name][0] != fixed.nets[name][0]
                     or base.nets[name][1] != fixed.nets[name][1])
    only_base = sorted(name for name in base.nets if name not in fixed.nets)
    only_fixed = sorted(name for name in fixed.nets if name not in base.nets)
    touched_set = set(touched)
    untouched = [name for name in common if name not in touched_set]
    differing, notes = [], collections.Counter()
    for name in untouched:
        _, _, use_before, rule_before, status_before, shapes_before = base.nets[name]
        _, _, use_after, rule_after, status_after, shapes_after = fixed.nets[name]
        if use_before != use_after:
            notes[f"USE changed ({use_before} -> {use_after})"] += 1
        if status_before != status_after:
            notes[f"wiring status changed ({'/'.join(sorted(status_before)) or 'none'} -> "
                  f"{'/'.join(sorted(status_after)) or 'none'})"] += 1
        if rule_before != rule_after or not same_shapes(shapes_before, shapes_after):
            differing.append(name)
    lines.append(f"nets: {len(base.nets)} in the base, {len(fixed.nets)} in the fixed DEF, {len(common)} in both")
    lines.append(f"untouched nets: {len(untouched)} compared, {len(untouched) - len(differing)} identical, "
                 f"{len(differing)} differ")
    for note, count in sorted(notes.items()):
        lines.append(f"note: {count} untouched nets with the same shapes and {note}")

    for name in differing:
        rule_before, shapes_before = base.nets[name][3], base.nets[name][5]
        rule_after, shapes_after = fixed.nets[name][3], fixed.nets[name][5]
        gone, new = multiset_difference(shapes_before, shapes_after)
        detail = [f"untouched net {name} moved: {len(gone)} shapes removed, {len(new)} added"]
        if rule_before != rule_after:
            detail.append(f"  NONDEFAULTRULE {rule_before} -> {rule_after}")
        for shape in gone[:show]:
            detail.append(f"  - {shape_text(shape, units)}")
        for shape in new[:show]:
            detail.append(f"  + {shape_text(shape, units)}")
        if len(gone) + len(new) > 2 * show:
            detail.append(f"  and {len(gone) + len(new) - 2 * show} more")
        failures.append("\n".join(detail))
        for shape in gone + new:
            changed_layers |= shape_layers(shape, vias)
        if rule_before != rule_after:
            for shape in shapes_before + shapes_after:
                changed_layers |= shape_layers(shape, vias)

    # Touched nets
    lines.append(f"touched nets: {len(touched) + len(only_base) + len(only_fixed)} ({len(touched)} reconnected, "
                 f"{len(only_base)} only in the base, {len(only_fixed)} only in the fixed DEF)")
    for name in touched + only_base + only_fixed:
        before, after = base.nets.get(name), fixed.nets.get(name)
        state = "reconnected" if before and after else ("removed" if before else "added")
        lines.append(f"  net {name} ({state})")
        connections_before = before[0] if before else frozenset()
        connections_after = after[0] if after else frozenset()
        for label, own, other in (("before", connections_before, connections_after),
                                  ("after", connections_after, connections_before)):
            items = " ".join(("" if item in other else "*") + (f"port {item[1]}" if item[0] == "PIN" else "/".join(item))
                             for item in sorted(own))
            lines.append(f"    {label} ({len(own)}): {items or 'none'}")
        shapes_before = before[5] if before else []
        shapes_after = after[5] if after else []
        lines.append(f"    routed um before: {length_text(lengths(shapes_before, units), layer_order)}")
        lines.append(f"    routed um after: {length_text(lengths(shapes_after, units), layer_order)}")
        gone, new = multiset_difference(shapes_before, shapes_after)
        lines.append(f"    shapes: {len(gone)} removed, {len(new)} added, "
                     f"{len(shapes_before) - len(gone)} kept")
        for shape in gone + new:
            changed_layers |= shape_layers(shape, vias)
    if touched or only_base or only_fixed:
        lines.append("  (* marks a connection that the other DEF lacks)")

    ordered = [layer for layer in layer_order if layer in changed_layers]
    ordered += sorted(changed_layers - set(ordered))
    lines.append(f"layers with changed shapes: {' '.join(ordered) if ordered else 'none'}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base DEF")
    parser.add_argument("fixed", help="the fixed DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the routing layers and vias")
    parser.add_argument("--out", help="also write the report here")
    parser.add_argument("--show", type=int, default=10, help="shapes listed per differing net")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    start = time.time()
    lines = [f"wire compare: base {args.base}", f"wire compare: fixed {args.fixed}"]
    try:
        technology = read_tech_lef(args.tech_lef)
        base, fixed = read_both(args.base, args.fixed, technology, args.jobs)
        lines.append(f"read in {base.seconds:.1f} s and {fixed.seconds:.1f} s")
        failures = compare(base, fixed, args.show, lines)
    except DefError as error:
        failures = [f"ERROR {error}"]
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"wire compare: {time.time() - start:.1f} s")
    lines.append("FAIL" if failures else "PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
