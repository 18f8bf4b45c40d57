#!/usr/bin/env python3
"""Writes a copy of an extraction rules file with every capacitance scaled, for one corner's extraction.

Rows of the capacitance tables hold distance, coupling, ground and resistance; the resistance tables
(RESOVER) are copied unchanged.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rules")
    parser.add_argument("factor", type=float)
    parser.add_argument("out")
    args = parser.parse_args()

    table = None
    scaled = 0
    lines = []
    for line in open(args.rules):
        header = re.match(r"^Metal\s+\d+\s+(\w+)", line)
        if header:
            table = header.group(1)
        fields = line.split()
        if table and table != "RESOVER" and len(fields) == 4 and re.match(r"^[0-9.]", fields[0]):
            values = [float(field) for field in fields]
            values[1] *= args.factor
            values[2] *= args.factor
            line = " ".join(f"{value:.6g}" for value in values) + "\n"
            scaled += 1
        lines.append(line)
    if scaled < 100:
        sys.exit(f"scale_rules: only {scaled} capacitance rows found in {args.rules}")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"scale_rules: {scaled} rows scaled by {args.factor} into {args.out}")


if __name__ == "__main__":
    main()
