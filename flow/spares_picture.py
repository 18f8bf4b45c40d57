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
    "used": (0, 170, 0),
    "wire": (235, 110, 0),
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


def read_used(path):
    used = set(re.findall(r"^spare (\S+) \S+ for .* at \S+ \S+ distance \S+$", open(path).read(), re.M))
    if not used:
        sys.exit(f"spares_picture: no used spares in {path}")
    return used


def read_wires(text, path):
    names = {line.strip().replace("\\", "") for line in open(path) if line.strip()}
    if not names:
        sys.exit(f"spares_picture: no nets in {path}")
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    wires = {}
    for net in re.split(r"\n\s*- ", section)[1:]:
        name = net.split(None, 1)[0].replace("\\", "")
        if name not in names:
            continue
        segments = []
        for statement in re.split(r"\+ ROUTED |\n\s*NEW ", net)[1:]:
            last = None
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement):
                if last is None and "*" in (x, y):
                    sys.exit(f"spares_picture: net {name} starts a segment with '*'")
                point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                if last is not None:
                    segments.append((last, point))
                last = point
        wires[name] = segments
    missing = sorted(names - set(wires))
    if missing:
        sys.exit(f"spares_picture: {len(missing)} nets of {path} not in the DEF, first {missing[0]}")
    return wires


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
    parser.add_argument("--used")
    parser.add_argument("--nets")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    used = read_used(args.used) if args.used else set()
    wires = read_wires(text, args.nets) if args.nets else {}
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

    def line(x0, y0, x1, y1, colour):
        col0, row0 = int((x0 - die[0]) * scale), height - 1 - int((y0 - die[1]) * scale)
        col1, row1 = int((x1 - die[0]) * scale), height - 1 - int((y1 - die[1]) * scale)
        steps = max(abs(col1 - col0), abs(row1 - row0), 1)
        for step in range(steps + 1):
            col = col0 + round((col1 - col0) * step / steps)
            row = row0 + round((row1 - row0) * step / steps)
            if 0 <= col < args.width and 0 <= row < height:
                pixels[row * args.width + col] = colour

    spares = {"gate": 0, "flop": 0}
    used_boxes = {}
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
            elif kind == "spare" and is_spare and name in used:
                used_boxes[name] = (x0, y0, x0 + width, y0 + tall)
            elif kind == "spare" and is_spare:
                role = "flop" if "df" in master else "gate"
                spares[role] += 1
                fill(x0, y0, x0 + width, y0 + tall, COLOURS[role], grow=1)

    for (x0, y0), (x1, y1) in (segment for segments in wires.values() for segment in segments):
        line(x0 / units, y0 / units, x1 / units, y1 / units, COLOURS["wire"])

    # used spares go last and larger, so the wiring does not hide them
    missing = sorted(used - set(used_boxes))
    if missing:
        sys.exit(f"spares_picture: {len(missing)} used spares of {args.used} not placed in the DEF, first {missing[0]}")
    for box in used_boxes.values():
        fill(*box, COLOURS["used"], grow=2 + args.width // 800)

    write_png(args.out, pixels, args.width, height)
    print(f"spares_picture: {spares['gate']} spare gates (red) and {spares['flop']} spare flops (blue) in {args.out}")
    if used:
        print(f"spares_picture: {len(used)} used spares (green)")
    if wires:
        unrouted = sum(1 for segments in wires.values() if not segments)
        print(f"spares_picture: {sum(map(len, wires.values()))} wire segments of {len(wires)} nets (orange), "
              f"{unrouted} of them without wiring")


if __name__ == "__main__":
    main()
