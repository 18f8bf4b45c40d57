#!/usr/bin/env python3
"""Breaks the sign-off power of the workload down by cell class and by unit, as reStructuredText tables.

Reads a sign-off run folder (power/instances.tsv and activity/activity.tcl) and the routed netlist of the
same layout. Any file, line or instance that cannot be read or placed in a class stops the report.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

CLOCK_PORTS = ("clk_pix", "clk_reg")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}

CLASSES = [
    ("gated", "Scan flops behind a clock gate"),
    ("free", "Scan flops on the free clock"),
    ("sram_1p", "SRAMs, single-port"),
    ("sram_2p", "SRAMs, two-port"),
    ("clock", "Clock tree buffers and inverters"),
    ("gate", "Clock gates"),
    ("hold", "Hold and delay cells"),
    ("buffer", "Other buffers and inverters"),
    ("tie", "Tie cells"),
    ("logic", "Other logic"),
    ("fill", "Fill and decap cells"),
]

FLOP = re.compile(r"sg13g2_sdfr\w*_\d+")
GATE = re.compile(r"sg13g2_s?lgcp_\d+")
BUFFER = re.compile(r"sg13g2_buf_\d+")
INVERTER = re.compile(r"sg13g2_inv_\d+")
DELAY = re.compile(r"sg13g2_dlygate\w+")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
FILL = re.compile(r"sg13g2_(fill|decap)_\d+|sg13g2_antennanp")
LOGIC = re.compile(r"sg13g2_(a\d+oi?|o\d+ai?|and\d|nand\d|nand\db|nor\d|nor\db|or\d|xor\d|xnor\d|mux\d)_\d+")

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\[\d+(?::\d+)?\])|([(){},.;=]))")


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def read_file(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# power table

def read_power(path):
    lines = read_file(path).split("\n")
    if lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{path}:1: unexpected header")
    if lines[-1] != "":
        fail(f"{path}: last line not terminated, the file may be cut short")
    power = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f"{path}:{number}: total is not the sum of its parts")
        if fields[0] in power:
            fail(f"{path}:{number}: instance {fields[0]} listed twice")
        power[fields[0]] = (fields[1], values)
    if not power:
        fail(f"{path}: no instances")
    return power


# pin activity

def read_activity(path):
    activity = {}
    lines = read_file(path).split("\n")
    setting = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    number = 0
    for number, line in enumerate(lines, start=1):
        if not line.startswith("set "):
            break
        found = setting.fullmatch(line)
        try:
            if not found:
                raise ValueError
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line[:80]}'")

    # the values are applied by one foreach block at the end, so its absence means a cut file
    rest = "\n".join(lines[number - 1:]).strip()
    if not rest.startswith("foreach") or rest.count("{") != rest.count("}") or not rest.endswith("}"):
        fail(f"{path}:{number}: expected the closing foreach block, the file may be cut short")
    if not activity:
        fail(f"{path}: no activity")
    return activity


# routed netlist

def tokenize(text, path):
    tokens = []
    position = 0
    end = len(text)
    while True:
        while position < end and text[position].isspace():
            position += 1
        if position >= end:
            return tokens
        found = TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot read '{text[position:position + 40]}'")
        escaped, name, number, select, mark = found.groups()
        if escaped:
            tokens.append(("name", escaped[1:]))
        elif name:
            tokens.append(("name", name))
        elif number:
            tokens.append(("number", number))
        elif select:
            tokens.append(("select", select))
        else:
            tokens.append(("mark", mark))
        position = found.end()


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_file(path), flags=re.S)
    tokens = tokenize(text, path)
    index = 0

    def take(kind=None, value=None):
        nonlocal index
        if index >= len(tokens):
            fail(f"{path}: netlist ends early")
        token = tokens[index]
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"{path}: expected {value or kind} but found '{token[1]}' (token {index})")
        index += 1
        return token[1]

    def peek():
        return tokens[index] if index < len(tokens) else ("end", "")

    def net():
        kind, value = peek()
        if kind == "number":
            take()
            return []
        if value == "{":
            take()
            nets = []
            while peek()[1] != "}":
                nets.extend(net())
                if peek()[1] == ",":
                    take()
            take("mark", "}")
            return nets
        name = take("name")
        if peek()[0] == "select":
            name += take()
        return [name]

    take("name", "module")
    take("name")
    take("mark", "(")
    while peek()[1] != ")":
        take()
    take("mark", ")")
    take("mark", ";")

    ports = {}
    cells = {}
    aliases = []
    while True:
        word = take("name")
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = 1
            if peek()[0] == "select":
                high, low = take()[1:-1].split(":")
                width = abs(int(high) - int(low)) + 1
                low = min(int(high), int(low))
            while True:
                name = take("name")
                if word != "wire":
                    bits = [name] if width == 1 else [f"{name}[{low + bit}]" for bit in range(width)]
                    for bit in bits:
                        ports[bit] = word
                if peek()[1] != ",":
                    break
                take()
            take("mark", ";")
            continue
        if word == "assign":
            left = net()
            take("mark", "=")
            right = net()
            take("mark", ";")
            aliases.extend(zip(left, right))
            continue
        cell = word
        name = take("name")
        take("mark", "(")
        pins = {}
        while peek()[1] != ")":
            take("mark", ".")
            pin = take("name")
            take("mark", "(")
            pins[pin] = net() if peek()[1] != ")" else []
            take("mark", ")")
            if peek()[1] == ",":
                take()
        take("mark", ")")
        take("mark", ";")
        if name in cells:
            fail(f"{path}: instance {name} declared twice")
        cells[name] = (cell, pins)

    # assigned nets are merged into one
    parent = {}

    def root(item):
        while parent.get(item, item) != item:
            item = parent[item]
        return item

    for left, right in aliases:
        parent[root(left)] = root(right)
    if parent:
        for name, (cell, pins) in cells.items():
            for pin in pins:
                pins[pin] = [root(item) for item in pins[pin]]
        ports = {root(item): direction for item, direction in ports.items()}
    return ports, cells


# clock network

def trace_clocks(ports, cells, loads):
    clock_nets = {}
    clock_cells = set()
    pending = []
    for port in CLOCK_PORTS:
        if port not in ports:
            fail(f"clock port {port} not in the netlist")
        clock_nets[port] = (port, False)
        pending.append(port)
    while pending:
        net = pending.pop()
        origin, gated = clock_nets[net]
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if (BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell)) and pin == "A":
                clock_cells.add(name)
                following = (pins.get("X") or pins.get("Y") or [None])[0]
                state = (origin, gated)
            elif GATE.fullmatch(cell) and pin == "CLK":
                following = (pins.get("GCLK") or [None])[0]
                state = (origin, True)
            else:
                continue
            if following is None:
                continue
            if following in clock_nets and clock_nets[following] != state:
                fail(f"clock net {following} is reached from two clocks")
            if following not in clock_nets:
                clock_nets[following] = state
                pending.append(following)
    return clock_nets, clock_cells


def unit_of(name):
    found = re.match(r"(u_\w+)\.", name)
    return found.group(1) if found else None


def fanout_units(cells, loads, ports):
    """Units of the named cells and output ports that each unnamed cell reaches through unnamed cells."""
    reached = {}

    def sinks_of(name):
        found = set()
        following = []
        for pin, nets in cells[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                if ports.get(net) == "output":
                    found.add("top")
                for sink, _ in loads.get(net, []):
                    if sink == name:
                        continue
                    unit = unit_of(sink)
                    if unit:
                        found.add(unit)
                    else:
                        following.append(sink)
        return found, following

    for start in cells:
        if start in reached or unit_of(start):
            continue
        stack = [(start, None)]
        while stack:
            name, waiting = stack[-1]
            if waiting is None:
                if name in reached:
                    stack.pop()
                    continue
                found, following = sinks_of(name)
                # an unnamed loop is cut at the cell met twice
                reached[name] = None
                stack[-1] = (name, (found, following))
                for sink in following:
                    if sink not in reached:
                        stack.append((sink, None))
                continue
            found, following = waiting
            for sink in following:
                if reached.get(sink):
                    found |= reached[sink]
            reached[name] = frozenset(found)
            stack.pop()
    return reached


# tables

def table(headings, rows, aligns):
    cells = [headings] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        parts = []
        for text, width, align in zip(row, widths, aligns):
            parts.append(text.rjust(width) if align == "r" else text.ljust(width))
        return "  ".join(parts).rstrip()

    return "\n".join([rule, line(headings), rule] + [line(row) for row in rows] + [rule])


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same layout")
    parser.add_argument("--groups", type=int, default=20, help="free-clocked register groups to list")
    args = parser.parse_args()

    power = read_power(os.path.join(args.run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    ports, cells = read_netlist(args.netlist)

    # the power table and the netlist must hold the same instances
    missing = [name for name in cells if name not in power]
    extra = [name for name in power if name not in cells]
    if missing or extra:
        fail(f"netlist and power table differ: {len(missing)} instances without power "
             f"(first {missing[:3]}), {len(extra)} not in the netlist (first {extra[:3]})")
    for name, (cell, _) in cells.items():
        if power[name][0] != cell:
            fail(f"instance {name} is {cell} in the netlist but {power[name][0]} in the power table")

    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append((name, pin))
    clock_nets, clock_cells = trace_clocks(ports, cells, loads)

    def rate(key):
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key][0]

    # classes
    classes = {}
    flop_clock = {}
    for name, (cell, pins) in cells.items():
        if FLOP.fullmatch(cell):
            net = (pins.get("CLK") or [None])[0]
            if net not in clock_nets:
                fail(f"flop {name} has a clock pin on {net}, which no clock port reaches")
            origin, gated = clock_nets[net]
            flop_clock[name] = origin
            kind = "gated" if gated else "free"
        elif cell.startswith("RM_IHPSG13_1P_"):
            kind = "sram_1p"
        elif cell.startswith("RM_IHPSG13_2P_"):
            kind = "sram_2p"
        elif name in clock_cells:
            kind = "clock"
        elif GATE.fullmatch(cell):
            kind = "gate"
        elif DELAY.fullmatch(cell) or (BUFFER.fullmatch(cell) and name.startswith("hold")):
            kind = "hold"
        elif BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell):
            kind = "buffer"
        elif TIE.fullmatch(cell):
            kind = "tie"
        elif LOGIC.fullmatch(cell):
            kind = "logic"
        elif FILL.fullmatch(cell):
            kind = "fill"
        else:
            fail(f"instance {name} ({cell}) fits no class")
        classes[name] = kind

    # a gated flop must see fewer clock edges than its clock port, a free one all of them
    for name, origin in flop_clock.items():
        edges = rate(f"{name}.CLK")
        full = rate(origin)
        if classes[name] == "free" and abs(edges - full) > 1e-3 * full:
            fail(f"flop {name} on the free {origin} sees {edges:g} clock edges a second against {full:g}")
        if classes[name] == "gated" and edges >= full:
            fail(f"flop {name} behind a gate sees every edge of {origin}")

    total = sum(values[3] for _, values in power.values())
    if total <= 0:
        fail("total power is zero")

    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, kind in classes.items():
        entry = sums[kind]
        entry[0] += 1
        for column in range(4):
            entry[column + 1] += power[name][1][column]
    rows = []
    for kind, title in CLASSES:
        count, internal, switching, leakage, watts = sums[kind]
        rows.append([title, f"{count:,}", milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(watts), f"{100 * watts / total:.1f}"])
    rows.append(["Total", f"{len(classes):,}", milliwatts(sum(entry[1] for entry in sums.values())),
                 milliwatts(sum(entry[2] for entry in sums.values())),
                 milliwatts(sum(entry[3] for entry in sums.values())), milliwatts(total), "100.0"])
    report = ["Power by cell class (mW)",
              table(["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "Share (%)"], rows, "lrrrrrr")]

    # units
    reached = fanout_units(cells, loads, ports)
    units = {}
    for name, kind in classes.items():
        unit = unit_of(name)
        if unit is None:
            found = reached.get(name) or frozenset()
            if len(found) == 1:
                unit = next(iter(found))
            elif kind == "clock":
                unit = "clock tree"
            elif kind == "fill":
                unit = "fill"
            elif not found:
                unit = "top"
            else:
                unit = "several units"
        units[name] = unit

    by_unit = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    for name, unit in units.items():
        entry = by_unit[unit]
        kind = classes[name]
        if kind == "fill":
            continue
        entry[0] += 1
        entry[1] += kind in ("gated", "free")
        entry[2] += kind.startswith("sram")
        entry[3] += power[name][1][3]
        if kind in ("gated", "free", "clock", "gate") or kind.startswith("sram"):
            entry[4] += power[name][1][3]
    trailing = ["several units", "clock tree", "top"]
    order = sorted((unit for unit in by_unit if unit not in trailing + ["fill"]),
                   key=lambda unit: -by_unit[unit][3])
    order += [unit for unit in trailing if unit in by_unit]
    rows = []
    for unit in order:
        count, flops, macros, watts, clocked = by_unit[unit]
        rows.append([unit, f"{count:,}", f"{flops:,}", f"{macros}", milliwatts(clocked), milliwatts(watts),
                     f"{100 * watts / total:.1f}"])
    report += ["Power by unit (mW), fill cells left out",
               table(["Unit", "Cells", "Flops", "SRAMs", "Clocked", "Total", "Share (%)"], rows, "lrrrrrr")]

    # free-clocked register groups
    groups = defaultdict(lambda: [0, 0.0, 0.0, None])
    for name, kind in classes.items():
        if kind != "free":
            continue
        group = re.sub(r"\[\d+\]$", "", name.split("$")[0])
        entry = groups[group]
        origin = flop_clock[name]
        entry[0] += 1
        entry[1] += power[name][1][3]
        entry[2] += rate(f"{name}.Q") / (rate(origin) / 2)
        entry[3] = origin
    largest = sorted(groups, key=lambda group: -groups[group][1])[:args.groups]
    rows = []
    for group in largest:
        bits, watts, changes, origin = groups[group]
        rows.append([f"``{group}``", origin, f"{bits}", milliwatts(watts), f"{changes:.2f}"])
    report += [f"Largest free-clocked register groups, {len(groups)} in all",
               table(["Register", "Clock", "Bits", "Power (mW)", "Q changes per cycle"], rows, "llrrr")]

    # nothing is printed until every table is complete
    print("\n\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        sys.exit(f"power_breakdown: {error}")
