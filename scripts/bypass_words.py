"""Bypass words of the memory wrappers, and the chain note, for the netlist scan check."""

import itertools
import random
import re
from pathlib import Path

import macro_logic
import netlist_sim
import scan_chains

# Wrapper kinds as the specification's table names its columns
KINDS = (("u_rng_buf_", "Ranging buffers"), ("u_br_buf", "BR buffers"), ("u_profile", "Profile buffers"))
INDEXED_TERMS = ("din", "bm", "addr")
SINGLE_TERMS = ("wen", "ren", "men")
TERM_PINS = {"din": "A_DIN", "bm": "A_BM", "addr": "A_ADDR", "wen": "A_WEN", "ren": "A_REN", "men": "A_MEN"}
TABLE_TITLE = "Bypass word by wrapper port"
GROUPS = 4
SCAN_FLOP = re.compile(r"^sg13g2_sdf")


def read_table(spec):
    """Terms of each bit of each wrapper kind, from the table in section Memories in test mode."""
    lines = netlist_sim.require_file(spec, "specification").read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == f".. list-table:: {TABLE_TITLE}"]
    if len(starts) != 1:
        raise netlist_sim.CheckError(f"{spec}: found the table '{TABLE_TITLE}' {len(starts)} times")
    rows = []
    for line in lines[starts[0] + 1:]:
        text = line.strip()
        if not text or text.startswith(":"):
            if rows and not text:
                break
            continue
        if not line.startswith("   "):
            break
        if text.startswith("* -"):
            rows.append([text[3:].strip()])
        elif text.startswith("-") and rows:
            rows[-1].append(text[1:].strip())
        else:
            raise netlist_sim.CheckError(f"{spec}: cannot read '{text}' in the table '{TABLE_TITLE}'")
    if not rows or any(len(row) != 4 for row in rows):
        raise netlist_sim.CheckError(f"{spec}: the table '{TABLE_TITLE}' needs rows of four cells")

    header = rows[0]
    kinds = {}
    for column, cell in enumerate(header[1:], 1):
        match = re.fullmatch(r"(.+), 256x(\d+)", cell)
        if not match or match.group(1) not in dict(KINDS).values():
            raise netlist_sim.CheckError(f"{spec}: unknown column '{cell}' in the table '{TABLE_TITLE}'")
        kinds[match.group(1)] = {"column": column, "width": int(match.group(2)), "bits": {}}
    for row in rows[1:]:
        match = re.fullmatch(r"(\d+)(?::(\d+))?", row[0])
        if not match:
            raise netlist_sim.CheckError(f"{spec}: cannot read the bits '{row[0]}'")
        high = int(match.group(1))
        low = int(match.group(2)) if match.group(2) else high
        for kind in kinds.values():
            cell = row[kind["column"]].strip("`").strip()
            if not cell:
                continue
            terms = [term.strip() for term in cell.split("^")]
            if terms[0] != "din" or any(term not in INDEXED_TERMS + SINGLE_TERMS for term in terms):
                raise netlist_sim.CheckError(f"{spec}: cannot read the word '{cell}' of bits {row[0]}")
            for bit in range(low, high + 1):
                if bit in kind["bits"]:
                    raise netlist_sim.CheckError(f"{spec}: bit {bit} is given twice")
                kind["bits"][bit] = terms
    for name, kind in kinds.items():
        if sorted(kind["bits"]) != list(range(kind["width"])):
            raise netlist_sim.CheckError(f"{spec}: the table does not give every bit of the {name.lower()}")
        if any("addr" in terms and bit > 7 for bit, terms in kind["bits"].items()):
            raise netlist_sim.CheckError(f"{spec}: an address term above bit 7")
    return kinds


def kind_of(macro):
    wrapper = macro.split(".")[0]
    for prefix, name in KINDS:
        if wrapper.startswith(prefix):
            return wrapper, name
    raise netlist_sim.CheckError(f"{macro}: no wrapper kind in the table")


def stem(logic, net):
    """The root of the buffer, delay cell and inverter tree that a net lies on, and whether
    the net is its inverse. Every net of the tree carries that value in a zero-delay run."""
    inverted = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = logic.layout.drivers.get(net)
        if driver is None:
            raise netlist_sim.CheckError(f"net {net} has no driver")
        if driver[0] == "PIN":
            return net, inverted
        stage = logic.single_input(driver[0])
        if stage is None:
            return net, inverted
        inverted ^= stage[2]
        net = logic.inputs[driver[0]][stage[0]]
    raise netlist_sim.CheckError(f"net {net} lies on a loop of buffers")


def enable_stem(logic, net, held):
    """The wrapper's enable before the test_mode gating of A_MEN: past the gating cell, whose
    other inputs test_mode high or a tie cell holds, to the tree of the enable itself."""
    gated, inverted = stem(logic, net)
    driver = logic.layout.drivers[gated]
    cell, output = driver
    inputs = logic.inputs.get(cell, {})
    gating = [pin for pin, source in inputs.items() if source in held]
    free = [pin for pin, source in inputs.items() if source not in held]
    if not gating or len(free) != 1:
        raise netlist_sim.CheckError(f"{net}: {cell} ({logic.layout.masters.get(cell)}) is no test_mode gating "
                                     "with one enable input")
    source = inputs[free[0]]
    for values in itertools.product((0, 1), repeat=len(gating)):
        fixed = {inputs[pin]: value for pin, value in zip(gating, values)}
        low = logic.possible(cell, output, {**fixed, source: 0})
        high = logic.possible(cell, output, {**fixed, source: 1})
        if len(low) == 1 and len(high) == 1 and low != high:
            root, more = stem(logic, source)
            return root, inverted ^ more ^ low.pop()
    raise netlist_sim.CheckError(f"{cell}: its gating inputs never pass the enable")


def hierarchical(name):
    """A net or instance of the netlist as a name below the bench's instance of rbd_top."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return "rbd_scan_tb.dut." + name
    return "rbd_scan_tb.dut.\\" + name + " "


def verilog_name(logic, net):
    driver = logic.layout.drivers.get(net)
    if driver and driver[0] == "PIN":
        return "rbd_scan_tb.dut." + driver[1]
    return hierarchical(net)


class Wrappers:
    """Every wrapper's data-out flop of each bit, and the kept input nets that the table folds."""

    def __init__(self, logic, kinds):
        self.logic = logic
        self.words = []
        self.problems = []
        held = logic.constants({"test_mode": 1})
        if len(logic.macros) != macro_logic.MACRO_COUNT:
            raise netlist_sim.CheckError(f"{len(logic.macros)} macros in the layout, not {macro_logic.MACRO_COUNT}")
        for macro in logic.macros:
            wrapper, kind_name = kind_of(macro)
            kind = kinds[kind_name]
            dout = logic.macro_pins(macro, "A_DOUT")
            if len(dout) != kind["width"]:
                raise netlist_sim.CheckError(f"{macro}: {len(dout)} data bits, the table gives {kind['width']}")
            flops = []
            for bit, (pin, net) in enumerate(dout):
                _, ends = logic.forward_cone([net])
                found = sorted(instance for instance, end in ends if end == "D")
                if len(found) != 1 or f"[{bit}]" not in pin:
                    raise netlist_sim.CheckError(f"{macro}/{pin} reaches the D pins of {found}, not one flop")
                flops.append(found[0])
            used = {term for terms in kind["bits"].values() for term in terms}
            nets = {}
            for term in sorted(used):
                pins = logic.macro_pins(macro, TERM_PINS[term])
                if term in INDEXED_TERMS:
                    expected = 8 if term == "addr" else kind["width"]
                    if len(pins) != expected:
                        raise netlist_sim.CheckError(f"{macro}: {len(pins)} {TERM_PINS[term]} pins, not {expected}")
                # A term whose net is not found leaves its bits uncompared, and the run goes on
                # for the other checks.
                try:
                    if term == "men":
                        nets[term] = [enable_stem(logic, pins[0][1], held)]
                    else:
                        nets[term] = [stem(logic, net) for _, net in pins]
                except netlist_sim.CheckError as error:
                    self.problems.append(f"{wrapper}: no kept net for {term}, {error}")
                    nets[term] = None
            self.words.append({"macro": macro, "wrapper": wrapper, "kind": kind_name, "flops": flops,
                               "bits": kind["bits"], "nets": nets})

    def probe(self, path, source, loads, place):
        """The bench's probe of the layout: the edge count of every scan flop type, the kept
        nets, which the bench samples before each capture pulse, the data-out flops' outputs,
        and the chosen bits of the loads of the second and later captures."""
        masters = sorted({master for master in self.logic.layout.masters.values() if SCAN_FLOP.match(master)})
        lines = [f"// Generated by scripts/scan_sim.py from {source}. Do not edit.", "",
                 "module rbd_scan_probe;", ""]
        lines += [f"  bind {master} rbd_scan_group_check u_group_check (.clk (CLK));" for master in masters]
        lines += ["", "  task automatic sample(input int pulse, input int group);"]
        for word in self.words:
            for term, nets in sorted(word["nets"].items()):
                if nets is None:
                    continue
                bits = [("~" if inverted else "") + verilog_name(self.logic, net) for net, inverted in reversed(nets)]
                lines.append(f'    $display("SCAN BYPASS pulse %0d group %0d {word["wrapper"]} {term} %b", pulse, group,')
                lines.append("      {" + ", ".join(bits) + "});")
        lines += ["  endtask", "", "  bit chosen [longint];", "", "  initial begin"]
        for round_index, load in enumerate(loads, 2):
            for flop, value in sorted(load.items()):
                chain, position = place[flop]
                lines.append(f"    chosen[{round_index * 1000000 + chain * 1000 + position}] = 1'b{value};")
        lines += ["  end", "",
                  "  function automatic bit load_bit(input int round, input int chain, input int position, input bit fill);",
                  "    longint key;",
                  "    key = longint'(round) * 1000000 + chain * 1000 + position;",
                  "    return chosen.exists(key) ? chosen[key] : fill;",
                  "  endfunction", "", "  task automatic captured(input int round);"]
        for word in self.words:
            bits = [hierarchical(flop) + ".Q" for flop in reversed(word["flops"])]
            lines.append(f'    $display("SCAN BYPASS round %0d {word["wrapper"]} dout %b", round,')
            lines.append("      {" + ", ".join(bits) + "});")
        lines += ["  endtask", "", "endmodule", ""]
        Path(path).write_text("\n".join(lines))


def empty_probe(path):
    Path(path).write_text("// Generated by scripts/scan_sim.py for a run without capture. Do not edit.\n\n"
                          "module rbd_scan_probe;\n\n"
                          "  task automatic sample(input int pulse, input int group);\n  endtask\n\n"
                          "  task automatic captured(input int round);\n  endtask\n\n"
                          "  function automatic bit load_bit(input int round, input int chain, input int position, "
                          "input bit fill);\n    return fill;\n  endfunction\n\nendmodule\n")


def read_note(path):
    """Group of each chain, its flops, and the capture pulse of each group."""
    lines = netlist_sim.require_file(path, "chain note").read_text().splitlines()
    pulses = {}
    table_groups = {}
    chains = {}
    section = None
    current = None
    for line in lines:
        words = line.split()
        if line.startswith("Group  Clock"):
            section = "groups"
            continue
        if line.startswith("Chain  Group"):
            section = "chains"
            continue
        match = re.fullmatch(r"Chain (\d+), group (\d+), scan_in\[\d+\] to scan_out\[\d+\], (\d+) flops", line)
        if match:
            current = int(match.group(1))
            if current in chains:
                raise netlist_sim.CheckError(f"{path}: chain {current} is listed twice")
            chains[current] = {"group": int(match.group(2)), "length": int(match.group(3)), "flops": []}
            section = "members"
            continue
        if not words:
            if section in ("groups", "chains"):
                section = None
            continue
        if section == "groups":
            if len(words) < 4 or not words[0].isdigit() or not words[3].isdigit():
                raise netlist_sim.CheckError(f"{path}: cannot read the group line '{line}'")
            pulses[int(words[0])] = int(words[3])
        elif section == "chains":
            if len(words) < 5 or not words[0].isdigit() or not words[1].isdigit():
                raise netlist_sim.CheckError(f"{path}: cannot read the chain line '{line}'")
            table_groups[int(words[0])] = int(words[1])
        elif section == "members":
            match = re.fullmatch(r"\s*(\d+) (\S+)", line)
            if match:
                if int(match.group(1)) != len(chains[current]["flops"]) + 1:
                    raise netlist_sim.CheckError(f"{path}: chain {current} skips to position {match.group(1)}")
                chains[current]["flops"].append(match.group(2))
            else:
                section = None
    if sorted(pulses) != list(range(GROUPS)) or sorted(pulses.values()) != list(range(1, GROUPS + 1)):
        raise netlist_sim.CheckError(f"{path}: the groups table gives capture pulses {pulses}")
    if not chains or sorted(chains) != sorted(table_groups):
        raise netlist_sim.CheckError(f"{path}: the chain table and the chain lists name different chains")
    for index, chain in chains.items():
        if table_groups[index] != chain["group"]:
            raise netlist_sim.CheckError(f"{path}: chain {index} is in group {table_groups[index]} in the table "
                                         f"and {chain['group']} in its list")
        if len(chain["flops"]) != chain["length"]:
            raise netlist_sim.CheckError(f"{path}: chain {index} lists {len(chain['flops'])} flops, "
                                         f"not {chain['length']}")
    return chains, pulses


class Capture:
    """Net values just before a capture pulse, from the values that a load leaves in the
    flops: a flop keeps its loaded value until its group's pulse, and then takes its D
    where its clock gates are open. Used to choose loads that give each wrapper enable the
    value that the random loads missed."""

    INPUT_VALUES = {"test_mode": 1, "rst_n": 1, "apb_rst_n": 1}

    def __init__(self, logic, chains, pulses):
        self.logic = logic
        layout = logic.layout
        self.pulse_of = {}
        self.place = {}
        for index, chain in chains.items():
            for position, flop in enumerate(chain["flops"], 1):
                self.pulse_of[flop] = pulses[chain["group"]]
                self.place[flop] = (index, position)
        # the bench's inputs in capture: clk and scan_in are left free
        ports = {port: self.INPUT_VALUES.get(port, 0) for port, way in layout.port_direction.items()
                 if way == "INPUT" and port != "clk" and not port.startswith("scan_in")}
        self.fixed = logic.constants(ports)
        self.clocks = scan_chains.Clocks(layout, scan_chains.phase_flops(layout))

    def value(self, net, pulse, loaded, memo):
        if net in self.fixed:
            return self.fixed[net]
        key = (net, pulse)
        if key not in memo:
            memo[key] = None
            memo[key] = self._value(net, pulse, loaded, memo)
        return memo[key]

    def _value(self, net, pulse, loaded, memo):
        driver = self.logic.layout.drivers.get(net)
        if driver is None or driver[0] == "PIN":
            return None
        instance, pin = driver
        master = self.logic.layout.masters[instance]
        if self.logic.combinational(instance):
            function = self.logic.layout.functions[master][pin]
            # in a fixed order, so that the random draws and the chosen loads repeat
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)) & set(self.logic.inputs[instance]))
            inputs = {name: self.value(self.logic.inputs[instance][name], pulse, loaded, memo) for name in names}
            return scan_chains.evaluate(function, inputs)
        if instance not in self.pulse_of or pin != "Q":
            return None
        own = self.pulse_of[instance]
        if own >= pulse:
            return loaded(instance)
        if self.value(self.logic.inputs[instance].get("RESET_B"), own, loaded, memo) == 0:
            return 0
        opened = self.clock_open(self.logic.inputs[instance].get("CLK"), own, loaded, memo)
        if opened is None:
            return None
        return self.value(self.logic.inputs[instance]["D"], own, loaded, memo) if opened else loaded(instance)

    def clock_open(self, net, pulse, loaded, memo):
        """Whether every clock gate between the clk port and a flop passes the pulse."""
        while True:
            driver = self.logic.layout.drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return 1 if pin == "clk" else None
            master = self.logic.layout.masters[instance]
            inputs = self.logic.inputs[instance]
            if master == scan_chains.CLOCK_GATE:
                phases = self.clocks.open_phases(instance)
                if phases is None or len(phases) != 1:
                    enable = self.value(inputs["GATE"], pulse, loaded, memo)
                    test = self.value(inputs["SCE"], pulse, loaded, memo)
                    if enable is None or test is None:
                        return None
                    if not (enable or test):
                        return 0
                net = inputs["CLK"]
            elif re.match(r"^sg13g2_mux2", master):
                select = self.value(inputs["S"], pulse, loaded, memo)
                if select is None:
                    return None
                net = inputs["A1" if select else "A0"]
            elif self.logic.single_input(instance):
                net = inputs[self.logic.single_input(instance)[0]]
            else:
                return None

    def justify(self, net, inverted, pulse, want, seed, base, tries=200):
        """Loaded values of further flops that, beside those of base, give the net the wanted
        value before the pulse."""
        generator = random.Random(seed)
        for _ in range(tries):
            chosen = {}

            def loaded(flop):
                if flop in base:
                    return base[flop]
                if flop not in chosen:
                    chosen[flop] = generator.randint(0, 1)
                return chosen[flop]

            result = self.value(net, pulse, loaded, {})
            if result is not None and result ^ inverted == want:
                return chosen
        return None

    def determined(self, net, inverted, pulse, base):
        result = self.value(net, pulse, base.get, {})
        return None if result is None else result ^ inverted

    def plan(self, wrappers):
        """Loads, as loaded values of some flops, in which every fold term of every bit takes
        both values before its capture pulse. Each goal joins the first load that it fits."""
        goals = []
        for word in wrappers.words:
            for bit, flop in enumerate(word["flops"]):
                for term in word["bits"][bit][1:]:
                    nets = word["nets"][term]
                    if nets is None or flop not in self.pulse_of:
                        continue
                    net, inverted = nets[0 if term in SINGLE_TERMS else bit]
                    for want in (0, 1):
                        goals.append((net, inverted, self.pulse_of[flop], want))
        loads = []
        missed = []
        for goal in dict.fromkeys(goals):
            net, inverted, pulse, want = goal
            if any(self.determined(net, inverted, pulse, load) == want for load in loads):
                continue
            for load in loads + [{}]:
                found = self.justify(net, inverted, pulse, want, seed=len(loads), base=load)
                if found is not None:
                    if not load:
                        loads.append(load)
                    load.update(found)
                    break
            else:
                missed.append(goal)
        return loads, missed
