#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist through every chain."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import netlist_sim

CHAINS = 16
MACROS = 10
MAX_SYNCHRONIZERS = 16
SYNCHRONIZER = re.compile(r"reset[^./]*[./](stage|synced)(\$|$)")


def read_chains(report):
    """Chain lengths, members and the reset synchronizer flops from the stitcher's chain report."""
    lines = netlist_sim.require_file(report, "chain report").read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "group", "flops", "first", "last"]:
        raise netlist_sim.CheckError(f"{report}: unknown format")
    lengths = {}
    members = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) == 5:
            lengths[int(words[0])] = int(words[2])
        elif len(words) == 2:
            members.setdefault(int(words[0]), []).append(words[1])
        elif words:
            raise netlist_sim.CheckError(f"{report}: cannot read '{line}'")
    if sorted(lengths) != list(range(CHAINS)):
        raise netlist_sim.CheckError(f"{report}: {len(lengths)} chains listed")
    synchronizers = []
    for chain in range(CHAINS):
        flops = members.get(chain, [])
        if len(flops) != lengths[chain]:
            raise netlist_sim.CheckError(f"{report}: chain {chain} lists {len(flops)} flops, not {lengths[chain]}")
        for position, name in enumerate(flops, start=1):
            if SYNCHRONIZER.search(name):
                synchronizers.append((chain, position, name))
    return lengths, members, synchronizers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="stitched Verilog netlist")
    source.add_argument("--def", dest="def_file", help="stitched DEF, written out as Verilog first")
    parser.add_argument("--chains", required=True, help="chain report of the stitcher")
    parser.add_argument("--work", default="build/verif/scan")
    parser.add_argument("--bad-protocol", action="store_true", help="break the scan_en protocol on purpose")
    parser.add_argument("--shift-cycles", type=int, default=0,
                        help="shift N cycles of random data per chain instead of the load, capture and unload")
    parser.add_argument("--vcd", help="activity of the shift window, cut from the run's VCD")
    args = parser.parse_args()
    if args.vcd and args.shift_cycles < 1:
        parser.error("--vcd needs --shift-cycles")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lengths, members, synchronizers = read_chains(args.chains)
    if not 2 <= len(synchronizers) <= MAX_SYNCHRONIZERS:
        raise netlist_sim.CheckError(f"{args.chains}: found {len(synchronizers)} reset synchronizer flops")
    if args.netlist:
        netlist = netlist_sim.require_file(args.netlist, "netlist")
    else:
        netlist = netlist_sim.netlist_from_def(args.def_file, work)

    # a second stage names the entry of its first stage, whose value it captures
    plusargs = [f"+max_length={max(lengths.values()) + 16}"]
    entries = {name: index for index, (chain, position, name) in enumerate(synchronizers)}
    for index, (chain, position, name) in enumerate(synchronizers):
        source = -1
        if SYNCHRONIZER.search(name).group(1) == "synced":
            first = SYNCHRONIZER.sub(lambda match: match.group(0).replace("synced", "stage"), name)
            if first not in entries:
                raise netlist_sim.CheckError(f"{args.chains}: no first stage for {name}")
            source = entries[first]
        plusargs += [f"+sync_chain{index}={chain}", f"+sync_position{index}={position}",
                     f"+sync_source{index}={source}"]
        print(f"synchronizer {index}: {name}, chain {chain} position {position}")
    if args.bad_protocol:
        plusargs.append("+bad_protocol")
    if args.shift_cycles:
        plusargs.append(f"+shift_cycles={args.shift_cycles}")
        plusargs += [f"+chain_length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    raw = work / "shift_raw.vcd"
    if args.vcd:
        plusargs += ["-vcd", str(raw)]

    sources = netlist_sim.kit_models() + [str(netlist)] + netlist_sim.bench("rbd_scan_enable_check", "rbd_macro_pin_check",
                                                                                  "rbd_scan_tb")
    code, text, seconds = netlist_sim.simulate("rbd_scan_tb", sources, plusargs, work / "scan.log", gates=True,
                                               timeout_s=3600 if args.vcd else 600)
    problems = netlist_sim.verdict("SCAN", code, text)

    # the bench's macro pin check, which must have seen all ten macros
    macros = re.search(r"^SCAN MACROS checked (\d+) edges (\d+) violations (\d+) ", text, re.M)
    if macros is None:
        problems.append("no macro pin check line in the log")
    elif int(macros.group(1)) != MACROS or int(macros.group(2)) == 0 or int(macros.group(3)) != 0:
        problems.append(f"macro pin check: {macros.group(1)} macros, {macros.group(2)} clock edges, "
                        f"{macros.group(3)} violations")

    if args.shift_cycles:
        for line in text.splitlines():
            if line.startswith(("SCAN WINDOW", "FIGURE shift", "SCAN PROTOCOL", "SCAN MACROS")):
                print(line)
        if not re.search(r"^SCAN WINDOW macro accesses \d+$", text, re.M):
            problems.append("no count of macro accesses in the window")
        if args.vcd:
            # the raw dump is large, so it goes once the window is cut
            cut = subprocess.run([sys.executable, str(Path(__file__).with_name("vcd_window.py")), "--vcd", str(raw),
                                  "--figures", str(work / "scan.log"), "--start", "shift_start_ns",
                                  "--end", "shift_end_ns", "--scope", "rbd_scan_tb.dut", "--out", args.vcd])
            raw.unlink(missing_ok=True)
            if cut.returncode != 0:
                problems.append("no shift window cut from the VCD")
        print(f"netlist {netlist}, {args.shift_cycles} random shifts, {seconds:.0f} s, log {work / 'scan.log'}")
        netlist_sim.finish("scan-sim", problems)
        return

    measured = {}
    for line in text.splitlines():
        match = re.match(r"SCAN LENGTH (\d+) (\d+) ", line)
        if match:
            measured[int(match.group(1))] = int(match.group(2))
    for chain in range(CHAINS):
        if measured.get(chain) != lengths[chain]:
            problems.append(f"chain {chain}: {measured.get(chain)} flops shifted, {lengths[chain]} in the report")
    for line in text.splitlines():
        if line.startswith(("SCAN CHAINS", "SCAN CAPTURE", "SCAN PROTOCOL", "SCAN MACROS")):
            print(line)

    # unknown captures by register, the full list in the work folder
    unknown = []
    for match in re.finditer(r"^SCAN UNKNOWN chain (\d+) position (\d+)", text, re.M):
        chain, position = int(match.group(1)), int(match.group(2))
        flops = members.get(chain, [])
        if not 1 <= position <= len(flops):
            problems.append(f"unknown capture at chain {chain} position {position}, outside the report")
            continue
        unknown.append((chain, position, flops[position - 1]))
    # The macros are held in test mode and read behind the memory bypass, so no captured bit
    # may be unknown.
    if unknown:
        problems.append(f"{len(unknown)} unknown captured bits, such as {unknown[0][2]} "
                        f"(chain {unknown[0][0]} position {unknown[0][1]})")
    captures = re.findall(r"^SCAN CAPTURE group \d+ changed \d+ unknown (\d+)$", text, re.M)
    if len(captures) != 4:
        problems.append(f"{len(captures)} capture lines in the log, not 4")
    elif sum(int(count) for count in captures) != len(unknown):
        problems.append("the capture lines and the list of unknown bits disagree")
    registers = {}
    for chain, position, name in unknown:
        register = re.sub(r"\[\d+\](\$_[A-Z_]+_)?$", "", name)
        registers.setdefault(register, []).append(chain // (CHAINS // 4))
    with open(work / "unknown.txt", "w") as listing:
        for chain, position, name in unknown:
            listing.write(f"{chain} {position} {name}\n")
    for register, groups in sorted(registers.items()):
        by_group = ", ".join(f"group {group} {groups.count(group)}" for group in sorted(set(groups)))
        print(f"SCAN UNKNOWN {register}: {len(groups)} bits ({by_group})")
    print(f"SCAN UNKNOWN {len(unknown)} captured bits in all")
    print(f"netlist {netlist}, {seconds:.0f} s, log {work / 'scan.log'}")
    netlist_sim.finish("scan-sim", problems)


if __name__ == "__main__":
    netlist_sim.main_guard(main)
