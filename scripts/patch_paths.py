"""Setup and hold through each net of a metal fix, in every mode and corner, with the nets'
drivers against the slew and load limits, as an .rst table."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timing_table import ROOT, Missing, session_inputs  # noqa: E402

MODES = ["func", "shift", "mbist"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C", "typ_1p20V_25C"]

# Tie nets of the spare clusters carry no path worth a row.
TIE_NET = re.compile(r"spare_\w+_(low\d*|high)")

# Our whole-session worst slacks must agree with sign-off's within this (ns)
AGREEMENT = 0.005


def patch_nets(touched, prefix):
    with open(touched) as text:
        names = [line.strip() for line in text if line.strip()]
    nets = [name for name in names if name.startswith(prefix)]
    nets += [name for name in names if not name.startswith(prefix) and not TIE_NET.fullmatch(name)]
    if not any(name.startswith(prefix) for name in nets):
        raise Missing(f"{touched}: no {prefix}* net")
    return nets


def design_limit(command, sdc):
    """Value of a design-wide limit set in an SDC file, or None."""
    with open(sdc) as text:
        for line in text:
            match = re.match(rf"\s*{command}\s+([0-9.]+)\s+\[current_design\]", line)
            if match:
                return float(match.group(1))
    return None


def routed_lengths(layout, names):
    """Routed wire length of each named net in um, summed over its ROUTED and NEW segments."""
    wanted = set(names)
    lengths = {}
    scale = None
    statement = None
    in_nets = False
    with open(layout) as text:
        for line in text:
            if scale is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = int(match.group(1))
                continue
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            if statement is None:
                match = re.match(r"\s*- (\S+)", line)
                if match and match.group(1).replace("\\", "") in wanted:
                    statement = [match.group(1).replace("\\", ""), line]
                    if line.rstrip().endswith(";"):
                        lengths[statement[0]] = wire_length(" ".join(statement[1:])) / scale
                        statement = None
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                lengths[statement[0]] = wire_length(" ".join(statement[1:])) / scale
                statement = None
    if scale is None:
        raise Missing(f"{layout}: no UNITS DISTANCE")
    return lengths


def wire_length(statement):
    total = 0
    for piece in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|\bNEW\b", statement)[1:]:
        previous = None
        tokens = re.findall(r"\(|\)|[^\s()]+", piece)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT":
                index += 6
                continue
            if token == "VIRTUAL":
                previous = None
                index += 1
                continue
            if token == "(":
                close = tokens.index(")", index)
                x, y = tokens[index + 1:index + 3]
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    total += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                index = close + 1
                continue
            index += 1
    return total


def run_sessions(run, layout, nets_file, folder, threads):
    """One timing session per mode and corner, at most `threads` at a time."""
    pending = [(mode, corner) for mode in MODES for corner in CORNERS]
    inputs = {key: session_inputs(run, *key, layout) for key in pending}
    running = {}
    results = {}
    while pending or running:
        while pending and len(running) < threads:
            mode, corner = pending.pop(0)
            environment = dict(os.environ)
            environment.update(inputs[(mode, corner)])
            environment["PATHS_OUT"] = os.path.join(folder, f"{mode}_{corner}.tsv")
            environment["PATHS_NETS"] = nets_file
            environment["PATHS_ROOT"] = ROOT
            log = open(os.path.join(folder, f"{mode}_{corner}.log"), "w")
            command = ["nice", os.environ.get("OPENROAD", "openroad"), "-no_splash", "-no_init", "-threads", "1",
                       "-exit", os.path.join(ROOT, "scripts", "patch_paths.tcl")]
            process = subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=folder)
            running[process] = (mode, corner, log, environment["PATHS_OUT"])
        for process in list(running):
            if process.poll() is None:
                continue
            mode, corner, log, path = running.pop(process)
            log.close()
            with open(log.name) as text:
                tail = text.read()[-3000:]
            if process.returncode != 0 or f"patch paths: {mode} done" not in tail:
                for other in running:
                    other.kill()
                raise Missing(f"timing session {mode} {corner} failed (exit {process.returncode}, "
                              f"log {log.name}):\n{tail}")
            results[(mode, corner)] = parse(path)
            print(f"patch paths: {mode} at {corner} timed", flush=True)
        if running:
            time.sleep(1)
    return {key: results[key] for key in inputs}


def parse(path):
    session = {"paths": {}, "drivers": {}, "worst_slew": {}, "liberty_slew": {}, "liberty_capacitance": {},
               "unannotated": [], "totals": {}, "ended": False}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "path" and len(fields) == 10:
                _, net, side, status, slack, role, launch, capture, start, end = fields
                session["paths"][(net, side)] = {"status": status, "slack": None if slack == "-" else float(slack),
                                                 "role": role, "launch": launch, "capture": capture,
                                                 "start": start, "end": end}
            elif kind == "driver" and len(fields) == 6:
                _, net, pin, cell, slew, load = fields
                session["drivers"].setdefault(net, []).append(
                    {"pin": pin, "cell": cell, "slew": None if slew == "-" else float(slew),
                     "load": None if load == "-" else float(load)})
            elif kind == "worst_slew" and len(fields) == 4:
                session["worst_slew"][fields[1]] = (fields[2], float(fields[3]))
            elif kind in ("liberty_slew", "liberty_capacitance") and len(fields) == 6:
                _, net, pin, limit, value, _slack = fields
                session[kind][net] = None if limit == "-" else (pin, float(limit), float(value))
            elif kind == "unannotated" and len(fields) == 2:
                session["unannotated"].append(fields[1])
            elif kind == "total" and len(fields) == 3:
                session["totals"][fields[1]] = float(fields[2])
            elif kind == "end":
                session["ended"] = True
            else:
                raise Missing(f"{path}: unreadable line {line.strip()}")
    if not session["ended"]:
        raise Missing(f"{path}: the session's record is cut off")
    return session


def literal(name):
    return f"``{name}``" if name not in ("", "-") else "-"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def slack_text(path):
    if path["status"] == "none":
        return "no path"
    if path["status"] == "unconstrained":
        return "unconstrained only"
    text = f"{path['slack']:+.3f}"
    if path["role"] not in ("setup", "hold"):
        text += f" ({path['role']})"
    return text


def shown(path):
    """A path inside the checkout relative to it, any other in full."""
    inside = os.path.relpath(path, ROOT)
    return path if inside.startswith("..") else inside


def rule_text(rules):
    """One sentence on where the design-wide slew and load limits come from."""
    parts = []
    for command, noun, unit in (("set_max_transition", "slew", "ns"), ("set_max_capacitance", "load", "fF")):
        sources = sorted({rules[(mode, command)] for mode in MODES if rules[(mode, command)]})
        if not sources:
            parts.append(f"No SDC sets a {noun} limit.")
        for value, source in sources:
            modes = [mode for mode in MODES if rules[(mode, command)] == (value, source)]
            parts.append(f"The {noun} limit of {value:g} {unit} in {source} applies to {', '.join(modes)}.")
    return " ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="folder of a sign-off timing run of the fixed layout")
    parser.add_argument("--layout", required=True, help="fixed routed DEF that the run judged")
    parser.add_argument("--touched", required=True, help="list of the nets that the fix touched, one a line")
    parser.add_argument("--new-prefix", required=True, help="name prefix of the fix's new nets, such as fix1_")
    parser.add_argument("--out", required=True, help=".rst file to write")
    parser.add_argument("--threads", type=int, default=4, help="timing sessions at once, one thread each")
    parser.add_argument("--keep", help="folder for the sessions' records and logs (default: a temporary one)")
    arguments = parser.parse_args()

    started = time.time()
    prefix = arguments.new_prefix
    run = os.path.abspath(arguments.signoff)
    layout = os.path.abspath(arguments.layout)
    try:
        with open(os.path.join(run, "report.json")) as text:
            figures = json.load(text)["figures"]
        nets = patch_nets(arguments.touched, arguments.new_prefix)
        lengths = routed_lengths(layout, nets)
        folder = os.path.abspath(arguments.keep or tempfile.mkdtemp(prefix="patch_paths."))
        os.makedirs(folder, exist_ok=True)
        nets_file = os.path.join(folder, "nets.txt")
        with open(nets_file, "w") as listing:
            listing.write("\n".join(nets) + "\n")
        sessions = run_sessions(run, layout, nets_file, folder, arguments.threads)
    except (Missing, OSError, ValueError, KeyError) as error:
        sys.exit(f"patch paths: {error}")

    failures = []
    misses = []

    # Design rules: a mode's own SDC first, then the layout's rule in rbd_top.sdc
    rules = {}
    for mode in MODES:
        for command, scale in (("set_max_transition", 1.0), ("set_max_capacitance", 1000.0)):
            value = design_limit(command, os.path.join(ROOT, "constraints", f"{mode}.sdc"))
            source = f"{mode}.sdc"
            if value is None:
                value = design_limit(command, os.path.join(ROOT, "constraints", "rbd_top.sdc"))
                source = "rbd_top.sdc"
            rules[(mode, command)] = None if value is None else (value * scale, source)

    agreement = []
    for (mode, corner), session in sessions.items():
        for net in session["unannotated"]:
            failures.append(f"{mode} {corner}: {net} has no parasitics")
        for net in nets:
            for side in ("max", "min"):
                if (net, side) not in session["paths"]:
                    failures.append(f"{mode} {corner}: no {side} record for {net}")
        for side, word in (("max", "setup"), ("min", "hold")):
            key = f"{word}_slack_{mode}_{corner}_ns"
            if key not in figures:
                failures.append(f"report.json has no {key}")
                continue
            ours = session["totals"].get(side)
            if ours is None:
                failures.append(f"{mode} {corner}: no worst {word} slack")
                continue
            theirs = figures[key]
            agreement.append([mode, corner, word, f"{ours:+.4f}", f"{theirs:+.4f}", f"{(ours - theirs) * 1000:+.1f}"])
            if abs(ours - theirs) > AGREEMENT:
                failures.append(f"{mode} {corner} {word}: {ours:+.4f} ns here, {theirs:+.4f} ns in sign-off")
    if failures:
        for failure in failures:
            print(f"patch paths: {failure}", file=sys.stderr)
        sys.exit(1)

    # Worst of every mode and corner per net
    summary = []
    for net in nets:
        worst = {}
        for side in ("max", "min"):
            timed = [(session["paths"][(net, side)]["slack"], index, mode, corner)
                     for index, ((mode, corner), session) in enumerate(sessions.items())
                     if session["paths"][(net, side)]["status"] == "timed"]
            loose = any(session["paths"][(net, side)]["status"] == "unconstrained" for session in sessions.values())
            if timed:
                slack, _, mode, corner = min(timed)
                path = sessions[(mode, corner)]["paths"][(net, side)]
                worst[side] = f"{slack_text(path)} in {mode} at {corner}"
                if slack < 0:
                    misses.append(f"{net}: {side} slack {slack:+.3f} ns in {mode} at {corner}")
            else:
                worst[side] = "unconstrained only" if loose else "no path in any mode or corner"
        drivers = sessions[(MODES[0], CORNERS[0])]["drivers"].get(net, [])
        driver = ", ".join(f"{literal(item['pin'])} ({item['cell']})" for item in drivers) or "no driver"
        length = f"{lengths[net]:,.1f}" if net in lengths else "not routed"
        summary.append([literal(net), "new" if net.startswith(prefix) else "base", driver, length,
                        worst["max"], worst["min"]])

    rows = []
    for net in nets:
        for mode in MODES:
            for corner in CORNERS:
                session = sessions[(mode, corner)]
                setup = session["paths"][(net, "max")]
                hold = session["paths"][(net, "min")]
                rows.append([literal(net), mode, corner, slack_text(setup), slack_text(hold),
                             literal(setup["start"]), literal(setup["end"])])

    # Slew and load of each driver, at the session with the least margin
    electrical = []
    for net in nets:
        worst_slew = None
        worst_load = None
        for (mode, corner), session in sessions.items():
            pin, slew = session["worst_slew"][net]
            limits = []
            rule = rules[(mode, "set_max_transition")]
            if rule:
                limits.append((rule[0], rule[1]))
            liberty = session["liberty_slew"].get(net)
            if liberty:
                limits.append((liberty[1], f"Liberty at {literal(liberty[0])}"))
            drivers = session["drivers"].get(net, [])
            driver_slew = max((item["slew"] for item in drivers if item["slew"] is not None), default=None)
            if limits:
                limit = min(limits)
                margin = limit[0] - slew
                if worst_slew is None or margin < worst_slew[0]:
                    worst_slew = (margin, driver_slew, pin, slew, limit, mode, corner)
            load = max((item["load"] for item in drivers if item["load"] is not None), default=None)
            limits = []
            rule = rules[(mode, "set_max_capacitance")]
            if rule:
                limits.append((rule[0], rule[1]))
            liberty = session["liberty_capacitance"].get(net)
            if liberty:
                limits.append((liberty[1], "Liberty"))
            if load is not None and limits:
                limit = min(limits)
                margin = limit[0] - load
                if worst_load is None or margin < worst_load[0]:
                    worst_load = (margin, load, limit, mode, corner)
        row = [literal(net)]
        if worst_slew and worst_slew[2] == "-":
            row += ["-", "no load on the net", "-", "-"]
        elif worst_slew:
            margin, driver_slew, pin, slew, limit, mode, corner = worst_slew
            row += ["-" if driver_slew is None else f"{driver_slew:.3f}", f"{slew:.3f} at {literal(pin)}",
                    f"{limit[0]:.3f} ({limit[1]})", f"{mode}, {corner}"]
            if margin < 0:
                misses.append(f"{net}: slew {slew:.3f} ns over {limit[0]:.3f} ns in {mode} at {corner}")
        else:
            row += ["-", "-", "no limit", "-"]
        if worst_load:
            margin, load, limit, mode, corner = worst_load
            row += [f"{load:.1f}", f"{limit[0]:.0f} ({limit[1]})", f"{mode}, {corner}"]
            if worst_slew and worst_slew[2] == "-":
                row[-3:] = ["no load on the net", "-", "-"]
            if margin < 0:
                misses.append(f"{net}: load {load:.1f} fF over {limit[0]:.0f} fF in {mode} at {corner}")
        else:
            row += ["-", "no limit", "-"]
        electrical.append(row)

    minutes = (time.time() - started) / 60
    title = "Timing of the metal fix patch nets"
    lines = [
        ".. Generated by scripts/patch_paths.py (make patch-paths); do not edit.",
        "",
        title,
        "=" * len(title),
        "",
        f"Layout ``{shown(layout)}``, timed in OpenROAD with the libraries, parasitics and "
        f"constraints of the sign-off run in ``{shown(run)}``, loaded as that run loads them, one "
        f"mode and corner per session ({len(sessions)} sessions, {minutes:.1f} minutes). The nets are every "
        f"{prefix}* net of the fix and every base net whose pins it moved, apart from the spare clusters' tie nets. "
        f"A slack is the worst of the paths through the net. Where it comes from a recovery or removal check, "
        f"the check is named. \"Unconstrained only\" means that paths cross the net but none of them is timed "
        f"(a false path, such as hold between clk and apb_clk), and \"no path\" that the timer finds no path "
        f"of that side through it, timed or not.",
        "",
        "Agreement with sign-off",
        "-----------------------",
        "",
        "Worst setup and hold of each whole session, against the run's report.",
        "",
    ]
    lines += table(["Mode", "Corner", "Check", "Here (ns)", "Sign-off (ns)", "Difference (ps)"], agreement)

    heading = "Patch nets"
    lines += [heading, "-" * len(heading), "",
              "Worst slack over the three modes and three corners. The length is the routed wire in the DEF.", ""]
    lines += table(["Net", "Kind", "Driver", "Routed length (um)", "Worst setup (ns)", "Worst hold (ns)"], summary)

    heading = "Slack by mode and corner"
    lines += [heading, "-" * len(heading), ""]
    lines += table(["Net", "Mode", "Corner", "Setup (ns)", "Hold (ns)", "Worst setup startpoint",
                    "Worst setup endpoint"], rows)

    heading = "Drivers against the slew and load limits"
    lines += [heading, "-" * len(heading), "",
              f"{rule_text(rules)} Liberty's limit at each pin is applied as well, and the tighter one is shown. "
              "The slew is the "
              "worst over the net's pins, since the wire slows the edge on its way to the loads, and the load is "
              "the driver's total of pin and wire capacitance. Each net is shown at the mode and corner with the "
              "least margin.", ""]
    lines += table(["Net", "Driver slew (ns)", "Worst slew (ns)", "Slew limit (ns)", "Slew at", "Load (fF)",
                    "Load limit (fF)", "Load at"], electrical)

    heading = "Misses"
    lines += [heading, "-" * len(heading), ""]
    lines += [f"* {miss}" for miss in misses] or ["No patch net misses a slack, slew or load limit."]
    lines.append("")

    text = "\n".join(lines)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as output:
        output.write(text)
    print(text)
    if misses:
        print(f"patch paths: {len(misses)} misses", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
