#!/usr/bin/env python3
"""Calibration of the layout flow's extraction against sign-off's, corner by corner.

Reads the flow's SPEF of a routed layout and sign-off's SPEF of the same layout at each
corner, and compares every signal net present in both: total capacitance (ground and
coupling, as the *D_NET line gives it) and total resistance (sum of the *RES section).
The factors that take the flow's figures to sign-off's are the ratios of the sums over
all common nets; the median and the 10th and 90th percentiles of the per-net ratios show
how far one factor serves every net.

    rc_calibration.py --flow FLOW.spef --signoff slow=SLOW.spef --signoff fast=FAST.spef \
        [--signoff typ=TYP.spef] --out REPORT.txt

The report ends with one line per corner, 'factor CORNER C R', that flow/rc_corners.tcl
takes as its settings. A net that is in one file only is counted and listed in the report;
a file with no *D_NET, an unknown unit or a malformed line stops the script.
"""

import argparse
import statistics
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class SpefError(Exception):
    pass


def read_spef(path):
    """Per net: (total capacitance in pF, total resistance in ohm)."""
    name_map = {}
    nets = {}
    c_scale = r_scale = None
    section = None
    net = None
    cap = res = 0.0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key == "*C_UNIT" or key == "*R_UNIT":
                if len(words) != 3 or words[2].upper() not in UNITS:
                    raise SpefError(f"{path}:{number}: unit not understood: {line.strip()}")
                scale = float(words[1]) * UNITS[words[2].upper()]
                if key == "*C_UNIT":
                    c_scale = scale / 1e-12
                else:
                    r_scale = scale
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit():
                name_map[key] = words[1].replace("\\", "")
            elif key == "*D_NET":
                if c_scale is None or r_scale is None:
                    raise SpefError(f"{path}:{number}: *D_NET before the units")
                name = name_map.get(words[1], words[1]).replace("\\", "")
                net = name
                cap = float(words[2]) * c_scale
                res = 0.0
                section = "net"
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*CAP"):
                section = key[1:].lower()
            elif key == "*END":
                if net is None:
                    raise SpefError(f"{path}:{number}: *END outside a net")
                nets[net] = (cap, res)
                net = None
                section = None
            elif section == "res":
                if len(words) != 4:
                    raise SpefError(f"{path}:{number}: resistor line not understood: {line.strip()}")
                res += float(words[3]) * r_scale
    if not nets:
        raise SpefError(f"{path}: no *D_NET found")
    return nets


def percentile(values, fraction):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, int(round(fraction * (len(ordered) - 1)))))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", action="append", required=True, help="CORNER=SPEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        flow = read_spef(args.flow)
        lines = [f"RC calibration: flow extraction {args.flow}",
                 f"  {len(flow)} nets, {sum(c for c, _ in flow.values()):.1f} pF in all", ""]
        factors = []
        for entry in args.signoff:
            corner, _, path = entry.partition("=")
            if not path:
                raise SpefError(f"--signoff {entry}: expected CORNER=SPEF")
            signoff = read_spef(path)
            common = sorted(set(flow) & set(signoff))
            only_flow = sorted(set(flow) - set(signoff))
            only_signoff = sorted(set(signoff) - set(flow))
            if not common:
                raise SpefError(f"{path}: no net in common with {args.flow}")
            c_flow = sum(flow[n][0] for n in common)
            c_signoff = sum(signoff[n][0] for n in common)
            r_flow = sum(flow[n][1] for n in common)
            r_signoff = sum(signoff[n][1] for n in common)
            c_ratios = [signoff[n][0] / flow[n][0] for n in common if flow[n][0] > 1e-4]
            r_ratios = [signoff[n][1] / flow[n][1] for n in common if flow[n][1] > 1.0]
            c_factor = c_signoff / c_flow
            r_factor = r_signoff / r_flow
            lines += [
                f"{corner}: sign-off extraction {path}",
                f"  nets in common {len(common)}, in the flow's only {len(only_flow)}, "
                f"in sign-off's only {len(only_signoff)}",
                f"  capacitance  flow {c_flow:10.1f} pF  sign-off {c_signoff:10.1f} pF  factor {c_factor:.4f}  "
                f"per net median {statistics.median(c_ratios):.4f} "
                f"(10% {percentile(c_ratios, 0.1):.4f}, 90% {percentile(c_ratios, 0.9):.4f}, {len(c_ratios)} nets)",
                f"  resistance   flow {r_flow / 1e6:10.3f} Mohm sign-off {r_signoff / 1e6:10.3f} Mohm factor {r_factor:.4f}  "
                f"per net median {statistics.median(r_ratios):.4f} "
                f"(10% {percentile(r_ratios, 0.1):.4f}, 90% {percentile(r_ratios, 0.9):.4f}, {len(r_ratios)} nets)",
            ]
            for name in only_flow[:5] + only_signoff[:5]:
                lines.append(f"  in one file only: {name}")
            lines.append("")
            factors.append(f"factor {corner} {c_factor:.4f} {r_factor:.4f}")
        lines += factors
    except (OSError, ValueError, SpefError) as error:
        print(f"rc calibration: FAIL {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
