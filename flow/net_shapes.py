#!/usr/bin/env python3
"""Shapes of routed nets and their pins in a DEF: cuts back the wire that served the pins a kept net lost, picks
the point of its wire that a branch to its new pins starts from, and finds open nets."""
import argparse
import collections
import math
import re
import sys

from wiring_diff import Def, DefError, Lef, def_vias, path_shapes

def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def place(rect, x, y, orient, size):
    """A macro's rectangle in the design, for the cell placed at x y with orient."""
    width, height = size
    x1, y1, x2, y2 = rect
    if orient not in ("N", "S", "FN", "FS", "W", "E", "FW", "FE"):
        raise DefError(f"orientation {orient} not understood")
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        px, py = {
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
        }[orient]
        corners.append((x + px, y + py))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


class Layout:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.kinds = {name: kind for name, (kind, width) in lef.layers.items()}
        self.vias = dict(lef.vias)
        self.vias.update(def_vias(self.design))
        self.rules = self._rules()
        self.cells = {}
        for name, text in self.design.components.items():
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                self.cells[name] = (text.split()[2], int(match.group(1)), int(match.group(2)), match.group(3))
        self.ports = self._ports()

    def _section(self, name):
        if name not in self.design.sections:
            return []
        first, last = self.design.sections[name]
        return " ".join(self.design.lines[first + 1:last]).split(";")

    def _rules(self):
        rules = {}
        for entry in self._section("NONDEFAULTRULES"):
            words = entry.split()
            if not words:
                continue
            widths = {}
            for position, word in enumerate(words):
                if word == "LAYER" and words[position + 2] == "WIDTH":
                    widths[words[position + 1]] = int(words[position + 3])
            rules[words[1]] = widths
        return rules

    def _ports(self):
        """Shapes of the block pins; a port that is not placed gives none."""
        ports = {}
        for entry in self._section("PINS"):
            words = entry.split()
            if not words:
                continue
            shapes = ports.setdefault(words[1], [])
            for port in entry.split("+ PORT")[1:] if "+ PORT" in entry else [entry]:
                place_match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                if not place_match:
                    continue
                x, y, orient = int(place_match.group(1)), int(place_match.group(2)), place_match.group(3)
                for layer, *corners in re.findall(
                        r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    x1, y1, x2, y2 = (int(value) for value in corners)
                    # a pin's shape turns about its placed point, as a cell's about its corner
                    left, bottom, right, top = place((x1, y1, x2, y2), 0, 0, orient, (0, 0))
                    shapes.append((layer, (x + left, y + bottom, x + right, y + top)))
        return ports

    def pin_rects(self, pin):
        owner, name = pin.split(" ")
        if owner == "PIN":
            if name not in self.ports or not self.ports[name]:
                raise DefError(f"block pin {name} has no shapes that are read")
            return self.ports[name]
        if owner not in self.cells:
            raise DefError(f"cell {owner} is not placed")
        macro, x, y, orient = self.cells[owner]
        if macro not in self.lef.macros:
            raise DefError(f"cell {owner} is a {macro}, which no LEF defines")
        size, pins = self.lef.macros[macro]
        if name not in pins or not pins[name]:
            raise DefError(f"{macro} has no pin {name}")
        return [(layer, place(rect, x, y, orient, size)) for layer, rect in pins[name]]

    def shape_rects(self, shape, net):
        x, y = (int(value) for value in shape.points[0][:2])
        if shape.kind == "via":
            return [(layer, (x + x1, y + y1, x + x2, y + y2)) for layer, (x1, y1, x2, y2) in self.vias[shape.via]]
        if shape.kind == "patch":
            x1, y1, x2, y2 = shape.offset
            return [(shape.layer, (x + x1, y + y1, x + x2, y + y2))]
        width = self.lef.layers[shape.layer][1]
        rule = shape.rule
        if rule is None:
            for attribute in net.attributes:
                words = attribute.split()
                if words[0] == "NONDEFAULTRULE":
                    rule = words[1]
        if rule:
            if shape.layer not in self.rules.get(rule, {}):
                raise DefError(f"rule {rule} has no width on {shape.layer}")
            width = self.rules[rule][shape.layer]
        half = width / 2
        (x1, y1, *start), (x2, y2, *end) = ([int(value) for value in point] for point in shape.points)
        start = start[0] if start else half
        end = end[0] if end else half
        if (x1, y1) > (x2, y2):
            x1, y1, start, x2, y2, end = x2, y2, end, x1, y1, start
        if y1 == y2:
            return [(shape.layer, (x1 - start, y1 - half, x2 + end, y2 + half))]
        if x1 == x2:
            return [(shape.layer, (x1 - half, y1 - start, x2 + half, y2 + end))]
        raise DefError(f"diagonal wire {shape.text}")

    def net_shapes(self, name, paths=None):
        net = self.design.nets[name]
        shapes = []
        for path, count in (net.paths if paths is None else paths).items():
            for copy in range(count):
                for shape in path_shapes(path, self.vias, self.kinds):
                    shape.rects = self.shape_rects(shape, net)
                    shapes.append(shape)
        return shapes


class Graph:
    """Shapes and pins of one net, joined where they touch on a layer."""

    def __init__(self, shapes, pins):
        self.items = [shape.rects for shape in shapes] + list(pins.values())
        self.count = len(shapes)
        self.pins = list(pins)
        self.neighbours = collections.defaultdict(set)
        boxes = collections.defaultdict(list)
        for index, rects in enumerate(self.items):
            for layer, rect in rects:
                boxes[layer].append((rect, index))
        for layer, entries in boxes.items():
            entries.sort()
            for position, (rect, index) in enumerate(entries):
                for other_rect, other in entries[position + 1:]:
                    if other_rect[0] > rect[2]:
                        break
                    if other != index and touch(rect, other_rect):
                        self.neighbours[index].add(other)
                        self.neighbours[other].add(index)

    def pin_index(self, pin):
        return self.count + self.pins.index(pin)

    def groups(self, left_out=frozenset()):
        """The joined groups of items, those in left_out taken away."""
        seen = set(left_out)
        groups = []
        for start in range(len(self.items)):
            if start in seen:
                continue
            group = {start}
            seen.add(start)
            stack = [start]
            while stack:
                for other in self.neighbours[stack.pop()]:
                    if other not in seen:
                        seen.add(other)
                        group.add(other)
                        stack.append(other)
            groups.append(group)
        return groups

    def joins(self, ends, left_out=frozenset()):
        """Which of the items in ends share a group, as a set of sets."""
        return {frozenset(group & ends) for group in self.groups(left_out) if group & ends}


def cut_back(layout, name, pins, lost, frozen):
    """Shapes to take from a net's wire for the pins it lost: from each such pin back to where the wire still
    joins the remaining pins, or to a shape on a frozen layer."""
    shapes = layout.net_shapes(name)
    lost_rects = [rect for pin in lost for rect in layout.pin_rects(pin)]
    graph = Graph(shapes, {pin: layout.pin_rects(pin) for pin in pins})
    ends = {index for index, shape in enumerate(shapes) if shape.layers & frozen}
    # the wire that a frozen via lands on stays, since the via's pad alone is below the minimum area
    ends |= {index for index, shape in enumerate(shapes) if shape.kind != "via" and any(
        other in ends and shapes[other].kind == "via" for other in graph.neighbours[index])}
    ends |= {graph.pin_index(pin) for pin in pins}
    joined = graph.joins(ends)

    cut = set()
    queue = [index for index, shape in enumerate(shapes)
             if any(layer == pin_layer and touch(rect, pin_rect)
                    for layer, rect in shape.rects for pin_layer, pin_rect in lost_rects)]
    while queue:
        index = queue.pop(0)
        if index in cut or index in ends or index >= len(shapes):
            continue
        if graph.joins(ends, frozenset(cut | {index})) == joined:
            cut.add(index)
            queue.extend(sorted(graph.neighbours[index]))

    for index, shape in enumerate(shapes):
        if index in cut:
            continue
        for layer, rect in shape.rects:
            for pin_layer, pin_rect in lost_rects:
                if layer == pin_layer and touch(rect, pin_rect):
                    raise DefError(f"net {name} still touches a pin it lost with {shape.text}")
    return shapes, cut


def min_area_patches(layout, name, pins, shapes, cut, frozen):
    """Patches, as paths, that lengthen each piece of a cut-back wire left below its layer's minimum area (the
    wire under a frozen via whose other end was cut), at its end away from the via. A piece on a pin is part
    of the pin's shape and is left as it is."""
    kept = [shape for index, shape in enumerate(shapes) if index not in cut]
    pin_rects = [item for pin in pins for item in layout.pin_rects(pin)]
    patches = []
    for layer, least in sorted(layout.lef.min_area.items()):
        if layer in frozen:
            continue
        items = [(rect, shape) for shape in kept for item_layer, rect in shape.rects if item_layer == layer]
        islands = []
        for rect, shape in items:
            joined = [island for island in islands if any(touch(rect, other) for other, _ in island)]
            merged = [(rect, shape)]
            for island in joined:
                merged.extend(island)
                islands.remove(island)
            islands.append(merged)
        for island in islands:
            x1 = min(rect[0] for rect, _ in island)
            y1 = min(rect[1] for rect, _ in island)
            x2 = max(rect[2] for rect, _ in island)
            y2 = max(rect[3] for rect, _ in island)
            if (x2 - x1) * (y2 - y1) >= least:
                continue
            if any(pin_layer == layer and touch(rect, pin_rect)
                   for rect, _ in island for pin_layer, pin_rect in pin_rects):
                continue
            wires = {id(shape): shape for _, shape in island if shape.kind == "wire"}
            if len(wires) != 1:
                raise DefError(f"net {name}: a piece of {layer} below its minimum area at {x1} {y1} is not one"
                               f" wire and vias")
            wire = next(iter(wires.values()))
            centres = [tuple(int(value) for value in shape.points[0][:2]) for _, shape in island if shape.kind == "via"]
            ends = [tuple(int(value) for value in point[:2]) for point in wire.points]
            end = max(ends, key=lambda point: min((abs(point[0] - x) + abs(point[1] - y) for x, y in centres),
                                                  default=0))
            vertical = ends[0][0] == ends[1][0]
            # the patch goes on at the wire's end with the wire's own width, so that it leaves no notch
            (_, (wx1, wy1, wx2, wy2)), = wire.rects
            width = (wx2 - wx1) if vertical else (wy2 - wy1)
            length = (y2 - y1) if vertical else (x2 - x1)
            # the longer piece, on a 5 nm grid, with a tenth in hand
            grow = 5 * math.ceil((1.1 * least / width - length) / 5)
            other = ends[1] if end == ends[0] else ends[0]
            sign = 1 if (end[1] > other[1] if vertical else end[0] > other[0]) else -1
            if vertical:
                edge = y2 if sign > 0 else y1
                low, high = sorted((edge - end[1], edge - end[1] + sign * grow))
                rect = (wx1 - end[0], low, wx2 - end[0], high)
            else:
                edge = x2 if sign > 0 else x1
                low, high = sorted((edge - end[0], edge - end[0] + sign * grow))
                rect = (low, wy1 - end[1], high, wy2 - end[1])
            patches.append(f"{layer} ( {end[0]} {end[1]} ) RECT ( {' '.join(str(round(value)) for value in rect)} )")
    return patches


def covered(layout, name, paths):
    """The paths among paths whose every shape is a wire lying within one wire of the net on its layer."""
    old = [rect for shape in layout.net_shapes(name) if shape.kind == "wire" for rect in shape.rects]
    inside = collections.Counter()
    for path, count in paths.items():
        shapes = layout.net_shapes(name, collections.Counter({path: 1}))
        if all(shape.kind == "wire" and any(layer == old_layer and old_rect[0] <= rect[0] and old_rect[1] <= rect[1]
                                            and rect[2] <= old_rect[2] and rect[3] <= old_rect[3]
                                            for layer, rect in shape.rects for old_layer, old_rect in old)
               for shape in shapes):
            inside[path] = count
    return inside


def pin_centre(layout, pin):
    rects = layout.pin_rects(pin)
    return (sum(rect[0] + rect[2] for layer, rect in rects) / (2 * len(rects)),
            sum(rect[1] + rect[3] for layer, rect in rects) / (2 * len(rects)))


def anchor(layout, shapes, cut, gained, layers, length):
    """The wire segment on one of layers nearest to the new pins, long enough to take a branch."""
    centres = [pin_centre(layout, pin) for pin in gained]
    best = None
    for index, shape in enumerate(shapes):
        if index in cut or shape.kind != "wire" or shape.layer not in layers:
            continue
        layer, (x1, y1, x2, y2) = shape.rects[0]
        if max(x2 - x1, y2 - y1) < length:
            continue
        distance = sum(max(x1 - x, 0, x - x2) + max(y1 - y, 0, y - y2) for x, y in centres)
        if best is None or distance < best[0]:
            best = (distance, layer, (x1, y1, x2, y2))
    return best


def net_entry(layout, name, shapes, cut, patches=()):
    """The net's entry with the cut shapes left out and the patches added, its other lines and shapes as they
    were."""
    net = layout.design.nets[name]
    lines = layout.design.lines[net.first:net.last]
    statuses = {path.split()[0] for path in net.paths}
    if statuses != {"ROUTED"}:
        raise DefError(f"net {name} has wiring other than ROUTED")
    removed = collections.Counter(shapes[index].key for index in cut)
    paths = []
    for path, count in net.paths.items():
        pieces = path_shapes(path, layout.vias, layout.kinds)
        for copy in range(count):
            if not any(removed[piece.key] for piece in pieces):
                paths.append(" ".join(path.split()[1:]))
                continue
            for piece in pieces:
                if removed[piece.key]:
                    removed[piece.key] -= 1
                else:
                    paths.append(piece.text)
    paths.extend(patches)
    # the lines before the first wiring are the net's name, pins and attributes
    text = " ".join(lines)
    head = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0].rstrip()
    for attribute in net.attributes:
        if f"+ {attribute}" not in head:
            raise DefError(f"net {name} has attribute '{attribute}' after its wiring, which is not kept")
    entry = [head]
    for position, path in enumerate(paths):
        entry.append(f"      {'+ ROUTED' if position == 0 else 'NEW'} {path}")
    entry[-1] += " ;"
    return entry


def trim(args, lef):
    base = Def(args.base)
    layout = Layout(Def(args.edited), lef)
    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    frozen = set(args.frozen)
    if frozen - set(lef.layers):
        raise DefError(f"frozen layers {' '.join(sorted(frozen - set(lef.layers)))} are not in the LEF")

    replace = {}
    branches = []
    kinds = collections.Counter()
    for name in names:
        if name not in base.nets or name not in layout.design.nets:
            raise DefError(f"kept net {name} is missing from a DEF")
        old = set(base.nets[name].pins)
        new = set(layout.design.nets[name].pins)
        if base.nets[name].paths != layout.design.nets[name].paths:
            raise DefError(f"kept net {name} has other wiring in {args.edited}")
        lost = sorted(old - new)
        gained = sorted(new - old)
        kinds[("gains" if gained else "") + (" and " if gained and lost else "") + ("loses" if lost else "")] += 1
        shapes, cut = cut_back(layout, name, sorted(old & new), lost, frozen)
        patches = min_area_patches(layout, name, sorted(old & new), shapes, cut, frozen) if cut else []
        if cut:
            replace[layout.design.nets[name].first] = (name, net_entry(layout, name, shapes, cut, patches))
        line = f"kept {name} pins lost {len(lost)} gained {len(gained)} shapes {len(shapes)} cut {len(cut)}"
        if patches:
            line += f" patches {' '.join(patches)}"
        if gained:
            found = anchor(layout, shapes, cut, gained, args.layers, args.length)
            if found is None:
                # a wire that crosses the branch layers only in vias is joined at the old pin nearest the new
                # ones, which stays on the net while the branch is routed
                kept = sorted(old & new)
                if not kept:
                    raise DefError(f"net {name} has no wire on {' '.join(args.layers)} and no old pin for a branch")
                centres = [pin_centre(layout, pin) for pin in gained]
                pin = min(kept, key=lambda pin: sum(abs(pin_centre(layout, pin)[0] - x)
                                                    + abs(pin_centre(layout, pin)[1] - y) for x, y in centres))
                branches.append(f"keep {name} {pin}")
                line += f" joined at pin {pin}"
            else:
                distance, layer, (x1, y1, x2, y2) = found
                box = f"{math.ceil(x1)} {math.ceil(y1)} {math.floor(x2)} {math.floor(y2)}"
                branches.append(f"anchor {name} {layer} {box}")
                line += f" anchor {layer} {box} distance {distance / 1000:.1f} um"
            branches.extend(f"new {name} {pin}" for pin in gained)
        print(line)

    lines = []
    index = 0
    design = layout.design
    while index < len(design.lines):
        if index in replace:
            name, entry = replace[index]
            lines.extend(entry)
            index = design.nets[name].last
            continue
        lines.append(design.lines[index])
        index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    with open(args.branches, "w") as handle:
        handle.write("".join(f"{line}\n" for line in branches))
    counts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"net_shapes: {len(names)} kept nets ({counts or 'none'}), {len(replace)} cut back,"
          f" {sum(1 for line in branches if line.startswith('anchor'))} to branch")
    return 0


def opens(args, lef):
    layout = Layout(Def(args.routed), lef)
    if args.nets:
        with open(args.nets) as handle:
            names = [line.strip() for line in handle if line.strip()]
    else:
        names = [name for name, net in layout.design.nets.items() if len(net.pins) > 1]
    failed = 0
    for name in names:
        if name not in layout.design.nets:
            raise DefError(f"net {name} is not in {args.routed}")
        pins = layout.design.nets[name].pins
        graph = Graph(layout.net_shapes(name), {pin: layout.pin_rects(pin) for pin in pins})
        groups = graph.groups()
        reached = [group for group in groups if any(index >= graph.count for index in group)]
        floating = len(groups) - len(reached)
        if len(reached) > 1 or floating:
            failed += 1
            print(f"net_shapes: net {name} has {len(pins)} pins in {len(reached)} groups,"
                  f" {floating} pieces of wire reach no pin")
    print(f"net_shapes: {len(names)} nets checked, {failed} open or with floating wire")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("trim", help="cut back the kept nets and find the anchors of their branches")
    step.add_argument("--lef", nargs="+", required=True, help="LEF files of the layers, vias and cells")
    step.add_argument("--base", required=True, help="DEF of the base")
    step.add_argument("--edited", required=True, help="DEF of the edited design with the kept nets' wires")
    step.add_argument("--nets", required=True, help="file of the kept nets, one a line")
    step.add_argument("--frozen", nargs="+", required=True, metavar="LAYER", help="layers whose shapes stay")
    step.add_argument("--layers", nargs="+", default=["Metal2", "Metal3", "Metal4"], help="layers of an anchor")
    step.add_argument("--length", type=int, default=1000, help="least length of an anchor, DEF units")
    step.add_argument("--out", required=True, help="DEF with the kept nets cut back")
    step.add_argument("--branches", required=True, help="file of the anchors and new pins")
    step = steps.add_parser("opens", help="check that every pin of the nets is reached and no wire floats")
    step.add_argument("--lef", nargs="+", required=True, help="LEF files of the layers, vias and cells")
    step.add_argument("--routed", required=True)
    step.add_argument("--nets", help="file of the nets, one a line; every net of two or more pins without it")
    args = parser.parse_args()

    try:
        lef = Lef(args.lef)
        return trim(args, lef) if args.step == "trim" else opens(args, lef)
    except (DefError, OSError) as error:
        print(f"net_shapes: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
