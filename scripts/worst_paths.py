"""Worst setup and hold paths of a routed layout with a sign-off run's parasitics, and hold
between the shift groups, as .rst tables."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import time
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timing_table import ROOT, Missing, session_inputs  # noqa: E402

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
SESSIONS = [("func", SLOW), ("func", FAST), ("shift", FAST), ("mbist", FAST)]

# Margin that marks a path class as close: 2% of its capture clock's period
NEAR_SHARE = 0.02

# Our worst slacks must agree with sign-off's within this (ns)
AGREEMENT = 0.005


def run_sessions(run, layout, folder, threads):
    """One timing session per mode and corner, at most `threads` at a time."""
    pending = list(SESSIONS)
    running = {}
    results = {}
    while pending or running:
        while pending and len(running) < threads:
            mode, corner = pending.pop(0)
            environment = dict(os.environ)
            environment.update(session_inputs(run, mode, corner, layout))
            environment["PATHS_OUT"] = os.path.join(folder, f"{mode}_{corner}.tsv")
            log = open(os.path.join(folder, f"{mode}_{corner}.log"), "w")
            command = ["nice", os.environ.get("OPENROAD", "openroad"), "-no_splash", "-no_init", "-threads", "1",
                       "-exit", os.path.join(ROOT, "scripts", "worst_paths.tcl")]
            process = subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
            running[process] = (mode, corner, log, environment["PATHS_OUT"])
        for process in list(running):
            if process.poll() is None:
                continue
            mode, corner, log, path = running.pop(process)
            log.close()
            if process.returncode != 0:
                with open(log.name) as text:
                    tail = text.read()[-3000:]
                raise Missing(f"timing session {mode} {corner} failed (log {log.name}):\n{tail}")
            results[(mode, corner)] = parse(path)
            print(f"worst paths: {mode} at {corner} timed")
        if running:
            time.sleep(2)
    return results


def parse(path):
    session = {"clocks": {}, "paths": defaultdict(list), "members": {}, "pairs": {}, "annotation": None}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "annotation":
                session["annotation"] = int(fields[1])
            elif kind == "clock":
                session["clocks"][fields[1]] = float(fields[2])
            elif kind == "path":
                _, group, rank, slack, launch, capture, start, end, role = fields
                session["paths"][group].append({"rank": int(rank), "slack": float(slack), "launch": launch,
                                                "capture": capture, "start": start, "end": end, "role": role,
                                                "stages": []})
            elif kind == "stage":
                _, group, rank, pin, cell, arrival = fields
                session["paths"][group][int(rank) - 1]["stages"].append((pin, cell, float(arrival)))
            elif kind == "member":
                _, instance, _pin, clocks = fields
                session["members"][instance] = clocks.split(",") if clocks else []
            elif kind == "pair":
                session["pairs"][(fields[1], fields[2])] = int(fields[3])
            else:
                raise Missing(f"{path}: unknown line {line.strip()}")
    if session["annotation"] is None:
        raise Missing(f"{path}: no parasitic annotation count")
    return session


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def family(cell):
    name = re.sub(r"^sg13g2_", "", cell)
    return re.sub(r"_\d+$", "", name)


def describe_pin(pin, cell, side):
    """What a path starts or ends on."""
    if "/" not in pin:
        return f"port {pin}"
    port = pin.rsplit("/", 1)[1]
    if cell.startswith("RM_IHPSG13"):
        bus = re.sub(r"\[\d+\]$", "", port)
        return "SRAM clock-to-q" if side == "start" else f"SRAM pin {bus}"
    if side == "start":
        return "flop clock-to-q"
    return {"D": "flop D", "SCD": "scan input SCD", "SCE": "scan enable SCE", "GATE": "clock gate enable"}.get(
        port, f"pin {port}")


def cause(path):
    """One line from the path's stages: what it starts on, the cells between, what it ends on."""
    stages = path["stages"]
    if not stages:
        return "no stages reported"
    start_cell = stages[0][1]
    end_cell = stages[-1][1]
    start_instance = instance_of(stages[0][0])
    end_instance = instance_of(stages[-1][0])
    arrivals = {}
    cells = []
    for pin, cell, arrival in stages:
        instance = instance_of(pin)
        if instance in (None, start_instance, end_instance):
            continue
        if instance not in arrivals:
            arrivals[instance] = [arrival, arrival, cell]
            cells.append(instance)
        arrivals[instance][1] = arrival
    kinds = Counter()
    slowest = (0.0, "")
    for instance in cells:
        first, last, cell = arrivals[instance]
        kind = family(cell)
        if re.match(r"(buf|inv|dlygate|dlyhold|dlyhld)", kind):
            kinds["buffers and delay cells"] += 1
        elif re.match(r"x(n)?or", kind):
            kinds["xor and xnor"] += 1
        else:
            kinds["other gates"] += 1
        slowest = max(slowest, (last - first, kind))
    data = stages[-1][2] - stages[0][2]
    parts = ", ".join(f"{kind} {count}" for kind, count in kinds.most_common())
    text = f"{describe_pin(stages[0][0], start_cell, 'start')}, {len(cells)} cells"
    if parts:
        text += f" ({parts})"
    text += f", {data:.3f} ns after the start pin, into {describe_pin(stages[-1][0], end_cell, 'end')}"
    if slowest[1]:
        text += f"; slowest cell {slowest[1]} ({slowest[0]:.3f} ns)"
    return text


def literal(name):
    return f"``{name}``"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def near(path, clocks):
    margin = NEAR_SHARE * clocks[path["capture"]]
    return path["slack"] < margin, margin


def path_rows(paths, clocks):
    rows = []
    for path in paths:
        close, margin = near(path, clocks)
        rows.append([str(path["rank"]), literal(path["start"]), literal(path["end"]),
                     f"{path['launch']} to {path['capture']}", f"{path['slack']:+.3f}",
                     f"yes ({margin:.3f})" if close else f"no ({margin:.3f})"])
    return rows


def group_of(clock):
    match = re.fullmatch(r"shift_clk(\d+)", clock)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="folder of a whole sign-off run")
    parser.add_argument("--layout", required=True, help="routed DEF that the run judged")
    parser.add_argument("--out", required=True, help=".rst file to write")
    parser.add_argument("--groups", help="tab-separated list of each register and its shift clock to write")
    parser.add_argument("--run", default="", help="run name for the title, such as r04")
    parser.add_argument("--threads", type=int, default=4, help="timing sessions at once, one thread each")
    parser.add_argument("--keep", help="folder for the sessions' records and logs (default: a temporary one)")
    arguments = parser.parse_args()

    run = os.path.abspath(arguments.signoff)
    layout = os.path.abspath(arguments.layout)
    with open(os.path.join(run, "report.json")) as text:
        figures = json.load(text)["figures"]

    try:
        if arguments.keep:
            os.makedirs(arguments.keep, exist_ok=True)
            sessions = run_sessions(run, layout, arguments.keep, arguments.threads)
        else:
            with tempfile.TemporaryDirectory() as folder:
                sessions = run_sessions(run, layout, folder, arguments.threads)
    except Missing as error:
        sys.exit(f"worst paths: {error}")

    failures = []
    for (mode, corner), session in sessions.items():
        if session["annotation"] > 1:
            failures.append(f"{mode} {corner}: {session['annotation']} drivers without parasitics")

    # Cross-check against sign-off
    checks = [("setup", "func", SLOW), ("hold", "func", FAST), ("hold", "shift", FAST), ("hold", "mbist", FAST)]
    agreement = []
    for side, mode, corner in checks:
        paths = sessions[(mode, corner)]["paths"][side]
        key = f"{side}_slack_{mode}_{corner}_ns"
        if not paths:
            failures.append(f"{mode} {corner}: no {side} path")
            continue
        if key not in figures:
            failures.append(f"report.json has no {key}")
            continue
        ours = paths[0]["slack"]
        theirs = figures[key]
        agreement.append([mode, corner, side, f"{ours:+.4f}", f"{theirs:+.4f}", f"{(ours - theirs) * 1000:+.1f}"])
        if abs(ours - theirs) > AGREEMENT:
            failures.append(f"{mode} {corner} {side}: {ours:+.4f} ns here, {theirs:+.4f} ns in sign-off")

    func_slow = sessions[("func", SLOW)]
    func_fast = sessions[("func", FAST)]
    shift = sessions[("shift", FAST)]
    mbist = sessions[("mbist", FAST)]

    # Shift groups from the clock that reaches each register in shift
    members = defaultdict(list)
    for instance, clocks in shift["members"].items():
        groups = sorted({group_of(clock) for clock in clocks if group_of(clock) is not None})
        if len(groups) > 1:
            failures.append(f"{instance} is reached by more than one group clock: {clocks}")
        label = f"shift_clk{groups[0]}" if groups else (",".join(clocks) or "no clock")
        members[label].append(instance)
    if not any(label.startswith("shift_clk") for label in members):
        failures.append("no register is reached by a group clock in shift")

    if failures:
        for failure in failures:
            print(f"worst paths: {failure}", file=sys.stderr)
        sys.exit(1)

    if arguments.groups:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.groups)), exist_ok=True)
        with open(arguments.groups, "w") as listing:
            listing.write("instance\tclock\n")
            for label in sorted(members):
                for instance in sorted(members[label]):
                    listing.write(f"{instance}\t{label}\n")

    header = ["Rank", "Startpoint", "Endpoint", "Clocks", "Slack (ns)", "Within 2%"]
    name = arguments.run or "the layout"
    title = f"Worst paths of {name}"
    lines = [
        ".. Generated by scripts/worst_paths.py (make worst-paths); do not edit.",
        "",
        title,
        "=" * len(title),
        "",
        f"Layout ``{os.path.relpath(layout)}``, timed in OpenROAD with the parasitics, libraries and constraints of "
        f"the sign-off run in ``{os.path.relpath(run)}``, one mode and corner per session. A path class is marked "
        f"where its slack is within 2% of its capture clock's period (the margin in parentheses).",
        "",
        "Agreement with sign-off",
        "-----------------------",
        "",
    ]
    lines += table(["Mode", "Corner", "Check", "Here (ns)", "Sign-off (ns)", "Difference (ps)"], agreement)

    sections = [
        (f"Setup, func, {SLOW}", func_slow["paths"]["setup"], func_slow["clocks"]),
        (f"Hold, func, {FAST}", func_fast["paths"]["hold"], func_fast["clocks"]),
    ]
    marked = []
    for heading, paths, clocks in sections:
        lines += [heading, "-" * len(heading), ""]
        lines += table(header, path_rows(paths, clocks))
        seen = set()
        for path in paths:
            key = (heading, path["launch"], path["capture"])
            if near(path, clocks)[0] and key not in seen:
                seen.add(key)
                marked.append((heading, path))

    heading = f"Hold classes at {FAST}"
    lines += [heading, "-" * len(heading), "",
              "The three classes that release 1.0 left within 2% of their period (run record r05), each at "
              "its worst path.", ""]
    rows = []
    for label, mode, group in (("SRAM data, mask and address pins", "func", "class macro inputs"),
                               ("SRAM data, mask and address pins", "shift", "class macro inputs"),
                               ("APB inputs", "func", "class apb inputs"),
                               ("scan_en into the scan enables", "shift", "class scan enable")):
        session = sessions[(mode, FAST)]
        paths = session["paths"].get(group, [])
        if not paths:
            failures.append(f"{mode} {FAST}: no path of {group}")
            continue
        path = paths[0]
        close, margin = near(path, session["clocks"])
        rows.append([label, mode, literal(path["start"]), literal(path["end"]),
                     f"{path['slack']:+.3f}", f"yes ({margin:.3f})" if close else f"no ({margin:.3f})"])
    lines += table(["Class", "Mode", "Startpoint", "Endpoint", "Slack (ns)", "Within 2%"], rows)

    heading = f"Hold at {FAST} by mode"
    lines += [heading, "-" * len(heading), ""]
    rows = []
    worst = {}
    for mode, session in (("func", func_fast), ("shift", shift), ("mbist", mbist)):
        path = session["paths"]["hold"][0]
        worst[mode] = path["slack"]
        close, margin = near(path, session["clocks"])
        rows.append([mode, literal(path["start"]), literal(path["end"]), f"{path['launch']} to {path['capture']}",
                     f"{path['slack']:+.3f}", f"yes ({margin:.3f})" if close else f"no ({margin:.3f})"])
        if close and mode != "func":
            marked.append((f"Hold, {mode}, {FAST}", path))
    lines += table(["Mode", "Startpoint", "Endpoint", "Clocks", "Slack (ns)", "Within 2%"], rows)
    harder = "shift" if worst["shift"] < worst["mbist"] else "mbist"
    easier = "mbist" if harder == "shift" else "shift"
    lines += [f"Hold is tighter in {harder} ({worst[harder]:+.3f} ns) than in {easier} "
              f"({worst[easier]:+.3f} ns).", ""]

    heading = f"Shift groups, {FAST}"
    lines += [heading, "-" * len(heading), ""]
    lines += ["Each register's group is the clock that reaches its clock pin in the shift mode's timing graph.", ""]
    rows = [[label, f"{len(members[label]):,}"] for label in sorted(members)]
    lines += table(["Clock in shift", "Registers and macros"], rows)

    rows = []
    shift_clocks = shift["clocks"]
    for (launch, capture), count in sorted(shift["pairs"].items()):
        paths = shift["paths"].get(f"cross {launch} {capture}", [])
        if not paths:
            continue
        first, second = group_of(launch), group_of(capture)
        if first is None:
            kind = "from the tester clock"
        elif second is None:
            kind = "to the tester clock"
        elif (first, second) == (3, 0):
            kind = "wrap"
        elif second == first + 1:
            kind = "chain order"
        else:
            kind = "cross"
        path = paths[0]
        close, margin = near(path, shift_clocks)
        rows.append([f"{launch} to {capture}", kind, f"{count:,}", literal(path["start"]), literal(path["end"]),
                     f"{path['slack']:+.3f}", f"yes ({margin:.3f})" if close else f"no ({margin:.3f})"])
        if close:
            marked.append((f"Hold, shift, {FAST}", path))
    lines += ["Worst hold between distinct clocks in shift. A group's clock rises 10 ns after the group "
              "before it, so the chain order (group N to N+1) and the wrap (3 to 0) are where a chain "
              "would cross groups, and every other pair between groups is a capture path. The tester "
              "clock launches scan_en, under its multicycle exception.", ""]
    lines += table(["Clocks", "Kind", "Endpoints", "Startpoint", "Endpoint", "Slack (ns)", "Within 2%"], rows)

    heading = "Causes of the marked classes"
    lines += [heading, "-" * len(heading), ""]
    if marked:
        for where, path in marked:
            lines.append(f"* {where}, {path['launch']} to {path['capture']}, {path['slack']:+.3f} ns: {cause(path)}.")
    else:
        lines.append("No path class is within 2% of its period.")
    lines.append("")
    lines += ["Worst paths of the other classes, for comparison:", ""]
    for where, path in (("setup func slow", func_slow["paths"]["setup"][0]),
                        ("hold func fast", func_fast["paths"]["hold"][0])):
        lines.append(f"* {where}, {path['slack']:+.3f} ns: {cause(path)}.")
    lines.append("")

    text = "\n".join(lines)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as output:
        output.write(text)
    print(text)


if __name__ == "__main__":
    main()
