#!/usr/bin/env python3
"""Decap count, area and leakage of a layout, by area of the die."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

DECAP_NAME = re.compile(r"^decap_([a-z]+[0-9]*)_[0-9]+$")
FREE_LINE = re.compile(r"^decap: (\S+) +([0-9]+) free sites, +([0-9]+) to decap, +([0-9]+) left, +([0-9.]+)%$")
KEPT_LINE = re.compile(r"^eco: ([0-9]+) of ([0-9]+) decap cells kept, ([0-9]+) removed$")


def fail(message):
    print(f"decap report: {message}", file=sys.stderr)
    sys.exit(1)


def read_components(def_path):
    text = Path(def_path).read_text()
    section = re.search(r"^COMPONENTS [0-9]+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS section in {def_path}")
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def read_liberty(lib_path, cells):
    text = Path(lib_path).read_text()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(pW|nW|uW|mW)"?', text)
    if not unit:
        fail(f"no leakage_power_unit in {lib_path}")
    scale = {"pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3}[unit.group(1)]
    figures = {}
    for cell in cells:
        block = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{(.*?)\n  \}" % re.escape(cell), text, re.S)
        if not block:
            fail(f"no cell {cell} in {lib_path}")
        area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", block.group(1))
        leakage = re.search(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)", block.group(1))
        if not area or not leakage:
            fail(f"no area or cell_leakage_power for {cell} in {lib_path}")
        figures[cell] = (float(area.group(1)), float(leakage.group(1)) * scale)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lib", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--place-log", required=True, help="log of the step that placed the decap")
    parser.add_argument("--eco-log", help="log of the timing ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    decap = [(name, master) for name, master in read_components(args.def_path) if name.startswith("decap_")]
    if not decap:
        fail(f"no decap_ instance in {args.def_path}")
    masters = sorted({master for _, master in decap})
    counts = defaultdict(Counter)
    for name, master in decap:
        match = DECAP_NAME.match(name)
        if not match:
            fail(f"decap instance {name} does not name its area")
        counts[match.group(1)][master] += 1

    corners = []
    for item in args.lib:
        corner, _, path = item.partition("=")
        corners.append((corner, read_liberty(path, masters)))
    area_of = corners[0][1]

    free = {}
    for line in Path(args.place_log).read_text().splitlines():
        match = FREE_LINE.match(line.strip())
        if match:
            free[match.group(1)] = tuple(int(match.group(index)) for index in (2, 3, 4))
    missing = sorted(set(counts) - set(free))
    if missing:
        fail(f"no free-site line for {', '.join(missing)} in {args.place_log}")

    kept = None
    if args.eco_log:
        matches = [KEPT_LINE.match(line.strip()) for line in Path(args.eco_log).read_text().splitlines()]
        matches = [match for match in matches if match]
        if not matches:
            fail(f"no decap line in {args.eco_log}")
        kept = tuple(int(value) for value in matches[-1].groups())

    header = ["Area", *masters, "Decap um2", *[f"Leakage {corner} uW" for corner, _ in corners],
              "Free sites", "Left free", "Left %"]
    rows = []
    totals = [0] * (len(masters) + 1 + len(corners) + 3)
    for area in sorted(counts):
        cells = [counts[area][master] for master in masters]
        decap_area = sum(counts[area][master] * area_of[master][0] for master in masters)
        leakage = [sum(counts[area][master] * figures[master][1] for master in masters) for _, figures in corners]
        sites, _, left = free[area]
        values = [*cells, decap_area, *leakage, sites, left]
        totals = [total + value for total, value in zip(totals, values + [0])]
        rows.append([area, *[str(count) for count in cells], f"{decap_area:.0f}", *[f"{value:.3f}" for value in leakage],
                     str(sites), str(left), f"{100.0 * left / sites:.1f}"])
    total_sites, total_left = totals[-3], totals[-2]
    rows.append(["total", *[str(value) for value in totals[:len(masters)]], f"{totals[len(masters)]:.0f}",
                 *[f"{value:.3f}" for value in totals[len(masters) + 1:len(masters) + 1 + len(corners)]],
                 str(total_sites), str(total_left), f"{100.0 * total_left / total_sites:.1f}"])

    widths = [max(len(header[index]), *(len(row[index]) for row in rows)) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"Decap of {args.def_path}", "", rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)) for row in rows]
    lines += [rule, ""]
    lines.append(f"{len(decap)} decap cells; free sites and those left free are counted before detailed routing.")
    if kept:
        lines.append(f"Timing ECO: {kept[0]} of {kept[1]} decap cells kept, {kept[2]} removed.")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
