#!/usr/bin/env python3
"""Supply grid current density against the technology LEF's DC limits."""

import argparse
import csv
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.011
BUCKET = 20.0
VIA_REACH = 5.0


class CheckError(Exception):
    pass


def lef_statements(path):
    text = path.read_text()
    text = re.sub(r"#[^\n]*", "", text)
    return text


# Technology LEF: layer order, type, minimum width and DC limit
def read_technology(path):
    if not path.is_file():
        raise CheckError(f"no technology LEF at {path}")
    layers = {}
    order = []
    vias = {}
    name = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and name is None:
            name = words[1]
            layers[name] = {"type": None, "width": None, "limit": None, "order": len(order)}
            order.append(name)
            continue
        if name is None:
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif words[0] == "TYPE":
            layers[name]["type"] = words[1]
        elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
            layers[name]["width"] = float(words[1])
        elif words[0] == "DCCURRENTDENSITY":
            # Only the plain form is read. A table by width or cut area would need its own rule.
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                raise CheckError(f"{path.name}:{number}: unreadable limit: {raw.strip()}")
            try:
                layers[name]["limit"] = float(words[2])
            except ValueError:
                raise CheckError(f"{path.name}:{number}: unreadable limit: {raw.strip()}") from None
    vias.update(read_lef_vias(lef_statements(path), layers))
    if not any(layer["limit"] is not None for layer in layers.values()):
        raise CheckError(f"no DCCURRENTDENSITY in {path}")
    return layers, order, vias


def read_lef_vias(text, layers):
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1", text, re.S | re.M):
        rects = defaultdict(list)
        layer = None
        for statement in match.group(2).split(";"):
            words = statement.split()
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
            elif words[:1] == ["RECT"] and layer:
                x1, y1, x2, y2 = map(float, words[1:5])
                rects[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        vias[match.group(1)] = via_from_rects(rects, layers)
    return vias


def via_from_rects(rects, layers):
    cut = [layer for layer in rects if layers.get(layer, {}).get("type") == "CUT"]
    metal = sorted((layer for layer in rects if layer not in cut), key=lambda layer: layers[layer]["order"])
    if len(cut) != 1 or len(metal) != 2:
        return None
    return {"cut": cut[0], "cuts": len(rects[cut[0]]), "bottom": metal[0], "top": metal[1],
            "rects": {metal[0]: bounding(rects[metal[0]]), metal[1]: bounding(rects[metal[1]])}}


def bounding(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


# Macro LEFs: pin rectangles by master
def read_macros(paths):
    macros = {}
    for path in paths:
        if not path.is_file():
            raise CheckError(f"no macro LEF at {path}")
        text = lef_statements(path)
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1", text, re.S | re.M):
            shapes = []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.S | re.M):
                layer = None
                for statement in pin.group(2).split(";"):
                    words = statement.split()
                    if "LAYER" in words:
                        layer = words[words.index("LAYER") + 1]
                    elif words[:1] == ["RECT"] and layer:
                        x1, y1, x2, y2 = map(float, words[1:5])
                        shapes.append((pin.group(1), layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            macros[macro.group(1)] = shapes
    return macros


# Final DEF: generated vias, the net's special wiring and the macros on it
def read_def(path, net, layers, lef_vias, macro_lefs):
    if not path.is_file():
        raise CheckError(f"no DEF at {path}")
    units = None
    section = None
    vias = dict(lef_vias)
    via_text = []
    components = []
    net_text = []
    in_net = False
    with path.open() as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                in_net = False
            elif section == "VIAS":
                via_text.append(line)
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in macro_lefs:
                components.append(words)
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    in_net = words[1] == net
                if in_net:
                    net_text.append(line)
            elif words[0] == "NETS":
                break
    if units is None:
        raise CheckError(f"no UNITS in {path}")
    if not net_text:
        raise CheckError(f"no special net {net} in {path}")

    for statement in "".join(via_text).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        vias[words[1]] = def_via(words, units, layers)

    text = " ".join(net_text)
    pins = set(re.findall(r"\(\s*\*\s+(\S+)\s*\)", text))
    wires = []
    placed = []
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", text.split(";")[0])[1:]:
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        layer, width = words[0], float(words[1]) / units
        points = []
        index = 2
        while index < len(words):
            if words[index] == "(":
                x = words[index + 1]
                y = words[index + 2]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
                index += 4 if words[index + 3] == ")" else 5
            elif words[index] == "+":
                index += 3 if words[index + 1] in ("SHAPE", "STYLE", "MASK") else 2
            elif words[index] in vias:
                if "DO" in words[index + 1:index + 2]:
                    raise CheckError(f"via array with DO in {net}: {part.strip()[:80]}")
                placed.append((words[index], points[-1]))
                index += 1
            else:
                raise CheckError(f"unread token {words[index]!r} in {net}: {part.strip()[:80]}")
        for start, end in zip(points, points[1:]):
            wires.append((layer, path_rect(start, end, width)))
    shapes = defaultdict(list)
    for layer, rect in wires:
        shapes[layer].append(rect)

    via_shapes = []
    for name, (x, y) in placed:
        via = vias[name]
        if via is None:
            raise CheckError(f"via {name} has no single cut layer between two metals")
        moved = {layer: (r[0] + x, r[1] + y, r[2] + x, r[3] + y) for layer, r in via["rects"].items()}
        via_shapes.append({"name": name, "x": x, "y": y, "cut": via["cut"], "cuts": via["cuts"],
                           "bottom": via["bottom"], "top": via["top"], "rects": moved})
        for layer, rect in moved.items():
            shapes[layer].append(rect)

    for words in components:
        master = words[2]
        if master not in macro_lefs:
            continue
        place = words.index("(")
        x, y = float(words[place + 1]) / units, float(words[place + 2]) / units
        orientation = words[place + 4]
        if orientation != "N":
            raise CheckError(f"macro {words[1]} in orientation {orientation}, only N is read")
        for pin, layer, rect in macro_lefs[master]:
            if pin not in pins:
                continue
            shapes[layer].append((rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
    return shapes, via_shapes


def def_via(words, units, layers):
    fields = {}
    rects = defaultdict(list)
    index = 2
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                numbers = [float(w) / units for w in words[index + 3:index + 11] if w not in "()"][:4]
                rects[layer].append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                     max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
                index += 11
                continue
            values = []
            index += 2
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            fields[key] = values
        else:
            index += 1
    if rects:
        return via_from_rects(rects, layers)
    if "CUTSIZE" not in fields:
        return None
    width, height = (float(v) / units for v in fields["CUTSIZE"])
    space_x, space_y = (float(v) / units for v in fields["CUTSPACING"])
    rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = (float(v) / units for v in fields["ENCLOSURE"])
    offset = [float(v) / units for v in fields.get("OFFSET", ["0", "0", "0", "0"])]
    origin = [float(v) / units for v in fields.get("ORIGIN", ["0", "0"])]
    if "PATTERN" in fields:
        raise CheckError(f"via {words[1]} has a cut pattern, which is not read")
    half_x = (columns * width + (columns - 1) * space_x) / 2
    half_y = (rows * height + (rows - 1) * space_y) / 2
    bottom, cut, top = fields["LAYERS"]
    cx, cy = origin
    return {"cut": cut, "cuts": rows * columns, "bottom": bottom, "top": top,
            "rects": {bottom: (cx + offset[0] - half_x - bottom_x, cy + offset[1] - half_y - bottom_y,
                               cx + offset[0] + half_x + bottom_x, cy + offset[1] + half_y + bottom_y),
                      top: (cx + offset[2] - half_x - top_x, cy + offset[3] - half_y - top_y,
                            cx + offset[2] + half_x + top_x, cy + offset[3] + half_y + top_y)}}


def path_rect(start, end, width):
    half = width / 2
    if start[1] == end[1]:
        return (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
    if start[0] == end[0]:
        return (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
    raise CheckError(f"diagonal special wire from {start} to {end}")


class Index:
    def __init__(self, rects):
        self.rects = rects
        self.buckets = defaultdict(list)
        for number, rect in enumerate(rects):
            for i in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
                for j in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                    self.buckets[(i, j)].append(number)

    def at(self, x, y):
        found = []
        for number in self.buckets.get((int(x // BUCKET), int(y // BUCKET)), ()):
            r = self.rects[number]
            if r[0] - TOLERANCE <= x <= r[2] + TOLERANCE and r[1] - TOLERANCE <= y <= r[3] + TOLERANCE:
                found.append(number)
        return found


# Width of a wire segment: the narrowest shape that holds both nodes and runs along the
# segment. A segment whose nodes share no shape (a cell pin or a via landing joined to a
# rail) takes the layer's minimum width, or a narrower shape at either node. The solver
# also puts nodes on the standard cells' own supply pins, which the special nets don't
# hold, so a segment off every shape takes the minimum width on the cell pin layer and
# fails elsewhere.
def segment_width(index, layer_width, x1, y1, x2, y2, pin_layer):
    horizontal = abs(x2 - x1) >= abs(y2 - y1)
    first = set(index.at(x1, y1))
    second = set(index.at(x2, y2))
    if not first and not second:
        if pin_layer and layer_width is not None:
            return layer_width, "cell pin"
        return None, "off the layout"

    def across(number):
        r = index.rects[number]
        return r[3] - r[1] if horizontal else r[2] - r[0]

    def along(number):
        r = index.rects[number]
        return (r[2] - r[0] >= r[3] - r[1]) == horizontal

    common = first & second
    running = [number for number in common if along(number)]
    if running:
        return min(across(number) for number in running), "wire"
    if common:
        return min(across(number) for number in common), "wire"
    widths = [across(number) for number in first | second]
    if layer_width is not None:
        widths.append(layer_width)
    return min(widths), "connection"


def workload_scale(ir_report, signoff_log, limits, factor):
    if not ir_report.is_file():
        raise CheckError(f"no IR maps report at {ir_report}")
    if not signoff_log.is_file():
        raise CheckError(f"no sign-off IR log at {signoff_log}")
    window = tomllib.loads(limits.read_text()).get("power", {}).get("from_ns", "")
    own = window.split("_")[0]
    if not own:
        raise CheckError(f"no [power] window in {limits}")
    heavier = re.search(r"^heavier workload: (\w+), ([0-9.]+) mW", ir_report.read_text(), re.M)
    if not heavier:
        raise CheckError(f"no heavier workload line in {ir_report}")
    signoff = re.search(r"^Total power\s*:\s*(\S+)\s*W", signoff_log.read_text(), re.M)
    if not signoff:
        raise CheckError(f"no total power in {signoff_log}")
    signoff_mw = 1000.0 * float(signoff.group(1))
    workload, heavier_mw = heavier.group(1), float(heavier.group(2))
    if workload == own:
        return factor, f"{factor:.2f} x the sign-off run ({own}, {signoff_mw:.1f} mW), the heavier workload itself"
    scale = factor * heavier_mw / signoff_mw
    return scale, (f"{factor:.2f} x {heavier_mw:.1f} / {signoff_mw:.1f} mW = {scale:.3f} x the sign-off run "
                   f"({own}), since the heavier workload is {workload}")


def check_rail(net, currents, shapes, via_shapes, layers, order, scale, worst, notes):
    if not currents.is_file():
        raise CheckError(f"no current file at {currents}")
    indexes = {layer: Index(rects) for layer, rects in shapes.items()}
    via_index = defaultdict(list)
    for number, via in enumerate(via_shapes):
        via_index[(via["bottom"], via["top"])].append(number)
    via_lookup = {pair: (Index([via_shapes[n]["rects"][pair[0]] for n in numbers]),
                         Index([via_shapes[n]["rects"][pair[1]] for n in numbers]),
                         Index([grown(via_shapes[n]) for n in numbers]))
                  for pair, numbers in via_index.items()}
    via_currents = defaultdict(list)
    counts = defaultdict(int)
    with currents.open() as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != 7 or "Current" not in header[6]:
            raise CheckError(f"unexpected header in {currents}: {header}")
        for number, row in enumerate(reader, 2):
            try:
                lower, x1, y1, upper, x2, y2, current = row
                x1, y1, x2, y2, current = map(float, (x1, y1, x2, y2, current))
            except ValueError:
                raise CheckError(f"{currents.name}:{number}: unreadable line: {','.join(row)}") from None
            current = abs(current) * scale
            for layer in (lower, upper):
                if layer not in layers:
                    raise CheckError(f"{currents.name}:{number}: layer {layer} not in the technology LEF")
            if lower == upper:
                if layers[lower]["limit"] is None:
                    raise CheckError(f"{lower} carries grid current but has no DCCURRENTDENSITY")
                if lower not in indexes:
                    raise CheckError(f"{currents.name}:{number}: no {net} shape on {lower}")
                width, kind = segment_width(indexes[lower], layers[lower]["width"], x1, y1, x2, y2,
                                            lower == order_pin_layer(order, layers))
                if width is None:
                    raise CheckError(f"{currents.name}:{number}: segment {kind}: {','.join(row)}")
                counts[(lower, kind)] += 1
                limit = layers[lower]["limit"] * width
                where = f"({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f}), {width:.2f} um wide"
                judge(worst, net, lower + {"cell pin": " pins", "connection": " joins"}.get(kind, ""), 1000.0 * current, limit, where)
                continue
            if layers[lower]["order"] > layers[upper]["order"]:
                lower, upper, x1, y1, x2, y2 = upper, lower, x2, y2, x1, y1
            pair = (lower, upper)
            # The solver may join a via to nodes of its lower and upper layer beside it,
            # so the via is the one whose landing holds either node, both if possible,
            # or else the nearest within VIA_REACH of the resistor's middle.
            found = []
            middle = ((x1 + x2) / 2, (y1 + y2) / 2)
            if pair in via_lookup:
                below = set(via_lookup[pair][0].at(x1, y1))
                above = set(via_lookup[pair][1].at(x2, y2))
                found = list(below & above or below | above) or via_lookup[pair][2].at(*middle)
                counts[(lower + "-" + upper, "via resistor off its landings" if not (below | above)
                        else "via resistor")] += 1
            if not found:
                raise CheckError(f"{currents.name}:{number}: no {lower}-{upper} via at either node: {','.join(row)}")
            nearest = min(found, key=lambda n: distance(via_shapes[via_index[pair][n]], *middle))
            via_currents[via_index[pair][nearest]].append(current)

    # A via whose array the solver lumps into fewer resistors than cuts shares their
    # current evenly over its cuts. The largest resistor current sets its worst cut.
    resistors = defaultdict(int)
    for number, flows in via_currents.items():
        via = via_shapes[number]
        cut = via["cut"]
        if layers[cut]["limit"] is None:
            raise CheckError(f"{cut} carries grid current but has no DCCURRENTDENSITY")
        per_cut = max(flows) * len(flows) / via["cuts"] if len(flows) < via["cuts"] else max(flows)
        resistors[(via["name"], via["cuts"], len(flows))] += 1
        where = f"({via['x']:.2f}, {via['y']:.2f}), {via['name']}, {via['cuts']} cuts"
        judge(worst, net, cut, 1000.0 * per_cut, layers[cut]["limit"], where)
    for (name, cuts, flows), count in sorted(resistors.items()):
        notes.append(f"{net}: {count} vias {name} ({cuts} cuts) as {flows} solver resistors each")
    for (layer, kind), count in sorted(counts.items(), key=lambda item: (layers[item[0][0].split("-")[0]]["order"],
                                                                         item)):
        notes.append(f"{net}: {count} {kind} segments on {layer}")
    unmatched = [via for n, via in enumerate(via_shapes) if n not in via_currents]
    if unmatched:
        notes.append(f"{net}: {len(unmatched)} vias of the layout carry no solver resistor")


def order_pin_layer(order, layers):
    return next(name for name in order if layers[name]["type"] == "ROUTING")


def grown(via):
    return (via["x"] - VIA_REACH, via["y"] - VIA_REACH, via["x"] + VIA_REACH, via["y"] + VIA_REACH)


def inside(rect, x, y):
    return rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE


def distance(via, x, y):
    return math.hypot(via["x"] - x, via["y"] - y)


def judge(worst, net, layer, current_ma, limit_ma, where):
    ratio = current_ma / limit_ma
    key = (net, layer)
    if key not in worst or ratio > worst[key][0]:
        worst[key] = (ratio, current_ma, limit_ma, where)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--macro-lef", type=Path, nargs="*", default=[])
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--currents", type=Path, required=True, help="folder of VDD.current.csv and VSS.current.csv")
    parser.add_argument("--ir-report", type=Path, required=True)
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--factor", type=float, default=1.25)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    lines = []
    worst = {}
    notes = []
    failed = False
    try:
        layers, order, lef_vias = read_technology(arguments.tech_lef)
        lines.append(f"technology {arguments.tech_lef}")
        lines.append(f"layout {arguments.def_file}")
        lines.append(f"currents {arguments.currents}")
        scale, text = workload_scale(arguments.ir_report, arguments.currents / "VDD.log", arguments.limits,
                                     arguments.factor)
        lines.append(f"currents scaled by {text}")
        macros = read_macros(arguments.macro_lef)
        for net in arguments.nets:
            shapes, via_shapes = read_def(arguments.def_file, net, layers, lef_vias, macros)
            check_rail(net, arguments.currents / f"{net}.current.csv", shapes, via_shapes, layers, order, scale,
                       worst, notes)
    except CheckError as error:
        lines.append(f"ERROR {error}")
        failed = True

    if worst:
        lines.append("")
        lines.append(f"{'rail':5} {'layer':10} {'ratio':>7} {'mA':>9} {'limit mA':>9}  worst place")
        for (net, layer), (ratio, current, limit, where) in sorted(
                worst.items(), key=lambda item: (item[0][0], layers[item[0][1].split()[0]]["order"], item[0][1])):
            mark = "MISS" if ratio > 1.0 else "ok"
            lines.append(f"{net:5} {layer:10} {ratio:7.4f} {current:9.4f} {limit:9.3f}  {where}  {mark}")
            failed = failed or ratio > 1.0
        limits = ", ".join(f"{name} {layers[name]['limit']:g}" for name in order
                           if layers[name]["limit"] is not None)
        lines.append(f"limits in mA per um of width or per cut: {limits}")
        lines.append("pins: segments inside standard-cell supply pins, joins: segments from a shape to a node off it,")
        lines.append("both taken at the layer's minimum width")
        lines.append("")
        lines.extend(notes)
    elif not failed:
        lines.append("ERROR no segment was judged")
        failed = True
    lines.append(f"current density: {'FAIL' if failed else 'PASS'}")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
