"""Scan chain order of a routed layout, traced through its scan connections."""

import argparse
import os
import re
import sys
from collections import defaultdict

import macro_logic

SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
# Cells that a chain may pass through between two flops: buffers, delay cells, inverters
# and lockup latches, each with one data input
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate|dlyhold|dlyhld|inv|dllr|dlhq|dlhr|dlhrq|dllrq)")
LATCHES = re.compile(r"^sg13g2_(dllr|dlhq|dlhr|dlhrq|dllrq)")
CLOCK_GATE = "sg13g2_slgcp_1"
GROUPS = 4
CHAINS_PER_GROUP = 4


class Broken(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef_pins(paths):
    """Direction of every pin of every cell."""
    pins = defaultdict(dict)
    for path in paths:
        cell = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin:
                    pins[cell][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def read_functions(path):
    """Output functions of the standard cells from their Liberty file."""
    functions = defaultdict(dict)
    cell = pin = None
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    return functions


def evaluate(expression, values):
    """Liberty Boolean expression over 0, 1 and None (unknown)."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!&|^*+()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def invert(value):
        return None if value is None else 1 - value

    def factor():
        token = take()
        if token == "!":
            value = invert(factor())
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(expression)
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = invert(value)
        return value

    def exclusive():
        value = factor()
        while peek() == "^":
            take()
            other = factor()
            value = None if value is None or other is None else value ^ other
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")", "^")):
            if peek() in ("&", "*"):
                take()
            other = exclusive()
            value = 0 if 0 in (value, other) else (None if None in (value, other) else 1)
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("|", "+"):
            take()
            other = conjunction()
            value = 1 if 1 in (value, other) else (None if None in (value, other) else 0)
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(expression)
    return result


class Layout:
    def __init__(self, def_path, lef_pins, functions):
        self.masters = {}
        self.places = {}
        self.units = 1000
        self.nets = {}
        self.pin_net = {}
        self.port_net = {}
        self.port_direction = {}
        self.lef_pins = lef_pins
        self.functions = functions
        self.read(def_path)
        self.drivers = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    driving = self.port_direction.get(pin) == "INPUT"
                else:
                    driving = self.direction(instance, pin) == "OUTPUT"
                if driving:
                    if net in self.drivers:
                        raise Broken(f"net {net} has two drivers")
                    self.drivers[net] = (instance, pin)

    def read(self, path):
        section = None
        net = None
        collecting = False
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "COMPONENTS" and words[0] == "-":
                    self.masters[unescape(words[1])] = words[2]
                    for index, word in enumerate(words[:-3]):
                        if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                            self.places[unescape(words[1])] = (int(words[index + 2]), int(words[index + 3]))
                elif section == "PINS" and words[0] == "-" and "DIRECTION" in words:
                    self.port_direction[unescape(words[1])] = words[words.index("DIRECTION") + 1]
                elif section == "NETS":
                    start = 0
                    if words[0] == "-":
                        net = unescape(words[1])
                        self.nets[net] = []
                        collecting = True
                        start = 2
                    if not collecting:
                        continue
                    index = start
                    while index < len(words):
                        word = words[index]
                        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                            instance, pin = unescape(words[index + 1]), unescape(words[index + 2])
                            self.nets[net].append((instance, pin))
                            if instance == "PIN":
                                self.port_net[pin] = net
                            else:
                                self.pin_net[(instance, pin)] = net
                            index += 4
                        elif word in ("+", ";"):
                            collecting = False
                            break
                        else:
                            index += 1

    def direction(self, instance, pin):
        master = self.masters.get(instance)
        return self.lef_pins.get(master, {}).get(pin)

    def inputs(self, instance):
        master = self.masters[instance]
        return [pin for pin, way in self.lef_pins[master].items() if way == "INPUT"]

    def driver(self, instance, pin):
        """Cell pin or port that drives an input pin, or None where the pin is open."""
        net = self.pin_net.get((instance, pin))
        if net is None:
            return None, None
        return net, self.drivers.get(net)

    def value(self, net, assigned, depth=0, known=None):
        """Logic value of a net from assigned nets and ports, through the cells' functions."""
        known = {} if known is None else known
        if net in assigned:
            return assigned[net]
        if net in known:
            return known[net]
        known[net] = None
        driver = self.drivers.get(net)
        if driver is None or depth > 16:
            return None
        instance, pin = driver
        if instance == "PIN":
            return assigned.get(("PIN", pin))
        master = self.masters[instance]
        function = self.functions.get(master, {}).get(pin)
        if function is None:
            return None
        values = {}
        for name in re.findall(r"[A-Za-z_]\w*", function):
            source = self.pin_net.get((instance, name))
            values[name] = None if source is None else self.value(source, assigned, depth + 1, known)
        known[net] = evaluate(function, values)
        return known[net]


def trace_chain(layout, index, scan_enable_nets):
    """Flops of one chain from scan_in to scan_out, traced backwards from scan_out."""
    out_port = f"scan_out[{index}]"
    net = layout.port_net.get(out_port)
    if net is None:
        raise Broken(f"chain {index}: port {out_port} is not connected")
    flops = []
    passed = defaultdict(int)
    inversions = 0
    seen = set()
    where = out_port
    while True:
        driver = layout.drivers.get(net)
        if driver is None:
            raise Broken(f"chain {index}: net {net} feeding {where} has no driver")
        instance, pin = driver
        if instance == "PIN":
            if pin != f"scan_in[{index}]":
                raise Broken(f"chain {index}: reaches port {pin} instead of scan_in[{index}]")
            break
        master = layout.masters[instance]
        if instance in seen:
            raise Broken(f"chain {index}: loop through {instance}")
        seen.add(instance)
        if SCAN_FLOPS.match(master) and pin == "Q":
            flops.append(instance)
            enable_net, _ = layout.driver(instance, "SCE")
            if enable_net not in scan_enable_nets:
                raise Broken(f"chain {index}: SCE of {instance} is not driven from scan_en")
            net, _ = layout.driver(instance, "SCD")
            if net is None:
                raise Broken(f"chain {index}: SCD of {instance} is not connected")
            where = f"{instance}/SCD"
        elif PASS_CELLS.match(master):
            inputs = layout.inputs(instance)
            data = [name for name in inputs if name in ("A", "D")]
            if len(data) != 1:
                raise Broken(f"chain {index}: cannot tell the data input of {instance} ({master})")
            if master.startswith("sg13g2_inv"):
                inversions += 1
            passed["lockup latches" if LATCHES.match(master) else re.sub(r"_\d+$", "", master)] += 1
            net, _ = layout.driver(instance, data[0])
            if net is None:
                raise Broken(f"chain {index}: input {data[0]} of {instance} is not connected")
            where = f"{instance}/{data[0]}"
        else:
            raise Broken(f"chain {index}: {where} is driven by {instance}/{pin} ({master}), "
                         "which is neither a scan flop, a buffer nor a lockup latch")
    flops.reverse()
    return flops, passed, inversions


def buffered_nets(layout, port):
    """Nets that a port reaches through buffers, delay cells and an even number of inverters."""
    start = layout.port_net.get(port)
    if start is None:
        raise Broken(f"port {port} is not connected")
    parity = {start: 0}
    pending = [start]
    while pending:
        net = pending.pop()
        for instance, pin in layout.nets[net]:
            if instance == "PIN" or pin != "A":
                continue
            master = layout.masters[instance]
            if re.match(r"^sg13g2_(buf|dlygate)", master):
                output, flip = layout.pin_net.get((instance, "X")), 0
            elif re.match(r"^sg13g2_inv", master):
                output, flip = layout.pin_net.get((instance, "Y")), 1
            else:
                continue
            if output is None:
                continue
            level = parity[net] ^ flip
            if output in parity:
                if parity[output] != level:
                    raise Broken(f"{port} reaches net {output} both inverted and not")
                continue
            parity[output] = level
            pending.append(output)
    return {net for net, level in parity.items() if level == 0}


def phase_flops(layout):
    """The flop behind each scan_phase bit, through buffers and pairs of inverters."""
    flops = []
    for bit in range(2):
        net = layout.port_net.get(f"scan_phase[{bit}]")
        inversions = 0
        while True:
            driver = layout.drivers.get(net)
            if driver is None or driver[0] == "PIN":
                raise Broken(f"scan_phase[{bit}] is driven by no flop")
            instance, pin = driver
            master = layout.masters[instance]
            if re.match(r"^sg13g2_(buf|inv)", master):
                inversions += master.startswith("sg13g2_inv")
                net = layout.pin_net.get((instance, "A"))
                continue
            if re.match(r"^sg13g2_.*df", master) and pin == "Q" and inversions % 2 == 0:
                flops.append(instance)
                break
            raise Broken(f"scan_phase[{bit}] is driven by {instance} ({master}) through {inversions} inverters")
    return flops


class Clocks:
    """Group gate of each scan flop, found by walking its clock back to the clk port and
    testing each clock gate's enable with test_mode high at every counter value."""

    def __init__(self, layout, counter):
        self.layout = layout
        self.counter = counter
        self.opens = {}
        self.memo = {}

    def open_phases(self, gate, test_mode=1):
        key = (gate, test_mode)
        if key not in self.opens:
            enable = self.layout.pin_net.get((gate, "GATE"))
            phases = []
            for phase in range(GROUPS):
                assigned = {("PIN", "test_mode"): test_mode}
                for bit, flop in enumerate(self.counter):
                    assigned[self.layout.pin_net[(flop, "Q")]] = (phase >> bit) & 1
                value = self.layout.value(enable, assigned) if enable else None
                if value is None:
                    phases = None
                    break
                if value:
                    phases.append(phase)
            self.opens[key] = phases
        return self.opens[key]

    def group_gate(self, net):
        """Group gates between a clock net and the clk port."""
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = None
        driver = self.layout.drivers.get(net)
        if driver is None:
            raise Broken(f"clock net {net} has no driver")
        instance, pin = driver
        if instance == "PIN":
            found = [] if pin == "clk" else None
            if found is None:
                raise Broken(f"clock net {net} comes from port {pin}")
        else:
            master = self.layout.masters[instance]
            if master == CLOCK_GATE:
                upstream = self.group_gate(self.layout.pin_net[(instance, "CLK")])
                phases = self.open_phases(instance)
                found = upstream + ([instance] if phases is not None and len(phases) == 1 else [])
            elif re.match(r"^sg13g2_mux2", master):
                select = self.layout.value(self.layout.pin_net[(instance, "S")], {("PIN", "test_mode"): 1})
                if select is None:
                    raise Broken(f"cannot tell the select of clock mux {instance} in test mode")
                found = self.group_gate(self.layout.pin_net[(instance, "A1" if select else "A0")])
            elif re.match(r"^sg13g2_(buf|inv)", master):
                found = self.group_gate(self.layout.pin_net[(instance, "A")])
            else:
                raise Broken(f"clock net {net} is driven by {instance} ({master})")
        self.memo[net] = found
        return found

    def group_of(self, flop):
        net = self.layout.pin_net.get((flop, "CLK"))
        if net is None:
            raise Broken(f"CLK of {flop} is not connected")
        gates = self.group_gate(net)
        if len(gates) != 1:
            raise Broken(f"{flop} is clocked through {len(gates)} group gates: {gates}")
        return gates[0]


def read_stitch_report(path):
    chains = defaultdict(list)
    with open(path) as text:
        lines = text.read().split("\n\n", 1)
    if len(lines) != 2:
        raise Broken(f"{path}: no flop list")
    for line in lines[1].splitlines():
        if line.strip():
            chain, flop = line.split(None, 1)
            chains[int(chain)].append(flop.strip())
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="note to write")
    parser.add_argument("--stitch-report", help="the stitcher's scan_chains.txt, to compare against")
    parser.add_argument("--groups", help="each register's shift clock from the timing graph, to compare against")
    parser.add_argument("--run", default="", help="run name for the heading, such as r04")
    arguments = parser.parse_args()

    try:
        lef_pins, functions = macro_logic.read_views()
    except macro_logic.Broken as error:
        sys.exit(f"scan chains: FAIL {error}")

    try:
        layout = Layout(arguments.def_file, lef_pins, functions)
        scan_enable = buffered_nets(layout, "scan_en")
        counter = phase_flops(layout)
        clocks = Clocks(layout, counter)

        # Chains
        chains = []
        on_chain = {}
        for index in range(GROUPS * CHAINS_PER_GROUP):
            flops, passed, inversions = trace_chain(layout, index, scan_enable)
            if not flops:
                raise Broken(f"chain {index} holds no flop")
            for flop in flops:
                if flop in on_chain:
                    raise Broken(f"{flop} is on chains {on_chain[flop]} and {index}")
                on_chain[flop] = index
            gates = sorted({clocks.group_of(flop) for flop in flops})
            if len(gates) != 1:
                raise Broken(f"chain {index} spans group gates {gates}")
            chains.append({"index": index, "flops": flops, "passed": passed, "inversions": inversions,
                           "gate": gates[0]})
        unchained = [name for name, master in layout.masters.items()
                     if SCAN_FLOPS.match(master) and name not in on_chain]
        if unchained:
            raise Broken(f"{len(unchained)} scan flops on no chain, such as {unchained[:3]}")

        # Groups: gate, counter value that opens it, clock name in the constraints
        groups = {}
        for chain in chains:
            gate = chain["gate"]
            if gate not in groups:
                phases = clocks.open_phases(gate)
                if not phases or len(phases) != 1:
                    raise Broken(f"group gate {gate} opens at counter values {phases} in test mode")
                functional = clocks.open_phases(gate, test_mode=0)
                if functional != list(range(GROUPS)):
                    raise Broken(f"group gate {gate} is not open in func at every counter value")
                match = re.search(r"gen_group\[(\d+)\]", gate)
                if not match or int(match.group(1)) != phases[0]:
                    raise Broken(f"group gate {gate} opens at scan_phase {phases[0]}, not at its own index")
                groups[gate] = phases[0]
            chain["group"] = groups[gate]
            if chain["group"] != chain["index"] // CHAINS_PER_GROUP:
                raise Broken(f"chain {chain['index']} is in group {chain['group']}, "
                             f"not {chain['index'] // CHAINS_PER_GROUP}")
        if sorted(groups.values()) != list(range(GROUPS)):
            raise Broken(f"found groups {sorted(groups.values())}")
    except Broken as error:
        sys.exit(f"scan chains: FAIL {error}")

    # Comparisons
    problems = []
    if arguments.stitch_report:
        stitched = read_stitch_report(arguments.stitch_report)
        for chain in chains:
            if stitched.get(chain["index"]) != chain["flops"]:
                problems.append(f"chain {chain['index']} differs from the stitcher's report")
        compared_stitch = "the same flops in the same order" if not problems else "differences"
    if arguments.groups:
        timed = {}
        with open(arguments.groups) as text:
            next(text)
            for line in text:
                instance, clock = line.rstrip("\n").split("\t")
                timed[instance] = clock
        for chain in chains:
            for flop in chain["flops"]:
                if timed.get(flop) != f"shift_clk{chain['group']}":
                    problems.append(f"{flop}: group {chain['group']} in the layout, "
                                    f"{timed.get(flop, 'no clock')} in the timing graph")
    if problems:
        for problem in problems[:20]:
            print(f"scan chains: {problem}", file=sys.stderr)
        sys.exit(f"scan chains: FAIL {len(problems)} differences")

    lengths = [len(chain["flops"]) for chain in chains]
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
    source = os.path.relpath(arguments.def_file)
    lines = [
        f"Generated by scripts/scan_chains.py (make scan-chains) from {source}. Do not edit.",
        "",
        "Scan chains of rbd_top",
        "",
        f"The layout has {len(chains)} chains of {min(lengths)} to {max(lengths)} flops "
        f"({spread:.2f}% apart) and {sum(lengths)} scan flops in all.",
        "Each chain was traced from its scan_out port back to its scan_in port through the scan",
        "data pins (SCD) and the cells between flops. Every flop's SCE was traced to scan_en, and",
        "every flop's clock back to the clk port through the clock tree. A flop's group is the",
        "group gate on that clock path. The counter value that opens each gate was found from",
        "the gate's enable logic with test_mode high.",
        "",
    ]
    if arguments.stitch_report:
        print(f"scan chains: against the stitcher's report ({arguments.stitch_report}): {compared_stitch}")
    if arguments.groups:
        print(f"scan chains: against each register's shift clock in the timing graph ({arguments.groups}): "
              "every flop in the same group")
    lines += [
        "Groups",
        "",
        "In test mode the shift-phase counter counts every clk pulse, and a pulse clocks the",
        "group whose value scan_phase shows just before it. After a reset scan_phase reads 0.",
        "Capture is four pulses, one group each, starting with the group that scan_phase shows.",
        "The capture pulse below is for a capture that starts at scan_phase 0, as it does after",
        "4 N shift pulses from a reset.",
        "",
        f"{'Group':<6} {'Clock':<11} {'scan_phase':<11} {'Capture pulse':<14} {'Chains':<13} {'Flops':<6} Gate",
    ]
    for gate, group in sorted(groups.items(), key=lambda item: item[1]):
        members = [chain for chain in chains if chain["group"] == group]
        span = f"{members[0]['index']} to {members[-1]['index']}"
        lines.append(f"{group:<6} {'shift_clk' + str(group):<11} {group:<11} {group + 1:<14} {span:<13} "
                     f"{sum(len(chain['flops']) for chain in members):<6} {gate}")
    lines += [
        "",
        "Chains",
        "",
        "Position 1 is the flop next to scan_in. After L pulses of its group the bit applied first",
        "sits at position L, the flop next to scan_out, and scan_out shows position L before the",
        "group's first shift pulse. The cells between flops are listed per chain. Inverters come",
        "in pairs unless the chain is marked as inverting, and lockup latches are named as such.",
        "",
        f"{'Chain':<6} {'Group':<6} {'scan_in':<13} {'scan_out':<13} {'Length':<7} Cells between flops",
    ]
    for chain in chains:
        passed = ", ".join(f"{count} {kind}" for kind, count in sorted(chain["passed"].items())) or "none"
        if chain["inversions"] % 2:
            passed += " (inverting)"
        lines.append(f"{chain['index']:<6} {chain['group']:<6} {'scan_in[' + str(chain['index']) + ']':<13} "
                     f"{'scan_out[' + str(chain['index']) + ']':<13} {len(chain['flops']):<7} {passed}")

    # Spare clusters: each one's place, and its flop's group and place in the chains
    clusters = defaultdict(list)
    for name in layout.masters:
        match = re.match(r"^spare_(\d+)_", name)
        if match:
            clusters[match.group(1)].append(name)
    position_of = {flop: (chain["index"], position, chain["group"])
                   for chain in chains for position, flop in enumerate(chain["flops"], 1)}
    if clusters:
        lines += [
            "",
            "Spare clusters",
            "",
            "Each spare cluster holds one scan flop, spare_NNN_flop, clocked from its group's",
            "branch and stitched like the other flops of that group. The place is the cluster's",
            "south-west corner.",
            "",
            f"{'Cluster':<10} {'Cells':<6} {'x (um)':<9} {'y (um)':<9} {'Group':<6} {'Chain':<6} Position",
        ]
        taken = taken_spares(layout, clusters)
        for number in sorted(clusters):
            members = [name for name in clusters[number] if name not in taken]
            flop = f"spare_{number}_flop"
            if flop not in position_of:
                sys.exit(f"scan chains: FAIL spare cluster {number} has no flop on a chain")
            placed = [layout.places[name] for name in clusters[number] if name in layout.places]
            if len(placed) != len(clusters[number]):
                sys.exit(f"scan chains: FAIL spare cluster {number} is not placed")
            x = min(place[0] for place in placed) / layout.units
            y = min(place[1] for place in placed) / layout.units
            chain, position, group = position_of[flop]
            lines.append(f"{'spare_' + number:<10} {len(members):<6} {x:<9.2f} {y:<9.2f} {group:<6} {chain:<6} {position}")
        by_group = defaultdict(int)
        for number in clusters:
            by_group[position_of[f"spare_{number}_flop"][2]] += 1
        lines += ["", f"{len(clusters)} spare clusters, by group: "
                      + ", ".join(f"{by_group[group]} in group {group}" for group in range(GROUPS)) + "."]
        if taken:
            lines += [
                "",
                "Spare cells taken",
                "",
                "A metal fix has wired these spare cells into the function, so the Cells column above",
                "counts only the cells still free. A taken flop keeps its place in the chain and is",
                "functional, and its captures are compared like any other flop's.",
                "",
                f"{'Cell':<18} {'Master':<18} Pins",
            ]
            for name in sorted(taken):
                pins = ", ".join(f"{pin} {net}" for (instance, pin), net in sorted(layout.pin_net.items())
                                 if instance == name)
                lines.append(f"{name:<18} {layout.masters[name]:<18} {pins}")

    for chain in chains:
        lines += ["", f"Chain {chain['index']}, group {chain['group']}, scan_in[{chain['index']}] to "
                      f"scan_out[{chain['index']}], {len(chain['flops'])} flops", ""]
        lines += [f"{position:>4} {flop}" for position, flop in enumerate(chain["flops"], 1)]
    try:
        logic = macro_logic.Logic(layout)
        captures, unknown = unknown_captures(logic, chains)
        pins, between = tap_to_pin(logic)
    except (Broken, macro_logic.Broken) as error:
        sys.exit(f"scan chains: FAIL {error}")
    lines += captures + pins
    lines.append("")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as note:
        note.write("\n".join(lines))
    print(f"scan chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops ({spread:.2f}% apart), "
          f"groups {', '.join(str(len([c for c in chains if c['group'] == g])) + ' chains' for g in range(GROUPS))}; "
          f"wrote {arguments.out}")
    print(f"scan chains: {unknown} flops can capture an unknown value; {between}")
    if unknown:
        sys.exit(f"scan chains: FAIL {unknown} flops can capture an unknown value")


def taken_spares(layout, clusters):
    """Spare cells with a pin on a net other than their own cluster's, which a metal fix has taken."""
    pins_of = defaultdict(dict)
    for (instance, pin), net in layout.pin_net.items():
        pins_of[instance][pin] = net
    taken = set()
    for number, members in clusters.items():
        own = f"spare_{number}_"
        for name in members:
            master = layout.masters[name]
            pins = pins_of.get(name, {})
            if re.match(r"^sg13g2_tie(hi|lo)$", master):
                loads = [instance for net in pins.values() for instance, _ in layout.nets.get(net, [])]
                if any(not instance.startswith(own) for instance in loads):
                    taken.add(name)
            elif name.endswith("_flop"):
                if any(not pins.get(pin, own).startswith(own) for pin in ("D", "RESET_B")):
                    taken.add(name)
            elif any(not net.startswith(own) for net in pins.values()):
                taken.add(name)
    return taken


# Unknown captures

def unknown_captures(logic, chains):
    """Flops that can capture an unknown in a capture from scan_phase 0, with test_mode at 1:
    those whose D, reset or clock enable an unknown macro output can reach through logic,
    and flops of later pulses that such a flop reaches in turn."""
    layout = logic.layout
    place = {}
    for chain in chains:
        for position, flop in enumerate(chain["flops"], 1):
            place[flop] = (chain["index"], position, chain["group"])
    values = logic.constants({"test_mode": 1, "scan_en": 0, "rst_n": 1, "apb_rst_n": 1})

    def gated_flops(gate):
        """Flops clocked through a clock gate, which hold or load as its enable says."""
        found = set()
        pending = [layout.pin_net.get((gate, "GCLK"))]
        while pending:
            net = pending.pop()
            for instance, pin in logic.loads.get(net, []):
                master = layout.masters.get(instance, "")
                if instance in place and pin == "CLK":
                    found.add(instance)
                elif logic.single_input(instance) or (master == CLOCK_GATE and pin == "CLK"):
                    pending += list(logic.outputs[instance].values())
        return found

    def captured(sources):
        found = set()
        reach, reached = logic.unknown_reach(sources, values)
        for instance, pin in sorted(reached):
            master = layout.masters[instance]
            net = layout.pin_net[(instance, pin)]
            if macro_logic.MACRO.match(master) or not logic.can_be_unknown(net, set(sources), values, reach):
                continue
            if master == CLOCK_GATE and pin == "GATE":
                found |= gated_flops(instance)
            elif instance in place and pin in ("D", "RESET_B", "CLK"):
                found.add(instance)
            elif re.match(r"^sg13g2_.*df", master) and instance not in place:
                raise Broken(f"unknown value reaches {instance} ({master}) pin {pin}, off every chain")
        return found

    # macro outputs, captured on each flop's own pulse
    unknown = {}
    for macro in logic.macros:
        outputs = [net for _, net in logic.macro_pins(macro, "A_DOUT")]
        if not outputs:
            raise Broken(f"{macro}: A_DOUT is not connected")
        for flop in captured(outputs):
            unknown.setdefault(flop, f"output of {macro}")

    # later pulses see the new value of an earlier group's flop
    for group in range(GROUPS):
        earlier = [flop for flop in unknown if place[flop][2] == group]
        nets = [layout.pin_net[(flop, "Q")] for flop in earlier if (flop, "Q") in layout.pin_net]
        for flop in captured(nets) if nets else ():
            if place[flop][2] > group and flop not in unknown:
                unknown[flop] = f"logic of group {group} flops"

    lines = [
        "",
        "Unknown captures",
        "",
        "In shift and capture test_mode is high, and each memory wrapper holds A_MEN and",
        "A_BIST_MEN low and A_BIST_EN at 0, so no scan load reads or writes an array. The",
        "data-out registers load the bypass word in place of A_DOUT on every capture pulse.",
        "So no captured bit depends on array contents or macro outputs, and the tester masks",
        "none.",
        "",
        "This layout was checked for it by structure. Every A_DOUT bit was taken as unknown,",
        "with test_mode at 1, scan_en at 0, both resets released and the tie cells at their",
        "values, and every other net free to take either value. The unknown was followed",
        "through the logic to the D, reset and clock-gate enable pins of the flops of all four",
        "capture pulses, for a capture that starts at scan_phase 0. The scan simulation of the",
        "final netlist checks the same with every array word and macro output unknown and",
        "random chain data.",
        "",
    ]
    if not unknown:
        return lines + ["No flop can capture an unknown value."], 0

    registers = defaultdict(list)
    for flop, reason in unknown.items():
        register = re.sub(r"(\\?\[\d+\\?\])?(\$_[A-Z0-9_]+_)?$", "", flop)
        registers[(register, reason)].append(flop)
    lines += [
        f"{len(unknown)} flops can capture an unknown value, which the design must not allow:",
        "",
        f"{'Register':<40} {'Bits':<5} {'Group':<6} Source",
    ]
    for (register, reason), flops in sorted(registers.items(), key=lambda item: (place[item[1][0]][2], item[0][0])):
        lines.append(f"{register:<40} {len(flops):<5} {place[flops[0]][2]:<6} {reason}")
    lines += ["", "Chain  Position  Flop"]
    for flop in sorted(unknown, key=lambda name: place[name][:2]):
        chain, position, group = place[flop]
        lines.append(f"{chain:<6} {position:<9} {flop}")
    return lines, len(unknown)


# Cells between the bypass tap and the macro pins

def tap_to_pin(logic):
    """Cells between the memory bypass's taps and each macro's functional input pins."""
    layout = logic.layout
    ties = logic.constants({})
    fixed = logic.mode_fixed()
    excluded = set(ties) | set(fixed)
    rows = []
    listed = []
    constant_pins = 0
    all_cells = set()
    for macro in logic.macros:
        taps, _ = logic.bypass_taps(macro, fixed, ties)
        for pin_name in macro_logic.FUNCTIONAL_PINS:
            pins = logic.macro_pins(macro, pin_name)
            if not pins:
                raise Broken(f"{macro}: {pin_name} is not connected")
            cells = set()
            constant = 0
            for pin, net in pins:
                if net in ties:
                    constant += 1
                    continue
                reached, passed = logic.tap_to_pin(net, taps, excluded)
                if not reached:
                    raise Broken(f"{macro}/{pin}: no bypass tap reached from the pin")
                cells |= passed
            delays = sum(1 for cell in cells if layout.masters[cell].startswith("sg13g2_dlygate"))
            rows.append((macro, pin_name, len(pins), constant, len(cells), delays))
            listed += [(macro, pin_name, cell, layout.masters[cell]) for cell in sorted(cells)]
            constant_pins += constant
            all_cells |= cells
    total_delays = sum(1 for cell in all_cells if layout.masters[cell].startswith("sg13g2_dlygate"))
    gating = sorted({cell for macro, pin_name, cell, master in listed if pin_name == "A_MEN"
                     and not logic.single_input(cell)})

    lines = [
        "",
        "Between the bypass tap and the macro pins",
        "",
        "The memory bypass observes the logic that drives a macro's functional inputs only up",
        "to where it taps it. The cells between that tap and the pins A_MEN, A_WEN, A_REN,",
        "A_ADDR, A_DIN and A_BM are seen by neither scan nor BIST, so the short functional",
        "patterns after BIST (a single ranging and a single BR opportunity) must cover them.",
        "They were found by structure. From each pin the fan-in was walked back to the first",
        "nets that also feed the wrapper's bypass logic (the fan-in of its data-out flops' D",
        "pins without the path from A_DOUT, the test_mode tree and the tie cells), and every",
        "cell on a path from such a net to the pin is counted. Pins driven by a tie cell are",
        "constant and have no tap. Delay cells are the hold fixes among them.",
        "",
        f"{'Macro':<23} {'Class':<7} {'Pins':<6} {'Constant':<9} {'Cells':<6} Delay cells",
    ]
    for macro, pin_name, count, constant, cells, delays in rows:
        lines.append(f"{macro:<23} {pin_name:<7} {count:<6} {constant:<9} {cells:<6} {delays}")
    lines += ["", "A cell that serves several macros (a shared gate or delay cell) is counted once in the totals.",
              "", f"{'Class':<7} {'Pins':<6} {'Constant':<9} {'Cells':<6} Delay cells"]
    for pin_name in macro_logic.FUNCTIONAL_PINS:
        cells = {cell for _, name, cell, _ in listed if name == pin_name}
        pins = sum(row[2] for row in rows if row[1] == pin_name)
        constant = sum(row[3] for row in rows if row[1] == pin_name)
        delays = sum(1 for cell in cells if layout.masters[cell].startswith("sg13g2_dlygate"))
        lines.append(f"{pin_name:<7} {pins:<6} {constant:<9} {len(cells):<6} {delays}")
    lines += [
        "",
        f"{len(all_cells)} cells in all lie between a tap and a pin, {total_delays} of them delay cells, "
        f"and {constant_pins} pins are constant.",
        f"The test_mode gating of A_MEN is {', '.join(gating) if gating else 'not found'} "
        f"({', '.join(sorted({layout.masters[cell] for cell in gating}))}).",
        "",
        f"{'Macro':<23} {'Class':<7} {'Cell':<28} Master",
    ]
    lines += [f"{macro:<23} {pin_name:<7} {cell:<28} {master}" for macro, pin_name, cell, master in listed]
    summary = f"{len(all_cells)} cells between bypass taps and macro pins ({total_delays} delay cells), " \
              f"{constant_pins} constant pins"
    return lines, summary


if __name__ == "__main__":
    main()
