#!/usr/bin/env python3
"""Copies of a final DEF and GDS with one decap (or, in a layout without decap, one inverter) moved by a site."""

import argparse
import pathlib
import re
import sys

import klayout.db as db

SITE_WIDTH = 480


def pick_cell(text):
    for master in (r"sg13g2_decap_\d+", r"sg13g2_inv_1"):
        found = re.findall(r"^ *- (\S+) (" + master + r") .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+) ;",
                           text, re.M)
        if found:
            found.sort()
            name, master, x, y, orient = found[len(found) // 2]
            return name, master, int(x), int(y), orient
    sys.exit("bad base: the DEF has neither a decap nor an inverter")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # DEF copy
    text = pathlib.Path(args.def_file).read_text()
    name, master, x, y, orient = pick_cell(text)
    line = re.compile(r"^( *- " + re.escape(name) + r" .*?\( )" + f"{x} {y}" + r"( \) .*)$", re.M)
    text, count = line.subn(lambda match: f"{match.group(1)}{x + SITE_WIDTH} {y}{match.group(2)}", text)
    if count != 1:
        sys.exit(f"bad base: {name} found {count} times in the DEF")
    (out / "moved.def").write_text(text)

    # GDS copy, the same instance found by the lower left corner of its placement
    layout = db.Layout()
    layout.read(args.gds)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    if round(1 / (units * layout.dbu)) != 1:
        sys.exit(f"bad base: DEF units {units} against a GDS unit of {layout.dbu} um")
    top = layout.top_cells()[0]
    boundary = layout.find_layer(189, 4)
    best, distance = None, None
    for instance in top.each_inst():
        if instance.cell.name != master:
            continue
        box = instance.cell.bbox_per_layer(boundary).transformed(instance.cplx_trans) if boundary is not None \
            else instance.bbox()
        offset = abs(box.left - x) + abs(box.bottom - y)
        if distance is None or offset < distance:
            best, distance = instance, offset
    if best is None or distance != 0:
        sys.exit(f"bad base: no {master} in the GDS at {x} {y}")
    best.transform(db.Trans(SITE_WIDTH, 0))
    layout.write(str(out / "moved.gds"))
    print(f"bad base: {name} ({master}, {orient}) moved from {x} {y} by {SITE_WIDTH} DEF units "
          f"in {out / 'moved.def'} and {out / 'moved.gds'}")


if __name__ == "__main__":
    main()
