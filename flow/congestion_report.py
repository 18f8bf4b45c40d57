#!/usr/bin/env python3
"""Sums the global router's overflow by floorplan zone, so that a crowded channel shows by name."""
import argparse
import json
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--none-allowed", action="store_true",
                        help="fails if any zone has overflow")
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    zones = plan["zones"]
    text = open(args.report).read()
    if text.strip() and "violation type" not in text:
        raise SystemExit(f"{args.report}: no congestion entries that this script can read")

    totals = {}
    pattern = re.compile(
        r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+).*?"
        r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    entries = text.count("violation type")
    matched = 0
    for found in pattern.finditer(text):
        matched += 1
        direction = found.group(1).lower()
        overflow = int(found.group(4))
        x = (float(found.group(5)) + float(found.group(7))) / 2
        y = (float(found.group(6)) + float(found.group(8))) / 2
        # channels first, since the spine's box reaches into their mouths
        place = "over macros"
        core = plan["core"]
        if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
            place = "die margin"
        for name in sorted(zones, key=lambda name: name == "spine"):
            x0, y0, x1, y1 = zones[name]
            if x0 <= x <= x1 and y0 <= y <= y1:
                place = name
                break
        entry = totals.setdefault(place, {"horizontal": [0, 0, 0], "vertical": [0, 0, 0]})[direction]
        entry[0] += 1
        entry[1] += overflow
        entry[2] = max(entry[2], overflow)

    if matched != entries:
        raise SystemExit(f"{args.report}: {entries - matched} of {entries} entries not read")
    print(f"{'zone':<18} {'H gcells':>9} {'H tracks':>9} {'H max':>6} {'V gcells':>9} {'V tracks':>9} {'V max':>6}")
    for place in sorted(totals, key=lambda p: -(totals[p]["horizontal"][1] + totals[p]["vertical"][1])):
        h = totals[place]["horizontal"]
        v = totals[place]["vertical"]
        print(f"{place:<18} {h[0]:>9} {h[1]:>9} {h[2]:>6} {v[0]:>9} {v[1]:>9} {v[2]:>6}")
    if not totals:
        print("no overflow")
    elif args.none_allowed:
        raise SystemExit(f"overflow in {len(totals)} zones")


if __name__ == "__main__":
    main()
