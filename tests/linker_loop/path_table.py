#!/usr/bin/env python3
"""One line a path group of loop_paths.tcl's report."""
import re
import sys

BUFFERS = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def paths(text):
    for block in re.split(r"^==== ", text, flags=re.M)[1:]:
        group = block.split("\n", 1)[0].strip()
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, flags=re.M)
        if not (start and end and slack):
            yield group, None
            continue
        arrival = block.split("data arrival time")[0]
        cells = []
        for line in arrival.splitlines():
            match = re.search(r"[\^v] (\S+)/(\w+) \((\w+)\)$", line.strip())
            if match and match.group(1) != start.group(1) and match.group(2) not in ("D", "GATE", "CLK"):
                if not re.match(r"sg13g2_(dfrbpq|sdfrbpq|dfrbp|sdfbbp|dlhq|slgcp)", match.group(3)):
                    cells.append(match.group(3))
        yield group, {
            "start": start.group(1), "end": end.group(1), "slack": float(slack.group(1)), "cells": cells,
        }


def short(cells):
    names = [cell.replace("sg13g2_", "") for cell in cells]
    out = []
    for name in names:
        if out and out[-1][0] == name:
            out[-1][1] += 1
        else:
            out.append([name, 1])
    return " ".join(name if count == 1 else f"{name}x{count}" for name, count in out)


def main():
    for path in sys.argv[1:]:
        for group, found in paths(open(path).read()):
            if found is None:
                print(f"{path}\t{group}\tmissing")
                continue
            logic = [cell for cell in found["cells"] if not BUFFERS.match(cell)]
            print(f"{path}\t{group}\t{found['start']}\t{found['end']}\t{len(found['cells'])}\t{len(logic)}\t"
                  f"{found['slack']:.3f}\t{short(found['cells'])}")


if __name__ == "__main__":
    main()
