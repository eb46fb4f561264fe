"""Memory bypass words of the final netlist against the specification's table, and the chain note's groups."""

import itertools
import re
from pathlib import Path

import macro_logic
import netlist_sim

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

    def probe(self, path, source):
        """The bench's probe of the layout: the edge count of every scan flop type, and the
        kept nets, which the bench samples before each capture pulse."""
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
        lines += ["  endtask", "", "  task automatic captured(input int round);"]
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
                          "  task automatic captured(input int round);\n  endtask\n\nendmodule\n")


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
