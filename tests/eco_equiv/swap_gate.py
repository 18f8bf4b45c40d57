#!/usr/bin/env python3
"""Copies the ECO's routed netlist with one gate that the ECO added swapped for its dual."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
DUALS = {
    "sg13g2_nand2_1": "sg13g2_nor2_1",
    "sg13g2_nor2_1": "sg13g2_nand2_1",
    "sg13g2_and2_1": "sg13g2_or2_1",
    "sg13g2_or2_1": "sg13g2_and2_1",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the ECO's routed layout")
    parser.add_argument("--start", required=True, help="netlist of the routed layout that the ECO started from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = {name for _, name in INSTANCE.findall(open(args.start).read())}
    text = open(args.routed).read()

    # first added gate in file order that has a dual with the same pins
    for match in INSTANCE.finditer(text):
        master, name = match.groups()
        if name not in started and master in DUALS:
            break
    else:
        sys.exit("swap_gate: the ECO added no gate with a dual")

    start = match.start(1)
    text = text[:start] + DUALS[master] + text[match.end(1):]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"swapped {name.lstrip(chr(92))} {master} {DUALS[master]}")


if __name__ == "__main__":
    main()
