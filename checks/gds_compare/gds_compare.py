#!/usr/bin/env python3
"""Compare two GDS files of one block layer by layer, flattened, and list the layers that differ."""

import argparse
import sys

import klayout.db as db

sys.path.insert(0, "flow")
from readback import read_layer_names  # noqa: E402


def flat_region(layout, top, index):
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = read_layer_names(args.layer_map)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"gds_compare: {path} has no top cell {args.top}")
        layouts.append((layout, top))

    # LAYERS OF BOTH
    keys = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    dbu = layouts[0][0].dbu
    rows = []
    for key in sorted(keys):
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(key[0], key[1])
            regions.append(flat_region(layout, top, index) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        area = difference.area() * dbu * dbu
        added = (regions[1] - regions[0]).area() * dbu * dbu
        removed = (regions[0] - regions[1]).area() * dbu * dbu
        rows.append((names.get(key, f"{key[0]}/{key[1]}"), key, difference.count(), added, removed, area))

    changed = [row for row in rows if row[5] > 0]
    with open(args.output, "w") as stream:
        stream.write(f"# {args.before} against {args.after}, top cell {args.top}, flattened and merged per layer\n")
        stream.write("# layer, layer/datatype, differing polygons, area added and removed in um2, changed or same\n")
        for name, key, count, added, removed, area in rows:
            state = "changed" if area > 0 else "same"
            stream.write(f"{name} {key[0]}/{key[1]} {count} {added:.4f} {removed:.4f} {state}\n")
        stream.write(f"changed layers: {' '.join(row[0] for row in changed) or 'none'}\n")
    print(f"gds compare: {len(rows)} layers, {len(changed)} changed: {' '.join(row[0] for row in changed) or 'none'}")


if __name__ == "__main__":
    main()
