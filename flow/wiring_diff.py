#!/usr/bin/env python3
"""Compares the wiring of two DEFs of one design, net by net, and checks that their special wiring is equal."""
import argparse
import collections
import re
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


class Net:
    def __init__(self, name, pins, attributes, paths, first, last):
        self.name = name
        self.pins = pins
        self.attributes = attributes
        self.paths = paths
        # line span of the entry in the file, end exclusive
        self.first = first
        self.last = last


class Def:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.lines = handle.read().split("\n")
        except (OSError, UnicodeDecodeError) as error:
            raise DefError(f"{path}: {error}")
        self.sections = {}
        self.nets = {}
        self.special = {}
        self.vias = {}
        self.components = {}
        self._scan()

    def fail(self, line, message):
        raise DefError(f"{self.path}:{line + 1}: {message}")

    def _scan(self):
        design = end = False
        index = 0
        while index < len(self.lines):
            words = self.lines[index].split()
            if not words or words[0].startswith("#"):
                index += 1
                continue
            if words[0] == "DESIGN":
                design = True
            elif words[:2] == ["END", "DESIGN"]:
                end = True
                break
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS", "PINS", "NONDEFAULTRULES",
                              "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS", "PROPERTYDEFINITIONS",
                              "PINPROPERTIES"):
                index = self._section(index, words)
                continue
            index += 1
        if not design:
            raise DefError(f"{self.path}: no DESIGN statement")
        if not end:
            raise DefError(f"{self.path}: no END DESIGN, the file is cut short")
        for section in ("COMPONENTS", "NETS"):
            if section not in self.sections:
                raise DefError(f"{self.path}: no {section} section")

    def _section(self, start, words):
        name = words[0]
        if name == "PROPERTYDEFINITIONS":
            count = None
        else:
            if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                self.fail(start, f"bad {name} header")
            count = int(words[1])
        entries = []
        tokens = []
        first = None
        index = start + 1
        while True:
            if index >= len(self.lines):
                self.fail(start, f"{name} section has no END")
            line = self.lines[index]
            words = line.split()
            if words[:2] == ["END", name] and not tokens:
                break
            if not tokens and words and name != "PROPERTYDEFINITIONS" and words[0] != "-":
                self.fail(index, f"expected an entry in {name}")
            if words:
                if first is None:
                    first = index
                tokens.extend(words)
                if tokens[-1] == ";":
                    entries.append((tokens, first, index + 1))
                    tokens = []
                    first = None
            index += 1
        if count is not None and len(entries) != count:
            self.fail(start, f"{name} says {count} entries, has {len(entries)}")
        self.sections[name] = (start, index)
        if name == "NETS":
            for tokens, first, last in entries:
                net = self._net(tokens, first, last)
                if net.name in self.nets:
                    self.fail(first, f"net {net.name} twice")
                self.nets[net.name] = net
        elif name == "SPECIALNETS":
            for tokens, first, last in entries:
                self.special[tokens[1]] = " ".join(tokens)
        elif name == "VIAS":
            for tokens, first, last in entries:
                self.vias[tokens[1]] = (tokens, first, last)
        elif name == "COMPONENTS":
            for tokens, first, last in entries:
                self.components[tokens[1]] = " ".join(tokens)
        return index + 1

    def _net(self, tokens, first, last):
        if len(tokens) < 3 or tokens[0] != "-":
            self.fail(first, "bad net entry")
        name = tokens[1]
        body = tokens[2:-1]
        pins = []
        position = 0
        while position < len(body) and body[position] == "(":
            if position + 3 >= len(body) or body[position + 3] != ")":
                self.fail(first, f"bad pin of net {name}")
            pins.append(f"{body[position + 1]} {body[position + 2]}")
            position += 4
        groups = []
        for token in body[position:]:
            if token == "+":
                groups.append([])
            elif not groups:
                self.fail(first, f"unexpected '{token}' in net {name}")
            else:
                groups[-1].append(token)
        attributes = []
        paths = []
        for group in groups:
            if not group:
                self.fail(first, f"empty attribute in net {name}")
            if group[0] in WIRING:
                paths.extend(self._paths(group, first, name))
            else:
                attributes.append(" ".join(group))
        return Net(name, tuple(sorted(pins)), tuple(attributes), collections.Counter(paths), first, last)

    def _paths(self, group, line, name):
        status = group[0]
        paths = []
        current = []
        for token in group[1:]:
            if token == "NEW":
                paths.append(current)
                current = []
            else:
                current.append(token)
        paths.append(current)
        result = []
        for path in paths:
            if not path:
                self.fail(line, f"empty wiring path in net {name}")
            words = [status, path[0]]
            previous = None
            position = 1
            while position < len(path):
                token = path[position]
                if token == "(":
                    try:
                        close = path.index(")", position)
                    except ValueError:
                        self.fail(line, f"unclosed point in net {name}")
                    values = path[position + 1:close]
                    if len(values) in (2, 3):
                        if "*" in values and previous is None:
                            self.fail(line, f"'*' without a previous point in net {name}")
                        point = [previous[axis] if value == "*" and axis < 2 else value
                                 for axis, value in enumerate(values)]
                        if not all(re.fullmatch(r"-?\d+", value) for value in point):
                            self.fail(line, f"bad point in net {name}")
                        previous = point
                        words.append("( " + " ".join(point) + " )")
                    elif len(values) == 4:
                        words.append("( " + " ".join(values) + " )")
                    else:
                        self.fail(line, f"bad point in net {name}")
                    position = close + 1
                else:
                    words.append(token)
                    position += 1
            result.append(" ".join(words))
        return result


class Lef:
    """Layer types and widths, vias and cell pins of LEF files, in DEF units."""

    def __init__(self, paths, units=1000):
        self.units = units
        self.layers = {}
        self.min_area = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            try:
                with open(path) as handle:
                    lines = handle.read().split("\n")
            except (OSError, UnicodeDecodeError) as error:
                raise DefError(f"{path}: {error}")
            self._read(path, lines)

    def _value(self, word):
        return round(float(word) * self.units)

    def _rect(self, path, number, words):
        values = [word for word in words[1:] if word != ";"]
        if values[:1] == ["MASK"]:
            values = values[2:]
        if len(values) != 4:
            raise DefError(f"{path}:{number + 1}: bad RECT")
        x1, y1, x2, y2 = (self._value(value) for value in values)
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def _read(self, path, lines):
        number = 0
        while number < len(lines):
            words = lines[number].split("#")[0].split()
            number += 1
            if not words or words[-1] == ";":
                continue
            key = words[0].upper()
            name = words[1] if len(words) > 1 else words[0]
            if key == "END":
                continue
            end = number
            while end < len(lines) and lines[end].split("#")[0].split()[:2] != ["END", name]:
                end += 1
            if end == len(lines):
                raise DefError(f"{path}:{number}: {key} {name} has no END")
            body = [(index, lines[index].split("#")[0].split()) for index in range(number, end)]
            if key == "LAYER":
                self._layer(name, body)
            elif key == "VIA":
                self._via(path, name, body)
            elif key == "MACRO":
                self._macro(path, name, body)
            number = end + 1

    def _layer(self, name, body):
        kind = width = None
        for index, words in body:
            if words[:1] == ["TYPE"] and kind is None:
                kind = words[1]
            elif len(words) == 3 and words[0] == "WIDTH" and words[2] == ";" and width is None:
                width = self._value(words[1])
            elif len(words) == 3 and words[0] == "AREA" and words[2] == ";":
                self.min_area[name] = float(words[1]) * self.units * self.units
        self.layers[name] = (kind, width)

    def _via(self, path, name, body):
        shapes = []
        layer = None
        for index, words in body:
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, self._rect(path, index, words)))
            elif words[:1] in (["POLYGON"], ["VIARULE"]):
                raise DefError(f"{path}:{index + 1}: via {name} has a {words[0]}, which is not read")
        self.vias[name] = shapes

    def _macro(self, path, name, body):
        size = None
        pins = {}
        pin = layer = None
        skip = False
        for index, words in body:
            if not words:
                continue
            if skip:
                skip = words != ["END"]
            elif words[0] == "OBS":
                skip = True
            elif words[0] == "SIZE":
                size = (self._value(words[1]), self._value(words[3]))
            elif words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0, 0):
                raise DefError(f"{path}:{index + 1}: macro {name} has its origin off 0 0")
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[:2] == ["END", pin]:
                pin = None
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pins[pin].append((layer, self._rect(path, index, words)))
            elif pin is not None and words[0] == "POLYGON":
                raise DefError(f"{path}:{index + 1}: pin {pin} of {name} is a polygon, which is not read")
        if size is None:
            raise DefError(f"{path}: macro {name} has no SIZE")
        self.macros[name] = (size, pins)


def def_vias(layout):
    """Shapes of the vias that a DEF defines, by rule or by rectangles."""
    vias = {}
    for name, (tokens, first, last) in layout.vias.items():
        groups = {}
        shapes = []
        words = tokens[2:-1]
        position = 0
        while position < len(words):
            if words[position] != "+":
                layout.fail(first, f"bad via {name}")
            key = words[position + 1]
            position += 2
            values = []
            while position < len(words) and words[position] != "+":
                values.append(words[position])
                position += 1
            if key == "RECT":
                x1, y1, x2, y2 = (int(value) for value in values[1:] if value not in ("(", ")"))
                shapes.append((values[0], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif key == "POLYGON":
                layout.fail(first, f"via {name} has a polygon, which is not read")
            else:
                groups[key] = values
        if "VIARULE" in groups:
            if "PATTERN" in groups:
                layout.fail(first, f"via {name} has a cut pattern, which is not read")
            cut_width, cut_height = (int(value) for value in groups["CUTSIZE"])
            space_x, space_y = (int(value) for value in groups["CUTSPACING"])
            rows, columns = (int(value) for value in groups.get("ROWCOL", ["1", "1"]))
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in groups["ENCLOSURE"])
            origin_x, origin_y = (int(value) for value in groups.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in groups.get("OFFSET", ["0"] * 4)]
            width = columns * cut_width + (columns - 1) * space_x
            height = rows * cut_height + (rows - 1) * space_y
            bottom, cut, top = groups["LAYERS"]
            for layer, (grow_x, grow_y), (shift_x, shift_y) in (
                    (bottom, (bottom_x, bottom_y), offsets[:2]), (cut, (0, 0), (0, 0)),
                    (top, (top_x, top_y), offsets[2:])):
                center_x = origin_x + shift_x
                center_y = origin_y + shift_y
                shapes.append((layer, (center_x - width / 2 - grow_x, center_y - height / 2 - grow_y,
                                       center_x + width / 2 + grow_x, center_y + height / 2 + grow_y)))
        if not shapes:
            layout.fail(first, f"via {name} has no shapes")
        vias[name] = shapes
    return vias


class Shape:
    """One wire segment, via or patch of a routed path, with a key that compares equal for the same shape."""

    def __init__(self, kind, layer, layers, text, key, points=(), via=None, offset=None, rule=None):
        self.kind = kind
        self.layer = layer
        self.layers = layers
        self.text = text
        self.key = key
        self.points = points
        self.via = via
        self.offset = offset
        # None for the net's own width, "" for the default width of a taper
        self.rule = rule


def path_shapes(path, vias, kinds):
    """The shapes of a normalised path, given the vias' shapes and the layers' types."""
    words = path.split()
    layer = words[1]
    rule = None
    point = None
    shapes = []
    position = 2
    while position < len(words):
        word = words[position]
        if word == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            position = close + 1
            if point is not None:
                ends = sorted([point, values])
                taper = "" if rule is None else f" TAPERRULE {rule}" if rule else " TAPER"
                shapes.append(Shape("wire", layer, {layer},
                                    f"{layer}{taper} ( {' '.join(point)} ) ( {' '.join(values)} )",
                                    f"{layer}{taper} ( {' '.join(ends[0])} ) ( {' '.join(ends[1])} )",
                                    points=(point, values), rule=rule))
            point = values
        elif word == "TAPER":
            rule = ""
            position += 1
        elif word in ("TAPERRULE", "MASK"):
            if word == "TAPERRULE":
                rule = words[position + 1]
            position += 2
        elif word == "RECT":
            close = words.index(")", position)
            values = words[position + 2:close]
            if point is None or len(values) != 4:
                raise DefError(f"bad RECT in path '{path}'")
            text = f"{layer} ( {' '.join(point[:2])} ) RECT ( {' '.join(values)} )"
            shapes.append(Shape("patch", layer, {layer}, text, text, points=(point,),
                                offset=tuple(int(value) for value in values)))
            position = close + 1
        elif word == "VIRTUAL":
            close = words.index(")", position)
            point = words[position + 2:close]
            position = close + 1
        elif word in vias:
            if point is None:
                raise DefError(f"via {word} without a point in path '{path}'")
            layers = {name for name, box in vias[word]}
            metals = sorted(name for name in layers if kinds.get(name) == "ROUTING")
            if len(metals) != 2 or layer not in metals:
                raise DefError(f"via {word} does not join {layer} to another layer in path '{path}'")
            text = f"{layer} ( {' '.join(point[:2])} ) {word}"
            shapes.append(Shape("via", layer, layers, text, f"{word} ( {' '.join(point[:2])} )",
                                points=(point,), via=word))
            layer = metals[0] if metals[1] == layer else metals[1]
            position += 1
            if position < len(words) and words[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                if words[position] != "N":
                    raise DefError(f"turned via {word} in path '{path}' is not read")
                position += 1
        else:
            raise DefError(f"'{word}' not understood in path '{path}'")
    if not shapes:
        raise DefError(f"path '{path}' draws nothing")
    return shapes


def net_shapes(net, vias, kinds, layers=None):
    """The shapes of a net's wiring as a count by key; the layers of each key go into layers if given."""
    shapes = collections.Counter()
    for path, count in net.paths.items():
        for shape in path_shapes(path, vias, kinds):
            shapes[shape.key] += count
            if layers is not None:
                layers[shape.key] = shape.layers
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--allowed", help="file of the nets, one a line, whose wiring may change")
    parser.add_argument("--kept", help="file of the nets, one a line, whose wire was kept and only added to, "
                                       "or cut back where they lost pins")
    parser.add_argument("--frozen", nargs="+", default=[], metavar="LAYER",
                        help="layers on which no wiring may change")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that define the layers and vias")
    args = parser.parse_args()

    try:
        base = Def(args.base)
        eco = Def(args.eco)
        lef = Lef(args.lef)
        kinds = {name: kind for name, (kind, width) in lef.layers.items()}
        unknown = set(args.frozen) - set(kinds)
        if unknown:
            raise DefError(f"frozen layers {' '.join(sorted(unknown))} are not in the LEF")
        vias = dict(lef.vias)
        vias.update(def_vias(base))
        vias.update(def_vias(eco))
        allowed = kept = None
        if args.allowed:
            with open(args.allowed) as handle:
                allowed = {line.strip() for line in handle if line.strip()}
        if args.kept:
            with open(args.kept) as handle:
                kept = {line.strip() for line in handle if line.strip()}
        missing = sorted(name for name in kept or () if name not in base.nets or name not in eco.nets)
        if missing:
            raise DefError(f"kept net {missing[0]} is missing from a DEF")
    except (DefError, OSError) as error:
        print(f"wiring_diff: {error}")
        return 2

    failed = False
    routing = added = removed = 0
    layers_changed = set()
    for name in sorted(set(base.nets) | set(eco.nets)):
        if name in base.nets and name in eco.nets and base.nets[name].paths == eco.nets[name].paths:
            continue
        key_layers = {}
        try:
            old = new = collections.Counter()
            if name in base.nets:
                old = net_shapes(base.nets[name], vias, kinds, key_layers)
            if name in eco.nets:
                new = net_shapes(eco.nets[name], vias, kinds, key_layers)
        except DefError as error:
            print(f"wiring_diff: net {name}: {error}")
            return 2
        if name not in eco.nets:
            removed += 1
            line = f"removed {name}"
        elif name not in base.nets:
            added += 1
            line = f"added {name}"
        else:
            if old == new:
                continue
            routing += 1
            pins = " pins changed" if base.nets[name].pins != eco.nets[name].pins else ""
            line = f"routing {name} shapes -{sum((old - new).values())} +{sum((new - old).values())}{pins}"
        layers = set()
        for key in (old - new) + (new - old):
            layers |= key_layers[key]
        layers_changed |= layers
        print(f"{line} layers {' '.join(sorted(layers)) or 'none'}")

        if allowed is not None and name not in allowed:
            print(f"wiring_diff: net {name} changed, and is not among the allowed nets")
            failed = True
        frozen = layers & set(args.frozen)
        if frozen:
            print(f"wiring_diff: net {name} changed on frozen layers {' '.join(sorted(frozen))}")
            failed = True

    # a kept net that lost no pin must still hold every shape of its old wire
    for name in sorted(kept or ()):
        old = net_shapes(base.nets[name], vias, kinds)
        new = net_shapes(eco.nets[name], vias, kinds)
        lost = set(base.nets[name].pins) - set(eco.nets[name].pins)
        gained = set(eco.nets[name].pins) - set(base.nets[name].pins)
        cut = sum((old - new).values())
        print(f"kept {name} pins -{len(lost)} +{len(gained)} shapes kept {sum((old & new).values())}"
              f" cut {cut} added {sum((new - old).values())}")
        if cut and not lost:
            print(f"wiring_diff: kept net {name} lost {cut} shapes of its old wire")
            failed = True

    special = "unchanged"
    if base.special != eco.special:
        special = "changed"
        failed = True
        for name in sorted(set(base.special) | set(eco.special)):
            if base.special.get(name) != eco.special.get(name):
                print(f"wiring_diff: special net {name} differs")

    total = routing + added + removed
    print(f"wiring_diff: {total} nets changed ({routing} routing, {added} added, {removed} removed)"
          f" of {len(base.nets)}; layers {' '.join(sorted(layers_changed)) or 'none'}; special nets {special}"
          f"{f'; {len(kept)} kept' if kept is not None else ''}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
