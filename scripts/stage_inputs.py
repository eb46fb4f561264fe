#!/usr/bin/env python3
"""Content stamp of the inputs of one build stage, rewritten only when they change."""

import argparse
import hashlib
import os
import re
import sys

# Layout stages and the flow's hook steps that each one runs
STAGE_STEPS = {
    "floorplan": ["SYNTH", "FLOORPLAN", "MACRO_PLACE", "TAPCELL", "PDN"],
    "place": ["GLOBAL_PLACE_SKIP_IO", "IO_PLACEMENT", "GLOBAL_PLACE", "RESIZE", "DETAIL_PLACE",
              "REPAIR_TIMING_POST_PLACE"],
    "cts": ["CTS"],
    "route": ["GLOBAL_ROUTE", "DETAIL_ROUTE", "FILLCELL"],
    "finish": ["DENSITY_FILL", "FINAL_REPORT"],
}

# Script variables of the flow that are read in one stage under names of their own
STAGE_VARIABLES = {
    "floorplan": ["MAKE_TRACKS", "FASTROUTE_TCL", "FOOTPRINT_TCL", "MACRO_PLACEMENT_TCL", "TAPCELL_TCL",
                  "PDN_TCL"],
}

# Variables that our scripts source but no stage owns: their files are found where a
# script sources them.
SOURCED_VARIABLES = {"TRUNK_ROUTING_TCL"}

# Sourced files that are installed with the tools, or stamped by their stage directly
EXTERNAL_VARIABLES = {"SCRIPTS_DIR", "PLATFORM_DIR", "FLOW_HOME", "SDC_FILE", "BACKEND_SDC_FILE",
                      "ECO_EDITS_TCL"}

SETTING = re.compile(r"^\s*export\s+(\w+)\s*[:?]?=\s*\$\((\w+)\)(\S+\.tcl)\s*$")
SOURCE = re.compile(r"(?:^|;|\[)\s*source\s+(.+)$")
BESIDE = re.compile(r"\[file join \[file dirname \[info script\]\]\s+([^\]\s]+)\]")
FROM_ENV = re.compile(r"\$::env\((\w+)\)(\S*)")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def shown(path):
    """A path inside the checkout is kept relative, so that a clone elsewhere matches."""
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def hook_files(settings):
    """Script variables of the settings files, each with the file it names."""
    hooks = {}
    for settings_file in settings:
        folder = os.path.dirname(settings_file)
        with open(settings_file) as handle:
            for line in handle:
                match = SETTING.match(line)
                if match:
                    hooks[match.group(1)] = os.path.normpath(os.path.join(folder, match.group(3)))
    return hooks


def stage_hooks(stage, hooks):
    owned = {name: stage for name in SOURCED_VARIABLES}
    for name_stage, steps in STAGE_STEPS.items():
        for step in steps:
            for side in ("PRE", "POST"):
                owned[f"{side}_{step}_TCL"] = name_stage
        for name in STAGE_VARIABLES.get(name_stage, []):
            owned[name] = name_stage
    unowned = sorted(name for name in hooks if name not in owned)
    if unowned:
        raise SystemExit(f"stage inputs: no stage owns the script variables {' '.join(unowned)}")
    return [hooks[name] for name in sorted(hooks) if owned[name] == stage and name not in SOURCED_VARIABLES]


def sourced(path, hooks):
    """Files that a Tcl file sources, which must all be found."""
    found = []
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("#") or text.startswith("proc source") or text.startswith("rename source"):
                continue
            match = SOURCE.search(text)
            if not match:
                continue
            target = match.group(1).strip()
            beside = BESIDE.match(target)
            from_env = FROM_ENV.match(target)
            literal = target.split()[0].rstrip("]")
            if beside:
                found.append(os.path.join(os.path.dirname(path), beside.group(1)))
            elif from_env:
                name = from_env.group(1)
                if name in hooks and from_env.group(2) in ("", "]"):
                    found.append(hooks[name])
                elif name not in EXTERNAL_VARIABLES:
                    raise SystemExit(f"stage inputs: {path}:{number} sources ${name}, which no setting names")
            elif re.fullmatch(r"[\w./\-]+", literal):
                found.append(literal)
            else:
                raise SystemExit(f"stage inputs: {path}:{number} sources a file that can't be followed: {target}")
    return found


def input_lines(args):
    lines = []
    for stamp in args.after:
        if not os.path.exists(stamp):
            raise SystemExit(f"stage inputs: the earlier stage's stamp {stamp} is missing")
        lines.append(f"after {shown(stamp)} {digest(stamp)}")
    hooks = hook_files(args.settings + args.hooks_from)
    files = list(args.settings) + list(args.file)
    if args.stage:
        files += stage_hooks(args.stage, hooks)
    seen = set()
    while files:
        path = os.path.normpath(files.pop(0))
        if path in seen:
            continue
        seen.add(path)
        if not os.path.isfile(path):
            raise SystemExit(f"stage inputs: input file {path} is missing")
        lines.append(f"file {shown(path)} {digest(path)}")
        if path.endswith((".tcl", ".sdc")):
            files += sourced(path, hooks)
    for value in args.value:
        lines.append(f"value {value}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--name", required=True, help="stage name for messages")
    parser.add_argument("--stage", help="layout stage whose hook scripts are inputs")
    parser.add_argument("--after", nargs="*", default=[], help="stamps of earlier stages")
    parser.add_argument("--settings", nargs="*", default=[], help="settings files, hashed and read for hooks")
    parser.add_argument("--hooks-from", nargs="*", default=[], help="make files read for hooks only")
    parser.add_argument("--file", nargs="*", default=[], help="further input files")
    parser.add_argument("--value", nargs="*", default=[], help="NAME=VALUE settings given to the stage")
    parser.add_argument("--output", nargs="*", default=[], help="results that the stage must have left")
    args = parser.parse_args()

    if args.stage and args.stage not in STAGE_STEPS:
        raise SystemExit(f"stage inputs: unknown layout stage {args.stage}")
    text = "".join(line + "\n" for line in input_lines(args))
    old = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()

    if old == text:
        missing = [path for path in args.output if not os.path.exists(path)]
        if missing:
            os.utime(args.stamp)
            print(f"stage {args.name}: inputs unchanged, but {shown(missing[0])} is missing, so it is redone")
        else:
            print(f"stage {args.name}: inputs unchanged")
        return 0

    if old is None:
        print(f"stage {args.name}: no stamp yet")
    else:
        before = set(old.splitlines())
        changed = [line.rsplit(" ", 1)[0] if line.startswith(("file", "after")) else line
                   for line in text.splitlines() if line not in before]
        gone = len(before - set(text.splitlines())) - len(changed)
        summary = "; ".join(changed[:6]) + (f" and {len(changed) - 6} more" if len(changed) > 6 else "")
        if gone > 0:
            summary += f"{'; ' if changed else ''}{gone} input{'' if gone == 1 else 's'} dropped"
        print(f"stage {args.name}: inputs changed: {summary}")
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.stamp + ".new", args.stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
