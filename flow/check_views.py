#!/usr/bin/env python3
"""Holds the Liberty views of a routed revision to its flat routed timing, port by port and corner by corner."""
import argparse
import bisect
import os
import re
import sys

# ns; a delay arc read between the load axis' table points is off by a few ps
TOLERANCE = 0.010


class Fault(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Fault(f"unreadable Liberty text at offset {position}")
        position = match.end()
        word = match.group()
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word.strip('"') if word.startswith('"') else word


def parse_liberty(path):
    if not os.path.isfile(path):
        raise Fault(f"missing Liberty {path}")
    words = list(tokens(open(path).read()))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            stack.pop()
            if not stack:
                raise Fault(f"{path}: unbalanced braces")
            index += 1
            continue
        if index + 1 >= len(words):
            raise Fault(f"{path}: truncated at {word}")
        if words[index + 1] == ":":
            end = words.index(";", index + 2)
            stack[-1].attributes[word] = " ".join(words[index + 2:end])
            index = end + 1
            continue
        if words[index + 1] != "(":
            raise Fault(f"{path}: unexpected {words[index + 1]} after {word}")
        close = words.index(")", index + 2)
        args = [item for item in words[index + 2:close] if item != ","]
        following = words[close + 1] if close + 1 < len(words) else ";"
        if following == "{":
            group = Group(word, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index = close + 2
        else:
            stack[-1].complex.setdefault(word, []).append(args)
            index = close + 2 if following == ";" else close + 1
    if len(stack) != 1:
        raise Fault(f"{path}: unbalanced braces")
    return root


def numbers(text, where):
    try:
        return [float(item) for item in text.replace(",", " ").split()]
    except ValueError:
        raise Fault(f"unparsed numbers in {where}: {text[:60]}")


class Table:
    def __init__(self, group, templates, where):
        self.where = where
        template = templates.get(group.args[0] if group.args else "", {})
        self.variables = [template[key] for key in ("variable_1", "variable_2") if key in template]
        self.indices = []
        for key in ("index_1", "index_2"):
            if key in group.complex:
                self.indices.append(numbers(group.complex[key][0][0], where))
            elif key in template:
                self.indices.append(template[key])
        if group.args and group.args[0] == "scalar":
            self.variables, self.indices = [], []
        if len(self.indices) != len(self.variables):
            raise Fault(f"{where}: table axes do not match template {group.args}")
        rows = [numbers(row, where) for row in group.complex.get("values", [[]])[0]]
        if not rows:
            raise Fault(f"{where}: table without values")
        self.rows = rows
        if len(self.variables) == 2 and (len(rows) != len(self.indices[0]) or
                                         any(len(row) != len(self.indices[1]) for row in rows)):
            raise Fault(f"{where}: table size does not match its axes")

    def lookup(self, conditions):
        values = []
        for variable in self.variables:
            if variable not in conditions:
                raise Fault(f"{self.where}: no condition for table axis {variable}")
            values.append(conditions[variable])
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            line = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            return interpolate(self.indices[0], line, values[0])
        column = [interpolate(self.indices[1], row, values[1]) for row in self.rows]
        return interpolate(self.indices[0], column, values[0])


def interpolate(axis, line, value):
    # linear between the two nearest points, and along the end segment outside the axis, as timers do
    if len(axis) == 1:
        return line[0]
    upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    fraction = (value - axis[lower]) / (axis[upper] - axis[lower])
    return line[lower] + fraction * (line[upper] - line[lower])


class View:
    def __init__(self, path, cell_name):
        library = parse_liberty(path)
        libraries = library.children("library")
        if len(libraries) != 1:
            raise Fault(f"{path}: expected one library group")
        library = libraries[0]
        self.path = path
        self.templates = {}
        for template in library.children("lu_table_template"):
            entry = dict(template.attributes)
            for key in ("index_1", "index_2"):
                if key in template.complex:
                    entry[key] = numbers(template.complex[key][0][0], f"{path} template {template.args}")
            self.templates[template.args[0]] = entry
        cells = [cell for cell in library.children("cell") if cell.args == [cell_name]]
        if len(cells) != 1:
            raise Fault(f"{path}: no cell {cell_name}")
        self.pins = {}
        for pin in cells[0].children("pin"):
            self.pins[pin.args[0]] = pin
        for bus in cells[0].children("bus"):
            for pin in bus.children("pin"):
                self.pins[pin.args[0]] = pin

    def arcs(self, port, clock, timing_type):
        if port not in self.pins:
            raise Fault(f"{self.path}: no pin {port}")
        return [timing for timing in self.pins[port].children("timing")
                if timing.attributes.get("related_pin") == clock
                and timing.attributes.get("timing_type") == timing_type]

    def table(self, timing, kind, where):
        tables = timing.children(kind)
        if len(tables) != 1:
            raise Fault(f"{where}: expected one {kind} table")
        return Table(tables[0], self.templates, where)

    def constraint(self, port, clock, check, edge, clock_slew, data_slew):
        where = f"{self.path} {port} {check}_rising"
        arcs = self.arcs(port, clock, f"{check}_rising")
        if len(arcs) != 1:
            raise Fault(f"{where}: expected one arc, found {len(arcs)}")
        table = self.table(arcs[0], f"{edge}_constraint", where)
        return table.lookup({"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew})

    def delay(self, port, clock, check, edge, clock_slew, load):
        where = f"{self.path} {port} rising_edge"
        arcs = self.arcs(port, clock, "rising_edge")
        # early delays stand in the arc that has an sdf_cond, late ones in the arc without
        early = [arc for arc in arcs if "sdf_cond" in arc.attributes]
        late = [arc for arc in arcs if "sdf_cond" not in arc.attributes]
        if len(late) != 1 or len(early) > 1:
            raise Fault(f"{where}: expected one late and at most one early arc")
        arc = early[0] if check == "early" and early else late[0]
        pin = self.pins[port]
        capacitance = pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance"))
        if capacitance is None:
            raise Fault(f"{where}: no pin capacitance")
        total = load + float(capacitance)
        table = self.table(arc, f"cell_{edge}", where)
        return table.lookup({"input_net_transition": clock_slew, "total_output_net_capacitance": total})


def read_derates(path):
    # the view's delay arcs carry no on-chip variation, which the chip applies to them as to any cell
    derates = {}
    pattern = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*(?:#.*)?$")
    if not os.path.isfile(path):
        raise Fault(f"missing SDC {path}")
    for line in open(path):
        match = pattern.match(line)
        if match:
            if match.group(1) in derates:
                raise Fault(f"{path}: two {match.group(1)} cell derates")
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise Fault(f"{path}: early and late cell derates not found")
    return derates


def read_flat(path, ports):
    if not os.path.isfile(path):
        raise Fault(f"missing flat timing {path}")
    rows = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0] == "corner":
            continue
        if words[0] == "missing":
            raise Fault(f"{path}:{number}: flat timing has no {' '.join(words[1:])}")
        if words[0] not in ("input", "output") or len(words) != 8:
            raise Fault(f"{path}:{number}: unparsed line: {line.strip()}")
        try:
            rows.append((words[0], words[1], words[2], words[3], words[4], float(words[5]), float(words[6]),
                         float(words[7])))
        except ValueError:
            raise Fault(f"{path}:{number}: unparsed value: {line.strip()}")
    missing = set(ports) - {row[1] for row in rows}
    if missing:
        raise Fault(f"{path}: no flat timing for {' '.join(sorted(missing))}")
    return rows


def read_names(path, kind):
    if not os.path.isfile(path):
        raise Fault(f"missing {kind} {path}")
    return open(path).read().replace("\\", "")


def check_register(views, name, corners, register, wanted):
    # the register as an instance name, with or without the suffix that synthesis gives its flop, or a net by
    # its name where it is declared or connected
    pattern = re.compile(re.escape(register) + r"(?:\$|\[|\s|;|\)|,|$)")
    files = [(f"{name}.v", "netlist"), (f"{name}.def", "DEF")]
    files += [(f"{name}_{corner}.spef", "SPEF") for corner in corners]
    failures = []
    for file_name, kind in files:
        found = bool(pattern.search(read_names(os.path.join(views, file_name), kind)))
        state = "present" if found else "absent"
        print(f"register {register} {state} in {file_name}")
        if found != wanted:
            failures.append(f"MISMATCH register {register} {state} in {file_name}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--cell", default="kuduro_mcd")
    parser.add_argument("--flat", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=PATH")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE)
    parser.add_argument("--present", action="append", default=[])
    parser.add_argument("--absent", action="append", default=[])
    args = parser.parse_args()

    libraries = {corner: os.path.join(args.views, f"{args.name}_{corner}.lib") for corner in args.corners}
    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        if corner not in libraries or not path:
            sys.exit(f"bad --liberty {entry}")
        libraries[corner] = path

    failures = []
    try:
        derates = read_derates(args.sdc)
        print(f"{'corner':6} {'port':14} {'check':6} {'edge':4} {'view':>9} {'flat':>9} {'diff':>8}")
        worst = {}
        for corner in args.corners:
            view = View(libraries[corner], args.cell)
            rows = read_flat(os.path.join(args.flat, f"{corner}.txt"), args.ports)
            for direction, port, clock, check, edge, flat, clock_slew, third in rows:
                if port not in args.ports:
                    continue
                if direction == "input":
                    value = view.constraint(port, clock, check, edge, clock_slew, third)
                else:
                    value = view.delay(port, clock, check, edge, clock_slew, third) * derates[check]
                difference = value - flat
                print(f"{corner:6} {port:14} {check:6} {edge:4} {value:9.4f} {flat:9.4f} {difference:+8.4f}")
                if abs(difference) > args.tolerance:
                    failures.append(f"MISMATCH {corner} {port} {check} {edge}: view {value:.4f} ns, "
                                    f"flat {flat:.4f} ns")
                if corner not in worst or abs(difference) > abs(worst[corner][0]):
                    worst[corner] = (difference, f"{port} {check} {edge}")
        for corner in args.corners:
            difference, where = worst[corner]
            print(f"worst {corner} {difference:+.4f} ns at {where}")
        for register in args.present:
            failures += check_register(args.views, args.name, args.corners, register, True)
        for register in args.absent:
            failures += check_register(args.views, args.name, args.corners, register, False)
    except (Fault, OSError) as error:
        failures.append(f"ERROR {error}")

    for failure in failures:
        print(failure)
    print(f"VIEWS {'FAIL' if failures else 'PASS'} (tolerance {args.tolerance:.3f} ns)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
