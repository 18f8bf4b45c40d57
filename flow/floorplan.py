#!/usr/bin/env python3
import argparse
import json
import math
import re

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# scan twins, so that the outline allows for scan insertion
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

# single-port master of each level and the arrangement that its height allows
# Two 512x64 pairs and their channels fit one column beside the spine, as in the block. The 1024x64 macro is
# 336 um tall, so only two pairs fit a column and the derivative stands them in three columns.
LINE_BUFFERS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "two_columns",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist": "three_columns",
}
SEGMENT_TABLE = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# macro instance patterns, found in the netlist by master and name
# LB1 to LB7 come from a generate loop, and the database may escape the brackets of their names.
PATTERNS = {
    "LB0": "u_window?u_lb0?*",
    "LB1": "u_window?g_buffer*1*u_lb?*",
    "LB2": "u_window?g_buffer*2*u_lb?*",
    "LB3": "u_window?g_buffer*3*u_lb?*",
    "LB4": "u_window?g_buffer*4*u_lb?*",
    "LB5": "u_window?g_buffer*5*u_lb?*",
    "LB6": "u_window?g_buffer*6*u_lb?*",
    "LB7": "u_window?g_buffer*7*u_lb?*",
    "NMS0": "u_nms?u_nms0?*",
    "NMS1": "u_nms?u_nms1?*",
    "LINK": "u_linker?u_link?*",
    "SEG0": "u_linker?u_seg0?*",
    "SEG1": "u_linker?u_seg1?*",
}

# unit regions: home zones in order of preference, the zone that takes the rest, and the side it grows from
UNITS = {
    "two_columns": {
        "u_pixin": (["west_bottom"], "spine", "west"),
        "u_window": (["west_channel_0", "west_channel_1", "west_channel_2", "east_channel_0"], "spine", "west"),
        "u_nms": (["east_channel_1"], "spine", "east"),
        "u_linker": (["segment_channel"], "spine", "east"),
        "u_stats": (["east_bottom"], "spine", "east"),
        "u_records": (["east_bottom"], "spine", "east"),
    },
    # the east column's units grow into the corridor beside it rather than across the centre column
    "three_columns": {
        "u_pixin": (["west_bottom"], "spine", "west"),
        "u_window": (["west_channel_0", "west_channel_1", "centre_channel_0", "centre_channel_1"], "spine", "west"),
        "u_nms": (["east_channel_0"], "east_corridor", "east"),
        "u_linker": (["segment_channel", "segment_corner"], "spine", "east"),
        "u_stats": (["east_strip"], "east_corridor", "east"),
        "u_records": (["east_strip"], "east_corridor", "east"),
    },
}

# the linker keeps room for the ECO's cells and flop without moving many neighbours
UNIT_DENSITY = {
    "u_linker": 0.9,
}

# ports by name prefix
PIN_SIDES = {
    "pix_": "west",
    "mask_": "east",
    "rec_": "east",
    "reg_": "south",
    "clk_": "south",
    "rst_": "south",
    "scan_": "south",
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if found:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def netlist_cells(path):
    counts = {}
    units = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(")
    for line in open(path):
        found = pattern.match(line)
        if found:
            master, name = found.groups()
            name = name.lstrip("\\")
            counts[master] = counts.get(master, 0) + 1
            unit = name.split(".")[0] if "." in name else ""
            units.setdefault(unit, {}).setdefault(master, 0)
            units[unit][master] += 1
    return counts, units


def snap(value, grid):
    return round(value / grid) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def cell_area(counts, sizes):
    total = 0.0
    for master, count in counts.items():
        if master.startswith("RM_IHPSG13"):
            continue
        width, height = sizes[SCAN_TWINS.get(master, master)]
        total += width * height * count
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.56)
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="fixed core outline in um; the derivation from the netlist is still reported")
    parser.add_argument("--channel", type=float, default=80.0)
    parser.add_argument("--segment-channel", type=float,
                        help="height in um of the channel under the segment tables; --channel if not given")
    parser.add_argument("--corridor", type=float, default=120.0,
                        help="room in um between the centre and east columns of three")
    parser.add_argument("--nms-pair", choices=("under-link", "bottom"), default="under-link",
                        help="east column of three: NMS pair under LINK with the east strip below it, or at the bottom "
                             "beside the lower centre pair with the strip between it and LINK")
    parser.add_argument("--link", choices=("top", "band"), default="top",
                        help="east column of three: LINK under the segment channel, or on the NMS pair at the bottom, "
                             "facing up into a band that joins the segment channel")
    parser.add_argument("--west-column", choices=("top", "bottom"), default="top",
                        help="three columns: west column from the north edge with the pixel input below, or from the "
                             "south edge with the pixel input above")
    parser.add_argument("--tables", choices=("east", "west"), default="east",
                        help="three columns: segment tables from the east edge, or from the centre column's west edge")
    parser.add_argument("--east-gap", type=float, default=0.0,
                        help="three columns: room between the east column and the core's east edge")
    parser.add_argument("--pair-gap", type=float, default=10.0)
    parser.add_argument("--halo", type=float, default=5.0)
    parser.add_argument("--margin-x", type=float, default=10.08)
    parser.add_argument("--margin-y", type=float, default=11.34)
    parser.add_argument("--min-spine", type=float,
                        help="least spine width in um; 600 beside two columns, 250 between three")
    parser.add_argument("--min-strip", type=float, default=40.0)
    parser.add_argument("--region-density", type=float, default=0.60)
    parser.add_argument("--placement-growth", type=float, default=1.12)
    parser.add_argument("--mouth", type=float, default=20.0)
    parser.add_argument("--strip-height", type=float, default=600.0)
    parser.add_argument("--west-gap", type=float, default=0.0,
                        help="room between the core's west edge and the west column, for wires between its channels")
    parser.add_argument("--mouth-length", type=float, default=200.0,
                        help="length in um of each channel's spine end that --mouth-density holds")
    parser.add_argument("--mouth-density", type=float, default=0.0,
                        help="largest cell density in percent at the channels' spine ends; 0 for the placer's own")
    parser.add_argument("--channel-density", action="append", default=[], metavar="ZONE=PERCENT",
                        help="largest cell density in percent over a channel short of its spine end, or, as "
                             "segment_mouth, over the spine below the segment channel's west end, or, as "
                             "corridor_mouth, over the top of the east corridor")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    counts, units = netlist_cells(args.netlist)
    found = [master for master in LINE_BUFFERS if counts.get(master)]
    if len(found) != 1:
        raise SystemExit(f"netlist holds {len(found)} of the single-port masters {', '.join(LINE_BUFFERS)}")
    line_buffer = found[0]
    arrangement = LINE_BUFFERS[line_buffer]
    macros = {role: (SEGMENT_TABLE if role.startswith("SEG") else line_buffer, pattern)
              for role, pattern in PATTERNS.items()}
    if args.min_spine is None:
        args.min_spine = 600.0 if arrangement == "two_columns" else 250.0
    if args.segment_channel is None:
        args.segment_channel = args.channel
    line_width, line_height = sizes[line_buffer]
    table_width, table_height = sizes[SEGMENT_TABLE]

    # outline from cell area
    cells = cell_area(counts, sizes)
    macro_count = {role: 0 for role in macros}
    macro_area = sum(sizes[m][0] * sizes[m][1] * counts.get(m, 0) for m in (line_buffer, SEGMENT_TABLE))
    core_area = cells / args.utilization + macro_area
    width = math.sqrt(core_area * args.aspect)
    height = width / args.aspect
    print(f"standard cells after scan swap: {cells / 1e6:.4f} mm2")
    print(f"macros: {counts.get(line_buffer, 0)} x {line_width} x {line_height} + "
          f"{counts.get(SEGMENT_TABLE, 0)} x {table_width} x {table_height} = {macro_area / 1e6:.4f} mm2")
    print(f"core = cells / {args.utilization} + macros = {core_area / 1e6:.4f} mm2")
    print(f"at {args.aspect}:1: {width:.1f} x {height:.1f} um")

    # the macro columns set a lower bound
    pair = 2 * line_height + args.channel
    if arrangement == "two_columns":
        west_column = 3 * pair + 2 * args.pair_gap + args.min_strip
        east_column = (table_height + args.channel + line_height + args.pair_gap + pair + args.pair_gap + pair
                       + args.min_strip)
        least_width = max(2 * line_width + args.west_gap + args.min_spine, line_width + 2 * table_width)
        least_height = max(west_column, east_column)
    else:
        # each step down a column lands on a row, so the stacks are counted in whole rows
        def rows(length):
            return snap_up(length, ROW_HEIGHT)

        facing = rows(line_height) + rows(args.channel + line_height)
        below = rows(args.pair_gap + line_height) + rows(args.channel + line_height)
        under_tables = rows(table_height) + rows(args.segment_channel + line_height)
        west_column = facing + below + args.min_strip
        centre_column = under_tables + rows(args.channel + line_height) + below
        east_column = under_tables + below + args.min_strip
        least_width = (args.west_gap + 3 * snap_up(line_width, SITE_WIDTH) + args.min_spine + args.corridor
                       + args.east_gap + SITE_WIDTH)
        least_height = max(west_column, centre_column, east_column)
        print(f"column stacks: west {west_column:.2f}, centre {centre_column:.2f}, east {east_column:.2f} um "
              f"(with {args.min_strip} um strips under west and east)")
    if width < least_width or height < least_height:
        print(f"macro columns need at least {least_width:.1f} x {least_height:.1f} um")
    if arrangement == "three_columns" and least_height > height:
        # the centre stack sets the height, so the width gives back the area that it takes
        height = least_height
        width = core_area / height
    width = snap_up(max(width, least_width), SITE_WIDTH)
    height = snap_up(max(height, least_height), ROW_HEIGHT)
    free = width * height - macro_area
    print(f"derived core: {width:.2f} x {height:.2f} um, utilization over core minus macros "
          f"{100 * cells / free:.1f}%")

    # the outline fixed at RTL freeze replaces the derived one
    if args.core:
        width, height = args.core
        if abs(width / SITE_WIDTH - round(width / SITE_WIDTH)) > 1e-6 or \
                abs(height / ROW_HEIGHT - round(height / ROW_HEIGHT)) > 1e-6:
            raise SystemExit(f"fixed core {width} x {height} um is off the site grid")
        if width < least_width or height < least_height:
            raise SystemExit(f"fixed core {width} x {height} um is smaller than the macro columns need")
        free = width * height - macro_area
        print(f"fixed core: {width:.2f} x {height:.2f} um, utilization over core minus macros "
              f"{100 * cells / free:.1f}%")

    x0 = args.margin_x
    y0 = args.margin_y
    x1 = x0 + width
    y1 = y0 + height
    die = (0.0, 0.0, x1 + args.margin_x, y1 + args.margin_y)

    def macro_x(x):
        return x0 + math.floor((x - x0) / SITE_WIDTH + 1e-9) * SITE_WIDTH

    def macro_y(y):
        return y0 + math.floor((y - y0) / ROW_HEIGHT + 1e-9) * ROW_HEIGHT

    if arrangement == "two_columns":
        placements = {}

        # west column: three facing pairs from the top, the pixel input below
        top = y1
        for index, (upper, lower) in enumerate((("LB5", "LB4"), ("LB3", "LB2"), ("LB1", "LB0"))):
            upper_y = macro_y(top - line_height)
            lower_y = macro_y(upper_y - args.channel - line_height)
            placements[upper] = (macro_x(x0 + args.west_gap), upper_y, "R0")
            placements[lower] = (macro_x(x0 + args.west_gap), lower_y, "MX")
            top = lower_y - args.pair_gap

        # north strip: segment tables facing down
        table_y = macro_y(y1 - table_height)
        placements["SEG1"] = (macro_x(x1 - table_width), table_y, "R0")
        # a gap between the two tables, whose wells and buried n-layers break the kit's spacing rules when abutted
        placements["SEG0"] = (macro_x(placements["SEG1"][0] - args.pair_gap - table_width), table_y, "R0")

        # east column: LINK facing up into the segment channel, then two facing pairs
        east_x = macro_x(x1 - line_width)
        link_y = macro_y(table_y - args.channel - line_height)
        placements["LINK"] = (east_x, link_y, "MX")
        top = link_y - args.pair_gap
        for upper, lower in (("LB6", "LB7"), ("NMS0", "NMS1")):
            upper_y = macro_y(top - line_height)
            lower_y = macro_y(upper_y - args.channel - line_height)
            placements[upper] = (east_x, upper_y, "R0")
            placements[lower] = (east_x, lower_y, "MX")
            top = lower_y - args.pair_gap

        def box(role):
            x, y, _ = placements[role]
            master = macros[role][0]
            return (x, y, x + sizes[master][0], y + sizes[master][1])

        # zones between the macros, inside the halo
        halo = args.halo
        zones = {}
        for index, (upper, lower) in enumerate((("LB1", "LB0"), ("LB3", "LB2"), ("LB5", "LB4"))):
            zones[f"west_channel_{index}"] = (x0, box(lower)[3] + halo, box(lower)[2] + halo, box(upper)[1] - halo)
        zones["west_bottom"] = (x0, y0, box("LB0")[2] + halo, box("LB0")[1] - halo)
        for index, (upper, lower) in enumerate((("LB6", "LB7"), ("NMS0", "NMS1"))):
            zones[f"east_channel_{index}"] = (box(lower)[0] - halo, box(lower)[3] + halo, x1, box(upper)[1] - halo)
        zones["east_bottom"] = (box("NMS1")[0] - halo, y0, x1, box("NMS1")[1] - halo)
        zones["segment_channel"] = (box("SEG0")[0], box("LINK")[3] + halo, x1, box("SEG0")[1] - halo)
        spine = (box("LB0")[2] + halo, y0, box("LINK")[0] - halo, box("SEG0")[1] - halo)
        zones["spine"] = spine

        # gaps between back-to-back macros take no cells
        blockages = []
        for upper, lower in (("LB2", "LB1"), ("LB4", "LB3")):
            blockages.append((x0, box(lower)[3], box(lower)[2] + halo, box(upper)[1]))
        for upper, lower in (("LINK", "LB6"), ("LB7", "NMS0")):
            blockages.append((box(lower)[0] - halo, box(lower)[3], x1, box(upper)[1]))
        blockages.append((box("SEG0")[2], box("SEG0")[1] - halo, box("SEG1")[0], y1))
        blockages = [b for b in blockages if b[3] > b[1]]

        # soft blockages at the channel mouths on the spine
        mouths = []
        for name, zone in zones.items():
            if "channel" not in name or name == "segment_channel":
                continue
            if name.startswith("west"):
                mouths.append((spine[0], zone[1], spine[0] + args.mouth, zone[3]))
            else:
                mouths.append((spine[2] - args.mouth, zone[1], spine[2], zone[3]))

    else:
        placements = {}

        # west column: two facing pairs from the top, the pixel input below
        west_x = macro_x(x0 + args.west_gap)
        top = y1
        for upper, lower in (("LB3", "LB2"), ("LB1", "LB0")):
            upper_y = macro_y(top - line_height)
            lower_y = macro_y(upper_y - args.channel - line_height)
            placements[upper] = (west_x, upper_y, "R0")
            placements[lower] = (west_x, lower_y, "MX")
            top = lower_y - args.pair_gap
        if args.west_column == "bottom":
            # the column stands on the south edge, so its channels meet the spine at the centre channels' heights
            # and the pixel input's strip lies at the top, clear of the spine's corner with the segment channel
            drop = placements["LB0"][1] - y0
            for role in ("LB0", "LB1", "LB2", "LB3"):
                placements[role] = (west_x, macro_y(placements[role][1] - drop + 1e-6), placements[role][2])

        east_x = macro_x(x1 - args.east_gap - line_width)
        centre_x = macro_x(east_x - args.corridor - line_width)

        # north strip: segment tables facing down, SEG1 at the east end, or from the centre column's west edge
        # so that the free corner of the strip lies over LINK
        table_y = macro_y(y1 - table_height)
        if args.tables == "east":
            placements["SEG1"] = (macro_x(x1 - table_width), table_y, "R0")
            placements["SEG0"] = (macro_x(placements["SEG1"][0] - args.pair_gap - table_width), table_y, "R0")
        else:
            placements["SEG0"] = (centre_x, table_y, "R0")
            placements["SEG1"] = (macro_x(centre_x + table_width + args.pair_gap + SITE_WIDTH - 1e-6), table_y, "R0")

        # centre column: the cascade goes on from LB3 into the pair under the segment channel
        top = table_y - args.segment_channel
        for upper, lower in (("LB5", "LB4"), ("LB7", "LB6")):
            upper_y = macro_y(top - line_height)
            lower_y = macro_y(upper_y - args.channel - line_height)
            placements[upper] = (centre_x, upper_y, "R0")
            placements[lower] = (centre_x, lower_y, "MX")
            top = lower_y - args.pair_gap

        # east column: LINK facing up into the segment channel, the NMS pair below it
        # At the bottom the NMS channel lines up with the lower centre channel, which brings the ridge response
        # from the spine, and the strip for statistics and records lies next to LINK.
        link_y = macro_y(table_y - args.segment_channel - line_height)
        placements["LINK"] = (east_x, link_y, "MX")
        if args.link == "band" and args.nms_pair != "bottom":
            raise SystemExit("--link band needs --nms-pair bottom")
        if args.nms_pair == "under-link":
            nms_y = macro_y(link_y - args.pair_gap - line_height)
            placements["NMS0"] = (east_x, nms_y, "R0")
            placements["NMS1"] = (east_x, macro_y(nms_y - args.channel - line_height), "MX")
        else:
            placements["NMS0"] = (east_x, placements["LB7"][1], "R0")
            placements["NMS1"] = (east_x, placements["LB6"][1], "MX")
        if args.link == "band":
            # LINK stands on the NMS pair, so the segment channel widens over the east column into a band with
            # SEG0 and SEG1 above and LINK below, which holds the linker between its three SRAMs
            placements["LINK"] = (east_x, macro_y(placements["NMS0"][1] + line_height + args.pair_gap
                                                  + ROW_HEIGHT - 1e-6), "MX")

        def box(role):
            x, y, _ = placements[role]
            master = macros[role][0]
            return (x, y, x + sizes[master][0], y + sizes[master][1])

        # zones between the macros, inside the halo
        halo = args.halo
        spine = (box("LB0")[2] + halo, y0, box("LB4")[0] - halo, y1)
        zones = {}
        for index, (upper, lower) in enumerate((("LB1", "LB0"), ("LB3", "LB2"))):
            zones[f"west_channel_{index}"] = (x0, box(lower)[3] + halo, box(lower)[2] + halo, box(upper)[1] - halo)
        if args.west_column == "bottom":
            zones["west_top"] = (x0, box("LB3")[3] + halo, box("LB3")[2] + halo, y1)
        else:
            zones["west_bottom"] = (x0, y0, box("LB0")[2] + halo, box("LB0")[1] - halo)
        for index, (upper, lower) in enumerate((("LB5", "LB4"), ("LB7", "LB6"))):
            zones[f"centre_channel_{index}"] = (box(lower)[0] - halo, box(lower)[3] + halo, box(lower)[2] + halo,
                                               box(upper)[1] - halo)
        if box("LB6")[1] - halo - y0 >= args.min_strip:
            zones["centre_bottom"] = (box("LB6")[0] - halo, y0, box("LB6")[2] + halo, box("LB6")[1] - halo)
        zones["east_channel_0"] = (box("NMS1")[0] - halo, box("NMS1")[3] + halo, x1, box("NMS0")[1] - halo)
        if args.link == "band":
            zones["link_band"] = (box("LINK")[0] - halo, box("LINK")[3] + halo, x1, box("LB5")[3] + halo)
        elif args.nms_pair == "bottom":
            zones["east_middle"] = (box("NMS0")[0] - halo, box("NMS0")[3] + halo, x1, box("LINK")[1] - halo)
        if args.nms_pair == "under-link" or box("NMS1")[1] - halo - y0 >= args.min_strip:
            zones["east_bottom"] = (box("NMS1")[0] - halo, y0, x1, box("NMS1")[1] - halo)
        zones["east_corridor"] = (box("LB4")[2] + halo, y0, box("NMS0")[0] - halo, box("LINK")[3] + halo)
        zones["segment_channel"] = (spine[2], box("LB5")[3] + halo, x1, box("SEG0")[1] - halo)
        if box("SEG0")[0] - halo - spine[2] >= args.min_strip:
            zones["segment_corner"] = (spine[2], box("SEG0")[1] - halo, box("SEG0")[0] - halo, y1)
        elif x1 - box("SEG1")[2] - halo >= args.min_strip:
            zones["segment_corner"] = (box("SEG1")[2] + halo, box("SEG1")[1] - halo, x1, y1)
        zones["spine"] = spine
        spine_width = spine[2] - spine[0] + 2 * halo
        corridor_width = box("NMS0")[0] - box("LB4")[2]
        if spine_width < args.min_spine - 1e-6:
            raise SystemExit(f"spine {spine_width:.2f} um between the west and centre columns, "
                             f"under {args.min_spine} um")
        if box("LB6")[1] < y0 - 1e-6 or box("NMS1")[1] < y0 - 1e-6:
            raise SystemExit("the centre or east column runs below the core")
        print(f"spine {spine_width:.2f} um, corridor {corridor_width:.2f} um, segment channel "
              f"{box('SEG0')[1] - box('LB5')[3]:.2f} um, pair channels "
              f"{box('LB3')[1] - box('LB2')[3]:.2f} um, back-to-back {box('LB2')[1] - box('LB1')[3]:.2f} um")
        if args.nms_pair == "under-link":
            east_strip = box("NMS1")[1] - y0
        elif args.link == "band":
            east_strip = box("SEG1")[1] - box("LINK")[3]
        else:
            east_strip = box("LINK")[1] - box("NMS0")[3]
        print(f"strips: west bottom {box('LB0')[1] - y0:.2f} um, centre bottom {box('LB6')[1] - y0:.2f} um, "
              f"east {east_strip:.2f} um")

        # gaps between back-to-back macros take no cells
        blockages = [
            (x0, box("LB1")[3], box("LB1")[2] + halo, box("LB2")[1]),
            (box("LB7")[0] - halo, box("LB7")[3], box("LB7")[2] + halo, box("LB4")[1]),
            (box("SEG0")[2], box("SEG0")[1] - halo, box("SEG1")[0], y1),
        ]
        if args.nms_pair == "under-link" or args.link == "band":
            blockages.append((box("NMS0")[0] - halo, box("NMS0")[3], x1, box("LINK")[1]))
        blockages = [b for b in blockages if b[3] > b[1]]

        # soft blockages at the channel mouths on the spine; the NMS channel opens onto the corridor instead
        mouths = []
        for name, zone in zones.items():
            if name.startswith("west_channel"):
                mouths.append((spine[0], zone[1], spine[0] + args.mouth, zone[3]))
            elif name.startswith("centre_channel"):
                mouths.append((spine[2] - args.mouth, zone[1], spine[2], zone[3]))

    # regions at the block's own density after placement growth, so that the spine keeps its share
    blocked = sum((b[2] - b[0]) * (b[3] - b[1]) for b in blockages)
    density = min(args.region_density, args.placement_growth * cells / (free - blocked))
    print(f"region density: {args.placement_growth} x {cells / 1e6:.4f} / {(free - blocked) / 1e6:.4f} mm2 "
          f"= {density:.3f}, at most {args.region_density}")

    # regions from cell area
    unit_areas = {}
    for unit, masters in units.items():
        unit_areas[unit] = sum(sizes[SCAN_TWINS.get(m, m)][0] * sizes[SCAN_TWINS.get(m, m)][1] * n
                               for m, n in masters.items() if not m.startswith("RM_IHPSG13"))
    claims = {}
    # the east column's strip for statistics and records is under the NMS pair or above it
    strip_zone = "east_middle" if "east_middle" in zones else "east_bottom"
    unit_plan = {unit: ([strip_zone if home == "east_strip" else home for home in homes], spill_name, side)
                 for unit, (homes, spill_name, side) in UNITS[arrangement].items()}
    if "west_top" in zones:
        unit_plan["u_pixin"] = (["west_top"], "spine", "west")
    if "link_band" in zones:
        # the band holds the linker and the record FIFO by the east pins, and the statistics stay by NMS
        unit_plan["u_linker"] = (["segment_channel", "link_band", "segment_corner"], "spine", "east")
        unit_plan["u_records"] = (["link_band"], "east_corridor", "east")
        unit_plan["u_stats"] = (["east_channel_0"], "east_corridor", "east")
    for unit, (homes, _, _) in unit_plan.items():
        for home in homes:
            claims.setdefault(home, []).append(unit)
    needs = {unit: unit_areas.get(unit, 0.0) / (density * UNIT_DENSITY.get(unit, 1.0)) for unit in unit_plan}

    # sharers split a zone evenly, except that a unit with no other home and less need takes only its need
    spans = {}
    for home, sharers in claims.items():
        zx0, zy0, zx1, zy1 = zones[home]
        fixed = {}
        while len(fixed) < len(sharers) - 1:
            even = (zx1 - zx0 - sum(fixed.values())) / (len(sharers) - len(fixed))
            small = [unit for unit in sharers if unit not in fixed and len(unit_plan[unit][0]) == 1
                     and needs[unit] < even * (zy1 - zy0)]
            if not small:
                break
            for unit in small[:len(sharers) - len(fixed) - 1]:
                fixed[unit] = snap_up(needs[unit] / (zy1 - zy0), SITE_WIDTH)
        if not fixed:
            continue
        even = (zx1 - zx0 - sum(fixed.values())) / (len(sharers) - len(fixed))
        cursor = zx0
        for unit in sharers:
            width = fixed.get(unit, even)
            spans[(home, unit)] = (cursor, cursor + width)
            cursor += width

    regions = {}
    strips = []
    for unit, (homes, spill_name, side) in unit_plan.items():
        need = needs[unit]
        if need <= 0:
            continue
        boxes = []
        anchors = []
        have = 0.0
        for home in homes:
            zx0, zy0, zx1, zy1 = zones[home]
            sharers = claims[home]
            if (home, unit) in spans:
                part = (spans[(home, unit)][0], zy0, spans[(home, unit)][1], zy1)
            else:
                share = (zx1 - zx0) / len(sharers)
                bx0 = zx0 + share * sharers.index(unit)
                part = (bx0, zy0, bx0 + share, zy1)
            boxes.append(part)
            anchors.append(home.startswith("west"))
            have += (part[2] - part[0]) * (part[3] - part[1])
        # a unit that needs less keeps the spine end of each home, and leaves the rest to other logic
        if have > need:
            scale = need / have
            trimmed = []
            for (bx0, by0, bx1, by1), west in zip(boxes, anchors):
                length = snap_up((bx1 - bx0) * scale, SITE_WIDTH)
                if west:
                    trimmed.append((bx1 - length, by0, bx1, by1))
                else:
                    trimmed.append((bx0, by0, bx0 + length, by1))
            boxes = trimmed
        # the rest is a strip along the spine's edge on the unit's side, 600 um tall from its homes
        if have < need:
            spill = zones[spill_name]
            low = max(min(b[1] for b in boxes), spill[1])
            high = min(max(b[3] for b in boxes), spill[3])
            if high - low < args.strip_height:
                if spill[3] - low >= args.strip_height:
                    high = low + args.strip_height
                else:
                    low = max(spill[1], high - args.strip_height)
            strip = snap_up((need - have) / (high - low), SITE_WIDTH)
            offset = max([width for other, olow, ohigh, width in strips
                          if other == (spill_name, side) and olow < high and ohigh > low], default=0.0)
            # a strip wider than the room left beside it grows down, and then up, instead
            room = math.floor((spill[2] - spill[0] - offset) / SITE_WIDTH + 1e-9) * SITE_WIDTH
            if strip > room:
                strip = room
                tall = (need - have) / strip if strip > 0 else 0.0
                low = max(spill[1], high - tall)
                high = min(spill[3], low + tall)
                short = need - have - strip * (high - low)
                if short > 1.0:
                    print(f"region {unit}: {short / 1e6:.4f} mm2 short of room in {spill_name}")
            if side == "west":
                boxes.append((spill[0] + offset, low, spill[0] + offset + strip, high))
            else:
                boxes.append((spill[2] - offset - strip, low, spill[2] - offset, high))
            strips.append(((spill_name, side), low, high, offset + strip))
        regions[unit] = [tuple(round(v, 3) for v in b) for b in boxes]
        print(f"region {unit}: {unit_areas[unit] / 1e6:.4f} mm2 of cells in {len(boxes)} boxes")

    # pin spans: edge stretches that no macro covers
    def free_spans(edge_low, edge_high, covered):
        spans = []
        cursor = edge_low
        for low, high in sorted(covered):
            if low - cursor > 10:
                spans.append((cursor + 2, low - 2))
            cursor = max(cursor, high)
        if edge_high - cursor > 10:
            spans.append((cursor + 2, edge_high - 2))
        return spans

    east_floor = y0 - 1.0
    if arrangement == "two_columns":
        west_roles = ("LB0", "LB1", "LB2", "LB3", "LB4", "LB5")
        east_roles = ("LINK", "LB6", "LB7", "NMS0", "NMS1", "SEG1")
        east_top = "LB6"
    else:
        west_roles = ("LB0", "LB1", "LB2", "LB3")
        east_roles = ("LINK", "NMS0", "NMS1", "SEG1")
        east_top = "LINK"
        if args.nms_pair == "bottom":
            # the mask and record pins leave the strip between the NMS pair and LINK, by the record FIFO
            east_floor = box("NMS0")[3]
        if args.link == "band":
            # the mask and record pins leave the band, by the record FIFO
            east_top = "SEG1"
            east_floor = box("LINK")[3]
    west_covered = [(box(r)[1] - halo, box(r)[3] + halo) for r in west_roles]
    east_covered = [(box(r)[1] - halo, box(r)[3] + halo) for r in east_roles]
    # the spine ends of the channels, where every wire of a channel gathers, hold fewer cells
    partial = []
    if args.mouth_density > 0:
        for name, zone in zones.items():
            if name.startswith("west_channel"):
                partial.append(((round(zone[2] - args.mouth_length, 3), zone[1], zone[2], zone[3]), args.mouth_density))
            elif name.startswith(("east_channel", "centre_channel")):
                partial.append(((zone[0], zone[1], round(zone[0] + args.mouth_length, 3), zone[3]), args.mouth_density))
    for entry in args.channel_density:
        name, density = entry.split("=")
        if name == "segment_mouth":
            # the spine below the segment channel's west end, where the channel's wires turn down into the spine
            channel = zones["segment_channel"]
            area = (spine[0], round(channel[1] - args.mouth_length, 3), round(channel[0] + args.mouth_length, 3),
                    channel[1])
            partial.append((area, float(density)))
            continue
        if name == "corridor_mouth":
            # the top of the derivative's east corridor, where its wires turn into the segment channel
            corridor = zones["east_corridor"]
            area = (corridor[0], round(corridor[3] - args.mouth_length, 3), corridor[2], corridor[3])
            partial.append((area, float(density)))
            continue
        zone = zones[name]
        if name == "segment_channel":
            # The linker's channel opens onto the spine's corner, where the third west channel's wires turn too,
            # so its whole length is held and the corner with it.
            area = (spine[0], zone[1], zone[2], zone[3])
        elif name.startswith("west_channel"):
            area = (zone[0], zone[1], round(zone[2] - args.mouth_length, 3), zone[3])
        else:
            area = (round(zone[0] + args.mouth_length, 3), zone[1], zone[2], zone[3])
        partial.append((area, float(density)))

    pin_spans = {
        "west": [s for s in free_spans(y0, y1, west_covered)
                 if (s[0] > box("LB3")[3] if "west_top" in zones else s[1] < box("LB0")[1])],
        "east": [s for s in free_spans(y0, y1, east_covered)
                 if s[1] < box(east_top)[1] and s[0] > east_floor],
        "south": [(spine[0] + 20, spine[2] - 20)],
    }

    plan = {
        "die": die,
        "core": (x0, y0, x1, y1),
        "cell_area": cells,
        "macro_area": macro_area,
        "macros": {role: {"master": macros[role][0], "pattern": macros[role][1],
                          "x": round(p[0], 3), "y": round(p[1], 3), "orient": p[2]}
                   for role, p in placements.items()},
        "zones": zones,
        "blockages": blockages,
        "mouths": mouths,
        "regions": regions,
        "partial": partial,
        "pin_sides": PIN_SIDES,
        "pin_spans": pin_spans,
        "halo": halo,
        "region_density": args.region_density,
    }
    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=1)

    with open(args.tcl, "w") as handle:
        handle.write("# generated by flow/floorplan.py\n")
        handle.write(f"set plan_die {{{' '.join(f'{v:.3f}' for v in die)}}}\n")
        handle.write(f"set plan_core {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}\n")
        handle.write(f"set plan_halo {halo}\n")
        handle.write("set plan_macros {\n")
        for role, entry in plan["macros"].items():
            handle.write(f"  {role} {{{entry['master']} {entry['pattern']} {entry['x']} {entry['y']} {entry['orient']}}}\n")
        handle.write("}\n")
        handle.write("set plan_blockages {\n")
        for b in blockages:
            handle.write("  {" + " ".join(f"{v:.3f}" for v in b) + "}\n")
        handle.write("}\n")
        handle.write("set plan_mouths {\n")
        for b in mouths:
            handle.write("  {" + " ".join(f"{v:.3f}" for v in b) + "}\n")
        handle.write("}\n")
        handle.write("set plan_regions {\n")
        for unit, boxes in regions.items():
            handle.write(f"  {unit} {{" + " ".join("{" + " ".join(f"{v:.3f}" for v in b) + "}" for b in boxes) + "}\n")
        handle.write("}\n")
        handle.write("set plan_zones {\n")
        for name, b in zones.items():
            handle.write(f"  {name} {{" + " ".join(f"{v:.3f}" for v in b) + "}\n")
        handle.write("}\n")
        handle.write("set plan_partial {\n")
        for b, density in partial:
            handle.write("  {" + " ".join(f"{v:.3f}" for v in b) + f"}} {density}\n")
        handle.write("}\n")
        handle.write("set plan_pins {\n")
        for prefix, side in PIN_SIDES.items():
            spans = " ".join(f"{{{a:.2f} {b:.2f}}}" for a, b in pin_spans[side])
            handle.write(f"  {prefix} {{{side} {{{spans}}}}}\n")
        handle.write("}\n")


if __name__ == "__main__":
    main()
