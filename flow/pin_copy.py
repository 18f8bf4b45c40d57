#!/usr/bin/env python3
"""place_pin commands that put every signal pin where a DEF has it: the 135 MHz grade takes the 120 MHz block's
pins, so that it fits the same place in the chip.

usage: pin_copy.py DEF > pins.tcl
"""
import re
import sys

PIN = re.compile(r"^\s*- (?P<name>\S+) \+ NET \S+(?P<rest>.*?);", re.S | re.M)
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;", re.M)


def main():
    text = open(sys.argv[1]).read()
    units = UNITS.search(text)
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if not units or start < 0 or end < 0:
        sys.exit("%s: no units or no PINS section" % sys.argv[1])
    scale = float(units.group(1))
    count = 0
    for match in PIN.finditer(text[start:end]):
        rest = match.group("rest")
        if "+ SPECIAL" in rest:
            continue
        layers = LAYER.findall(rest)
        placed = PLACED.findall(rest)
        if len(layers) != 1 or len(placed) != 1 or placed[0][2] != "N":
            sys.exit("pin %s: expected one shape placed with orientation N" % match.group("name"))
        layer, x0, y0, x1, y1 = layers[0]
        x, y = int(placed[0][0]), int(placed[0][1])
        centre_x = (x + (int(x0) + int(x1)) / 2) / scale
        centre_y = (y + (int(y0) + int(y1)) / 2) / scale
        width = (int(x1) - int(x0)) / scale
        height = (int(y1) - int(y0)) / scale
        print("place_pin -pin_name {%s} -layer %s -location {%.4f %.4f} -pin_size {%.4f %.4f}"
              % (match.group("name"), layer, centre_x, centre_y, width, height))
        count += 1
    if count == 0:
        sys.exit("%s: no signal pin" % sys.argv[1])


if __name__ == "__main__":
    main()
