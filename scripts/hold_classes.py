#!/usr/bin/env python3
"""Hold buffers of an ECO layout by endpoint class.

Joins the cells that scripts/hold_buffer_ends.tcl lists for a layout with the hold paths
that scripts/hold_endpoints.tcl found on the layout before the ECO: the layout flow's
constraints and the sign-off modes, at the fast corner. Each cell takes the class of
most of the pins that it delays, and each class gets its cells, area and the figures of
its paths before the ECO. Prints reStructuredText tables.
"""

import argparse
import collections
import csv
import re
import statistics
import sys

MACRO = re.compile(r"^(u_[a-z0-9_]+)\.u_macro/(A_[A-Z_]+)")
EDIT = re.compile(r"^(scan|macro|port)_hold_delay_")
MEMORIES = ("u_rng_buf_", "u_br_buf", "u_profile")


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"hold classes: FAIL, {path} is empty")
    return rows


def plain(name):
    """Pin name as the timer prints it: no escapes, and a port without its prefix."""
    name = name.replace("\\", "").lstrip("~")
    return name[len("port/"):] if name.startswith("port/") else name


def unit_of(name):
    name = plain(name)
    if name.startswith("g_lane["):
        return "lanes"
    match = re.match(r"^(u_[a-z0-9_]+)", name)
    return match.group(1) if match else "top"


def side(group):
    """Clock side of a register: a shift group, the APB domain or a port."""
    if group.startswith("group"):
        return "core"
    return group


def classify(end, paths):
    """Class of one delayed pin, from its worst path in the flow's constraints."""
    if end.lstrip("~").startswith("port/"):
        return "output ports"
    end = plain(end)
    macro = MACRO.match(end)
    if macro:
        pin = macro.group(2)
        if pin.startswith("A_BIST_"):
            return "SRAM BIST pins"
        if pin in ("A_DIN", "A_BM", "A_ADDR"):
            return "SRAM data, mask and address"
        return "SRAM enables"
    path = paths.get(end)
    if path is None:
        return "pins with 1 ns or more"
    pin = path["end_pin"]
    start, finish = path["start_group"], path["end_group"]
    if start == "port":
        return "input ports"
    if pin == "SCD":
        if side(start) != side(finish):
            return "scan input, APB and core groups"
        if start != finish:
            return "scan input, between groups"
        return "scan input, within a group"
    if pin == "RESET_B":
        return "resets"
    if side(start) != side(finish):
        return "APB and core crossing"
    if any(end.startswith(memory) for memory in MEMORIES) and ".dout" in end:
        return "bypass data-out registers"
    if start != finish:
        return "functional, between groups"
    return "functional, within a group"


def median(values):
    return statistics.median(values) if values else float("nan")


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--buffers", required=True, help="hold cells of the ECO layout")
    parser.add_argument("--base-buffers", required=True, help="hold cells of the layout before the ECO")
    parser.add_argument("--flow", required=True, help="hold paths before the ECO, flow constraints")
    parser.add_argument("--mode", action="append", default=[], help="hold paths before the ECO, one sign-off mode")
    parser.add_argument("--cell-area", type=float, required=True, help="standard-cell area of the ECO layout, um2")
    parser.add_argument("--after", action="append", default=[], help="hold paths of the ECO layout, one mode")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    flow = {plain(row["endpoint"]): row for row in read_table(args.flow)}
    modes = {}
    for path in args.mode:
        rows = read_table(path)
        modes[rows[0]["mode"]] = {plain(row["endpoint"]): row for row in rows}
    base_cells = {row["cell"]: row for row in read_table(args.base_buffers)}

    classes = collections.defaultdict(lambda: {"cells": collections.Counter(), "area": collections.Counter(),
                                               "ends": set(), "units": collections.Counter()})
    unreached = 0
    for row in read_table(args.buffers):
        name = row["cell"]
        if name in base_cells:
            origin = "flow"
        elif EDIT.match(name):
            origin = "edit"
        else:
            origin = "repair"
        ends = row["ends"].split()
        direct = [end for end in ends if not end.startswith("~")]
        chosen = direct or ends
        if not chosen:
            unreached += 1
            driver = row["driver"]
            label = "input ports" if driver.startswith("port/") else "unreached"
            chosen_classes = [label]
        else:
            chosen_classes = [classify(end, flow) for end in chosen]
        label = collections.Counter(chosen_classes).most_common(1)[0][0]
        entry = classes[label]
        entry["cells"][origin] += 1
        entry["area"][origin] += float(row["area_um2"])
        for end, kind in zip(chosen, chosen_classes):
            if kind == label:
                entry["ends"].add(plain(end))
                entry["units"][unit_of(end.lstrip("~"))] += 1

    total_area = sum(sum(entry["area"].values()) for entry in classes.values())
    rows = []
    for label, entry in sorted(classes.items(), key=lambda item: -sum(item[1]["area"].values())):
        area = sum(entry["area"].values())
        paths = [flow[end] for end in entry["ends"] if end in flow]
        flow_slack = [float(path["slack_ns"]) for path in paths]
        skew = [float(path["capture_clock_ns"]) - float(path["launch_clock_ns"]) + float(path["crpr_ns"])
                for path in paths]
        delay = [float(path["data_delay_ns"]) for path in paths]
        signoff = []
        for end in entry["ends"]:
            found = [float(modes[mode][end]["slack_ns"]) for mode in modes if end in modes[mode]]
            signoff.append(min(found) if found else 1.0)
        under = sum(1 for value in signoff if value < 0.10)
        units = ", ".join(f"{unit} {count}" for unit, count in entry["units"].most_common(3))
        rows.append([label, len(entry["ends"]), entry["cells"]["repair"], entry["cells"]["edit"], entry["cells"]["flow"],
                     f"{area:.0f}", f"{100 * area / args.cell_area:.2f}",
                     f"{median(flow_slack):.3f}", f"{median(signoff):.3f}", under,
                     f"{median(skew):+.3f}", f"{median(delay):.3f}", units])
    headers = ["class", "pins", "repair", "edits", "flow", "area um2", "share %", "flow slack",
               "mode slack", "under 0.10", "skew", "data delay", "main units"]
    print(args.title)
    print("~" * len(args.title))
    print()
    print(f"Written by scripts/hold_classes.py from {args.buffers}.")
    print()
    print(table(headers, rows))
    print()
    cells = sum(sum(entry["cells"].values()) for entry in classes.values())
    print(f"{cells} cells, {total_area:.0f} um2, {100 * total_area / args.cell_area:.2f}% of "
          f"{args.cell_area:.0f} um2 of standard cells; {unreached} cells reach no register "
          f"within four levels of logic.")
    print()

    if args.after:
        after_rows = []
        for path in args.after:
            rows = read_table(path)
            worst = min(rows, key=lambda row: float(row["slack_ns"]))
            slacks = [float(row["slack_ns"]) for row in rows]
            after_rows.append([rows[0]["mode"], f"{float(worst['slack_ns']):+.3f}", plain(worst["endpoint"]),
                               sum(1 for value in slacks if value < 0.10), sum(1 for value in slacks if value < 0.12)])
        print(table(["mode", "worst hold ns", "worst endpoint", "under 0.10", "under 0.12"], after_rows))
        print()


if __name__ == "__main__":
    main()
