#!/usr/bin/env python3
"""Draws the spare cells of a placed or routed DEF over its macros and standard cells, as a PNG."""
import argparse
import re
import struct
import sys
import zlib

COLOURS = {
    "background": (255, 255, 255),
    "core": (235, 235, 235),
    "cell": (190, 190, 190),
    "macro": (120, 120, 120),
    "gate": (220, 30, 30),
    "flop": (20, 60, 220),
}


def read_sizes(lefs):
    sizes = {}
    macro = None
    for path in lefs:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M)
    if not cells:
        sys.exit(f"spares_picture: no placed cells in {args.def_file}")

    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [COLOURS["background"]] * (args.width * height)

    def fill(x0, y0, x1, y1, colour, grow=0):
        left = max(0, int((x0 - die[0]) * scale) - grow)
        right = min(args.width - 1, int((x1 - die[0]) * scale) + grow)
        top = max(0, height - 1 - int((y1 - die[1]) * scale) - grow)
        bottom = min(height - 1, height - 1 - int((y0 - die[1]) * scale) + grow)
        for row in range(top, bottom + 1):
            pixels[row * args.width + left:row * args.width + right + 1] = [colour] * (right - left + 1)

    spares = {"gate": 0, "flop": 0}
    for kind in ("cell", "macro", "spare"):
        for name, master, x, y, orient in cells:
            if master.startswith("sg13g2_fill"):
                continue
            width, tall = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, tall = tall, width
            x0, y0 = int(x) / units, int(y) / units
            is_macro = master.startswith("RM_")
            is_spare = name.startswith("spare_") and not master.startswith("sg13g2_tie")
            if kind == "macro" and is_macro:
                fill(x0, y0, x0 + width, y0 + tall, COLOURS["macro"])
            elif kind == "cell" and not is_macro and not is_spare:
                fill(x0, y0, x0 + width, y0 + tall, COLOURS["cell"])
            elif kind == "spare" and is_spare:
                role = "flop" if "df" in master else "gate"
                spares[role] += 1
                fill(x0, y0, x0 + width, y0 + tall, COLOURS[role], grow=1)
    write_png(args.out, pixels, args.width, height)
    print(f"spares_picture: {spares['gate']} spare gates (red) and {spares['flop']} spare flops (blue) in {args.out}")


if __name__ == "__main__":
    main()
