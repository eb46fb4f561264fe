#!/usr/bin/env python3
"""Synthesized cells of rbd_top by unit, from the flat netlist of synthesis."""

import argparse
import collections
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

# Plan's estimates of synthesized cells per unit (architecture, section Units), at 8 lanes
PLAN = {
    "rbd_tone_input": 700,
    "rbd_sequencer": 600,
    "rbd_product": 2000,
    "rbd_lane": 1800,
    "rbd_cancel": 1100,
    "rbd_power": 1700,
    "rbd_peak_search": 1600,
    "rbd_request_decoder": 1600,
    "rbd_result": 600,
    "rbd_apb_regs": 1000,
    "rbd_mbist": 1200,
    "rbd_test_clock": 20,
}
PLAN_LANES = 8

# Release 1.0's synthesized cells by unit (its own table of this kind, commit e30e346)
RELEASE_10 = {
    "rbd_tone_input": 1039, "rbd_sequencer": 1398, "rbd_product": 3864, "rbd_lane": 30195,
    "rbd_cancel": 3324, "rbd_power": 3428, "rbd_peak_search": 4138, "rbd_request_decoder": 4956,
    "rbd_result": 823, "rbd_apb_regs": 802, "rbd_mbist": 1025, "rbd_test_clock": 12,
    "memory wrappers": 522, "reset synchronizers": 5, "top level": 402,
}
RELEASE_10_TOTAL = 55933

# instance name prefix -> unit
UNITS = [
    (r"g_lane\[\d+\]\.u_lane\.", "rbd_lane"),
    (r"u_tone_input\.", "rbd_tone_input"),
    (r"u_sequencer\.", "rbd_sequencer"),
    (r"u_product\.", "rbd_product"),
    (r"u_cancel\.", "rbd_cancel"),
    (r"u_power\.", "rbd_power"),
    (r"u_peak_search\.", "rbd_peak_search"),
    (r"u_decoder\.", "rbd_request_decoder"),
    (r"u_result\.", "rbd_result"),
    (r"u_regs\.", "rbd_apb_regs"),
    (r"u_mbist\.", "rbd_mbist"),
    (r"u_test_clock\.", "rbd_test_clock"),
    (r"u_(rng|br)_buf_?\w*\.", "memory wrappers"),
    (r"u_profile\d\.", "memory wrappers"),
    (r"u_(core|apb)_reset\.", "reset synchronizers"),
]

# lane registers -> part of the lane
LANE_PARTS = [
    (r"(ramp_cos|ramp_sin|index3|phase)\b", "twiddle table and phase"),
    (r"(rounded_re|rounded_im|term_re|term_im)\b", "complex multiplier"),
    (r"accumulator_(re|im)\b", "accumulators"),
    (r"(result|rebuilt)\b", "result and rebuild select"),
]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def output_pins(liberty):
    """Output pin names of each cell of the kit's Liberty."""
    outputs = collections.defaultdict(set)
    cell = pin = None
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    cells = {}
    current = None
    for line in open(path):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            current = match.group(2).lstrip("\\").strip()
            cells[current] = (match.group(1), {})
            continue
        if current is None:
            continue
        match = CONNECTION.match(line)
        if match:
            cells[current][1][match.group(1)] = match.group(2).strip()
        if line.strip().startswith(");"):
            current = None
    return cells


def is_sink(master):
    return (master.startswith("RM_") or "dfrbp" in master or "sdfrbp" in master
            or "dllr" in master or "dlhq" in master or "lgcp" in master)


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return "top level"


def part_of(name):
    tail = name.split(".u_lane.", 1)[1]
    for pattern, part in LANE_PARTS:
        if re.match(pattern, tail):
            return part
    return "lane control"


def attribute(cells, outputs):
    """Each cell goes to the nearest register, macro or clock gate whose inputs it feeds."""
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()) or (master.startswith("RM_") and pin.startswith("A_DOUT")):
                driver[net] = name

    owner = {}
    frontier = []
    for name in sorted(cells):
        master, pins = cells[name]
        if is_sink(master):
            owner[name] = name
            frontier.append(name)
    unknown = [name for name, (master, _) in cells.items()
               if master not in outputs and not master.startswith("RM_")]
    if unknown:
        sys.exit(f"unit cells: no Liberty outputs for {len(unknown)} cells, such as {unknown[0]}")

    # breadth first from every sink at once, so each cell goes to its nearest sink
    while frontier:
        following = []
        for name in frontier:
            master, pins = cells[name]
            for pin, net in sorted(pins.items()):
                if pin in outputs.get(master, ()):
                    continue
                source = driver.get(net)
                if source is None or source in owner:
                    continue
                owner[source] = owner[name]
                following.append(source)
        frontier = following

    # cells that only reach ports: their own name, else the top level
    for name in cells:
        owner.setdefault(name, name)
    return owner


def tables(cells, owner, lanes):
    by_unit = collections.Counter()
    registers = collections.Counter()
    by_part = collections.Counter()
    for name, (master, _) in cells.items():
        if master.startswith("RM_"):
            continue
        sink = owner[name]
        unit = unit_of(sink)
        by_unit[unit] += 1
        if "dfrbp" in master:
            registers[unit] += 1
        if unit == "rbd_lane":
            by_part[part_of(sink)] += 1
    return by_unit, registers, by_part


def write_table(by_unit, registers, by_part, lanes, netlist, total):
    lines = [
        f".. Generated by scripts/unit_cells.py from {netlist} (make unit-cells); do not edit.",
        "",
        ".. list-table:: Synthesized cells by unit, LANES = %d" % lanes,
        "   :header-rows: 1",
        "",
        "   * - Unit",
        "     - Plan (8 lanes)",
        "     - Release 1.0",
        "     - Synthesized",
        "     - Registers",
        "     - Per copy",
    ]
    order = list(PLAN) + ["memory wrappers", "reset synchronizers", "top level"]
    for unit in order:
        if unit not in by_unit and unit not in PLAN:
            continue
        copies = lanes if unit == "rbd_lane" else 1
        plan = PLAN.get(unit)
        plan_text = "" if plan is None else (
            f"{plan:,} x {PLAN_LANES} = {plan * PLAN_LANES:,}" if unit == "rbd_lane" else f"{plan:,}")
        count = by_unit.get(unit, 0)
        per_copy = f"{count // copies:,}" if copies > 1 else ""
        lines += [f"   * - ``{unit}``" if not unit[0].isupper() and " " not in unit else f"   * - {unit}",
                  f"     - {plan_text}", f"     - {RELEASE_10[unit]:,}", f"     - {count:,}",
                  f"     - {registers.get(unit, 0):,}",
                  f"     - {per_copy}"]
    plan_total = sum(PLAN.values()) + PLAN["rbd_lane"] * (PLAN_LANES - 1)
    lines += ["   * - Total", f"     - {plan_total:,}", f"     - {RELEASE_10_TOTAL:,}", f"     - {total:,}",
              f"     - {sum(registers.values()):,}", "     - ", ""]
    lines += [
        ".. list-table:: Cells of the six lanes by part",
        "   :header-rows: 1",
        "",
        "   * - Part",
        "     - Cells, all lanes",
        "     - Per lane",
    ]
    for part in [p for _, p in LANE_PARTS] + ["lane control"]:
        count = by_part.get(part, 0)
        lines += [f"   * - {part}", f"     - {count:,}", f"     - {count // lanes:,}"]
    return "\n".join(lines) + "\n"


def register_group(name):
    """A register's word: its name without bit index and cell suffix."""
    name = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "", name)


def unit_report(netlist, liberty, rows):
    """Cells of one unit synthesized alone, by the register word that each feeds."""
    cells = read_netlist(netlist)
    owner = attribute(cells, output_pins(liberty))
    by_word = collections.Counter()
    flops = collections.Counter()
    for name, (master, _) in cells.items():
        if master.startswith("RM_"):
            continue
        word = register_group(owner[name])
        by_word[word] += 1
        if "dfrbp" in master:
            flops[word] += 1
    total = sum(by_word.values())
    print(f"{'register word (cells feeding it)':48s} {'cells':>7s} {'flops':>6s}")
    for word, count in by_word.most_common(rows):
        print(f"{word:48s} {count:7d} {flops[word]:6d}")
    rest = total - sum(count for _, count in by_word.most_common(rows))
    print(f"{'other':48s} {rest:7d}")
    print(f"{'total':48s} {total:7d} {sum(flops.values()):6d}")


BEGIN = ".. unit-cells-begin"
END = ".. unit-cells-end"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/synth/rbd_top.v")
    parser.add_argument("--counts", default="build/synth/counts.txt")
    parser.add_argument("--liberty", default=str(LIBERTY))
    parser.add_argument("--update", help="document whose marked table is replaced")
    parser.add_argument("--check", help="document whose marked table must equal this netlist's")
    parser.add_argument("--unit-netlist", help="netlist of one unit synthesized alone: cells by register word")
    parser.add_argument("--rows", type=int, default=30)
    args = parser.parse_args()

    if args.unit_netlist:
        unit_report(args.unit_netlist, args.liberty, args.rows)
        return

    counts = dict(line.split() for line in open(args.counts) if line.strip())
    lanes = int(counts["lanes"])
    cells = read_netlist(args.netlist)
    standard = sum(1 for master, _ in cells.values() if not master.startswith("RM_"))
    expected = int(counts["cells"]) - int(counts["macros"])
    if standard != expected:
        sys.exit(f"unit cells: read {standard} standard cells, synthesis counted {expected}")

    owner = attribute(cells, output_pins(args.liberty))
    by_unit, registers, by_part = tables(cells, owner, lanes)
    text = write_table(by_unit, registers, by_part, lanes, args.netlist, standard)

    document = args.update or args.check
    if not document:
        sys.stdout.write(text)
        return
    content = Path(document).read_text()
    if BEGIN not in content or END not in content:
        sys.exit(f"unit cells: {document} has no {BEGIN} ... {END} block")
    head, rest = content.split(BEGIN, 1)
    old, tail = rest.split(END, 1)
    new = f"{head}{BEGIN}\n\n{text}\n{END}{tail}"
    if args.update:
        Path(document).write_text(new)
        print(f"unit cells: table of {document} written, {standard:,} cells")
    elif new != content:
        sys.exit(f"unit cells: the table in {document} differs from {args.netlist}")
    else:
        print(f"unit cells: the table in {document} matches, {standard:,} cells")


if __name__ == "__main__":
    main()
