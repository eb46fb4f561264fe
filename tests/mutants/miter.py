#!/usr/bin/env python3
"""Prove one mutant of the RTL equal to the frozen RTL with the open formal tools.

usage: miter.py PATCH OUT_DIR [--unit] [--hold INPUT] [--engine dprove|pdr|bmc] [--frames N] [--seconds S]

Both copies of rbd_top start from zeros and take the same inputs, as sign-off's mutant
rule has it. The macros are cut, and both copies read the same free data from each, which
is sound because every macro pin of the two copies is compared as well. With --unit the
copies are rbd_br_unit (br_unit.sv) with MUTANT at 0 and 1, for mutant 12, whose change
only the buffer's data-out register shows. --hold ties one input of both copies low, and
a result under it holds only where that input is low. Exit 0: proved equal, 1: a difference (the
frame is printed), 2: undecided.
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

CELLS = Path(__file__).resolve().parent / "formal_cells.v"
UNIT = Path(__file__).resolve().parent / "br_unit.sv"

MACROS = {
    "u_rng_buf_a01": 48, "u_rng_buf_a23": 48, "u_rng_buf_b01": 48, "u_rng_buf_b23": 48,
    "u_br_buf01": 48, "u_br_buf23": 48,
    "u_profile0": 32, "u_profile1": 32, "u_profile2": 32, "u_profile3": 32,
}

INPUTS = {
    "clk": 1, "apb_clk": 1, "rst_n": 1, "apb_rst_n": 1, "test_mode": 1, "scan_en": 1, "scan_in": 16,
    "tone_valid": 1, "tone_first": 1, "tone_last": 1, "tone_kind": 1, "tone_tag": 8, "tone_data": 96,
    "res_ready": 1, "apb_psel": 1, "apb_penable": 1, "apb_pwrite": 1, "apb_paddr": 12, "apb_pwdata": 32,
}

OUTPUTS = {
    "scan_out": 16, "scan_phase": 2, "tone_ready": 1, "res_valid": 1, "res_data": 64,
    "apb_prdata": 32, "apb_pready": 1, "apb_pslverr": 1,
}


UNIT_INPUTS = {
    "clk": 1, "rst_n": 1, "scan_en": 1, "cfg_br_scale": 5, "cfg_br_factor": 8, "br_load": 1,
    "br_load_half": 1, "br_load_tag": 8, "br_full": 1, "br_full_half": 1, "brec_ready": 1,
    "br_wr_men": 1, "br_wr_addr": 8, "br_wr_data": 48, "br_dout_high": 48, "rng_dout": 192,
    "profile_dout": 128, "bist_start": 1, "input_idle": 1, "seq_idle": 1,
}

UNIT_OUTPUTS = {
    "br_release": 2, "dec_men": 1, "dec_addr": 8, "brec_valid": 1, "brec_data": 64, "dec_busy": 1,
    "dec_idle": 1, "bist_active": 1, "bist_run": 1, "bist_refused": 1, "bist_men": 10,
    "bist_wen": 10, "bist_ren": 10, "bist_addr": 80, "bist_din": 480, "bist_bm": 10,
    "bist_status": 32,
}


def pins_width(width):
    return 3 + 8 + 4 * width + 4 + 8


def vector(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def harness(inputs, outputs, macros, hold):
    lines = ["module rbd_mutant_miter ("]
    ports = [f"  input {vector(w)}{name}" for name, w in inputs.items()]
    ports += [f"  input [{w - 1}:0] read_{name}" for name, w in macros.items()]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")

    for side in ("frozen", "mutant"):
        for name, w in outputs.items():
            lines.append(f"  wire {vector(w)}{side}_{name};")
        for name, w in macros.items():
            lines.append(f"  wire [{pins_width(w) - 1}:0] {side}_pins_{name};")
    lines.append("")

    for side in ("frozen", "mutant"):
        connections = [f"    .{name}({name})" for name in inputs]
        connections += [f"    .{name}({side}_{name})" for name in outputs]
        for name in macros:
            connections.append(f"    .\\{name}.macro_dout (read_{name})")
            connections.append(f"    .\\{name}.u_macro.pins ({side}_pins_{name})")
        lines.append(f"  {side} u_{side} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    # Both copies read the same macro data, which is sound while their macro pins agree
    if hold:
        lines.append(f"  always @* assume ({hold} == 1'b0);")
        lines.append("")
    lines.append("  always @* begin")
    for name in outputs:
        lines.append(f"    assert (frozen_{name} == mutant_{name});")
    for name in macros:
        lines.append(f"    assert (frozen_pins_{name} == mutant_pins_{name});")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def script(design_files, mutant_dir, out_dir, unit):
    rtl = " ".join(design_files)
    mutant = " ".join(str(Path(mutant_dir) / Path(f).name) for f in design_files)
    top = "rbd_br_unit" if unit else "rbd_top"
    macros = {"u_br_buf01": 48} if unit else MACROS
    if unit:
        sides = (("frozen", f"{mutant} {UNIT} -G MUTANT=0"), ("mutant", f"{mutant} {UNIT} -G MUTANT=1"))
    else:
        sides = (("frozen", rtl), ("mutant", mutant))
    steps = []
    for side, files in sides:
        steps += [
            f"read_slang --top {top} {CELLS} {files}",
            f"prep -top {top}",
            "flatten",
            "chformal -remove",
            "expose -input " + " ".join(f"w:{name}.macro_dout" for name in macros),
            "expose w:*.u_macro.pins",
            f"rename {top} {side}",
            f"design -stash {side}",
        ]
    steps += [
        "design -copy-from frozen -as frozen frozen",
        "design -copy-from mutant -as mutant mutant",
        f"read_verilog -formal {out_dir}/rbd_mutant_miter.v",
        "prep -top rbd_mutant_miter",
        "flatten",
        # both copies start from zeros
        "setundef -zero -init",
        "opt_clean",
    ]
    steps.append(f"write_rtlil {out_dir}/miter.il")
    return "\n".join(steps) + "\n"


AIG_SCRIPT = """read_rtlil miter.il
setundef -undriven -anyseq
setundef -zero
memory_map
opt_clean
chformal -lower
clk2fflogic
setundef -zero -init
dffunmap
techmap
setundef -zero
opt -fast
setundef -zero -init
aigmap
opt_clean
stat
write_aiger -I -B -zinit -map miter.aim miter.aig
"""

ENGINES = {
    "dprove": "dprove -v",
    "pdr": "pdr -v -T {seconds}",
    "bmc": "bmc3 -F {frames} -T {seconds}",
}


def zero_start(path):
    # A register bit that synthesis of the RTL left constant keeps an x in its start
    # value, which the AIGER writer refuses. Every start value is 0 by the rule above.
    text = path.read_text()
    text = re.sub(r"(attribute \\init \d+')([01x]*x[01x]*)",
                  lambda found: found.group(1) + found.group(2).replace("x", "0"), text)
    path.write_text(text)


def verdict(log):
    if "Networks are equivalent" in log or "Property proved" in log:
        return 0, "proved equal"
    found = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", log)
    if found:
        return 1, f"difference at property {found.group(1)} in frame {found.group(2)}"
    if "NOT EQUIVALENT" in log:
        return 1, "difference"
    return 2, "undecided"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--unit", action="store_true")
    parser.add_argument("--hold")
    parser.add_argument("--engine", choices=sorted(ENGINES), default="dprove")
    parser.add_argument("--frames", type=int, default=20)
    parser.add_argument("--seconds", type=int, default=3600)
    options = parser.parse_args()

    design = json.load(open("design.json"))
    out_dir = options.out_dir.resolve()
    out_dir.mkdir(parents=True, exist_ok=True)

    copy = out_dir / "copy"
    subprocess.run(["rm", "-rf", str(copy)], check=True)
    copy.mkdir()
    subprocess.run(["cp", "-r", "rtl", str(copy)], check=True)
    with open(options.patch) as patch:
        subprocess.run(["patch", "-d", str(copy), "-p1", "-s"], stdin=patch, check=True)

    if options.unit:
        ports = (UNIT_INPUTS, UNIT_OUTPUTS, {"u_br_buf01": 48})
    else:
        ports = (INPUTS, OUTPUTS, MACROS)
    (out_dir / "rbd_mutant_miter.v").write_text(harness(*ports, options.hold))
    (out_dir / "miter.ys").write_text(script(design["files"], copy / "rtl", out_dir, options.unit))
    subprocess.run(["yosys", "-q", "-l", str(out_dir / "miter.log"), "-s", str(out_dir / "miter.ys")],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    zero_start(out_dir / "miter.il")

    (out_dir / "aig.ys").write_text(AIG_SCRIPT)
    subprocess.run(["yosys", "-q", "-l", "aig.log", "aig.ys"], cwd=out_dir, check=True,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)

    command = ENGINES[options.engine].format(frames=options.frames, seconds=options.seconds)
    if options.hold:
        command = "fold; strash; " + command
    log_path = out_dir / f"{options.engine}.log"
    with open(log_path, "w") as log_file:
        subprocess.run(["timeout", str(options.seconds + 60), "yosys-abc", "-c",
                        f"read_aiger miter.aig; print_stats; {command}"],
                       cwd=out_dir, stdout=log_file, stderr=subprocess.STDOUT)
    log = log_path.read_text()
    status, words = verdict(log)
    print(f"mutant {Path(options.patch).stem}, {options.engine}: {words}")
    sys.exit(status)


if __name__ == "__main__":
    main()
