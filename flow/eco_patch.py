#!/usr/bin/env python3
"""Writes the ECO's netlist edits on the routed database as a Tcl script."""

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    return instance.split("$")[0]


def read_directions(lefs):
    outputs = {}
    macro = pin = None
    for path in lefs:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.cells = {}
        self.drivers = {}
        self.inputs = set()
        self.outputs = set()
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
            kind, bus, high, low, name = match.groups()
            bits = [name] if not bus else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
        self.aliases = {}
        for left, right in ASSIGN.findall(body):
            self.aliases[clean(left)] = clean(right)
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = clean(name)
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = clean(net)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in outputs.get(master, ()):
                    self.drivers[net] = (name, pin)
        self.by_register = {register_name(name): name for name, (master, _) in self.cells.items()
                            if is_register(master)}


def is_register(master):
    return master.startswith(("sg13g2_dfr", "sg13g2_sdfr", "sg13g2_dll", "sg13g2_dlh"))


def is_source(master):
    return is_register(master) or master.startswith(("RM_", "sg13g2_slgcp"))


def evaluate(master, values, ones):
    """Bit-parallel value of a cell's output from its inputs' values."""
    kind = master.split("_")[1]
    values = {pin: (ones ^ value if pin.endswith("_N") else value) for pin, value in values.items()}
    inverted = False
    if kind in ("inv", "buf") or kind.startswith("dlygate"):
        result = values["A"]
        inverted = kind == "inv"
    elif kind == "tiehi":
        result = ones
    elif kind == "tielo":
        result = 0
    elif kind.startswith("mux2"):
        result = (values["S"] & values["A1"]) | (ones ^ values["S"]) & values["A0"]
    elif re.fullmatch(r"(n?and|n?or|xn?or)\d+b?", kind):
        operator = kind.rstrip("0123456789b")
        inverted = operator in ("nand", "nor", "xnor")
        result = None
        for value in values.values():
            if result is None:
                result = value
            elif operator.endswith("and"):
                result &= value
            elif operator.endswith("xor") or operator == "xnor":
                result ^= value
            else:
                result |= value
    elif re.fullmatch(r"[ao]\d+(o|oi|ai)?", kind):
        groups = {}
        for pin, value in values.items():
            groups.setdefault(pin[0], []).append(value)
        inner_and = kind[0] == "a"
        result = None
        for members in groups.values():
            term = members[0]
            for value in members[1:]:
                term = term & value if inner_and else term | value
            if result is None:
                result = term
            else:
                result = result | term if inner_and else result & term
        inverted = kind.endswith("i")
    else:
        raise ValueError(f"no function for {master}")
    return ones ^ result if inverted else result


class Signatures:
    """Values of every net under the same random values of ports, registers and macro outputs."""

    def __init__(self, width, seed):
        self.width = width
        self.ones = (1 << width) - 1
        self.random = __import__("random").Random(seed)
        self.sources = {}

    def source(self, label):
        if label not in self.sources:
            self.sources[label] = self.random.getrandbits(self.width)
        return self.sources[label]

    def of_netlist(self, netlist, outputs):
        values = {}

        def source_value(net):
            if net == "1'b0":
                return 0
            if net == "1'b1":
                return self.ones
            if net in netlist.inputs and net not in netlist.drivers:
                return self.source(("port", net))
            driver = netlist.drivers.get(net)
            if driver is None:
                return self.source(("undriven", net))
            name, pin = driver
            master = netlist.cells[name][0]
            if is_source(master):
                label = register_name(name) if is_register(master) else name
                return self.source((label, pin))
            return None

        def net_value(net):
            net = netlist.aliases.get(net, net)
            value = source_value(net)
            if value is not None:
                return value
            stack = [netlist.drivers[net]]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                master, connections = netlist.cells[current[0]]
                inputs = {pin: netlist.aliases.get(value, value) for pin, value in connections.items()
                          if pin not in outputs.get(master, ())}
                waiting = [netlist.drivers[value] for value in inputs.values()
                           if source_value(value) is None and netlist.drivers[value] not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                stack.pop()
                known = {pin: (source_value(value) if source_value(value) is not None
                               else values[netlist.drivers[value]]) for pin, value in inputs.items()}
                values[current] = evaluate(master, known, self.ones)
            return values[netlist.drivers[net]]

        return net_value

    def telling(self, value):
        """A value seen too seldom as 0 or as 1 says too little to match on."""
        count = bin(value).count("1")
        return self.width // 256 <= count <= self.width - self.width // 256


class Change:
    """The changed sinks and new registers of the patched netlist, and the copied cones that feed them."""

    def __init__(self, base_path, patched_path, routed_path, lefs, width=8192, seed=1):
        self.outputs = outputs = read_directions(lefs)
        self.base = base = Netlist(base_path, outputs)
        self.patched = patched = Netlist(patched_path, outputs)
        self.routed = routed = Netlist(routed_path, outputs)
        signatures = Signatures(width, seed)
        base_key = signatures.of_netlist(base, outputs)
        self.patched_key = patched_key = signatures.of_netlist(patched, outputs)
        routed_key = signatures.of_netlist(routed, outputs)

        # every gate output of the routed design by key; a gate's name says nothing of its function
        # there, since timing repair moves inverters across gates that keep their synthesized names
        self.available = {}
        for net, (name, pin) in sorted(routed.drivers.items()):
            if is_source(routed.cells[name][0]):
                continue
            value = routed_key(net)
            if signatures.telling(value):
                self.available.setdefault(value, (name, pin))

        # sinks whose function changed: register and macro inputs, and output ports
        self.changed = []
        self.new_registers = []
        for name, (master, connections) in patched.cells.items():
            if not is_source(master):
                continue
            label = register_name(name) if is_register(master) else name
            base_name = base.by_register.get(label) if is_register(master) else (name if name in base.cells else None)
            if base_name is None:
                self.new_registers.append(name)
                continue
            base_connections = base.cells[base_name][1]
            for pin, net in connections.items():
                if pin in outputs.get(master, ()) or pin == "CLK":
                    continue
                if pin not in base_connections or base_key(base_connections[pin]) != patched_key(net):
                    self.changed.append((name, pin, net))
        for port in sorted(patched.outputs):
            net = patched.aliases.get(port, port)
            base_net = base.aliases.get(port, port)
            if port.startswith("scan_out"):
                continue
            if base_key(base_net) != patched_key(net):
                self.changed.append(("port", port, net))

        # copy the unmatched cone of every changed pin
        self.copied = {}
        self.order = []
        for name, pin, net in self.changed:
            self.need(net)
        for name in self.new_registers:
            for pin, net in patched.cells[name][1].items():
                if pin not in outputs.get(patched.cells[name][0], ()) and pin not in ("CLK", "RESET_B"):
                    self.need(net)

    def need(self, net):
        """Where a net of the patched netlist comes from: a tie, a port, the routed design or a copied gate."""
        patched, routed, outputs = self.patched, self.routed, self.outputs
        net = patched.aliases.get(net, net)
        if net in ("1'b0", "1'b1"):
            return ("tie", net)
        if net in patched.inputs and net not in patched.drivers:
            return ("port", net)
        name, pin = patched.drivers[net]
        master = patched.cells[name][0]
        if is_source(master):
            if is_register(master) and register_name(name) in routed.by_register:
                return ("routed", (routed.by_register[register_name(name)], pin))
            if name in routed.cells:
                return ("routed", (name, pin))
            return ("new", net)
        key = self.patched_key(net)
        if key in self.available:
            return ("routed", self.available[key])
        if name not in self.copied:
            self.copied[name] = None
            for input_pin, input_net in patched.cells[name][1].items():
                if input_pin not in outputs.get(master, ()):
                    self.need(input_net)
            self.order.append(name)
        return ("new", net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist that the routed design was built from")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--near", required=True, help="register beside which new registers are placed")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--width", type=int, default=8192, help="random patterns at once")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    change = Change(args.base, args.patched, args.routed, args.lef, args.width, args.seed)
    outputs, patched, routed = change.outputs, change.patched, change.routed
    changed, new_registers, copied, order, need = change.changed, change.new_registers, change.copied, change.order, change.need
    new_nets = {}

    def ref(net):
        net = patched.aliases.get(net, net)
        kind, value = need(net)
        if kind == "routed":
            name, pin = value
            return f"[net_at {{{name}}} {{{pin}}}]"
        if kind == "port":
            return f"[[$block findBTerm {{{value}}}] getNet]"
        if kind == "tie":
            return "$tie_low" if value == "1'b0" else "$tie_high"
        new_nets.setdefault(value, f"eco_net_{len(new_nets) + 1}")
        return f"$new_net({new_nets[value]})"

    lines = []
    emit = lines.append
    emit("set block [ord::get_db_block]")
    emit("set db [ord::get_db]")
    emit("set cells {}")
    emit("set clock_neighbour {}")
    emit("set reset_neighbour {}")
    emit("set eco_nets {}")
    emit("set released_nets {}")
    emit("")
    emit("proc net_at {name pin} {")
    emit("    set inst [[ord::get_db_block] findInst $name]")
    emit("    if {$inst eq \"NULL\"} { error \"eco: no cell $name\" }")
    emit("    set iterm [$inst findITerm $pin]")
    emit("    set net [$iterm getNet]")
    emit("    if {$net eq \"NULL\"} {")
    emit("        set net [odb::dbNet_create [ord::get_db_block] \"eco_[$inst getName]_$pin\"]")
    emit("        $iterm connect $net")
    emit("        lappend ::eco_nets $net")
    emit("    }")
    emit("    return $net")
    emit("}")
    emit("")

    # gates and nets of the copied cones
    emit("# copied gates")
    for index, name in enumerate(order, 1):
        master, connections = patched.cells[name]
        emit(f"dict set cells {{{name}}} [odb::dbInst_create $block [$db findMaster {master}] eco_cell_{index}]")
    for name in new_registers:
        master = patched.cells[name][0].replace("sg13g2_df", "sg13g2_sdf")
        # the database keeps a register's bit index escaped, as the base's own registers have it
        stored = name.replace("[", "\\[").replace("]", "\\]")
        emit(f"dict set cells {{{name}}} [odb::dbInst_create $block [$db findMaster {master}] {{{stored}}}]")
    for net in list(patched.drivers):
        driver = patched.drivers[net]
        if driver[0] in copied or driver[0] in new_registers:
            new_nets.setdefault(net, f"eco_net_{len(new_nets) + 1}")
    for net, label in new_nets.items():
        emit(f"set new_net({label}) [odb::dbNet_create $block {label}]")
        emit(f"lappend eco_nets $new_net({label})")
    emit("")

    emit("# copied connections")
    for name in order + new_registers:
        master, connections = patched.cells[name]
        for pin, net in sorted(connections.items()):
            if name in new_registers and pin in ("CLK", "RESET_B"):
                continue
            if pin in outputs.get(master, ()):
                emit(f"[[dict get $cells {{{name}}}] findITerm {{{pin}}}] connect $new_net({new_nets[net]})")
            else:
                emit(f"[[dict get $cells {{{name}}}] findITerm {{{pin}}}] connect {ref(net)}")
    emit("")

    emit("# changed sinks")
    for name, pin, net in changed:
        if name == "port":
            emit(f"error \"eco: output port {pin} changed, which this script does not handle\"")
            continue
        routed_name = routed.by_register.get(register_name(name), name)
        emit(f"set sink [[$block findInst {{{routed_name}}}] findITerm {{{pin}}}]")
        emit("lappend released_nets [$sink getNet]")
        emit("$sink disconnect")
        emit(f"$sink connect {ref(net)}")
    emit("")

    # each new register joins the clock net, reset and chain of an existing register that shares them
    emit("# clock and reset neighbours of new registers")
    existing = [name for name, (master, _) in patched.cells.items()
                if is_register(master) and register_name(name) in routed.by_register]

    def nearest(name, pin, prefer, count=1):
        net = patched.cells[name][1].get(pin)
        matches = [other for other in existing if patched.cells[other][1].get(pin) == net]
        if not matches:
            sys.exit(f"eco: no register shares {pin} with {name}")
        shared = lambda other: len(os.path.commonprefix([other, prefer]))
        matches.sort(key=lambda other: (shared(other), other), reverse=True)
        return [routed.by_register[register_name(other)] for other in matches[:count]]

    for name in new_registers:
        if register_name(name).startswith("u_regs.link_two_bin"):
            # the named register's leaf first, and its neighbours by name should that leaf be full
            clock = [routed.by_register[args.near]] + nearest(name, "CLK", args.near, 200)
            if patched.cells[patched.by_register[args.near]][1]["CLK"] != patched.cells[name][1]["CLK"]:
                sys.exit(f"eco: {args.near} is on another clock than {name}")
        else:
            # enough candidates that one of them sits on a leaf with room to stay at seven sinks
            clock = nearest(name, "CLK", name, 200)
        # tie cells near the base's spares often serve the limit of eight, so the search reaches as far
        reset = nearest(name, "RESET_B", clock[0], 200)
        emit(f"dict set clock_neighbour {{{name}}} {{{' '.join('{' + other + '}' for other in clock)}}}")
        emit(f"dict set reset_neighbour {{{name}}} {{{' '.join('{' + other + '}' for other in reset)}}}")
    emit(f"set new_registers {{{' '.join('{' + name + '}' for name in new_registers)}}}")

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for name, pin, net in changed:
        print(f"changed {name} {pin}")
    print(f"copied gates {len(order)}")
    for name in order:
        print(f"copied {patched.cells[name][0]} {name}")
    print(f"new registers {len(new_registers)}: {' '.join(new_registers)}")
    if not changed and not new_registers:
        sys.exit("eco: the patched netlist matches the base")


if __name__ == "__main__":
    main()
