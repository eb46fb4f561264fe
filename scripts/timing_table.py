"""Setup and hold table of a whole sign-off run, per mode and corner."""

import argparse
import json
import os
import subprocess
import sys
import tempfile

MODES = ["func", "shift", "mbist"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]

# Kinds of the slack check's per-endpoint records that make up each side
KINDS = {"setup": ("max", {"setup", "output setup"}), "hold": ("min", {"hold", "output hold"})}

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Missing(Exception):
    pass


def endpoint_slacks(path, side):
    """Worst slack per endpoint from the slack check's own record of one session."""
    delay, kinds = KINDS[side]
    worst = {}
    with open(path) as facts:
        for line in facts:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                raise Missing(f"{path}: unreadable slack line: {line.strip()}")
            if fields[1] != delay or fields[2] not in kinds:
                continue
            slack = float(fields[4])
            endpoint = fields[5]
            worst[endpoint] = min(slack, worst.get(endpoint, slack))
    return worst


def recompute(run, mode, corner, layout):
    """Total negative slack and endpoint count from a timing session of our own, with
    sign-off's SDC, SPEF and libraries of that mode and corner."""
    environment = dict(os.environ)
    environment.update(session_inputs(run, mode, corner, layout))
    with tempfile.TemporaryDirectory() as folder:
        environment["PATHS_OUT"] = os.path.join(folder, "totals.tsv")
        environment["PATHS_TOTALS"] = "1"
        command = [os.environ.get("OPENROAD", "openroad"), "-no_splash", "-no_init", "-threads", "1", "-exit",
                   os.path.join(ROOT, "scripts", "worst_paths.tcl")]
        result = subprocess.run(command, env=environment, capture_output=True, text=True)
        if result.returncode != 0:
            raise Missing(f"timing session {mode} {corner} failed: {result.stdout[-2000:]}{result.stderr[-2000:]}")
        totals = {}
        with open(environment["PATHS_OUT"]) as facts:
            for line in facts:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "total":
                    totals[fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]))
    return totals


def session_inputs(run, mode, corner, layout):
    """Libraries, SPEF and SDC that the slack check used for one mode and corner, read from
    its session script and moved to where the run folder now lies, and the variables that
    its configuration gave the SDC (the core period of its grade)."""
    script = os.path.join(run, "timing", mode, corner, "sta.tcl")
    if not os.path.exists(script):
        raise Missing(f"no session script {script}")
    settings = {}
    with open(script) as text:
        for line in text:
            for key in ("here", "libs", "spef", "sdc", "root", "vars"):
                prefix = f"set ::so::{key} "
                if line.startswith(prefix):
                    settings[key] = line[len(prefix):].strip()
    for key in ("here", "libs", "spef", "sdc", "root"):
        if key not in settings:
            raise Missing(f"{script}: no ::so::{key} setting")

    def words(value):
        value = value.strip()
        if value.startswith("[list"):
            value = value[len("[list"):-1]
        return [word.strip('"') for word in value.split()]

    old_run = os.path.dirname(os.path.dirname(os.path.dirname(words(settings["here"])[0])))
    old_root = words(settings["root"])[0]

    def moved(path):
        if path.startswith(old_run + "/"):
            path = os.path.join(run, path[len(old_run) + 1:])
        elif path.startswith(old_root + "/"):
            path = os.path.join(ROOT, path[len(old_root) + 1:])
        if not os.path.exists(path):
            raise Missing(f"input of the slack check not found: {path}")
        return path

    sdc = [moved(path) for path in words(settings["sdc"])]
    if len(sdc) != 1:
        raise Missing(f"{script}: expected one SDC, found {sdc}")

    # The SDC reads these from the environment, where make has put the build's own grade.
    variables = words(settings.get("vars", "[list]"))
    if len(variables) % 2:
        raise Missing(f"{script}: unreadable ::so::vars setting")
    return dict(zip(variables[0::2], variables[1::2])) | {
        "PATHS_MODE": mode,
        "PATHS_LIBERTY": " ".join(moved(path) for path in words(settings["libs"])),
        "PATHS_SPEF": moved(words(settings["spef"])[0]),
        "PATHS_SDC": sdc[0],
        "PATHS_DEF": layout,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="folder of a whole sign-off run")
    parser.add_argument("--out", required=True, help=".rst table to write")
    parser.add_argument("--run", default="", help="run name for the title, such as r04")
    parser.add_argument("--recompute", action="append", default=[], metavar="MODE/CORNER",
                        help="take totals from a timing session of our own even where the slack check has them")
    parser.add_argument("--layout", default="", help="routed DEF for recomputed figures")
    arguments = parser.parse_args()

    run = os.path.abspath(arguments.signoff)
    report_path = os.path.join(run, "report.json")
    try:
        with open(report_path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        sys.exit(f"timing table: cannot read {report_path}: {error}")
    figures = report.get("figures", {})

    rows = []
    notes = []
    failures = []
    for mode in MODES:
        for corner in CORNERS:
            facts = os.path.join(run, "timing", mode, corner, "sta.tsv")
            wanted = f"{mode}/{corner}"
            totals = None
            if wanted in arguments.recompute or not os.path.exists(facts):
                if not arguments.layout:
                    failures.append(f"{wanted}: totals must be recomputed but no --layout was given")
                    continue
                try:
                    totals = recompute(run, mode, corner, os.path.abspath(arguments.layout))
                except Missing as error:
                    failures.append(f"{wanted}: {error}")
                    continue
            row = [mode, corner]
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{corner}_ns"
                reported = figures.get(key)
                if totals is not None:
                    delay = KINDS[side][0]
                    if delay not in totals:
                        failures.append(f"{wanted}: the timing session gave no {side} totals")
                        row += ["?", "?", "?"]
                        continue
                    own_worst, negative, count = totals[delay]
                    source = "own session"
                    tolerance = 0.0005
                else:
                    try:
                        slacks = endpoint_slacks(facts, side)
                    except (OSError, Missing) as error:
                        failures.append(f"{wanted}: {error}")
                        row += ["?", "?", "?"]
                        continue
                    if not slacks:
                        failures.append(f"{wanted}: the slack check recorded no {side} endpoint")
                        row += ["?", "?", "?"]
                        continue
                    own_worst = min(slacks.values())
                    negative = sum(min(0.0, slack) for slack in slacks.values())
                    count = len(slacks)
                    source = "slack check"
                    tolerance = 0.000001
                if reported is None:
                    worst = own_worst
                    notes.append(f"{mode} at {corner}, {side}: report.json has no worst slack, so it is taken "
                                 f"from the {'slack check' if source == 'slack check' else 'own session'}.")
                else:
                    worst = reported
                    if abs(own_worst - worst) > tolerance:
                        failures.append(f"{wanted}: {source} gives a worst {side} slack of {own_worst:+.6f} ns, "
                                        f"report.json {worst:+.6f} ns")
                row += [f"{worst:+.3f}", f"{negative:.3f}", f"{count:,}"]
                if source == "own session":
                    notes.append(f"{mode} at {corner}, {side}: total negative slack and endpoint count "
                                 f"from an OpenROAD session of our own with sign-off's SDC, SPEF and "
                                 f"libraries (worst {own_worst:+.4f} ns).")
            rows.append(row)

    if failures:
        for failure in failures:
            print(f"timing table: {failure}", file=sys.stderr)
        sys.exit(1)

    name = arguments.run or os.path.basename(os.path.dirname(run)) or run
    title = f"Timing of run {name}"
    header = ["Mode", "Corner", "Setup WNS (ns)", "Setup TNS (ns)", "Setup endpoints",
              "Hold WNS (ns)", "Hold TNS (ns)", "Hold endpoints"]
    lines = [
        f".. Generated by scripts/timing_table.py (make timing-table); do not edit.",
        "",
        title,
        "=" * len(title),
        "",
        f"Setup and hold of the whole sign-off run in ``{os.path.relpath(run)}`` (verdict "
        f"{report.get('verdict', 'not given')}). Worst slacks are report.json's figures. Total "
        "negative slack and endpoint counts come from the slack check's record of every "
        "timed endpoint (``timing/MODE/CORNER/sta.tsv``), one slack per endpoint, with output "
        "ports counted and recovery and removal checks left out.",
        "",
    ]
    for note in notes:
        lines += [note, ""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    text = "\n".join(lines)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as table:
        table.write(text)
    print(text)


if __name__ == "__main__":
    main()
