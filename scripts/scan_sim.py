#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist through every chain."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import bypass_words
import macro_logic
import netlist_sim
import scan_chains

CHAINS = 16
GROUPS = 4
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


def check_groups(text, chains, members):
    """Each flop's group in the run, from the edges that its clock saw, against the note."""
    problems = []
    seen = {}
    for match in re.finditer(r"^SCAN GROUP rbd_scan_tb\.dut\.(\S+)\.u_group_check (\d+) (\d+) (\d+) (\d+)$", text, re.M):
        edges = [int(count) for count in match.group(2, 3, 4, 5)]
        seen[match.group(1)] = [group for group, count in enumerate(edges) if count > 0]
    noted = {flop: (index, chain["group"]) for index, chain in chains.items() for flop in chain["flops"]}
    for index in range(CHAINS):
        if chains.get(index, {}).get("flops") != members.get(index):
            problems.append(f"chain {index}: the note and the chain report list different flops")
    disagree = []
    for flop, (index, group) in sorted(noted.items(), key=lambda item: item[1]):
        groups = seen.get(flop)
        if groups is None:
            problems.append(f"{flop}: no clock edge count in the log")
        elif groups != [group]:
            disagree.append((flop, index, group, groups))
    unlisted = sorted(set(seen) - set(noted))
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops in the run are on no chain of the note, such as {unlisted[0]}")
    by_chain = {}
    for flop, index, group, groups in disagree:
        by_chain.setdefault((index, group, tuple(groups)), []).append(flop)
    for (index, group, groups), flops in sorted(by_chain.items()):
        clocked = ", ".join(str(value) for value in groups) or "none"
        problems.append(f"chain {index}: {len(flops)} flops clocked in group {clocked}, the note says group {group} "
                        f"(such as {flops[0]})")
    print(f"SCAN GROUPS {len(seen)} flops clocked, {len(noted)} in the note, {len(disagree)} in another group")
    return problems


def compare_bypass(text, wrappers, chains, pulses, captures, listing):
    """Each data-out flop's capture against the table's word, from the kept nets sampled
    just before its group's capture pulse. The first capture is read from the unloaded
    chains, and every capture from the flops' outputs as well."""
    problems = list(wrappers.problems)
    samples = {}
    pulse_group = {}
    for match in re.finditer(r"^SCAN BYPASS pulse (\d+) group (\d+) (\S+) (\w+) ([01xz]+)$", text, re.M):
        pulse = int(match.group(1))
        pulse_group[pulse] = int(match.group(2))
        samples[(pulse, match.group(3), match.group(4))] = match.group(5)[::-1]
    outputs = {(int(match.group(1)), match.group(2)): match.group(3)[::-1]
               for match in re.finditer(r"^SCAN BYPASS round (\d+) (\S+) dout ([01xz]+)$", text, re.M)}
    unloaded = {int(match.group(1)): match.group(2)
                for match in re.finditer(r"^SCAN CAPTURED (\d+) ([01xz]+)$", text, re.M)}
    for round_index in range(captures):
        for group, pulse in sorted(pulses.items()):
            if pulse_group.get(GROUPS * round_index + pulse) != group:
                problems.append(f"capture {round_index + 1}: pulse {pulse} clocked group "
                                f"{pulse_group.get(GROUPS * round_index + pulse)}, the note says group {group}")
    place = {flop: (index, position, chain["group"])
             for index, chain in chains.items() for position, flop in enumerate(chain["flops"], 1)}

    rows = []
    seen = {}
    enables = {}
    folds = {}
    apart = 0
    for word in wrappers.words:
        compared = 0
        differ = {}
        unknown = []
        missing = []
        for bit, flop in enumerate(word["flops"]):
            if flop not in place:
                problems.append(f"{word['wrapper']} bit {bit}: {flop} is on no chain of the note")
                continue
            index, position, group = place[flop]
            for capture in range(1, captures + 1):
                pulse = GROUPS * (capture - 1) + pulses[group]
                values = []
                for term in word["bits"][bit]:
                    single = term in bypass_words.SINGLE_TERMS
                    sample = samples.get((pulse, word["wrapper"], term))
                    if sample is None or len(sample) != (1 if single else len(word["nets"][term] or [])):
                        values = None
                        break
                    values.append(sample[0 if single else bit])
                output = outputs.get((capture, word["wrapper"]), "")[bit:bit + 1]
                got = unloaded.get(index, "")[position - 1:position] if capture == 1 else output
                if values is None or not got or not output:
                    missing.append(bit)
                    continue
                if any(value not in "01" for value in values + [got, output]):
                    unknown.append(bit)
                    continue
                if output != got:
                    apart += 1
                expected = 0
                for term, value in zip(word["bits"][bit], values):
                    expected ^= int(value)
                    seen.setdefault(term, [0, 0])[int(value)] += 1
                    if term in bypass_words.SINGLE_TERMS:
                        enables.setdefault((word["wrapper"], term), set()).add(value)
                    if term != "din":
                        folds.setdefault((word["wrapper"], bit, term), set()).add(value)
                compared += 1
                if int(got) != expected:
                    differ.setdefault(bit, []).append(capture)
                rows.append(f"{capture} {word['wrapper']} {bit} {flop} chain {index} position {position} group {group} "
                            f"pulse {pulse} {'^'.join(word['bits'][bit])} {''.join(values)} expected {expected} "
                            f"captured {got}")
        print(f"SCAN BYPASS {word['wrapper']}: {len(word['flops'])} bits in {captures} captures, {compared} compared, "
              f"{sum(len(rounds) for rounds in differ.values())} differ")
        if missing:
            problems.append(f"{word['wrapper']}: {len(missing)} bits not compared, with no sample of a term or no "
                            f"capture in the log (bits {missing[0]} to {missing[-1]})")
        if unknown:
            problems.append(f"{word['wrapper']}: {len(unknown)} bits not compared, with an unknown term or capture "
                            f"(bits {unknown[0]} to {unknown[-1]})")
        if differ:
            rounds = sorted({capture for found in differ.values() for capture in found})
            problems.append(f"{word['wrapper']}: captured bits {', '.join(str(bit) for bit in sorted(differ))} differ "
                            f"from the bypass word of the kept nets (captures {', '.join(map(str, rounds))})")
    if apart:
        problems.append(f"{apart} data-out bits of the first capture read differently from the flops' outputs "
                        "and from the unloaded chains")
    width = sum(len(word["flops"]) for word in wrappers.words)
    print(f"SCAN BYPASS {len(rows)} of {width * captures} captured data-out bits compared ({width} bits in "
          f"{captures} captures)")
    print("SCAN BYPASS terms at 0 and at 1: " + ", ".join(f"{term} {low} and {high}"
                                                          for term, (low, high) in sorted(seen.items())))
    held = [f"{term} of {wrapper} at {values.pop()}" for (wrapper, term), values in sorted(enables.items())
            if len(values) == 1]
    print(f"SCAN BYPASS enables at one value in every capture: {', '.join(held) if held else 'none'}")
    # A fold term that never took 1 would not be missed if it were lost, so every fold term
    # of every bit must take both values.
    single = [f"{term} of {wrapper} bit {bit}" for (wrapper, bit, term), values in sorted(folds.items())
              if len(values) < 2]
    print(f"SCAN BYPASS {len(folds) - len(single)} of {len(folds)} fold terms compared at 0 and at 1")
    if single:
        problems.append(f"{len(single)} fold terms compared at one value only, such as {single[0]}")
    listing.write_text("\n".join(rows) + "\n")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="stitched Verilog netlist")
    source.add_argument("--def", dest="def_file", help="stitched DEF, written out as Verilog first")
    parser.add_argument("--chains", required=True, help="chain report of the stitcher")
    parser.add_argument("--note", help="chain note of the layout, for each flop's group and the capture pulses")
    parser.add_argument("--spec", help="specification with the table of the bypass words")
    parser.add_argument("--work", default="build/verif/scan")
    parser.add_argument("--bad-protocol", action="store_true", help="break the scan_en protocol on purpose")
    parser.add_argument("--shift-cycles", type=int, default=0,
                        help="shift N cycles of random data per chain instead of the load, capture and unload")
    parser.add_argument("--vcd", help="activity of the shift window, cut from the run's VCD")
    args = parser.parse_args()
    if args.vcd and args.shift_cycles < 1:
        parser.error("--vcd needs --shift-cycles")
    if not args.shift_cycles and not (args.note and args.spec and args.def_file):
        parser.error("a capture run needs --def, --note and --spec")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lengths, members, synchronizers = read_chains(args.chains)
    if not 2 <= len(synchronizers) <= MAX_SYNCHRONIZERS:
        raise netlist_sim.CheckError(f"{args.chains}: found {len(synchronizers)} reset synchronizer flops")
    if args.netlist:
        netlist = netlist_sim.require_file(args.netlist, "netlist")
    else:
        netlist = netlist_sim.netlist_from_def(args.def_file, work)

    # The kept wrapper nets that the table folds, found by structure in the layout
    probe = work / "rbd_scan_probe.sv"
    if args.shift_cycles:
        bypass_words.empty_probe(probe)
    else:
        chains_noted, pulses = bypass_words.read_note(args.note)
        kinds = bypass_words.read_table(args.spec)
        try:
            layout = scan_chains.Layout(args.def_file, *macro_logic.read_views())
            logic = macro_logic.Logic(layout)
            wrappers = bypass_words.Wrappers(logic, kinds)
            capture = bypass_words.Capture(logic, chains_noted, pulses)
        except (scan_chains.Broken, macro_logic.Broken) as error:
            raise netlist_sim.CheckError(str(error))

        # Loads after the first capture, chosen so that every fold term of every bit takes
        # 0 and 1 before its capture pulse
        loads, unreached = capture.plan(wrappers)
        capture_count = 1 + len(loads)
        print(f"SCAN LOADS {len(loads)} further captures, with {', '.join(str(len(load)) for load in loads)} "
              f"flops chosen; {len(unreached)} term values reached by none")
        wrappers.probe(probe, args.def_file, loads, capture.place)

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
    if not args.shift_cycles:
        plusargs.append(f"+captures={capture_count}")
    if args.shift_cycles:
        plusargs.append(f"+shift_cycles={args.shift_cycles}")
        plusargs += [f"+chain_length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    raw = work / "shift_raw.vcd"
    if args.vcd:
        plusargs += ["-vcd", str(raw)]

    sources = netlist_sim.kit_models() + [str(netlist), str(probe)] + netlist_sim.bench(
        "rbd_scan_enable_check", "rbd_macro_pin_check", "rbd_scan_group_check", "rbd_scan_tb")
    code, text, seconds = netlist_sim.simulate("rbd_scan_tb", sources, plusargs, work / "scan.log", gates=True,
                                               timeout_s=3600)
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
        if line.startswith(("SCAN CHAINS", "SCAN CAPTURE group", "SCAN PROTOCOL", "SCAN MACROS")):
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

    problems += check_groups(text, chains_noted, members)
    problems += [f"no load sets net {net} to {want ^ inverted} before pulse {pulse}"
                 for net, inverted, pulse, want in unreached[:10]]
    problems += compare_bypass(text, wrappers, chains_noted, pulses, capture_count, work / "bypass.txt")
    print(f"netlist {netlist}, {seconds:.0f} s, log {work / 'scan.log'}")
    netlist_sim.finish("scan-sim", problems)


if __name__ == "__main__":
    netlist_sim.main_guard(main)
