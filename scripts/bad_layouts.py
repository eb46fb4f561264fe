#!/usr/bin/env python3
"""Writes faulty copies of a routed DEF, each of which one of the own layout checks must fail."""

import argparse
import pathlib
import re
import sys
from collections import Counter, defaultdict

import bypass_words
import macro_logic
import netlist_sim
import scan_chains


def rename_hold_buffers(text):
    # hold buffers under another name, which the hold-share rule no longer sees
    return re.sub(r"(?<![\w.\\])hold(\d+)(?![\w])", r"spare\1", text)


def unhook_macro_clock(text, macro="u_profile0.u_macro"):
    # one SRAM's clock pin left off its net
    pattern = re.compile(r" \( " + re.escape(macro) + r" A_CLK \)")
    if not pattern.search(text):
        raise SystemExit(f"bad layouts: no A_CLK connection of {macro}")
    return pattern.sub("", text, count=1)


def keep_one_supply_tap(text, net="VDD"):
    # the VDD pin with its first tap only
    start = re.search(r"^ *- " + net + r" \+ NET " + net + r" .*$", text, re.M)
    if not start:
        raise SystemExit(f"bad layouts: no pin {net}")
    end = text.index(";", start.end())
    block = text[start.end():end]
    ports = block.split("+ PORT")
    if len(ports) < 3:
        raise SystemExit(f"bad layouts: pin {net} has fewer than two taps")
    return text[:start.end()] + "+ PORT".join(ports[:2]) + "\n" + text[end:]


def unhook_counter_reset(text, flop=r"u_test_clock.phase_count\[0\]$_DFF_PN0_"):
    # the shift-phase counter's first flop with its reset pin left open
    pattern = " ( " + flop + " RESET_B )"
    if pattern not in text:
        raise SystemExit(f"bad layouts: no RESET_B connection of {flop}")
    return text.replace(pattern, "", 1)


def flip_macro(text, macro="u_profile0.u_macro"):
    # one SRAM mirrored, with its pins turned away from the logic
    pattern = re.compile(r"(- " + re.escape(macro) + r" \S+ \+ FIXED \( \d+ \d+ \) )N ;")
    if not pattern.search(text):
        raise SystemExit(f"bad layouts: {macro} is not placed in orientation N")
    return pattern.sub(r"\1FS ;", text, count=1)


def cut_scan_connection(text):
    # one flop's scan data pin taken off its net, a third of the way through the design
    connections = list(re.finditer(r" \( (\S+) SCD \)", text))
    if not connections:
        raise SystemExit("bad layouts: no SCD connection")
    cut = connections[len(connections) // 3]
    print(f"bad layouts: SCD of {cut.group(1)} cut")
    return text[:cut.start()] + text[cut.end():]


def remove_spare_cluster(text):
    # The spare cluster farthest from its nearest neighbour goes, with its cells and pins,
    # which leaves row sites beyond the reach of every other cluster.
    places = {}
    for match in re.finditer(r"^ *- (spare_(\d+)_\S+) \S+ .*?\( (\d+) (\d+) \)", text, re.M):
        places.setdefault(match.group(2), []).append((int(match.group(3)), int(match.group(4))))
    if len(places) < 2:
        raise SystemExit("bad layouts: fewer than two spare clusters")
    centres = {key: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for key, points in places.items()}

    def isolation(key):
        x, y = centres[key]
        return min(abs(x - ox) + abs(y - oy) for other, (ox, oy) in centres.items() if other != key)

    cluster = max(sorted(centres), key=isolation)
    print(f"bad layouts: spare cluster spare_{cluster} removed")
    text = re.sub(r"^ *- spare_" + cluster + r"_\S+ [^;]*;\n", "", text, flags=re.M)
    text = re.sub(r" \( spare_" + cluster + r"_\S+ \S+ \)", "", text)
    count = len(re.findall(r"^ *- ", text.split("END COMPONENTS")[0].split("\nCOMPONENTS")[1], re.M))
    return re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count} ;", text, count=1, flags=re.M)


def move_signal_wire(text, track=420):
    # One horizontal Metal3 segment of a signal net, halfway through NETS, moved north by a
    # track. Its connections stay, so a wiring comparison with the original must name it.
    nets = text.index("\nNETS ")
    segments = list(re.finditer(r"^      NEW Metal3 \( (\d+) (\d+) \) \( (\d+) \* \)$", text[nets:], re.M))
    for segment in segments[len(segments) // 2:]:
        start = nets + segment.start()
        header = text.rindex("\n    - ", 0, start)
        name, statement = text[header:].split()[1], text[header:text.index("\n", header + 1)]
        if "+ USE SIGNAL" in statement and not name.startswith("spare_"):
            break
    else:
        raise SystemExit("bad layouts: no horizontal Metal3 segment of a signal net")
    x1, y, x2 = segment.group(1), int(segment.group(2)), segment.group(3)
    print(f"bad layouts: moved a wire of net {name} from y {y} to {y + track} on Metal3")
    moved = f"      NEW Metal3 ( {x1} {y + track} ) ( {x2} * )"
    return text[:start] + moved + text[nets + segment.end():]


# Netlist faults of the memory wrappers, found by structure: the named pins move to the net
# of a tie cell that the case adds.

def net_statements(text):
    """Span of every net's statement in NETS, by the net's name without escapes."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    spans = {}
    for match in re.finditer(r"^ *- (\S+)", text[start:end], re.M):
        close = text.index(";", start + match.end())
        spans[scan_chains.unescape(match.group(1))] = (start + match.start(), close)
    return spans


def move_pins(text, layout, moves, prefix):
    """Move each (instance, pin) to a new net: to the output of a tie cell added for a
    value 0 or 1, or to the net of another (instance, pin)."""
    spans = net_statements(text)
    cuts = []
    joined = defaultdict(list)
    for instance, pin, target in moves:
        net = layout.pin_net.get((instance, pin))
        if net not in spans:
            raise SystemExit(f"bad layouts: no net on {instance} {pin}")
        first, last = spans[net]
        for connection in re.finditer(r"\( (\S+) (\S+) \)", text[first:last]):
            if (scan_chains.unescape(connection.group(1)), scan_chains.unescape(connection.group(2))) == (instance, pin):
                cuts.append((first + connection.start() - 1, first + connection.end()))
                joined[target].append(connection.group(0))
                break
        else:
            raise SystemExit(f"bad layouts: {instance} {pin} not found on net {net}")
    for first, last in sorted(cuts, reverse=True):
        text = text[:first] + text[last:]

    cells = []
    nets = []
    for target, connections in joined.items():
        if target in (0, 1):
            cell, master, output = (f"{prefix}_tie_high", "sg13g2_tiehi", "L_HI") if target else \
                (f"{prefix}_tie_low", "sg13g2_tielo", "L_LO")
            cells.append(f"    - {cell} {master} ;\n")
            nets.append(f"    - {cell}_net ( {cell} {output} ) {' '.join(connections)} + USE SIGNAL ;\n")
        else:
            other = layout.pin_net.get(target)
            if other not in spans:
                raise SystemExit(f"bad layouts: no net on {target[0]} {target[1]}")
            spans = net_statements(text)
            first, _ = spans[other]
            header = re.match(r" *- \S+", text[first:])
            text = text[:first + header.end()] + " " + " ".join(connections) + text[first + header.end():]
    end = text.index("\nEND COMPONENTS")
    text = text[:end + 1] + "".join(cells) + text[end + 1:]
    end = text.index("\nEND NETS")
    text = text[:end + 1] + "".join(nets) + text[end + 1:]
    for section, added in (("COMPONENTS", len(cells)), ("NETS", len(nets))):
        count = int(re.search(r"^" + section + r" (\d+) ;", text, re.M).group(1))
        text = re.sub(r"^" + section + r" \d+ ;", f"{section} {count + added} ;", text, count=1, flags=re.M)
    return text


def hold_bypass(text, logic):
    # The bypass select held on A_DOUT: in every data bit of every wrapper, the cell that
    # A_DOUT feeds gets its test_mode input at the functional value.
    tree = logic.tree("test_mode")
    selects = logic.bypass_selects(tree, logic.mode_fixed())
    width = sum(len(logic.macro_pins(macro, "A_DOUT")) for macro in logic.macros)
    if len(logic.macros) != macro_logic.MACRO_COUNT or len(selects) != width:
        raise SystemExit(f"bad layouts: {len(selects)} bypass selects in {len(logic.macros)} macros, "
                         f"expected one for each of {width} bits in {macro_logic.MACRO_COUNT} macros")
    kinds = Counter((logic.layout.masters[instance], pin, value) for _, _, instance, pin, value in selects)
    print(f"bad layouts: bypass held on A_DOUT at {len(selects)} cells in {len(logic.macros)} macros: "
          + ", ".join(f"{count} {master} {pin}={value}" for (master, pin, value), count in sorted(kinds.items())))
    moves = [(instance, pin, value) for _, _, instance, pin, value in selects]
    return move_pins(text, logic.layout, moves, "bad_bypass")


def remove_gating(text, logic):
    # The wrapper gating removed: every input that test_mode decides in the fan-in of each
    # macro's A_MEN, A_BIST_MEN and A_BIST_EN gets its functional value.
    gates = logic.enable_gates(logic.mode_fixed())
    moves = sorted({(instance, pin, value) for _, _, instance, pin, value in gates})
    for macro in logic.macros:
        for pin_name in macro_logic.GATED_PINS:
            cells = sorted({instance for owner, name, instance, _, _ in gates if (owner, name) == (macro, pin_name)})
            print(f"bad layouts: {macro} {pin_name} ungated at {', '.join(cells)}")
    print(f"bad layouts: {len(moves)} gating inputs tied for {len(logic.macros)} macros")
    return move_pins(text, logic.layout, moves, "bad_gating")


def untap_pin(text, logic):
    # The first macro's A_WEN moved to the net of its A_BIST_WEN, which the bypass never sees
    macro = logic.macros[0]
    print(f"bad layouts: {macro} A_WEN moved to the net of its A_BIST_WEN")
    return move_pins(text, logic.layout, [(macro, "A_WEN", (macro, "A_BIST_WEN"))], "bad_untap")


def remove_fold_term(text, logic, samples, spec, expect):
    # One fold term of one bypass bit removed: the input through which the term enters that
    # bit's logic is tied to the value it has when the term is 0. The term is one that the
    # fault-free run sampled at 1 before one of the bit's capture pulses, so that the run's
    # patterns change a captured bit.
    try:
        wrappers = bypass_words.Wrappers(logic, bypass_words.read_table(spec))
    except netlist_sim.CheckError as error:
        raise SystemExit(f"bad layouts: {error}")
    sampled = defaultdict(set)
    for line in pathlib.Path(samples).read_text().splitlines():
        words = line.split()
        for term, value in zip(words[12].split("^"), words[13]):
            sampled[(words[1], int(words[2]), term)].add(value)
    for word in wrappers.words:
        for bit, flop in enumerate(word["flops"]):
            terms = word["bits"][bit]
            roots = [word["nets"][term][0 if term in bypass_words.SINGLE_TERMS else bit][0] for term in terms]
            cone = logic.backward_cone([logic.layout.pin_net[(flop, "D")]])
            for term, root in zip(terms[1:], roots[1:]):
                if "1" not in sampled[(word["wrapper"], bit, term)] or roots.count(root) > 1:
                    continue
                net, inverted = word["nets"][term][0 if term in bypass_words.SINGLE_TERMS else bit]
                polarity = {net: 0}
                pending = [net]
                while pending:
                    current = pending.pop()
                    for instance, pin in logic.loads[current]:
                        stage = logic.single_input(instance)
                        output = logic.outputs[instance][stage[1]] if stage else None
                        if stage and output not in polarity:
                            polarity[output] = polarity[current] ^ stage[2]
                            pending.append(output)
                entries = [(instance, pin, inverted ^ polarity[current]) for current in polarity
                           for instance, pin in logic.loads[current]
                           if current in cone and logic.combinational(instance)
                           and logic.single_input(instance) is None
                           and set(logic.outputs[instance].values()) & cone]
                if len(entries) != 1:
                    continue
                instance, pin, value = entries[0]
                print(f"bad layouts: {word['wrapper']} bit {bit} without its {term} term, {instance} "
                      f"({logic.layout.masters[instance]}) {pin} tied to {value}")
                pathlib.Path(expect).write_text(f"{word['wrapper']}: captured bits {bit} differ\n")
                return move_pins(text, logic.layout, [(instance, pin, value)], "bad_fold")
    raise SystemExit("bad layouts: no fold term sampled at 1 enters its bit's logic at one pin")


CASES = {
    "hold_renamed": rename_hold_buffers,
    "clock_unhooked": unhook_macro_clock,
    "one_tap": keep_one_supply_tap,
    "reset_unhooked": unhook_counter_reset,
    "macro_flipped": flip_macro,
    "scan_cut": cut_scan_connection,
    "cluster_removed": remove_spare_cluster,
    "wire_moved": move_signal_wire,
    "bypass_held": hold_bypass,
    "gating_removed": remove_gating,
    "pin_untapped": untap_pin,
}
STRUCTURAL = {"bypass_held", "gating_removed", "pin_untapped", "fold_removed"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="+", choices=sorted(CASES) + ["fold_removed"],
                        help="cases to write, all by default")
    parser.add_argument("--bypass-samples", help="the listing of a fault-free capture run, for fold_removed")
    parser.add_argument("--spec", help="specification with the table of the bypass words, for fold_removed")
    args = parser.parse_args()
    if "fold_removed" in (args.only or []) and not (args.bypass_samples and args.spec):
        parser.error("fold_removed needs --bypass-samples and --spec")
    text = pathlib.Path(args.def_file).read_text()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    logic = None
    for name in args.only or CASES:
        if name in STRUCTURAL:
            if logic is None:
                try:
                    layout = scan_chains.Layout(args.def_file, *macro_logic.read_views())
                    logic = macro_logic.Logic(layout)
                except (scan_chains.Broken, macro_logic.Broken) as error:
                    sys.exit(f"bad layouts: {error}")
            try:
                if name == "fold_removed":
                    changed = remove_fold_term(text, logic, args.bypass_samples, args.spec,
                                               out / "fold_removed.expect")
                else:
                    changed = CASES[name](text, logic)
            except (scan_chains.Broken, macro_logic.Broken) as error:
                sys.exit(f"bad layouts: {name}: {error}")
        else:
            changed = CASES[name](text)
        if changed == text:
            raise SystemExit(f"bad layouts: {name} changed nothing")
        (out / f"{name}.def").write_text(changed)
        print(f"bad layouts: wrote {out / name}.def")


if __name__ == "__main__":
    main()
