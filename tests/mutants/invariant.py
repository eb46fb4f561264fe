#!/usr/bin/env python3
"""Prove an invariant of the frozen rbd_top with the open formal tools.

usage: invariant.py PROPERTY.sv OUT_DIR [--seconds S]

PROPERTY.sv binds a checker into rbd_top; it assumes the reset in the first step and
asserts the invariant. Registers without a reset start at any value, and the macros are
cut, so every read data bit is free. A gate-level abstraction keeps only the logic that
the proof needs, and PDR proves the property on it, which proves it on the design too.
Exit 0: proved, 2: undecided. A failure on the abstraction is no trace, so it is undecided
too, and a trace comes from a bounded run instead.
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

AIG_STEPS = """prep -top rbd_top
flatten
chformal -remove a:src=rtl/*
setundef -anyseq -undriven
opt_clean
hierarchy -smtcheck
scc -select; simplemap; select -clear
memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
setundef -undriven -anyseq
opt -fast
delete */t:$print
formalff -assume
flatten
setundef -undriven -anyseq
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset -map design.aim design.aig
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("property", type=Path)
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--seconds", type=int, default=1800)
    options = parser.parse_args()

    design = json.load(open("design.json"))
    out_dir = options.out_dir.resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    files = " ".join(design["files"])
    script = f"read_slang --top rbd_top {HERE / 'formal_cells.v'} {files} {options.property.resolve()}\n"
    (out_dir / "design.ys").write_text(script + AIG_STEPS.replace("design.a", f"{out_dir}/design.a"))
    subprocess.run(["yosys", "-q", "-l", str(out_dir / "design.log"), "-s", str(out_dir / "design.ys")],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)

    half = options.seconds // 2
    command = (f"read_aiger design.aig; fold; strash; print_stats; &get -n; &gla -T {half} -v; "
               f"&gla_derive; &put; print_stats; pdr -v -T {half}")
    with open(out_dir / "abc.log", "w") as log_file:
        subprocess.run(["timeout", str(options.seconds + 60), "yosys-abc", "-c", command],
                       cwd=out_dir, stdout=log_file, stderr=subprocess.STDOUT)
    log = (out_dir / "abc.log").read_text()
    found = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", log)
    if "Property proved" in log:
        status, words = 0, "proved"
    elif found:
        status, words = 2, f"undecided, the abstraction fails at property {found.group(1)} in frame {found.group(2)}"
    else:
        status, words = 2, "undecided"
    print(f"{options.property.stem}: {words}")
    sys.exit(status)


if __name__ == "__main__":
    main()
