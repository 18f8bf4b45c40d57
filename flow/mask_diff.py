#!/usr/bin/env python3
"""Lists the layers on which two GDS files differ, by an XOR of each layer's merged shapes under the top cell.

Layer names come from the platform's layer map. With --allowed, a difference on any other layer fails."""
import argparse
import sys

import klayout.db as db


def layer_names(map_path):
    names = {}
    for line in open(map_path):
        words = line.split()
        if len(words) < 4 or line.startswith("#") or words[0] == "NAME":
            continue
        key = (int(words[2]), int(words[3]))
        purposes = words[1].split(",")
        if "NET" in purposes or "VIA" in purposes:
            names[key] = words[0]
        else:
            names.setdefault(key, f"{words[0]}.{purposes[0].lower()}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--map", required=True)
    parser.add_argument("--allowed", nargs="*")
    args = parser.parse_args()

    names = layer_names(args.map)
    layouts = []
    for path in (args.base, args.revision):
        layout = db.Layout()
        layout.read(path)
        if layout.top_cell() is None:
            sys.exit(f"mask_diff: no top cell in {path}")
        layouts.append(layout)
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    changed = []
    for key in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(*key)
            regions.append(db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index)))
        difference = regions[0] ^ regions[1]
        name = names.get(key, f"{key[0]}/{key[1]}")
        state = "unchanged" if difference.is_empty() else "changed"
        print(f"{name} {key[0]}/{key[1]}: {state}, {difference.count()} polygons, {difference.area() / 1e6:.3f} um2 of XOR")
        if not difference.is_empty():
            changed.append(name)
    print(f"mask_diff: {len(changed)} of {len(keys)} layers changed: {' '.join(changed) if changed else 'none'}")
    if args.allowed is not None:
        others = [name for name in changed if name not in args.allowed]
        if others:
            sys.exit(f"mask_diff: layers changed outside {' '.join(args.allowed)}: {' '.join(others)}")


if __name__ == "__main__":
    main()
