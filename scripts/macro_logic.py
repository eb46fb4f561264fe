"""Logic around the SRAM macros of a flat layout, found by structure."""

import functools
import itertools
import os
import re
from collections import defaultdict

import scan_chains

MACRO = re.compile(r"^RM_IHPSG13_")
MACRO_COUNT = 10
MACRO_MASTERS = ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
SEQUENTIAL = re.compile(r"^sg13g2_(.*df|dl[hl]|slgcp)")
FUNCTIONAL_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM")
GATED_PINS = ("A_MEN", "A_BIST_MEN", "A_BIST_EN")


class Broken(Exception):
    pass


def read_views():
    """Pin directions of the standard cells and macros, and the cells' output functions."""
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"{master}.lef") for master in MACRO_MASTERS]
    for path in lefs:
        if not os.path.isfile(path):
            raise Broken(f"missing cell view {path}")
    lef_pins = scan_chains.read_lef_pins(lefs)
    functions = scan_chains.read_functions(
        os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
    if not lef_pins or not functions:
        raise Broken("cannot read the cell views")
    return lef_pins, functions


@functools.lru_cache(maxsize=None)
def evaluate(function, assignment):
    return scan_chains.evaluate(function, dict(assignment))


def pin_class(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Logic:
    def __init__(self, layout):
        self.layout = layout
        self.loads = defaultdict(list)
        self.inputs = defaultdict(dict)
        self.outputs = defaultdict(dict)
        # cells without an output (antenna diodes) carry no logic
        driving = {instance for (instance, pin) in layout.pin_net if layout.direction(instance, pin) == "OUTPUT"}
        for (instance, pin), net in layout.pin_net.items():
            direction = layout.direction(instance, pin)
            if instance not in driving:
                continue
            if direction == "INPUT":
                self.loads[net].append((instance, pin))
                self.inputs[instance][pin] = net
            elif direction == "OUTPUT":
                self.outputs[instance][pin] = net
        self.macros = sorted(name for name, master in layout.masters.items() if MACRO.match(master))
        if not self.macros:
            raise Broken("no SRAM macro in the layout")

    def combinational(self, instance):
        master = self.layout.masters.get(instance, "")
        if SEQUENTIAL.match(master) or MACRO.match(master):
            return False
        functions = self.layout.functions.get(master, {})
        outputs = self.outputs.get(instance, {})
        return bool(outputs) and all(pin in functions and "IQ" not in functions[pin] for pin in outputs)

    def possible(self, instance, output, values, unknown=frozenset()):
        """Values that an output can take, None for unknown: inputs in unknown are unknown,
        inputs in values are fixed and every other input takes both values."""
        function = self.layout.functions[self.layout.masters[instance]][output]
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
        fixed = {}
        free = []
        for name in names:
            net = self.inputs[instance].get(name)
            if net is not None and net in unknown:
                fixed[name] = None
            elif net is not None and net in values:
                fixed[name] = values[net]
            else:
                free.append(name)
        results = set()
        for choice in itertools.product((0, 1), repeat=len(free)):
            assigned = dict(fixed)
            assigned.update(zip(free, choice))
            results.add(evaluate(function, tuple(sorted(assigned.items()))))
        return results

    def single_input(self, instance):
        """Buffers, delay cells and inverters: (input pin, output pin, inverting), or None."""
        if not self.combinational(instance):
            return None
        inputs = self.inputs.get(instance, {})
        outputs = self.outputs.get(instance, {})
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        (input_pin, net), (output_pin, _) = next(iter(inputs.items())), next(iter(outputs.items()))
        low = self.possible(instance, output_pin, {net: 0})
        high = self.possible(instance, output_pin, {net: 1})
        if low == {0} and high == {1}:
            return input_pin, output_pin, 0
        if low == {1} and high == {0}:
            return input_pin, output_pin, 1
        return None

    def tree(self, port):
        """Nets that a port reaches through buffers, delay cells and inverters, each with
        its inversion."""
        start = self.layout.port_net.get(port)
        if start is None:
            raise Broken(f"port {port} is not connected")
        parity = {start: 0}
        pending = [start]
        while pending:
            net = pending.pop()
            for instance, pin in self.loads[net]:
                stage = self.single_input(instance)
                if stage is None:
                    continue
                output = self.outputs[instance][stage[1]]
                level = parity[net] ^ stage[2]
                if output in parity:
                    if parity[output] != level:
                        raise Broken(f"{port} reaches net {output} both inverted and not")
                    continue
                parity[output] = level
                pending.append(output)
        return parity

    def constants(self, ports):
        """Nets with a fixed value when the ports hold the given values, tie cells included."""
        values = {}
        for port, value in ports.items():
            net = self.layout.port_net.get(port)
            if net is None:
                raise Broken(f"port {port} is not connected")
            values[net] = value
        for instance in self.layout.masters:
            if self.combinational(instance) and not self.inputs.get(instance):
                for output, net in self.outputs[instance].items():
                    result = self.possible(instance, output, {})
                    if len(result) == 1 and None not in result:
                        values[net] = result.pop()
        pending = list(values)
        while pending:
            net = pending.pop()
            for instance, pin in self.loads[net]:
                if not self.combinational(instance):
                    continue
                for output, out_net in self.outputs[instance].items():
                    if out_net in values:
                        continue
                    result = self.possible(instance, output, values)
                    if len(result) == 1 and None not in result:
                        values[out_net] = result.pop()
                        pending.append(out_net)
        return values

    def unknown_reach(self, sources, values):
        """Nets that can be unknown when the source nets are, with the given nets fixed, and
        the pins of sequential cells and macros that they reach."""
        unknown = set(sources)
        pending = list(sources)
        reached = set()
        while pending:
            net = pending.pop()
            for instance, pin in self.loads[net]:
                if not self.combinational(instance):
                    reached.add((instance, pin))
                    continue
                for output, out_net in self.outputs[instance].items():
                    if out_net in unknown or out_net in values:
                        continue
                    if None in self.possible(instance, output, values, unknown):
                        unknown.add(out_net)
                        pending.append(out_net)
        return unknown, reached

    def macro_pins(self, macro, pin_name):
        """Pins of one class (A_DIN, A_MEN, ...) with their nets, in bit order."""
        pins = [(pin, net) for pin, net in self.inputs.get(macro, {}).items() if pin_class(pin) == pin_name]
        pins += [(pin, net) for pin, net in self.outputs.get(macro, {}).items() if pin_class(pin) == pin_name]
        return sorted(pins, key=lambda item: int(re.search(r"(\d+)\]$", item[0]).group(1)) if "[" in item[0] else 0)

    def forward_cone(self, nets):
        """Nets reached from the given nets through combinational cells, and the sequential
        and macro pins at the end."""
        seen = set(nets)
        pending = list(nets)
        ends = set()
        while pending:
            net = pending.pop()
            for instance, pin in self.loads[net]:
                if not self.combinational(instance):
                    ends.add((instance, pin))
                    continue
                for out_net in self.outputs[instance].values():
                    if out_net not in seen:
                        seen.add(out_net)
                        pending.append(out_net)
        return seen, ends

    def backward_cone(self, nets):
        """Nets in the combinational fan-in of the given nets."""
        seen = set(nets)
        pending = list(nets)
        while pending:
            net = pending.pop()
            driver = self.layout.drivers.get(net)
            if driver is None or driver[0] == "PIN" or not self.combinational(driver[0]):
                continue
            for in_net in self.inputs[driver[0]].values():
                if in_net not in seen:
                    seen.add(in_net)
                    pending.append(in_net)
        return seen

    def data_out_flops(self, macro):
        """Flops whose D is reached from the macro's A_DOUT through logic alone."""
        dout = [net for _, net in self.macro_pins(macro, "A_DOUT")]
        if not dout:
            raise Broken(f"{macro}: A_DOUT is not connected")
        path, ends = self.forward_cone(dout)
        flops = sorted(instance for instance, pin in ends if pin == "D")
        return dout, path, flops

    def bypass_taps(self, macro, test_mode_tree, fixed):
        """Nets of the wrapper's bypass logic: the fan-in of its data-out flops' D pins,
        without the path from A_DOUT, the test_mode tree and fixed nets."""
        dout, path, flops = self.data_out_flops(macro)
        width = len(dout)
        if len(flops) != width:
            raise Broken(f"{macro}: A_DOUT reaches {len(flops)} flop D pins, not {width}")
        d_nets = [self.layout.pin_net[(flop, "D")] for flop in flops]
        cone = self.backward_cone(d_nets)
        return {net for net in cone if net not in path and net not in test_mode_tree and net not in fixed}, flops

    def tap_to_pin(self, net, taps, excluded):
        """Cells between the bypass taps and a net: every cell on a path from a tap to it.
        Returns the tap nets reached and those cells."""
        memo = {}

        def walk(current):
            if current in memo:
                return memo[current]
            memo[current] = (set(), set())
            if current in taps:
                memo[current] = ({current}, set())
                return memo[current]
            driver = self.layout.drivers.get(current)
            if driver is None or driver[0] == "PIN" or not self.combinational(driver[0]):
                return memo[current]
            reached, cells = set(), set()
            for in_net in self.inputs[driver[0]].values():
                if in_net in excluded:
                    continue
                found, passed = walk(in_net)
                reached |= found
                cells |= passed
            if reached:
                cells.add(driver[0])
            memo[current] = (reached, cells)
            return memo[current]

        return walk(net)

    def mode_fixed(self):
        """Nets whose value test_mode = 0 fixes, with that functional value: the test_mode
        tree and the logic that it alone decides, tie cells left out."""
        ties = self.constants({})
        functional = self.constants({"test_mode": 0})
        return {net: value for net, value in functional.items() if net not in ties}

    def bypass_selects(self, tree, fixed):
        """For every A_DOUT bit, the cell it feeds on its way to the data-out flop (through
        buffers and inverters), with the input that test_mode decides and that input's
        functional value, which makes the cell pass A_DOUT."""
        selects = []
        for macro in self.macros:
            for pin, net in self.macro_pins(macro, "A_DOUT"):
                current = net
                while True:
                    loads = self.loads.get(current, [])
                    if len(loads) != 1:
                        raise Broken(f"{macro}/{pin} reaches {len(loads)} loads at net {current}, not one")
                    instance, data_pin = loads[0]
                    stage = self.single_input(instance)
                    if stage is None:
                        break
                    current = self.outputs[instance][stage[1]]
                if not self.combinational(instance):
                    raise Broken(f"{macro}/{pin} reaches {instance} ({self.layout.masters[instance]}) "
                                 "with no select on the way")
                # the input from the test_mode tree itself, else the one input that test_mode decides
                found = [(select_pin, fixed[select_net]) for select_pin, select_net in self.inputs[instance].items()
                         if select_pin != data_pin and select_net in tree]
                if not found:
                    found = [(select_pin, fixed[select_net]) for select_pin, select_net in self.inputs[instance].items()
                             if select_pin != data_pin and select_net in fixed]
                if len(found) != 1:
                    raise Broken(f"{macro}/{pin}: the cell it feeds, {instance}, has {len(found)} inputs "
                                 "that test_mode decides")
                select_pin, value = found[0]
                select_net = self.inputs[instance][select_pin]
                for output in self.outputs[instance]:
                    low = self.possible(instance, output, {select_net: value, current: 0})
                    high = self.possible(instance, output, {select_net: value, current: 1})
                    if low == high and len(low) == 1:
                        raise Broken(f"{instance}: {select_pin} at {value} does not pass A_DOUT")
                selects.append((macro, pin, instance, select_pin, value))
        return selects

    def enable_gates(self, fixed):
        """For every macro's A_MEN, A_BIST_MEN and A_BIST_EN, the cells in its fan-in with
        an input that test_mode decides, with that input's functional value."""
        gates = []
        for macro in self.macros:
            for pin_name in GATED_PINS:
                pins = self.macro_pins(macro, pin_name)
                if len(pins) != 1:
                    raise Broken(f"{macro}: {pin_name} is not connected")
                found = []
                seen = {pins[0][1]}
                pending = [pins[0][1]]
                while pending:
                    net = pending.pop()
                    driver = self.layout.drivers.get(net)
                    if net in fixed or driver is None or driver[0] == "PIN" or not self.combinational(driver[0]):
                        continue
                    for in_pin, in_net in self.inputs[driver[0]].items():
                        if in_net in fixed:
                            found.append((driver[0], in_pin, fixed[in_net]))
                        elif in_net not in seen:
                            seen.add(in_net)
                            pending.append(in_net)
                if not found:
                    raise Broken(f"{macro}/{pin_name}: no test_mode gating in its fan-in")
                gates += [(macro, pin_name) + item for item in found]
        return gates

    def can_be_unknown(self, net, sources, values, reach, max_leaves=12, max_depth=12):
        """Whether a net can be unknown with the source nets unknown and the given nets
        fixed, for some values of the other nets. The fan-in is opened back from the net as
        far as the free nets at its edge stay few, so that logic which reconverges there is
        judged as the simulator sees it. A net at the edge that the unknown may reach (in
        reach) counts as unknown, and where even the first level has too many free nets, the
        answer is yes."""
        best = None
        for depth in range(1, max_depth + 1):
            drivers = {}
            leaves = set()
            frontier = [net]
            for level in range(depth + 1):
                following = []
                for current in frontier:
                    if current in drivers or current in leaves or current in sources or current in values:
                        continue
                    driver = self.layout.drivers.get(current)
                    if level == depth or driver is None or driver[0] == "PIN" or not self.combinational(driver[0]):
                        leaves.add(current)
                        continue
                    drivers[current] = driver
                    following += list(self.inputs[driver[0]].values())
                frontier = following
            if len(leaves - reach) > max_leaves:
                break
            best = (drivers, sorted(leaves))
            if all(self.layout.drivers.get(leaf) is None or self.layout.drivers[leaf][0] == "PIN"
                   or not self.combinational(self.layout.drivers[leaf][0]) for leaf in leaves):
                break
        if best is None:
            return True
        drivers, leaves = best
        reached = [leaf for leaf in leaves if leaf in reach]
        leaves = [leaf for leaf in leaves if leaf not in reach]
        for choice in itertools.product((0, 1), repeat=len(leaves)):
            assigned = dict(zip(leaves, choice))
            assigned.update((leaf, None) for leaf in reached)

            def value(current):
                if current in sources:
                    return None
                if current in values:
                    return values[current]
                if current in assigned:
                    return assigned[current]
                instance, output = drivers[current]
                function = self.layout.functions[self.layout.masters[instance]][output]
                inputs = {name: value(self.inputs[instance][name])
                          for name in set(re.findall(r"[A-Za-z_]\w*", function))}
                assigned[current] = evaluate(function, tuple(sorted(inputs.items())))
                return assigned[current]

            if value(net) is None:
                return True
        return False
