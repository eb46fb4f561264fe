#!/usr/bin/env python3
"""Chip SDCs of the hand-off, by mode and grade, from the sign-off configurations.

Prints one line per chip SDC to write at each corner: the name stem, the mode, the
grades it serves (MHz, joined by commas) and the mode's variables as NAME=VALUE.

    view_grades.py [--modes func,mbist] CONFIG.toml [CONFIG.toml ...]

The first configuration's name is the stem of release 1.3's files. A mode that every
configuration passes the same values (shift passes none) gets one file under that stem.
A mode whose values differ gets one file per configuration, under the configuration's
name, and its grade is the core clock's frequency rounded to whole MHz. A configuration
without the mode, or with a grade whose period is missing, stops the script.
"""

import argparse
import pathlib
import sys
import tomllib


def mode_vars(path, mode):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    for entry in config.get("mode", []):
        if entry.get("name") == mode:
            return {name: str(value) for name, value in entry.get("vars", {}).items()}
    raise ValueError(f"{path} has no mode {mode}")


def grade_mhz(path, values):
    if "CORE_PERIOD" not in values:
        raise ValueError(f"{path} passes values without CORE_PERIOD")
    return str(round(1000.0 / float(values["CORE_PERIOD"])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--modes", default="func,shift,mbist")
    parser.add_argument("configs", nargs="+")
    args = parser.parse_args()

    stems = [pathlib.Path(path).stem for path in args.configs]
    try:
        rows = []
        for mode in args.modes.split(","):
            values = [mode_vars(path, mode) for path in args.configs]
            if all(entry == values[0] for entry in values):
                grades = sorted({grade_mhz(path, mode_vars(path, "func")) for path in args.configs}, key=int)
                rows.append([stems[0], mode, ",".join(grades), values[0]])
                continue
            for stem, path, entry in zip(stems, args.configs, values):
                rows.append([stem, mode, grade_mhz(path, entry), entry])
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"view grades: {error}")

    for stem, mode, grades, entry in rows:
        words = [stem, mode, grades] + [f"{name}={value}" for name, value in sorted(entry.items())]
        print(" ".join(words))


if __name__ == "__main__":
    main()
