#!/usr/bin/env python3
"""GDS layers whose shapes differ between a base layout and its metal fix."""

import argparse
import multiprocessing
import pathlib
import sys
import time

import klayout.db as db

import base_record

# Both layouts are loaded before the workers fork, so that they share them.
loaded = {}


def layout_of(path):
    if path not in loaded:
        base_record.load_layout(path)
        loaded[path] = base_record.layout
    return loaded[path]


def digest(task):
    path, key = task
    layout = layout_of(path)
    index = layout.find_layer(key[0], key[1])
    base_record.layout = layout
    _, polygons, texts, area, sha = base_record.layer_digest(index)
    return path, key, (polygons, texts, area, sha)


def difference(task):
    base_path, fixed_path, key = task
    regions = []
    for path in (base_path, fixed_path):
        layout = layout_of(path)
        index = layout.find_layer(key[0], key[1])
        top = base_record.top_cell(layout)
        regions.append(db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region())
    changed = regions[0] ^ regions[1]
    changed.merge()
    dbu = layout_of(base_path).dbu
    return key, changed.count(), changed.area() * dbu * dbu


def layer_keys(path):
    layout = layout_of(path)
    top = base_record.top_cell(layout)
    keys = set()
    for index in layout.layer_indexes():
        if not top.bbox_per_layer(index).empty():
            keys.add(base_record.layer_key(index))
    return layout.dbu, top.name, keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base GDS")
    parser.add_argument("fixed", help="the fixed GDS")
    parser.add_argument("--layers", required=True, help="the kit's layer table (.lyp)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", help="also write the report here")
    args = parser.parse_args()

    start = time.time()
    lines, failures = [f"mask changes: base {args.base}", f"mask changes: fixed {args.fixed}"], []
    for path in (args.base, args.fixed, args.layers):
        if not pathlib.Path(path).is_file():
            failures.append(f"missing input {path}")
    if failures:
        finish(lines, failures, start, args.out)
    try:
        names, metal_numbers = base_record.read_layer_names(args.layers)
        base_dbu, base_top, base_keys = layer_keys(args.base)
        fixed_dbu, fixed_top, fixed_keys = layer_keys(args.fixed)
    except SystemExit as error:
        failures.append(str(error))
        finish(lines, failures, start, args.out)
    if base_dbu != fixed_dbu or base_top != fixed_top:
        failures.append(f"top cell {base_top} at {base_dbu:g} um against {fixed_top} at {fixed_dbu:g} um")
        finish(lines, failures, start, args.out)
    keys = sorted(base_keys | fixed_keys)

    # Digests, the heavy base layers first as in the base record
    heavy = ("Cont.", "Activ.", "GatPoly.", "Metal1.")
    tasks = [(path, key) for key in keys for path in (args.base, args.fixed)
             if key in (base_keys if path == args.base else fixed_keys)]
    tasks.sort(key=lambda task: not names.get(task[1], "").startswith(heavy))
    if args.jobs > 1:
        with multiprocessing.Pool(args.jobs) as pool:
            results = pool.map(digest, tasks, chunksize=1)
    else:
        results = [digest(task) for task in tasks]
    digests = {(path, key): value for path, key, value in results}
    absent = (0, 0, 0.0, None)

    changed = []
    for key in keys:
        before = digests.get((args.base, key), absent)
        after = digests.get((args.fixed, key), absent)
        if before[3] != after[3]:
            changed.append(key)
    if changed:
        tasks = [(args.base, args.fixed, key) for key in changed]
        if args.jobs > 1:
            with multiprocessing.Pool(min(args.jobs, len(tasks))) as pool:
                differences = {key: (count, area) for key, count, area in pool.map(difference, tasks, chunksize=1)}
        else:
            differences = {key: (count, area) for key, count, area in map(difference, tasks)}

    # Table
    lines.append(f"{'layer':<8} {'name':<20} {'kind':<5} {'polygons base':>13} {'fixed':>9} "
                 f"{'texts base':>10} {'fixed':>8} {'XOR um2':>10}  state")
    changed_masks, base_changed = [], []
    for key in keys:
        before = digests.get((args.base, key), absent)
        after = digests.get((args.fixed, key), absent)
        name = names.get(key, "unnamed")
        kind = "metal" if key[0] in metal_numbers else "base"
        state = "same"
        extra = ""
        if key in changed:
            count, area = differences[key]
            state = "changed" if count else "texts changed"
            extra = f"{area:.3f}"
            if before[3] is None or after[3] is None:
                state = "only in the " + ("fixed" if before[3] is None else "base")
            mask = name.split(".")[0]
            if count and mask not in changed_masks:
                changed_masks.append(mask)
            if kind == "base":
                base_changed.append(f"{key[0]}/{key[1]} {name}")
        lines.append(f"{key[0]:>3}/{key[1]:<4} {name:<20} {kind:<5} {before[0]:>13} {after[0]:>9} "
                     f"{before[1]:>10} {after[1]:>8} {extra:>10}  {state}")
    lines.append("Polygons are the merged polygons of the flat top cell, and XOR um2 is the area that differs.")
    lines.append("A layer whose polygons are the same and whose texts moved names no mask.")
    lines.append(f"changed mask layers: {' '.join(changed_masks) if changed_masks else 'none'}")
    for item in base_changed:
        failures.append(f"base layer {item} changed")
    finish(lines, failures, start, args.out)


def finish(lines, failures, start, out):
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"mask changes: {time.time() - start:.0f} s")
    lines.append("FAIL" if failures else "PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if out:
        pathlib.Path(out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(out).write_text(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
