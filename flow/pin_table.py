#!/usr/bin/env python3
"""Prints the block's pins from a routed DEF as reStructuredText tables: signal pins by edge and layer in their
order along the edge, and the supply stripes."""
import argparse
import re
import sys
import textwrap

# order along each edge: west and east from south to north, south and north from west to east
EDGE_ORDER = ("west", "south", "east", "north")
ALONG = {"west": 1, "east": 1, "south": 0, "north": 0}


def read_pins(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                               text).groups()]
    section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"{def_path}: no PINS section")

    pins = []
    for entry in section.group(0).split(";")[:-1]:
        name = re.search(r"^\s*-\s+(\S+)", entry, re.M)
        if not name:
            continue
        location = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not location or not shapes:
            sys.exit(f"{def_path}: pin {name.group(1)} has no placed shape")
        if location.group(3) != "N":
            sys.exit(f"{def_path}: pin {name.group(1)} has orientation {location.group(3)}, which this table does not read")
        x, y = (int(v) / units for v in location.groups()[:2])
        direction = re.search(r"DIRECTION\s+(\S+)", entry)
        pins.append({
            "name": name.group(1),
            "special": "+ SPECIAL" in entry,
            "direction": direction.group(1).lower() if direction else "",
            "shapes": [(layer, x + int(a) / units, y + int(b) / units, x + int(c) / units, y + int(d) / units)
                       for layer, a, b, c, d in shapes],
        })
    return die, pins


def edge_of(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def split_bus(name):
    found = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


# runs of one bus whose bits step by one along the edge, written first:last in edge order
def compress(names):
    runs = []
    for name in names:
        base, index = split_bus(name)
        if runs and index is not None and runs[-1][0] == base and runs[-1][2] is not None:
            step = index - runs[-1][2]
            if abs(step) == 1 and (runs[-1][3] in (0, step)):
                runs[-1] = (base, runs[-1][1], index, step)
                continue
        runs.append((base, index, index, 0))
    text = []
    for base, first, last, _ in runs:
        if first is None:
            text.append(base)
        elif first == last:
            text.append(f"{base}[{first}]")
        else:
            text.append(f"{base}[{first}:{last}]")
    return ", ".join(text)


# a simple table; the last column wraps onto continuation lines, whose first column is blank
def table(header, rows, wrap=0):
    wrapped = []
    for row in rows:
        last = textwrap.wrap(str(row[-1]), wrap, break_long_words=False) if wrap else [str(row[-1])]
        wrapped.append(tuple(row[:-1]) + (last[0],))
        wrapped += [("",) * (len(row) - 1) + (more,) for more in last[1:]]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *wrapped)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in wrapped]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--gap", type=float, default=10.0,
                        help="a gap along the edge wider than this (um) starts a new row")
    args = parser.parse_args()

    die, pins = read_pins(args.def_path)

    # signal pins, one point each
    placed = []
    for pin in pins:
        if pin["special"]:
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"{args.def_path}: signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        edge = edge_of(die, x, y)
        placed.append((edge, layer, (x, y)[ALONG[edge]], pin["name"]))

    rows = []
    for edge in EDGE_ORDER:
        on_edge = sorted(p for p in placed if p[0] == edge)
        for layer in sorted({p[1] for p in on_edge}):
            group = sorted((p[2], p[3]) for p in on_edge if p[1] == layer)
            start = 0
            for index in range(1, len(group) + 1):
                if index == len(group) or group[index][0] - group[index - 1][0] > args.gap:
                    chunk = group[start:index]
                    rows.append((edge, layer, f"{chunk[0][0]:.2f}", f"{chunk[-1][0]:.2f}", len(chunk),
                                 compress([name for _, name in chunk])))
                    start = index
    print(table(("Edge", "Layer", "From (um)", "To (um)", "Count", "Pins, in order"), rows, wrap=56))
    print(f"\n{len(placed)} signal pins; die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    # supply pins: stripes across the die
    supply_rows = []
    for pin in pins:
        if not pin["special"]:
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            stripes = sorted((s[1], s[3], s[2], s[4]) for s in pin["shapes"] if s[0] == layer)
            if any(x1 - x0 >= y1 - y0 for x0, x1, y0, y1 in stripes):
                sys.exit(f"{args.def_path}: {pin['name']} on {layer} is not all vertical stripes")
            centres = [(a + b) / 2 for a, b, _, _ in stripes]
            pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            widths = sorted({round(b - a, 3) for a, b, _, _ in stripes})
            supply_rows.append((pin["name"], layer, len(stripes), "/".join(f"{w:g}" for w in widths),
                                "/".join(f"{p:g}" for p in pitches) or "-", f"{centres[0]:.2f}", f"{centres[-1]:.2f}",
                                f"{min(s[2] for s in stripes):.2f} to {max(s[3] for s in stripes):.2f}"))
    if supply_rows:
        print()
        print(table(("Net", "Layer", "Stripes", "Width (um)", "Pitch (um)", "First x (um)", "Last x (um)", "y (um)"),
                    supply_rows))


if __name__ == "__main__":
    main()
