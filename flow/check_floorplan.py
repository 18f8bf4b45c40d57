#!/usr/bin/env python3
import argparse
import json
import re
import sys

# starting utilization of the scan netlist over core minus macros, with room for snapping to rows and sites
START_UTILIZATION = 0.565
MAX_REGION_DENSITY = 0.65
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
GRID_LAYERS = {"Metal5", "TopMetal1"}
MACRO_ORIENTATIONS = {"N", "FS"}
EDGES = {"west", "east", "south", "north"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if found:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components.append((name, master, status, float(x) / units, float(y) / units, orient))
    pins = []
    for entry in section(text, "PINS").split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET.*?LAYER\s+(\S+).*?PLACED\s+\(\s*(\S+)\s+(\S+)\s*\)", entry, re.S)
        if found:
            name, layer, x, y = found.groups()
            pins.append((name.replace("\\", ""), layer, float(x) / units, float(y) / units))
    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+", section(text, "SPECIALNETS")))
    route_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section(text, "NETS")))
    return die, components, pins, special_layers, route_layers


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--global-def", help="global placement, for the density of each region")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--waive", nargs="*", default=[], metavar="ITEM=LIMIT",
                        help="a limit raised for one item, utilization or region:NAME, as a fraction")
    args = parser.parse_args()

    # Each waiver raises one limit, and is printed, so that a known excess is read in every run and any growth
    # beyond it still fails.
    waivers = {}
    for entry in args.waive:
        item, _, value = entry.partition("=")
        waivers[item] = float(value)

    def limit_of(item, limit):
        if item in waivers:
            print(f"WAIVED: {item} limit {100 * limit:.1f}% raised to {100 * waivers[item]:.1f}%")
            return waivers[item]
        return limit

    plan = json.load(open(args.plan))
    sizes = lef_sizes(args.lef)
    die, components, pins, special_layers, route_layers = read_def(args.def_file)
    core = plan["core"]
    halo = plan["halo"]
    failures = []

    # macros: planned place and orientation, pins facing the channel
    macros = [c for c in components if c[1].startswith("RM_IHPSG13")]
    cells = [c for c in components if not c[1].startswith("RM_IHPSG13") and c[1] in sizes]
    macro_boxes = []
    for name, master, status, x, y, orient in macros:
        width, height = sizes[master]
        macro_boxes.append((x, y, x + width, y + height))
        if orient not in MACRO_ORIENTATIONS:
            failures.append(f"macro {name} is {orient}, not N or FS")
        if x < core[0] - 1e-3 or y < core[1] - 1e-3 or x + width > core[2] + 1e-3 or y + height > core[3] + 1e-3:
            failures.append(f"macro {name} leaves the core")
        if status not in ("FIXED", "FIRM"):
            failures.append(f"macro {name} is {status}")
    planned = {(m["x"], m["y"]): m for m in plan["macros"].values()}
    for name, master, status, x, y, orient in macros:
        entry = planned.get((round(x, 3), round(y, 3)))
        if entry is None or entry["master"] != master:
            failures.append(f"macro {name} is not at a planned place")
        elif {"R0": "N", "MX": "FS"}[entry["orient"]] != orient:
            failures.append(f"macro {name} should be {entry['orient']}")
    for index, first in enumerate(macro_boxes):
        for second in macro_boxes[index + 1:]:
            if first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]:
                failures.append(f"macros overlap at {first[:2]} and {second[:2]}")

    # keep-outs around the macros
    intruders = 0
    for name, master, status, x, y, orient in cells:
        width, height = sizes[master]
        for box in macro_boxes:
            if x < box[2] + halo - 1e-3 and box[0] - halo + 1e-3 < x + width and \
                    y < box[3] + halo - 1e-3 and box[1] - halo + 1e-3 < y + height:
                intruders += 1
                break
    if intruders:
        failures.append(f"{intruders} cells inside a macro keep-out of {halo} um")

    # utilization over core minus macros
    cell_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells if not c[1].startswith("sg13g2_fill"))
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macro_boxes)
    free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    utilization = cell_area / free
    print(f"utilization over core minus macros: {100 * utilization:.1f}% "
          f"({cell_area / 1e6:.4f} of {free / 1e6:.4f} mm2)")

    # The outline is sized from the scan netlist's cells. Placement then adds tie, tree and repair buffers,
    # which the regions' limit below holds.
    start = plan.get("cell_area", 0.0) / free
    print(f"starting utilization of the scan netlist: {100 * start:.1f}%")
    limit = limit_of("utilization", START_UTILIZATION)
    if start > limit:
        failures.append(f"starting utilization {100 * start:.1f}% over {100 * limit:.1f}%")

    # density by region at global placement, before trees, ties and repair add their buffers
    # The spare cells are a reserve that the placement script puts on a grid of its own, not a unit's logic,
    # so they are left out; the fresh global route of the final placement judges the room that they take.
    if args.global_def:
        placed = read_def(args.global_def)[1]
        cells = [c for c in placed if not c[1].startswith("RM_IHPSG13") and c[1] in sizes
                 and not c[0].startswith("spare_")]
    blockages = plan["blockages"]
    for unit, boxes in list(plan["regions"].items()) + [("spine", [plan["zones"]["spine"]])]:
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        used = 0.0
        for name, master, status, x, y, orient in cells:
            width, height = sizes[master]
            if any(inside(x + width / 2, y + height / 2, b) for b in boxes):
                used += width * height
        density = used / area if area else 0.0
        print(f"region {unit}: {100 * density:.1f}%")
        limit = limit_of(f"region:{unit}", MAX_REGION_DENSITY)
        if density > limit:
            failures.append(f"region {unit} at {100 * density:.1f}%, over {100 * limit:.1f}%")

    # pin sides by name prefix
    for name, layer, x, y in pins:
        if name in ("VDD", "VSS"):
            if layer != "TopMetal1":
                failures.append(f"supply pin {name} on {layer}")
            continue
        side = next((s for p, s in plan["pin_sides"].items() if name.startswith(p)), None)
        if side is None:
            failures.append(f"pin {name} has no planned side")
            continue
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        if min(distances, key=distances.get) != side:
            failures.append(f"pin {name} is not on the {side} edge")
        if layer not in SIGNAL_LAYERS:
            failures.append(f"pin {name} on {layer}")

    # routing layers
    for layer in route_layers:
        if layer.startswith(("Metal", "TopMetal")) and layer not in SIGNAL_LAYERS:
            failures.append(f"signal routing on {layer}")
    if "TopMetal2" in special_layers:
        failures.append("supply grid on TopMetal2, which is left to the chip")
    for layer in GRID_LAYERS - special_layers:
        failures.append(f"supply grid has no {layer} straps")

    for line in failures:
        print(f"FAIL: {line}")
    print(f"floorplan check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
