#!/usr/bin/env python3
"""Writes faulty copies of a routed DEF, each of which one of the own layout checks must fail."""

import argparse
import pathlib
import re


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


CASES = {
    "hold_renamed": rename_hold_buffers,
    "clock_unhooked": unhook_macro_clock,
    "one_tap": keep_one_supply_tap,
    "reset_unhooked": unhook_counter_reset,
    "macro_flipped": flip_macro,
    "scan_cut": cut_scan_connection,
    "cluster_removed": remove_spare_cluster,
    "wire_moved": move_signal_wire,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="+", choices=sorted(CASES), help="cases to write, all by default")
    args = parser.parse_args()
    text = pathlib.Path(args.def_file).read_text()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.only or CASES:
        changed = CASES[name](text)
        if changed == text:
            raise SystemExit(f"bad layouts: {name} changed nothing")
        (out / f"{name}.def").write_text(changed)
        print(f"bad layouts: wrote {out / name}.def")


if __name__ == "__main__":
    main()
