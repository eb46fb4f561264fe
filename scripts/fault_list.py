"""Stuck-at fault list of the cells between the bypass taps and the macro pins, with each fault's held macro pins."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

MACRO_TYPES = {"RM_IHPSG13_1P_256x48_c2_bm_bist": 48, "RM_IHPSG13_1P_256x32_c2_bm_bist": 32}
FUNCTIONAL_PINS = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM"]
OUTPUT_PINS = {"X", "Y", "L_HI", "L_LO", "A_DOUT"}
TIE_VALUE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
NOTE_SECTION = "Between the bypass tap and the macro pins"


class ListError(Exception):
    pass


def kind_of(cell_type):
    if cell_type.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return "buffer"
    if cell_type.startswith("sg13g2_inv_"):
        return "inverter"
    if cell_type.startswith("sg13g2_and2_"):
        return "and2"
    if cell_type.startswith("sg13g2_nand2_"):
        return "nand2"
    return "other"


# Netlist reading
def split_connection(text):
    """Nets of one port connection, most significant first."""
    return [token[1:] if token.startswith("\\") else token for token in re.findall(r"\\\S+|[^\s,{}]+", text)]


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    statement = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\((.*?)\);", re.S)
    for chunk in body.split(";\n"):
        chunk = chunk.strip()
        if not chunk or chunk.startswith(("wire", "input", "output", "assign", "endmodule", "//")):
            continue
        match = statement.match(chunk + ";")
        if not match:
            continue
        cell_type, name, ports = match.groups()
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for port in re.finditer(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(((?:[^()]|\([^()]*\))*)\)", ports):
            pins[port.group(1)] = split_connection(port.group(2))
        instances[name] = (cell_type, pins)
    if not instances:
        raise ListError(f"no instances read from {path}")
    return instances


def connectivity(instances):
    drivers = {}
    loads = defaultdict(list)
    for name, (cell_type, pins) in instances.items():
        for pin, nets in pins.items():
            width = len(nets)
            for index, net in enumerate(nets):
                pin_name = f"{pin}[{width - 1 - index}]" if width > 1 or cell_type in MACRO_TYPES else pin
                if cell_type in MACRO_TYPES and pin in ("A_MEN", "A_WEN", "A_REN", "A_DLY", "A_CLK"):
                    pin_name = pin
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin_name)
                else:
                    loads[net].append((name, pin_name))
    return drivers, loads


def read_note(path):
    lines = Path(path).read_text().splitlines()
    try:
        start = lines.index(NOTE_SECTION)
    except ValueError:
        raise ListError(f"{path} has no section '{NOTE_SECTION}'")
    cells = {}
    classes = defaultdict(set)
    counts = {}
    for line in lines[start + 1:]:
        fields = line.split()
        if len(fields) == 4 and fields[3].startswith("sg13g2_") and fields[0].endswith(".u_macro"):
            macro, pin_class, cell, cell_type = fields
            cells[cell] = cell_type
            classes[cell].add((macro, pin_class))
        elif len(fields) == 6 and fields[0].endswith(".u_macro") and fields[2].isdigit():
            counts[(fields[0], fields[1])] = {"pins": int(fields[2]), "constant": int(fields[3]),
                                              "cells": int(fields[4]), "delay": int(fields[5])}
    if not cells or not counts:
        raise ListError(f"no cell table in the section '{NOTE_SECTION}' of {path}")
    return cells, classes, counts


# Forward trace of a forced value to the macro pins
def trace(net, value, instances, loads, listed, functional_value, seen=None):
    """Macro pins that a net forced to value holds, as {(macro, pin): value}, and loads outside the list."""
    held = {}
    outside = []
    seen = seen if seen is not None else set()
    if net in seen:
        return held, outside
    seen.add(net)
    for name, pin in loads.get(net, []):
        cell_type, pins = instances[name]
        if cell_type in MACRO_TYPES:
            held[(name, pin)] = value
            continue
        kind = kind_of(cell_type)
        if name not in listed and kind not in ("buffer", "inverter"):
            outside.append(f"{name}/{pin}")
            continue
        output_net = (pins.get("X") or pins.get("Y"))[0]
        if kind == "buffer":
            out_value = value
        elif kind == "inverter":
            out_value = 1 - value
        elif kind in ("and2", "nand2"):
            other = "B" if pin == "A" else "A"
            out_value = 0 if value == 0 else functional_value(pins[other][0])
            if out_value is None:
                # the other input is the functional enable, so the output follows the good value
                continue
            if kind == "nand2":
                out_value = 1 - out_value
        else:
            raise ListError(f"cell {name} ({cell_type}) between a tap and a pin is not a buffer, inverter, AND or NAND")
        more, further = trace(output_net, out_value, instances, loads, listed, functional_value, seen)
        held.update(more)
        outside += further
    return held, outside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--note", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    drivers, loads = connectivity(instances)
    cells, note_classes, counts = read_note(args.note)
    for cell, cell_type in cells.items():
        if cell not in instances:
            raise ListError(f"cell {cell} of the chain note is not in {args.netlist}")
        if instances[cell][0] != cell_type:
            raise ListError(f"cell {cell} is {instances[cell][0]} in the netlist and {cell_type} in the note")
    macros = {name: cell_type for name, (cell_type, _) in instances.items() if cell_type in MACRO_TYPES}

    # The AND and NAND gates make the macro enable from the wrapper's port_men and the
    # gating term (no BIST run, no test mode), which is 1 in every functional operation.
    # The gating input is the one whose fan-in reaches the test_mode port within three
    # gates, buffers and inverters not counted; the other gives None, since the output
    # then follows the good value. The layout's repair can take port_men's kept net
    # away, so its name does not tell.
    def reaches_test_mode(net, levels=3, seen=None):
        seen = seen if seen is not None else set()
        for _ in range(64):
            if net == "test_mode":
                return True
            if net in seen or net not in drivers:
                return False
            seen.add(net)
            name, _ = drivers[net]
            cell_type, pins = instances[name]
            if kind_of(cell_type) in ("buffer", "inverter"):
                net = pins["A"][0]
                continue
            if levels == 0:
                return False
            return any(reaches_test_mode(nets[0], levels - 1, seen)
                       for pin, nets in pins.items() if pin not in OUTPUT_PINS and nets)
        return False

    def functional_value(net):
        return 1 if reaches_test_mode(net) else None

    for cell in cells:
        if kind_of(instances[cell][0]) in ("and2", "nand2"):
            gating = [pin for pin in ("A", "B") if functional_value(instances[cell][1][pin][0]) == 1]
            if len(gating) != 1:
                raise ListError(f"gate {cell} has {len(gating)} inputs from test_mode, not one")

    # Pin faults of the listed cells
    faults = []
    for cell in sorted(cells):
        cell_type, pins = instances[cell]
        for pin in sorted(pins):
            for value in (0, 1):
                faults.append({"cell": cell, "type": cell_type, "pin": pin, "value": value})

    # Tie cells on the constant A_BM pins
    ties = []
    for macro in sorted(macros):
        for pin in range(MACRO_TYPES[macros[macro]]):
            net = instances[macro][1]["A_BM"][MACRO_TYPES[macros[macro]] - 1 - pin]
            if net not in drivers:
                continue
            driver, driver_pin = drivers[net]
            if instances[driver][0] in TIE_VALUE:
                tie = TIE_VALUE[instances[driver][0]]
                ties.append(driver)
                faults.append({"cell": driver, "type": instances[driver][0], "pin": driver_pin, "value": 1 - tie})

    # Equivalence collapsing: buffer and inverter inputs with their outputs, AND inputs
    # stuck at 0 with the output stuck at 0, NAND inputs stuck at 0 with the output
    # stuck at 1, and the two ends of a fanout-free net
    parent = {}

    def key(fault):
        return (fault["cell"], fault["pin"], fault["value"])

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def union(first, second):
        if first in parent and second in parent:
            parent[find(first)] = find(second)

    for fault in faults:
        parent[key(fault)] = key(fault)
    for cell in cells:
        cell_type, pins = instances[cell]
        kind = kind_of(cell_type)
        output = "X" if "X" in pins else "Y"
        for value in (0, 1):
            if kind == "buffer":
                union((cell, "A", value), (cell, output, value))
            elif kind == "inverter":
                union((cell, "A", value), (cell, output, 1 - value))
            elif kind == "and2" and value == 0:
                union((cell, "A", 0), (cell, output, 0))
                union((cell, "B", 0), (cell, output, 0))
            elif kind == "nand2" and value == 0:
                union((cell, "A", 0), (cell, output, 1))
                union((cell, "B", 0), (cell, output, 1))
        out_net = pins[output][0]
        if len(loads.get(out_net, [])) == 1:
            load, load_pin = loads[out_net][0]
            for value in (0, 1):
                union((cell, output, value), (load, load_pin, value))

    # Effect of each fault: the macro pins it holds in functional operation
    def effect(fault):
        cell_type, pins = instances[fault["cell"]]
        pin, value = fault["pin"], fault["value"]
        listed = set(cells)
        if pin in OUTPUT_PINS:
            return trace(pins[pin][0], value, instances, loads, listed, functional_value)
        kind = kind_of(cell_type)
        output = "X" if "X" in pins else "Y"
        if kind == "buffer":
            out_value = value
        elif kind == "inverter":
            out_value = 1 - value
        else:
            other = "B" if pin == "A" else "A"
            out_value = 0 if value == 0 else functional_value(pins[other][0])
            if out_value is None:
                return {}, []
            if kind == "nand2":
                out_value = 1 - out_value
        return trace(pins[output][0], out_value, instances, loads, listed, functional_value)

    groups = defaultdict(list)
    for fault in faults:
        groups[find(key(fault))].append(fault)
    collapsed = []
    for members in groups.values():
        members.sort(key=lambda fault: (fault["pin"] not in OUTPUT_PINS, fault["cell"], fault["pin"]))
        effects = []
        for member in members:
            held, outside = effect(member)
            member_effect = (sorted((macro, pin, value) for (macro, pin), value in held.items()), sorted(outside))
            effects.append(member_effect)
        if any(other != effects[0] for other in effects):
            raise ListError(f"faults collapsed with {key(members[0])} hold different pins")
        held, outside = effects[0]
        representative = members[0]
        if representative["type"] in TIE_VALUE:
            fault_class = "tie"
        else:
            fault_class = kind_of(representative["type"])
        macro_names = sorted({macro for macro, _, _ in held})
        pin_classes = sorted({re.sub(r"\[\d+\]", "", pin) for _, pin, _ in held})
        collapsed.append({
            "name": f"{representative['cell']}/{representative['pin']}/sa{representative['value']}",
            "cell_class": fault_class,
            "members": [f"{member['cell']}/{member['pin']}/sa{member['value']}" for member in members],
            "held": [[macro, pin, value] for macro, pin, value in held],
            "outside": outside,
            "macros": macro_names,
            "pin_classes": pin_classes,
            "note_classes": sorted({f"{macro}:{pin_class}" for member in members
                                    for macro, pin_class in note_classes.get(member["cell"], ())}),
        })
    collapsed.sort(key=lambda fault: fault["name"])

    # Counts against the chain note
    listed_cells = len(cells)
    note_cells = sum(count["cells"] for count in counts.values())
    note_entries = sum(len(classes) for classes in note_classes.values())
    note_constant = sum(count["constant"] for count in counts.values())
    problems = []
    if note_entries != note_cells:
        problems.append(f"the note's table counts {note_cells} cells by class, its list {note_entries}")
    if len(ties) != note_constant:
        problems.append(f"{len(ties)} tie cells drive A_BM pins, the note counts {note_constant} constant pins")

    result = {
        "netlist": str(args.netlist),
        "note": str(args.note),
        "cells": listed_cells,
        "ties": len(ties),
        "faults": len(faults),
        "collapsed": collapsed,
    }
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")

    # Summary by macro and pin class
    table = defaultdict(lambda: [0, 0])
    for fault in collapsed:
        place = f"{','.join(m.split('.')[0] for m in fault['macros']) or '(none)'} {','.join(fault['pin_classes']) or '-'}"
        table[place][1] += 1
        table[place][0] += len(fault["members"])
    lines = [f"cells {listed_cells}, tie cells {len(ties)}, faults {len(faults)}, collapsed {len(collapsed)}",
             f"{'macro':<40} {'pin class':<22} {'faults':>7} {'collapsed':>9}"]
    for place in sorted(table):
        macro, pin_class = place.split(" ", 1)
        lines.append(f"{macro:<40} {pin_class:<22} {table[place][0]:>7} {table[place][1]:>9}")
    outside = [fault["name"] for fault in collapsed if fault["outside"]]
    lines.append(f"collapsed faults that also reach logic outside the list: {len(outside)}")
    lines += [f"  {name}" for name in outside]
    empty = [fault["name"] for fault in collapsed if not fault["held"]]
    lines.append(f"collapsed faults that hold no macro pin in functional operation: {len(empty)}")
    lines += [f"  {name}" for name in empty]
    lines += [f"problem: {problem}" for problem in problems]
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except ListError as error:
        print(f"fault list: FAIL: {error}")
        sys.exit(1)
