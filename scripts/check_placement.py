#!/usr/bin/env python3
"""Hold a placed DEF of rbd_top and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM = FLOW_HOME / "platforms/ihp-sg13g2"
SRAM = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
LEFS = [
    PLATFORM / "lef/sg13g2_tech.lef",
    PLATFORM / "lef/sg13g2_stdcell.lef",
    SRAM / "RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
    SRAM / "RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
]

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
WEST_STRIP = 60.0
WEST_COLUMN = 600.0
EAST_COLUMN = 420.0
CHANNEL = 60.0
ROW_HEIGHT = 3.78
WEST_STACK = ["u_rng_buf_a01", "u_rng_buf_a23", "u_rng_buf_b01", "u_rng_buf_b23", "u_br_buf01", "u_br_buf23"]
EAST_STACK = ["u_profile0", "u_profile1", "u_profile2", "u_profile3"]
CORNER_REACH = 200.0
CLOCK_TEST_PORTS = re.compile(r"^(clk|apb_clk|rst_n|apb_rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]|scan_phase\[\d+\])$")
PORT_SIDES = [(re.compile(r"^tone_"), "west"), (re.compile(r"^res_"), "east"), (re.compile(r"^apb_p"), "south")]
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
CHAIN_COUNT = 16
CHAINS_PER_GROUP = 4
FILLERS = re.compile(r"^sg13g2_(fill|decap)_")
SPARE = re.compile(r"^spare_(\d+)_")
SPARE_REACH = 150.0


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_lefs(paths):
    """Cell sizes, classes and pin directions."""
    cells = {}
    for path in paths:
        if not path.exists():
            sys.exit(f"check_placement: FAIL: missing LEF {path}")
        macro = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "class": None, "pins": {}}
                cells[words[1]] = macro
            elif macro is not None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "CLASS" and macro["class"] is None:
                macro["class"] = words[1]
            elif macro is not None and words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INOUT"
            elif macro is not None and pin and words[0] == "DIRECTION":
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and pin == words[1]:
                pin = None
    return cells


def statements(text, section):
    match = re.search(rf"^{section}\b[^;]*;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        return None
    return [s.split() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    text = path.read_text()
    design = {}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    scale = design["units"]
    design["die"] = tuple(int(v) / scale for v in die.groups())

    components = {}
    for words in statements(text, "COMPONENTS") or []:
        name, master = words[1], words[2]
        status, location, orient = "UNPLACED", None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                location = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                orient = words[index + 5]
        components[name] = {"master": master, "status": status, "location": location, "orient": orient}
    design["components"] = components

    pins = {}
    for words in statements(text, "PINS") or []:
        name = words[1]
        pin = pins.setdefault(name, {"net": None, "ports": [], "special": "SPECIAL" in words})
        layer = None
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
            elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                pin["ports"].append((layer, int(words[index + 2]) / scale, int(words[index + 3]) / scale))
    design["pins"] = pins

    nets = {}
    net_layers = set()
    for words in statements(text, "NETS") or []:
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            else:
                index += 1
        nets[name] = connections
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                net_layers.add(words[position + 1])
    design["nets"] = nets
    design["net_layers"] = net_layers

    stripes = []
    for words in statements(text, "SPECIALNETS") or []:
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 6 < len(words):
                layer, width = words[index + 1], words[index + 2]
                if not width.isdigit():
                    continue
                points = []
                cursor = index + 3
                while cursor < len(words) and words[cursor] not in ("NEW",) and len(points) < 2:
                    if words[cursor] == "(":
                        points.append((words[cursor + 1], words[cursor + 2]))
                        cursor += 4
                    else:
                        cursor += 1
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    half = int(width) / 2
                    xs = sorted([int(x1), int(x2)])
                    ys = sorted([int(y1), int(y2)])
                    if xs[0] == xs[1]:
                        box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
                    else:
                        box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
                    stripes.append((words[1], layer, tuple(v / scale for v in box)))
    design["stripes"] = stripes

    blockages = []
    for words in statements(text, "BLOCKAGES") or []:
        # soft blockages guide global placement only
        if words[1] == "PLACEMENT" and "RECT" in words and "SOFT" not in words:
            index = words.index("RECT")
            blockages.append(tuple(int(words[index + k]) / scale for k in (2, 3, 6, 7)))
    design["blockages"] = blockages

    regions = {}
    for words in statements(text, "REGIONS") or []:
        boxes = []
        index = 2
        while index + 7 < len(words) + 1 and words[index] == "(":
            boxes.append(tuple(int(words[index + k]) / scale for k in (1, 2, 5, 6)))
            index += 8
        regions[words[1]] = boxes
    groups = {}
    for words in statements(text, "GROUPS") or []:
        members = []
        region = None
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "REGION":
                region = words[index + 2]
                break
            members.append(words[index])
            index += 1
        groups[words[1]] = (region, members)
    design["regions"] = regions
    design["groups"] = groups

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, lines, step_x, step_y = (int(v) for v in match.groups())
        if lines != 1:
            raise SystemExit(f"check_placement: FAIL: row at ({x}, {y}) has {lines} lines, not one")
        rows.append((x / scale, y / scale, count, step_x / scale))
    design["rows"] = rows
    return design


def read_settings(config):
    settings = {}
    for line in config.read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    outline = config.parent / "outline.mk"
    if outline.exists():
        for line in outline.read_text().splitlines():
            match = re.match(r"^\s*export\s+(\w+)\s*=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def unescape(name):
    return name.replace("\\", "")


def inside(box, outer, slack=0.0):
    return box[0] >= outer[0] - slack and box[1] >= outer[1] - slack and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cell_box(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, nargs="?")
    parser.add_argument("--def", dest="def_option", type=Path, help="the same as the positional DEF")
    parser.add_argument("--config", type=Path, default=ROOT / "flow/config.mk")
    parser.add_argument("--fastroute", type=Path, default=ROOT / "flow/fastroute.tcl")
    parser.add_argument("--utilization", type=float, default=54.0, help="target, percent")
    parser.add_argument("--band", type=float, default=1.0, help="allowed distance from the target, points")
    args = parser.parse_args()

    args.def_file = args.def_file or args.def_option
    if args.def_file is None:
        parser.error("a DEF is needed")
    failures = Failures()
    check = failures.check
    if not args.def_file.exists():
        sys.exit(f"check_placement: FAIL: no DEF {args.def_file}")
    cells = read_lefs(LEFS)
    design = read_def(args.def_file)
    settings = read_settings(args.config)
    components = design["components"]

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in cells})
    if unknown:
        sys.exit(f"check_placement: FAIL: cells without LEF: {unknown[:5]}")

    # outline
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check(abs(width / height - 1.5) <= 0.005, f"outline {width:.2f} x {height:.2f} um is not 3:2 with the long side east-west")
    core_setting = settings.get("CORE_AREA")
    if not check(core_setting is not None, "the flow sets no CORE_AREA"):
        return report(failures)
    core = tuple(float(v) for v in core_setting.split())
    die_setting = tuple(float(v) for v in settings.get("DIE_AREA", "0 0 0 0").split())
    check(all(abs(a - b) < 0.01 for a, b in zip(die_setting, die)), f"DIE_AREA {die_setting} differs from the DEF's {die}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # placement and utilization
    unplaced = [n for n, c in components.items() if c["status"] == "UNPLACED"]
    check(not unplaced, f"{len(unplaced)} unplaced instances, such as {unescape(unplaced[0]) if unplaced else ''}")
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    for name, component in components.items():
        master = cells[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
            macros[unescape(name)] = component
        elif not FILLERS.match(component["master"]):
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    spare_area = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1]
                     for n, c in components.items() if SPARE.match(unescape(n)))
    print(f"check_placement: utilization {utilization:.2f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {core_area:.0f} um2); {100.0 * (cell_area - spare_area + macro_area) / core_area:.2f}% "
          f"without the {spare_area:.0f} um2 of spare cells")
    check(abs(utilization - args.utilization) <= args.band,
          f"utilization {utilization:.2f}% is outside {args.utilization} +- {args.band}")

    # macros: R0, in their columns, stacked from the north edge with their channels
    check(len(macros) == len(WEST_STACK) + len(EAST_STACK), f"{len(macros)} macros, expected 10")
    for stack, column in ((WEST_STACK, (core[0] + WEST_STRIP, core[0] + WEST_STRIP + WEST_COLUMN)),
                          (EAST_STACK, (core[2] - EAST_COLUMN, core[2]))):
        previous = None
        for wrapper in stack:
            found = [n for n in macros if re.match(rf"^{wrapper}[./]u_macro$", n)]
            if not check(len(found) == 1, f"no single macro for {wrapper}"):
                continue
            component = macros[found[0]]
            box = cell_box(component, cells)
            check(component["orient"] == "N", f"{found[0]} has orientation {component['orient']}, not R0")
            check(component["status"] in ("FIXED", "FIRM"), f"{found[0]} is not fixed")
            check(inside(box, (column[0], core[1], column[1], core[3])), f"{found[0]} lies outside its column")
            if previous is None:
                check(core[3] - box[3] < ROW_HEIGHT, f"{found[0]} is not flush with the north edge")
            else:
                check(previous[1] - box[3] >= CHANNEL - 0.001,
                      f"the channel above {found[0]} is {previous[1] - box[3]:.2f} um, under {CHANNEL}")
            if not any(inside(box, blockage, 0.001) and blockage != box for blockage in design["blockages"]):
                failures.items.append(f"{found[0]} has no keep-out around it")
            previous = box

    # keep-outs: no cell in a macro halo, no TopMetal1 over the west strip
    boxes = {n: cell_box(c, cells) for n, c in components.items() if c["location"] and cells[c["master"]]["class"] != "BLOCK"}
    intruders = [n for n, b in boxes.items() if any(overlap(b, k) for k in design["blockages"])]
    check(not intruders, f"{len(intruders)} cells in keep-outs, such as {unescape(intruders[0]) if intruders else ''}")
    strip = (core[0], core[1], core[0] + WEST_STRIP, core[3])
    over_strip = [s for s in design["stripes"] if s[1] == "TopMetal1" and overlap(s[2], strip)]
    check(not over_strip, f"{len(over_strip)} TopMetal1 shapes over the west strip")

    # placement regions hold their members
    listed = {region for region, members in design["groups"].values()}
    check(set(design["regions"]) <= listed, f"regions without a member list: {sorted(set(design['regions']) - listed)}")
    for group, (region, members) in design["groups"].items():
        if region not in design["regions"]:
            continue
        outside = [m for m in members if m in boxes and not any(inside(boxes[m], r, 0.01) for r in design["regions"][region])]
        check(not outside, f"{len(outside)} cells of region {region} lie outside it")

    # pin sides and layers
    for name, pin in design["pins"].items():
        if pin["special"] or name in ("VDD", "VSS"):
            continue
        if not check(pin["ports"], f"port {name} is not placed"):
            continue
        layer, x, y = pin["ports"][0]
        check(layer in SIGNAL_LAYERS, f"port {name} is on {layer}")
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        if CLOCK_TEST_PORTS.match(name):
            check(x - die[0] <= CORNER_REACH and y - die[1] <= CORNER_REACH and side in ("west", "south"),
                  f"port {name} at ({x:.1f}, {y:.1f}) is not at the southwest corner")
            continue
        for pattern, expected in PORT_SIDES:
            if pattern.match(name):
                check(side == expected, f"port {name} is on the {side} edge, not the {expected}")
                break
        else:
            failures.items.append(f"port {name} has no side in the floorplan")
    for supply in ("VDD", "VSS"):
        ports = design["pins"].get(supply, {"ports": []})["ports"]
        check(len(ports) == 5, f"{supply} has {len(ports)} pins, not five")
        check(all(p[0] == "TopMetal2" and die[3] - p[2] <= 30.0 for p in ports),
              f"{supply} pins are not on TopMetal2 along the north edge")

    # routing layers: settings, and any routed signal wire
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        check(settings.get(key) in SIGNAL_LAYERS, f"{key} is {settings.get(key)}, outside Metal1 to Metal5")
    routing = args.fastroute.read_text() if args.fastroute.exists() else ""
    layers = re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", routing)
    check(layers and all(a in SIGNAL_LAYERS and b in SIGNAL_LAYERS for a, b in layers),
          "the global router's signal layers are not within Metal1 to Metal5")
    high = sorted(design["net_layers"] - set(SIGNAL_LAYERS) - {"Via1", "Via2", "Via3", "Via4"})
    check(not [layer for layer in high if layer.startswith("Top")], f"signal wires on {high}")

    check_spares(design, cells, failures)
    check_chains(design, cells, failures)
    return report(failures)


def taken_spares(design):
    """Spare cells that a metal fix has wired into the function: a pin on a net outside
    their own cluster (for a flop, its D or RESET_B), or a tie cell that drives a cell
    outside it."""
    pins_of = {}
    loads_of = {}
    for net, connections in design["nets"].items():
        net = unescape(net)
        loads_of[net] = [unescape(instance) for instance, _ in connections]
        for instance, pin in connections:
            pins_of.setdefault(unescape(instance), {})[pin] = net
    taken = set()
    for name, component in design["components"].items():
        name = unescape(name)
        match = SPARE.match(name)
        if not match:
            continue
        own = f"spare_{match.group(1)}_"
        pins = pins_of.get(name, {})
        if re.match(r"^sg13g2_tie(hi|lo)$", component["master"]):
            if any(not load.startswith(own) for net in pins.values() for load in loads_of[net]):
                taken.add(name)
        elif name.endswith("_flop"):
            if any(not pins.get(pin, own).startswith(own) for pin in ("D", "RESET_B")):
                taken.add(name)
        elif any(not net.startswith(own) for net in pins.values()):
            taken.add(name)
    return taken


def check_spares(design, cells, failures):
    """Every row site within SPARE_REACH (Manhattan) of a spare cell, from the site's
    centre to the centre of the nearest cell of any spare cluster."""
    check = failures.check
    centres = []
    clusters = set()
    taken = taken_spares(design)
    for name, component in design["components"].items():
        match = SPARE.match(unescape(name))
        if not match or not component["location"] or unescape(name) in taken:
            continue
        clusters.add(match.group(1))
        box = cell_box(component, cells)
        centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    if not check(clusters, "no spare cluster (cells named spare_NNN_*)"):
        return
    if not check(design["rows"], "the DEF has no rows"):
        return
    row_height = cells["sg13g2_inv_1"]["size"][1]
    worst, worst_site = 0.0, None
    centres.sort()
    for x0, y0, count, step in design["rows"]:
        y = y0 + row_height / 2
        # lower envelope of h + |x - cx| over the cells, from the west and from the east
        keyed = sorted((cx, abs(y - cy)) for cx, cy in centres)
        sites = [x0 + (index + 0.5) * step for index in range(count)]
        best = [float("inf")] * count
        cursor, low = 0, float("inf")
        for index, x in enumerate(sites):
            while cursor < len(keyed) and keyed[cursor][0] <= x:
                low = min(low, keyed[cursor][1] - keyed[cursor][0])
                cursor += 1
            best[index] = x + low
        cursor, low = len(keyed) - 1, float("inf")
        for index in range(count - 1, -1, -1):
            x = sites[index]
            while cursor >= 0 and keyed[cursor][0] >= x:
                low = min(low, keyed[cursor][1] + keyed[cursor][0])
                cursor -= 1
            best[index] = min(best[index], low - x)
        row_worst = max(best)
        if row_worst > worst:
            worst = row_worst
            worst_site = (sites[best.index(row_worst)], y)
    if taken:
        print(f"check_placement: {len(taken)} spare cells taken by a metal fix are left out: {', '.join(sorted(taken))}")
    print(f"check_placement: {len(clusters)} spare clusters of {len(centres)} cells; the farthest row site, at "
          f"({worst_site[0]:.2f}, {worst_site[1]:.2f}), lies {worst:.1f} um from a spare cell (at most {SPARE_REACH:.0f})")
    check(worst <= SPARE_REACH, f"the row site at ({worst_site[0]:.2f}, {worst_site[1]:.2f}) is {worst:.1f} um "
          f"from the nearest spare cell, farther than {SPARE_REACH:.0f} um")


def check_chains(design, cells, failures):
    check = failures.check
    components = design["components"]
    net_of = {}
    loads = defaultdict(list)
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            direction = cells[components[inst]["master"]]["pins"].get(pin, "INOUT")
            if direction == "INPUT":
                loads[net].append((inst, pin))
            elif direction == "OUTPUT":
                drivers[net] = (inst, pin)
    port_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net

    def is_buffer(inst):
        return re.match(r"^sg13g2_(buf|dlygate)", components[inst]["master"])

    def is_inverter(inst):
        return re.match(r"^sg13g2_inv_", components[inst]["master"])

    def through_buffers(net):
        """The loads of a net, looking through buffers and through pairs of inverters,
        which repair may put in a buffer's place. Loads behind an odd number of
        inverters are left out."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if (current, inversions) in seen:
                continue
            seen.add((current, inversions))
            for inst, pin in loads.get(current, []):
                if is_buffer(inst):
                    output = net_of.get((inst, "X"))
                    if output:
                        pending.append((output, inversions))
                elif is_inverter(inst) and inversions < 6:
                    output = net_of.get((inst, "Y"))
                    if output:
                        pending.append((output, inversions + 1))
                elif inversions % 2 == 0:
                    found.append((inst, pin))
        return found

    def ports_reached(net):
        reached = []
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            if inversions % 2 == 0:
                reached += [pin for inst, pin in design["nets"].get(current, []) if inst == "PIN"]
            for inst, pin in loads.get(current, []):
                if is_buffer(inst) and (inst, "X") in net_of:
                    pending.append((net_of[(inst, "X")], inversions))
                elif is_inverter(inst) and inversions < 6 and (inst, "Y") in net_of:
                    pending.append((net_of[(inst, "Y")], inversions + 1))
        return reached

    # group of each flop from the group clocks of the test clock unit
    group_of = {}
    gates = [n for n, c in components.items() if c["master"] == "sg13g2_slgcp_1" and unescape(n).startswith("u_test_clock")]
    for gate in gates:
        numbers = re.findall(r"\d+", unescape(gate))
        group = int(numbers[-1]) if numbers else -1
        pending = [net_of.get((gate, "GCLK"))]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                master = components[inst]["master"]
                if SCAN_FLOPS.match(master):
                    if pin == "CLK":
                        group_of[inst] = group
                elif cells[master]["class"] != "BLOCK":
                    pending += [net_of[(inst, p)] for p, d in cells[master]["pins"].items()
                                if d == "OUTPUT" and (inst, p) in net_of]
    check(len(gates) == 4, f"{len(gates)} group clock gates in the test clock unit, not four")

    scan_flops = {n for n, c in components.items() if SCAN_FLOPS.match(c["master"])}
    on_chain = {}
    lengths = []
    for chain in range(CHAIN_COUNT):
        start = port_net.get(f"scan_in[{chain}]")
        if not check(start, f"scan_in[{chain}] is not connected"):
            continue
        flops = []
        net = start
        while True:
            nexts = [inst for inst, pin in through_buffers(net) if pin == "SCD"]
            if len(nexts) != 1:
                ends = ports_reached(net)
                check(len(nexts) == 0 and f"scan_out[{chain}]" in ends,
                      f"chain {chain} ends after {len(flops)} flops at {ends or 'no port'} with {len(nexts)} scan loads")
                break
            flop = nexts[0]
            if flop in on_chain:
                failures.items.append(f"{unescape(flop)} is on chains {on_chain[flop]} and {chain}")
                break
            on_chain[flop] = chain
            flops.append(flop)
            net = net_of.get((flop, "Q"))
            if net is None:
                failures.items.append(f"{unescape(flop)} on chain {chain} drives nothing")
                break
        lengths.append(len(flops))
        groups = {group_of.get(f, -1) for f in flops}
        check(groups == {chain // CHAINS_PER_GROUP},
              f"chain {chain} holds flops of groups {sorted(groups)}, not only {chain // CHAINS_PER_GROUP}")
        if flops:
            last = flops[-1]
            parent = re.sub(r"[./][^./]*$", "", unescape(last))
            followers = [i for i, p in loads.get(net_of.get((last, "Q")), []) if p == "D"
                         and re.sub(r"[./][^./]*$", "", unescape(i)) == parent]
            leaf = unescape(last)[len(parent):]
            check(not (re.match(r"^[./]stage(\[\d+\])?($|\$)", leaf) and followers),
                  f"chain {chain} ends on the synchronizer first stage {unescape(last)}")
    missing = scan_flops - set(on_chain)
    check(not missing, f"{len(missing)} scan flops on no chain, such as {unescape(sorted(missing)[0]) if missing else ''}")
    if lengths and min(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
        print(f"check_placement: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {spread:.2f}% apart")
        check(spread <= 5.0, f"chains differ by {spread:.2f}%, more than 5%")

    # scan enable: a buffer tree of fanout eight at most reaching every scan flop, in polarity
    enable = port_net.get("scan_en")
    if check(enable, "scan_en is not connected"):
        reached = set()
        inverted = set()
        pending = [(enable, False)]
        seen = set()
        widest = 0
        while pending:
            net, odd = pending.pop()
            if (net, odd) in seen:
                continue
            seen.add((net, odd))
            widest = max(widest, len(loads.get(net, [])))
            for inst, pin in loads.get(net, []):
                master = components[inst]["master"]
                if re.match(r"^sg13g2_(buf|dlygate)", master) and (inst, "X") in net_of:
                    pending.append((net_of[(inst, "X")], odd))
                elif re.match(r"^sg13g2_inv_", master) and (inst, "Y") in net_of:
                    pending.append((net_of[(inst, "Y")], not odd))
                elif pin == "SCE":
                    (inverted if odd else reached).add(inst)
        check(scan_flops <= reached, f"scan_en misses {len(scan_flops - reached)} scan flops")
        check(not inverted, f"scan_en reaches {len(inverted)} scan enables inverted")
        check(widest <= 8, f"a net of the scan_en tree drives {widest} loads")


def report(failures, shown=40):
    for item in failures.items[:shown]:
        print(f"check_placement: FAIL: {item}")
    if len(failures.items) > shown:
        print(f"check_placement: FAIL: {len(failures.items) - shown} more")
    print(f"check_placement: {'FAIL' if failures.items else 'PASS'}")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
