#!/usr/bin/env python3
"""Reads a global route's log and fails if any area is over what detailed routing can fill, its real capacity.

Overflow into the tracks that the layer adjustments keep in hand is reported, not judged."""
import re
import sys


def main():
    text = open(sys.argv[1]).read()
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", text, re.M)
    tightest = re.findall(r"GRT-9011\] Tightest area \(([\d.]+), ([\d.]+)\) \(([\d.]+), ([\d.]+)\) um: (\d+)% of what "
                          r"detailed routing can fill; ([\d.]+)% of the die is above 100%", text)
    wirelength = re.findall(r"GRT-0018\] Total wirelength: (\d+) um", text)
    if not totals or not tightest or not wirelength:
        sys.exit(f"{sys.argv[1]}: no final congestion report, tightest area or wirelength")
    # a route that routed nothing, such as one run on a database that is already routed, judges nothing
    if int(wirelength[-1]) == 0:
        sys.exit(f"{sys.argv[1]}: the global route routed no net")
    max_h, max_v, overflow = (int(v) for v in totals[-1])
    x0, y0, x1, y1, fill, above = tightest[-1]
    print(f"overflow into the reserve {overflow} tracks (max {max_h} horizontal, {max_v} vertical); tightest area ({x0}, {y0}) "
          f"({x1}, {y1}) um at {fill}% of what detailed routing can fill, {above}% of the die above 100%")
    if float(above) > 0 or int(fill) > 100:
        sys.exit("global route over its real capacity")


if __name__ == "__main__":
    main()
