#!/usr/bin/env python3
"""Base record of a routed layout: the layers below Metal1 and every placed instance."""

import argparse
import collections
import fnmatch
import hashlib
import multiprocessing
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")

# Fill and decap cells carry no net, so they are recorded by place alone. Their names
# count up in insertion order and say nothing about the base.
UNNAMED_MASTERS = "sg13g2_fill_*,sg13g2_decap_*"


def fail(message):
    sys.exit(f"base record: {message}")


# Kit layer names
def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer table {path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source") or ""
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    metal_numbers = {}
    for (layer, _), name in names.items():
        if name.split(".")[0] in METAL_LAYERS:
            metal_numbers[layer] = name.split(".")[0]
    missing = set(METAL_LAYERS) - set(metal_numbers.values())
    if missing:
        fail(f"the layer table names no {', '.join(sorted(missing))}")
    return names, metal_numbers


# Layer digests
layout = None


def load_layout(path):
    global layout
    layout = db.Layout()
    layout.read(path)


def layer_key(layer_index):
    info = layout.get_info(layer_index)
    return info.layer, info.datatype


def top_cell(gds):
    tops = gds.top_cells()
    if len(tops) != 1:
        fail(f"the GDS has {len(tops)} top cells")
    return tops[0]


def layer_digest(layer_index):
    top = top_cell(layout)
    region = db.Region(top.begin_shapes_rec(layer_index))
    region.merge()
    polygons = sorted(polygon.to_s() for polygon in region.each())
    texts = sorted(f"{text.string} {text.x} {text.y}"
                   for text in db.Texts(top.begin_shapes_rec(layer_index)).each())
    digest = hashlib.sha256()
    for line in polygons:
        digest.update(line.encode() + b"\n")
    digest.update(b"texts\n")
    for line in texts:
        digest.update(line.encode() + b"\n")
    area = region.area() * layout.dbu * layout.dbu
    return layer_index, len(polygons), len(texts), area, digest.hexdigest()


def gds_section(path, names, metal_numbers, jobs):
    load_layout(path)
    top = top_cell(layout)
    base, metal = [], set()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if top.bbox_per_layer(layer_index).empty():
            continue
        if info.layer in metal_numbers:
            metal.add(info.layer)
        else:
            base.append(layer_index)

    # Cont and Activ take most of the time, so they are started first.
    heavy = ("Cont.", "Activ.", "GatPoly.")
    base.sort(key=lambda index: not names.get(layer_key(index), "").startswith(heavy))
    if jobs > 1:
        with multiprocessing.Pool(jobs, initializer=load_layout, initargs=(path,)) as pool:
            results = pool.map(layer_digest, base, chunksize=1)
    else:
        results = [layer_digest(index) for index in base]

    lines = [f"gds_dbu {layout.dbu:g}", f"gds_top {top.name}"]
    for layer in sorted(metal):
        lines.append(f"metal {layer} {metal_numbers[layer]}")
    layer_lines = []
    for layer_index, polygons, texts, area, digest in results:
        key = layer_key(layer_index)
        name = names.get(key, "unnamed")
        layer_lines.append((key, f"layer {key[0]}/{key[1]} {name} polygons {polygons} "
                                 f"texts {texts} area_um2 {area:.6f} sha256 {digest}"))
    lines += [line for _, line in sorted(layer_lines)]
    return lines, masters_in_gds(top)


def masters_in_gds(top):
    counts = collections.Counter()
    for instance in top.each_inst():
        members = instance.na * instance.nb if instance.is_regular_array() else 1
        counts[instance.cell.name] += members
    return counts


# DEF components
def def_section(path, unnamed_patterns):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the DEF {path}: {error}")
    header, components, declared, statement = [], [], None, []
    with handle:
        in_components = False
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "DESIGN":
                    header.append(f"design {words[1]}")
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    header.append(f"def_units {words[3]}")
                elif words[0] == "DIEAREA":
                    header.append("die " + " ".join(word for word in words[1:] if word not in "();"))
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement[-1] == ";":
                components.append(parse_component(statement))
                statement = []
    if declared is None:
        fail(f"no COMPONENTS section in {path}")
    if statement or len(components) != declared:
        fail(f"{path} declares {declared} components and {len(components)} were read")
    if len(header) != 3:
        fail(f"{path} lacks its DESIGN, UNITS or DIEAREA line")

    by_master = collections.defaultdict(list)
    for name, master, place in components:
        by_master[master].append((name, place))
    lines = []
    for master in sorted(by_master):
        members = by_master[master]
        lines.append(f"master {master} {len(members)}")
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in unnamed_patterns):
            rows = sorted((place[1], place[0], place[2]) for _, place in members)
            lines += [f"  {x} {y} {orient}" for y, x, orient in rows]
        else:
            lines += [f"  {name} {' '.join(map(str, place))}" for name, place in sorted(members)]
    return header, lines, collections.Counter(master for _, master, _ in components)


def parse_component(words):
    if words[0] != "-" or len(words) < 4:
        fail(f"unreadable component: {' '.join(words)}")
    name, master = words[1], words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                fail(f"unreadable place of {name}")
            return name, master, (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if word == "UNPLACED":
            return name, master, ("unplaced", "-", "-")
    fail(f"component {name} has no place")


def write(args):
    names, metal_numbers = read_layer_names(args.layers)
    for path in (args.gds, args.def_file):
        if not pathlib.Path(path).is_file():
            fail(f"missing input {path}")
    header, instance_lines, def_masters = def_section(args.def_file, args.unnamed.split(","))
    layer_lines, gds_masters = gds_section(args.gds, names, metal_numbers, args.jobs)

    # The two files must be of the same layout.
    for master, count in sorted(def_masters.items()):
        if gds_masters.get(master, 0) != count:
            fail(f"{master}: {count} instances in the DEF and {gds_masters.get(master, 0)} in the GDS")

    lines = ["# Base record of the layout: the digest of each GDS layer below Metal1 and every",
             "# instance with its place and orientation. Written by scripts/base_record.py",
             "# (make base-record) and compared with a rebuild by make base-check.",
             *header, *layer_lines, f"instances {sum(def_masters.values())}", *instance_lines]
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    base_count = sum(line.startswith("layer ") for line in layer_lines)
    print(f"base record: {out}, {base_count} base layers, {sum(def_masters.values())} instances, "
          f"{out.stat().st_size} bytes")


# Comparison
def read_record(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    fields, layers, instances = {}, {}, collections.Counter()
    master = None
    for line in lines:
        if not line or line.startswith("#"):
            continue
        if line.startswith("  "):
            if master is None:
                fail(f"{path}: instance line before any master: {line}")
            instances[f"{master} {line.strip()}"] += 1
            continue
        words = line.split()
        if words[0] == "layer":
            layers[f"{words[1]} {words[2]}"] = " ".join(words[3:])
        elif words[0] == "master":
            master = words[1]
        elif words[0] == "metal":
            fields[f"metal {words[1]}"] = words[2]
        else:
            fields[words[0]] = " ".join(words[1:])
    if not layers or not instances or "design" not in fields:
        fail(f"{path} is not a complete base record")
    return fields, layers, instances


def compare(args):
    committed = read_record(args.committed)
    built = read_record(args.built)
    differences = []
    for key in sorted(set(committed[0]) | set(built[0])):
        if committed[0].get(key) != built[0].get(key):
            differences.append(f"{key}: {committed[0].get(key, 'none')} -> {built[0].get(key, 'none')}")
    for key in sorted(set(committed[1]) | set(built[1])):
        if committed[1].get(key) != built[1].get(key):
            differences.append(f"layer {key}: {committed[1].get(key, 'none')} -> {built[1].get(key, 'none')}")
    removed = sorted((committed[2] - built[2]).elements())
    added = sorted((built[2] - committed[2]).elements())
    print(f"base check: {len(differences)} header or layer differences, {len(removed)} instances "
          f"only in {args.committed}, {len(added)} only in {args.built}")
    for line in differences[:args.show]:
        print(f"  {line}")
    for line in removed[:args.show]:
        print(f"  - {line}")
    for line in added[:args.show]:
        print(f"  + {line}")
    if differences or removed or added:
        sys.exit(1)
    print("base check: the rebuilt base equals the record")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write_parser = commands.add_parser("write")
    write_parser.add_argument("--gds", required=True)
    write_parser.add_argument("--def", dest="def_file", required=True)
    write_parser.add_argument("--layers", required=True, help="the kit's layer table (.lyp)")
    write_parser.add_argument("--out", required=True)
    write_parser.add_argument("--jobs", type=int, default=2)
    write_parser.add_argument("--unnamed", default=UNNAMED_MASTERS)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("committed")
    compare_parser.add_argument("built")
    compare_parser.add_argument("--show", type=int, default=20)
    args = parser.parse_args()
    write(args) if args.command == "write" else compare(args)


if __name__ == "__main__":
    main()
