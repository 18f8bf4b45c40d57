#!/usr/bin/env python3
"""Writes a metal-only ECO as connection edits on the routed database, using the base's spare cells."""

import argparse
import collections
import fnmatch
import math
import re
import sys

from eco_patch import Change, is_register, register_name
from net_shapes import Layout
from wiring_diff import Def, Lef

# each gate of the patched netlist as spare gates; '#N' is the output of the Nth gate of the list, and the
# last gate drives the original output
SPARE_FORMS = {
    "inv": [("sg13g2_inv_2", {"A": "A"})],
    "buf": [("sg13g2_buf_2", {"A": "A"})],
    "nand2": [("sg13g2_nand2_1", {"A": "A", "B": "B"})],
    "nor2": [("sg13g2_nor2_1", {"A": "A", "B": "B"})],
    "nand3": [("sg13g2_nand3_1", {"A": "A", "B": "B", "C": "C"})],
    "nor3": [("sg13g2_nor3_1", {"A": "A", "B": "B", "C": "C"})],
    "xor2": [("sg13g2_xor2_1", {"A": "A", "B": "B"})],
    "xnor2": [("sg13g2_xnor2_1", {"A": "A", "B": "B"})],
    "a21oi": [("sg13g2_a21oi_1", {"A1": "A1", "A2": "A2", "B1": "B1"})],
    "o21ai": [("sg13g2_o21ai_1", {"A1": "A1", "A2": "A2", "B1": "B1"})],
    "a22oi": [("sg13g2_a22oi_1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
    "mux2": [("sg13g2_mux2_1", {"A0": "A0", "A1": "A1", "S": "S"})],
    "and2": [("sg13g2_nand2_1", {"A": "A", "B": "B"}), ("sg13g2_inv_2", {"A": "#0"})],
    "or2": [("sg13g2_nor2_1", {"A": "A", "B": "B"}), ("sg13g2_inv_2", {"A": "#0"})],
    "a21o": [("sg13g2_a21oi_1", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("sg13g2_inv_2", {"A": "#0"})],
    "o21a": [("sg13g2_o21ai_1", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("sg13g2_inv_2", {"A": "#0"})],
    "nor2b": [("sg13g2_inv_2", {"A": "B_N"}), ("sg13g2_nor2_1", {"A": "A", "B": "#0"})],
    "nand2b": [("sg13g2_inv_2", {"A": "A_N"}), ("sg13g2_nand2_1", {"A": "#0", "B": "B"})],
    "nand3b": [("sg13g2_inv_2", {"A": "A_N"}), ("sg13g2_nand3_1", {"A": "#0", "B": "B", "C": "C"})],
    "nand4": [("sg13g2_nand2_1", {"A": "A", "B": "B"}), ("sg13g2_nand2_1", {"A": "C", "B": "D"}),
              ("sg13g2_nor2_1", {"A": "#0", "B": "#1"}), ("sg13g2_inv_2", {"A": "#2"})],
    "a221oi": [("sg13g2_a22oi_1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}), ("sg13g2_inv_2", {"A": "#0"}),
               ("sg13g2_nor2_1", {"A": "#1", "B": "C1"})],
}
OUTPUT_PIN = {"sg13g2_xor2_1": "X", "sg13g2_mux2_1": "X", "sg13g2_buf_2": "X", "sg13g2_buf_4": "X"}
# the strong spare buffer that takes a driver's far loads
REPEATER = "sg13g2_buf_4"
WEAK_BUFFER = "sg13g2_buf_2"
# spares of twice the drive that serve a form's x1 gate, with the same pins
STRONGER = {"sg13g2_nand2_1": "sg13g2_nand2_2", "sg13g2_nor2_1": "sg13g2_nor2_2", "sg13g2_a21oi_1": "sg13g2_a21oi_2"}
MUX = "sg13g2_mux2_1"
SPARE = re.compile(r"^spare_")


def read_macro_pins(lefs):
    """Pin centres of the macros (RM_*) and their sizes, in um, from their LEF."""
    pins = {}
    sizes = {}
    macro = pin = None
    for path in lefs:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1].startswith("RM_") else None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "RECT" and (macro, pin) not in pins:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins[(macro, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins, sizes


def read_places(path):
    """Cell origins, masters, orientations and port places of a DEF, in um."""
    places = {}
    ports = {}
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units, master, orient)
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split(";\n"):
        name = re.search(r"^\s*- (\S+)", block, re.M)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if name and place:
            ports[name.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
    if not places or not ports:
        sys.exit(f"eco_metal: no cells or ports read from {path}")
    return places, ports


def pin_place(places, macro_pins, sizes, name, pin):
    """A pin's place: a macro's from its LEF, any other cell's at its origin."""
    x, y, master, orient = places[name.replace("\\", "")]
    if (master, pin) not in macro_pins:
        return (x, y)
    px, py = macro_pins[(master, pin)]
    width, height = sizes[master]
    if orient == "N":
        return (x + px, y + py)
    if orient == "FS":
        return (x + px, y + height - py)
    sys.exit(f"eco_metal: macro {name} in orientation {orient}")


def covered_outputs(def_path, lefs, spares, reach=300):
    """Spare gates whose output pin lies under other nets' Metal2 with no room for a via beside it, so that a
    change in metal alone cannot reach it. reach is the via's Metal2 landing and spacing, in database units."""
    layout = Layout(Def(def_path), Lef(lefs))
    bucket = 10000
    pins = {}
    near = collections.defaultdict(list)
    for name, pin in spares:
        rects = [rect for layer, rect in layout.pin_rects(f"{name} {pin}") if layer == "Metal1"]
        if not rects:
            sys.exit(f"eco_metal: {name} has no Metal1 shape on {pin}")
        pins[name] = rects
        for x1, y1, x2, y2 in rects:
            for column in range(int((x1 - reach) // bucket), int((x2 + reach) // bucket) + 1):
                for row in range(int((y1 - reach) // bucket), int((y2 + reach) // bucket) + 1):
                    near[(column, row)].append(name)
    walls = collections.defaultdict(list)
    for net in layout.design.nets:
        for shape in layout.net_shapes(net):
            for layer, rect in shape.rects:
                if layer != "Metal2":
                    continue
                for column in range(int(rect[0] // bucket), int(rect[2] // bucket) + 1):
                    for row in range(int(rect[1] // bucket), int(rect[3] // bucket) + 1):
                        for name in near.get((column, row), ()):
                            walls[name].append(rect)
    covered = set()
    for name, rects in pins.items():
        free = False
        for x1, y1, x2, y2 in rects:
            centre = (x1 + x2) / 2
            for y in range(int(y1), int(y2) + 1, 50):
                window = (centre - reach, y - reach, centre + reach, y + reach)
                if not any(wall[0] < window[2] and window[0] < wall[2] and wall[1] < window[3] and window[1] < wall[3]
                           for wall in walls[name]):
                    free = True
                    break
            if free:
                break
        if not free:
            covered.add(name)
    return covered


def kind_of(master):
    match = re.fullmatch(r"sg13g2_(\w+?)_\d+", master)
    return match.group(1) if match else master


def distance(a, b, macros=()):
    """Manhattan distance, with the way round a macro that the straight span would have to cross, since the
    change's wires stay below the layer that crosses the SRAMs."""
    span = abs(a[0] - b[0]) + abs(a[1] - b[1])
    for x0, y0, x1, y1 in macros:
        low_x, high_x = sorted((a[0], b[0]))
        low_y, high_y = sorted((a[1], b[1]))
        if low_y <= y0 and high_y >= y1 and low_x > x0 and high_x < x1:
            span += 2 * min(low_x - x0, x1 - high_x)
        if low_x <= x0 and high_x >= x1 and low_y > y0 and high_y < y1:
            span += 2 * min(low_y - y0, y1 - high_y)
    return span


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist that the routed design was built from")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed design")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed design's DEF, for cell places")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--passes", type=int, default=4)
    parser.add_argument("--reach", type=float, default=400.0,
                        help="loads of a net further apart than this, in um, form groups that a buffer splits")
    parser.add_argument("--hop", type=float, default=100.0,
                        help="loads further than this, in um, from the spare or base gate that drives them take the "
                             "net through a strong spare buffer beside that gate")
    parser.add_argument("--buffer-reach", type=float, default=150.0,
                        help="how far, in um, from the driver the buffer of a long hop may stand, at most half the hop")
    parser.add_argument("--repeat", type=float, default=600.0,
                        help="length in um beyond which a buffered hop gets a repeater near its middle")
    parser.add_argument("--fanout", type=int, default=8, help="the kit's fanout limit")
    parser.add_argument("--critical", action="append", default=[], metavar="PATTERN",
                        help="registers whose fan-in cone in the change takes the strong buffers first")
    parser.add_argument("--near", action="append", default=[],
                        help="NEW=REGISTER: the new register stands by that register of the routed design")
    parser.add_argument("--read-data-first", action="store_true",
                        help="the new registers fed from a macro's output, and their hold multiplexers, take their "
                             "spares before every other register and gate, and neither a macro's output nor such a "
                             "multiplexer takes a hop buffer")
    parser.add_argument("--rescue-hops", action="store_true",
                        help="a hop that finds no buffer moves its spare driver to a better free spare, or else takes "
                             "a pair of free inverters, one beside its driver and one beside its loads")
    parser.add_argument("--rescue-length", type=float, default=150.0,
                        help="the longest drive-weighted wire, in um, that a spare driver moved by --rescue-hops "
                             "may be left with")
    args = parser.parse_args()

    change = Change(args.base, args.patched, args.routed, args.lef)
    patched, routed, outputs = change.patched, change.routed, change.outputs
    places, ports = read_places(args.def_file)
    macro_pins, sizes = read_macro_pins(args.lef)
    near = {}
    for entry in args.near:
        new, _, register = entry.partition("=")
        if register not in routed.by_register:
            sys.exit(f"eco_metal: no register {register} for --near")
        near[new] = places[routed.by_register[register].replace("\\", "")][:2]
    macros = []
    for x, y, master, orient in places.values():
        if master in sizes:
            macros.append((x, y, x + sizes[master][0], y + sizes[master][1]))
    for name, pin, net in change.changed:
        if name == "port":
            sys.exit(f"eco_metal: output port {pin} changed, which spares cannot serve")

    # free spares: gates with an open output, flops whose data input is tied
    def tie_value(net):
        driver = routed.drivers.get(routed.aliases.get(net, net))
        if driver is None:
            return None
        master = routed.cells[driver[0]][0]
        return {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}.get(master)

    free = {}
    for name, (master, connections) in sorted(routed.cells.items()):
        if not SPARE.match(name) or master.startswith("sg13g2_tie"):
            continue
        if name not in places:
            sys.exit(f"eco_metal: spare {name} has no place in the DEF")
        if is_register(master):
            if tie_value(connections.get("D", "")) != 0:
                continue
            reset = "tied" if tie_value(connections.get("RESET_B", "")) == 1 else "reset"
            if connections.get("CLK", "").endswith("clk_pix"):
                free.setdefault((master, reset), []).append(name)
        elif not any(pin in outputs.get(master, ()) for pin in connections):
            free.setdefault(master, []).append(name)
    if not free:
        sys.exit("eco_metal: the routed design has no free spares")

    # a spare gate whose output other nets' wires cover is passed over
    gates = [(name, OUTPUT_PIN.get(master, "Y")) for master, names in free.items() if isinstance(master, str)
             for name in names]
    covered = covered_outputs(args.def_file, args.lef, gates)
    for master in [key for key in free if isinstance(key, str)]:
        free[master] = [name for name in free[master] if name not in covered]
    print(f"spare gates with a covered output {len(covered)} of {len(gates)}")

    # the change as spare gates: slots hold a master, inputs by pin and an output label
    slots = []
    label_of_net = {}

    def output_label(net):
        net = patched.aliases.get(net, net)
        label_of_net.setdefault(net, f"eco_net_{len(label_of_net) + 1}")
        return label_of_net[net]

    def source(net):
        """A slot input: a routed pin, a port, a constant or the label of a new net."""
        net = patched.aliases.get(net, net)
        kind, value = change.need(net)
        if kind == "new":
            return ("new", output_label(net))
        return (kind, value)

    for name in change.order:
        master, connections = patched.cells[name]
        form = SPARE_FORMS.get(kind_of(master))
        if form is None:
            sys.exit(f"eco_metal: no spare form for {master} ({name})")
        output = [net for pin, net in connections.items() if pin in outputs.get(master, ())]
        if len(output) != 1:
            sys.exit(f"eco_metal: {name} has {len(output)} outputs")
        first = len(slots)
        for index, (spare_master, pins) in enumerate(form):
            inputs = {}
            for pin, origin in pins.items():
                if origin.startswith("#"):
                    inputs[pin] = ("new", f"eco_net_{name}_{origin[1:]}")
                else:
                    inputs[pin] = source(connections[origin])
            last = index == len(form) - 1
            label = output_label(output[0]) if last else f"eco_net_{name}_{index}"
            slots.append({"master": spare_master, "inputs": inputs, "output": label, "for": name})
        for slot in slots[first:]:
            for pin, (kind, value) in slot["inputs"].items():
                if kind == "new" and value.startswith(f"eco_net_{name}_"):
                    label_of_net.setdefault(value, value)

    # new registers: a spare flop each; behind a clock gate the flop holds its value through a multiplexer
    flops = []
    for name in change.new_registers:
        master, connections = patched.cells[name]
        reset_net = patched.aliases.get(connections.get("RESET_B", "1'b1"), connections.get("RESET_B", "1'b1"))
        tied = reset_net == "1'b1" or patched.cells.get(patched.drivers.get(reset_net, ("",))[0], ("",))[0] == "sg13g2_tiehi"
        clock = patched.aliases.get(connections["CLK"], connections["CLK"])
        gate = patched.drivers.get(clock)
        enable = None
        if gate is not None and patched.cells[gate[0]][0].startswith("sg13g2_slgcp"):
            gate_connections = patched.cells[gate[0]][1]
            if patched.aliases.get(gate_connections["SCE"], gate_connections["SCE"]) != "scan_en":
                sys.exit(f"eco_metal: the clock gate of {name} is not enabled by scan_en in test")
            enable = source(gate_connections["GATE"])
            clock = patched.aliases.get(patched.cells[gate[0]][1]["CLK"], patched.cells[gate[0]][1]["CLK"])
        if clock != "clk_pix":
            sys.exit(f"eco_metal: {name} is clocked by {clock}, for which no spare flop is planned")
        output = output_label(connections["Q"])
        data = source(connections["D"])
        if enable is not None:
            hold = f"eco_net_{register_name(name)}_hold"
            label_of_net.setdefault(hold, hold)
            slots.append({"master": MUX, "inputs": {"S": enable, "A1": data, "A0": ("new", output)},
                          "output": hold, "for": name})
            data = ("new", hold)
        flops.append({"name": name, "reset": "tied" if tied else "reset", "data": data, "output": output})

    if len(change.order) != sum(1 for name in {slot["for"] for slot in slots} if name in change.copied):
        sys.exit("eco_metal: the registers' inputs needed gates outside the copied cones")

    # places: routed pins where they are, new gates at the mean of the pins that they join
    def spare_place(name):
        return places[name][:2]

    driver_of = {slot["output"]: ("slot", index) for index, slot in enumerate(slots)}
    for index, flop in enumerate(flops):
        driver_of[flop["output"]] = ("flop", index)
    loads = {}
    for index, slot in enumerate(slots):
        for pin, (kind, value) in slot["inputs"].items():
            if kind == "new":
                loads.setdefault(value, []).append(("slot", index))
    for index, flop in enumerate(flops):
        if flop["data"][0] == "new":
            loads.setdefault(flop["data"][1], []).append(("flop", index))
    sink_places = {}
    for name, pin, net in change.changed:
        routed_name = routed.by_register.get(register_name(name), name)
        kind, value = source(net)
        if kind == "new":
            sink_places.setdefault(value, []).append(pin_place(places, macro_pins, sizes, routed_name, pin))

    def fixed_place(reference):
        kind, value = reference
        if kind == "routed":
            return pin_place(places, macro_pins, sizes, value[0], value[1])
        if kind == "port":
            return ports[value]
        return None

    def hold_mux(index):
        data = flops[index]["data"]
        if data[0] == "new" and driver_of.get(data[1], ("",))[0] == "slot" \
                and slots[driver_of[data[1]][1]]["master"] == MUX:
            return driver_of[data[1]]
        return None

    def macro_data(index):
        data = flops[index]["data"]
        if hold_mux(index) is not None:
            data = slots[hold_mux(index)[1]]["inputs"]["A1"]
        if data[0] == "routed" and routed.cells[data[1][0]][0].startswith("RM_"):
            return data
        return None

    def neighbours(key, where):
        if key[0] == "slot" and "beside" in slots[key[1]]:
            return [where[slots[key[1]]["beside"]]] if slots[key[1]]["beside"] in where else []
        if key[0] == "slot":
            slot = slots[key[1]]
            inputs, output = list(slot["inputs"].values()), slot["output"]
        else:
            # a register fed straight from a macro's output stays by that pin, which gives its data late; any
            # other stands by the logic that it feeds
            flop = flops[key[1]]
            data = macro_data(key[1])
            if data is not None:
                return [fixed_place(data)]
            if register_name(flop["name"]) in near:
                return [near[register_name(flop["name"])]]
            inputs, output = [], flop["output"]
        found = []
        for reference in inputs:
            place = fixed_place(reference)
            if place is None and reference[0] == "new" and driver_of.get(reference[1]) in where:
                place = where[driver_of[reference[1]]]
            if place is not None:
                found.append(place)
        # A gate stands nearer what it drives than what drives it, and by a register of the base that it
        # drives, since the x1 spares are slowed most by the wires that they drive.
        found.extend(where[other] for other in loads.get(output, []) * 2 if other in where)
        found.extend(sink_places.get(output, []) * 3)
        return found

    def mean(found):
        return (sum(p[0] for p in found) / len(found), sum(p[1] for p in found) / len(found))

    def settle(position):
        for sweep in range(8):
            for key in keys:
                found = neighbours(key, position)
                if found:
                    position[key] = mean(found)

    keys = [("flop", index) for index in range(len(flops))] + [("slot", index) for index in range(len(slots))]
    # At 135 MHz a macro's read into a spare flop has about 0.3 ns beside the multiplexer, so these registers
    # and their multiplexers choose first, and the spares by the macro's data pins go to them.
    if args.read_data_first:
        first = []
        for index in range(len(flops)):
            if macro_data(index) is not None:
                first.append(("flop", index))
                if hold_mux(index) is not None:
                    first.append(hold_mux(index))
        keys = first + [key for key in keys if key not in first]
    position = {}
    settle(position)

    # Loads of a new register or gate that lie in groups far apart: the group with most loads stays on the net,
    # and each other group takes it through a spare buffer beside the driver, so that the driver does not see
    # the long wire (such as LINK_TWO_BIN's read-back in the register file, far from its use in the linker).
    for key in list(keys):
        output = slots[key[1]]["output"] if key[0] == "slot" else flops[key[1]]["output"]
        takers = [other for other in loads.get(output, []) if other in position]
        groups = []
        for taker in takers:
            for group in groups:
                if any(distance(position[taker], position[member], macros) < args.reach for member in group):
                    group.append(taker)
                    break
            else:
                groups.append([taker])
        if len(groups) < 2:
            continue
        groups.sort(key=len, reverse=True)
        for group in groups[1:]:
            label = f"{output}_far{len(slots)}"
            label_of_net.setdefault(label, label)
            slots.append({"master": "sg13g2_buf_2", "inputs": {"A": ("new", output)}, "output": label,
                          "for": f"buffer of {output}", "beside": key})
            buffer = ("slot", len(slots) - 1)
            driver_of[label] = buffer
            keys.append(buffer)
            for taker in group:
                inputs = slots[taker[1]]["inputs"] if taker[0] == "slot" else None
                if inputs is not None:
                    for pin, value in inputs.items():
                        if value == ("new", output):
                            inputs[pin] = ("new", label)
                else:
                    flops[taker[1]]["data"] = ("new", label)
                loads[output].remove(taker)
                loads.setdefault(label, []).append(taker)
            loads[output].append(buffer)
            print(f"buffer for {len(group)} loads of {output}, {distance(position[key], mean([position[t] for t in group]), macros):.0f} um away")
    settle(position)

    # spares nearest to the ideal places, flops first; each later pass takes the places from the spares chosen
    def pool_of(key):
        if key[0] == "flop":
            return free.get(("sg13g2_sdfrbpq_1", flops[key[1]]["reset"]), [])
        master = slots[key[1]]["master"]
        return free.get(master, []) + free.get(STRONGER.get(master), [])

    assigned = {}
    for attempt in range(args.passes):
        if attempt:
            chosen = {key: spare_place(spare) for key, spare in assigned.items()}
            position = {key: mean(neighbours(key, chosen)) for key in keys if neighbours(key, chosen)}
        assigned = {}
        taken = set()
        for key in keys:
            candidates = [name for name in pool_of(key) if name not in taken]
            if not candidates:
                what = flops[key[1]]["name"] if key[0] == "flop" else slots[key[1]]["master"]
                sys.exit(f"eco_metal: no free spare for {what}")
            target = position.get(key)
            if target is None:
                choice = candidates[0]
            else:
                choice = min(candidates, key=lambda name: (distance(spare_place(name), target, macros), name))
            assigned[key] = choice
            taken.add(choice)

    # Long hops: loads that lie further than --hop from the gate that drives them, once every spare is chosen,
    # take the net through a strong spare buffer beside that gate, one for each group of such loads. The x1
    # spares, and base gates that take new loads, then drive a short wire and a buffer's input, and the buffer
    # drives the long wire (on the loop's worst path, x1 gates on wires of 200 to 450 um took 4.7 ns).
    sink_source = {}
    for index, (name, pin, net) in enumerate(change.changed):
        sink_source[index] = source(net)

    def sink_place(index):
        name, pin, net = change.changed[index]
        return pin_place(places, macro_pins, sizes, routed.by_register.get(register_name(name), name), pin)

    def driver_place(reference):
        if reference[0] == "new":
            return spare_place(assigned[driver_of[reference[1]]])
        return fixed_place(reference)

    takers_of = collections.defaultdict(list)
    for index, slot in enumerate(slots):
        for pin, reference in sorted(slot["inputs"].items()):
            if reference[0] in ("new", "routed"):
                takers_of[reference].append((("slot", index, pin), spare_place(assigned[("slot", index)])))
    for index, flop in enumerate(flops):
        if flop["data"][0] in ("new", "routed"):
            takers_of[flop["data"]].append((("flop", index), spare_place(assigned[("flop", index)])))
    for index, reference in sink_source.items():
        if reference[0] in ("new", "routed"):
            takers_of[reference].append((("sink", index), sink_place(index)))

    # the change's part of the critical registers' fan-in: their changed inputs and the gates that feed them,
    # back to the base's nets and the change's flops
    critical = set()
    pending = []
    for index, (name, pin, net) in enumerate(change.changed):
        if any(fnmatch.fnmatchcase(register_name(name), pattern) for pattern in args.critical):
            critical.add(("sink", index))
            pending.append(sink_source[index])
    seen = set()
    while pending:
        reference = pending.pop()
        if reference[0] != "new" or reference in seen:
            continue
        seen.add(reference)
        key = driver_of.get(reference[1])
        if key is None:
            continue
        # a flop starts the paths that end at the critical registers, so the cone stops at it
        critical.add(key)
        if key[0] == "slot":
            pending.extend(slots[key[1]]["inputs"].values())
    print(f"critical cone: {sum(1 for key in critical if key[0] == 'slot')} gates,"
          f" {sum(1 for key in critical if key[0] == 'flop')} flops, {sum(1 for key in critical if key[0] == 'sink')} sinks")

    def is_critical(taker):
        return (taker[0], taker[1]) in critical

    # groups of far loads, those in the critical cone first and then the furthest, since they gain most from the
    # buffers near their driver
    # A base gate whose new loads would take it over the kit's fanout limit gives all of them to buffers.
    base_fanout = collections.Counter()
    for master, connections in routed.cells.values():
        for pin, net in connections.items():
            if pin not in outputs.get(master, ()):
                base_fanout[net] += 1
    read_data_holds = {slots[hold_mux(index)[1]]["output"] for index in range(len(flops))
                       if macro_data(index) is not None and hold_mux(index) is not None}
    hops = []
    for reference in sorted(takers_of, key=str):
        start = driver_place(reference)
        if start is None:
            continue
        # a macro's output drives its wire to the read-data multiplexer, and that multiplexer its wire to the
        # register, faster than a buffer would
        if args.read_data_first and reference[0] == "routed" and routed.cells[reference[1][0]][0].startswith("RM_"):
            continue
        if args.read_data_first and reference[0] == "new" and reference[1] in read_data_holds:
            continue
        crowded = False
        if reference[0] == "routed":
            cell, pin = reference[1]
            net = routed.cells[cell][1].get(pin)
            crowded = base_fanout[net] + len(takers_of[reference]) > args.fanout
        far = [(taker, where) for taker, where in takers_of[reference]
               if crowded or distance(start, where, macros) > args.hop]
        groups = []
        for taker, where in far:
            for group in groups:
                if any(distance(where, other, macros) < 2 * args.hop for _, other in group):
                    group.append((taker, where))
                    break
            else:
                groups.append([(taker, where)])
        for group in groups:
            middle = mean([where for _, where in group])
            urgent = not crowded and not any(is_critical(taker) for taker, _ in group)
            hops.append((urgent, -distance(start, middle, macros), str(reference), reference, start, middle, group,
                         crowded))
    hops.sort(key=lambda hop: hop[:3])

    repeaters = [name for name in free.get(REPEATER, []) if name not in taken]

    # Buffers that copy a driver's signal beside it: base buffers on a routed driver's net and buffers that the
    # change put on a new net. A hop's buffer takes its input from the base buffer that stands nearest it, if one
    # is nearer than the driver, and a hop that finds no free strong buffer takes a copy beside the driver, so that
    # an x1 driver (a flop's output, a spare gate) does not drive the long wire itself.
    # loads that the change has handed to a base copy so far, which count towards its fanout
    copy_loads = collections.Counter()

    def copies(reference):
        found = []
        if reference[0] == "routed":
            cell, pin = reference[1]
            net = routed.cells[cell][1].get(pin)
            for name, (master, connections) in sorted(routed.cells.items()):
                if master.startswith("sg13g2_buf_") and connections.get("A") == net and not SPARE.match(name):
                    output = connections.get("X")
                    copy = ("routed", (name, "X"))
                    found.append((copy, pin_place(places, macro_pins, sizes, name, "X"),
                                  fanout_now.get(copy, base_fanout[output]) + copy_loads[copy]))
        elif reference[0] == "new":
            for index, slot in enumerate(slots):
                if slot["master"].startswith("sg13g2_buf_") and slot["inputs"].get("A") == reference \
                        and ("slot", index) in assigned:
                    label = slot["output"]
                    found.append((("new", label), spare_place(assigned[("slot", index)]),
                                  len(loads.get(label, [])) + len(takers_of.get(("new", label), []))))
        return found

    def retarget(group, label_reference):
        for taker, _ in group:
            if taker[0] == "slot":
                slots[taker[1]]["inputs"][taker[2]] = label_reference
            elif taker[0] == "flop":
                flops[taker[1]]["data"] = label_reference
            else:
                sink_source[taker[1]] = label_reference

    # a routed driver's fanout as the change leaves it, and the first buffer that each crowded driver got
    fanout_now = {}
    first_buffer = {}
    for reference in takers_of:
        if reference[0] == "routed":
            cell, pin = reference[1]
            fanout_now[reference] = base_fanout[routed.cells[cell][1].get(pin)] + len(takers_of[reference])
    long_hops = []
    unbuffered = []
    for _, _, _, reference, start, middle, group, crowded in hops:
        if not repeaters:
            sys.exit("eco_metal: no free strong spare buffer for a long hop")
        choice = min(repeaters, key=lambda name: (distance(spare_place(name), start, macros), name))
        # the buffer stands within reach of the driver and nearer to it than to the loads, but for a crowded
        # driver, which it relieves wherever it stands
        near = distance(spare_place(choice), start, macros)
        # with --rescue-hops a buffer within half of --hop of the driver stands beside it, wherever the loads lie
        beside_driver = args.rescue_hops and near <= args.hop / 2
        # with --rescue-hops a buffer within reach that stands nearer the loads is fed from a strong base copy of
        # the signal beside the driver, with room for one load, which then drives the wire to it
        fed_by = None
        if args.rescue_hops and not beside_driver and near <= args.buffer_reach:
            room = [copy for copy in copies(reference) if copy[0][0] == "routed"
                    and distance(copy[1], start, macros) <= args.hop / 2 and copy[2] < args.fanout
                    and int(re.search(r"_(\d+)$", routed.cells[copy[0][1][0]][0]).group(1)) >= 4]
            fed_by = min(room, key=lambda copy: (distance(copy[1], start, macros), str(copy[0])), default=None)
        if near > args.buffer_reach or (not crowded and not beside_driver and fed_by is None
                                        and near >= distance(spare_place(choice), middle, macros)):
            beside = [copy for copy in copies(reference)
                      if distance(copy[1], start, macros) <= args.buffer_reach
                      and distance(copy[1], start, macros) < distance(copy[1], middle, macros)
                      and copy[2] + len(group) <= args.fanout]
            if beside:
                copy = min(beside, key=lambda copy: (distance(copy[1], middle, macros), str(copy[0])))
                retarget(group, copy[0])
                copy_loads[copy[0]] += len(group)
                if reference in fanout_now:
                    fanout_now[reference] -= len(group)
                print(f"long hop of {len(group)} loads of {reference[1]} at {start[0]:.0f} {start[1]:.0f} taken by"
                      f" its copy {copy[0][1]}, {distance(copy[1], start, macros):.0f} um from the driver: the"
                      f" nearest free strong buffer is {near:.0f} um away")
                continue
            # else a free x2 buffer within reach, which still keeps the long wire off an x1 driver
            weak = [name for name in free.get(WEAK_BUFFER, []) if name not in taken]
            second = min(weak, key=lambda name: (distance(spare_place(name), start, macros), name), default=None)
            if second is None or distance(spare_place(second), start, macros) > args.buffer_reach \
                    or distance(spare_place(second), start, macros) >= distance(spare_place(second), middle, macros):
                print(f"long hop of {len(group)} loads of {reference[1]} at {start[0]:.0f} {start[1]:.0f} kept"
                      f" unbuffered: the nearest free strong buffer is {near:.0f} um from its driver")
                unbuffered.append((reference, group))
                continue
            choice, master = second, WEAK_BUFFER
        else:
            master = REPEATER
            repeaters.remove(choice)
        taken.add(choice)
        label = f"eco_net_hop{len(slots)}"
        label_of_net.setdefault(label, label)
        feed = reference
        # only a base buffer feeds a hop's buffer: a copy that the change made is itself a buffer of a hop
        nearer = [copy for copy in copies(reference) if copy[0][0] == "routed"
                  and distance(copy[1], spare_place(choice), macros) < distance(start, spare_place(choice), macros)
                  and copy[2] < args.fanout]
        if fed_by is not None:
            feed = fed_by[0]
            copy_loads[feed] += 1
            print(f"buffer {choice} takes its input from {feed[1]}, the strong copy of {reference[1]} beside it")
        elif nearer:
            copy = min(nearer, key=lambda copy: (distance(copy[1], spare_place(choice), macros), str(copy[0])))
            feed = copy[0]
            copy_loads[copy[0]] += 1
            print(f"buffer {choice} takes its input from {copy[0][1]}, the copy of {reference[1]} nearest it")
        slots.append({"master": master, "inputs": {"A": feed}, "output": label,
                      "for": f"buffer of a long hop ({len(group)} loads)"})
        key = ("slot", len(slots) - 1)
        assigned[key] = choice
        position[key] = start
        driver_of[label] = key
        long_hops.append((choice, label, middle, group))
        for taker, _ in group:
            if taker[0] == "slot":
                slots[taker[1]]["inputs"][taker[2]] = ("new", label)
            elif taker[0] == "flop":
                flops[taker[1]]["data"] = ("new", label)
            else:
                sink_source[taker[1]] = ("new", label)
        print(f"buffer {choice} for {len(group)} loads {distance(start, middle, macros):.0f} um from their driver"
              f"{' (critical)' if any(is_critical(taker) for taker, _ in group) else ''}"
              f"{' (x2: no strong buffer in reach)' if master == WEAK_BUFFER else ''}")
        if reference in fanout_now:
            fanout_now[reference] -= len(group) - (1 if feed == reference else 0)
            if crowded:
                first_buffer.setdefault(reference, (choice, label))

    # A hop longer than --repeat gets further buffers, each the free one that splits what is left most evenly,
    # once every hop has its first buffer, so that repeaters take no buffer that a hop near it needs. Both legs
    # are measured round the macros, since the straight middle of a hop past the SRAM columns can lie inside one
    # and far from the wire's real way.
    for choice, label, middle, group in long_hops:
        last, last_label = choice, label
        while distance(spare_place(last), middle, macros) > args.repeat and repeaters:
            here = spare_place(last)
            left = distance(here, middle, macros)

            def legs(name):
                return distance(here, spare_place(name), macros), distance(spare_place(name), middle, macros)

            step = min(repeaters, key=lambda name: (max(legs(name)), sum(legs(name)), name))
            if max(legs(step)) > 0.75 * left:
                print(f"long hop of {left:.0f} um from {last} left without a repeater: none near its middle")
                break
            halfway = spare_place(step)
            repeaters.remove(step)
            taken.add(step)
            step_label = f"eco_net_hop{len(slots)}"
            label_of_net.setdefault(step_label, step_label)
            slots.append({"master": REPEATER, "inputs": {"A": ("new", last_label)}, "output": step_label,
                          "for": f"repeater of a long hop ({len(group)} loads)"})
            step_key = ("slot", len(slots) - 1)
            assigned[step_key] = step
            position[step_key] = halfway
            driver_of[step_label] = step_key
            print(f"repeater {step} after {last}, {left:.0f} um from the loads")
            last, last_label = step, step_label
        for taker, _ in group:
            if taker[0] == "slot":
                slots[taker[1]]["inputs"][taker[2]] = ("new", last_label)
            elif taker[0] == "flop":
                flops[taker[1]]["data"] = ("new", last_label)
            else:
                sink_source[taker[1]] = ("new", last_label)

    # A hop that found no buffer, with --rescue-hops. A drive-weighted length is a wire's length over its
    # driver's drive (1 for an x1 gate or a flop, 2 for an x2, 4 for a strong buffer). First, a spare gate that
    # drives such a hop takes the free spare of its kind, or of twice its drive, that gives the least longest
    # drive-weighted wire among its inputs and its output, if that is at most --rescue-length. Then a hop that is
    # still longer than --hop and driven by less than a strong buffer takes a free strong buffer within half of
    # --hop of its driver, or else a pair of free x2 inverters, each within --hop of its end: one beside its
    # driver, which drives the long wire, and one beside its loads, which restores the signal.
    def drive(reference):
        if reference[0] == "new":
            key = driver_of[reference[1]]
            master = routed.cells[assigned[key]][0] if key in assigned else "sg13g2_sdfrbpq_1"
        elif reference[0] == "routed":
            master = routed.cells[reference[1][0]][0]
        else:
            return 1
        match = re.search(r"_(\d+)$", master)
        return int(match.group(1)) if match and not master.startswith("RM_") else 1

    def taker_place(taker):
        if taker[0] in ("slot", "flop"):
            return spare_place(assigned[(taker[0], taker[1])])
        return sink_place(taker[1])

    def takers_now(reference):
        found = []
        for index, slot in enumerate(slots):
            for pin, value in sorted(slot["inputs"].items()):
                if value == reference and ("slot", index) in assigned:
                    found.append(("slot", index, pin))
        for index, flop in enumerate(flops):
            if flop["data"] == reference:
                found.append(("flop", index))
        for index, value in sorted(sink_source.items()):
            if value == reference:
                found.append(("sink", index))
        return found

    def worst_wire(key, spare):
        """The longest drive-weighted wire of slot key if it stood at spare."""
        here = spare_place(spare)
        strength = int(re.search(r"_(\d+)$", routed.cells[spare][0]).group(1))
        lengths = [distance(here, taker_place(taker), macros) / strength
                   for taker in takers_now(("new", slots[key[1]]["output"]))]
        for value in slots[key[1]]["inputs"].values():
            if value[0] in ("new", "routed", "port"):
                where = driver_place(value) if value[0] != "port" else ports[value[1]]
                lengths.append(distance(where, here, macros) / drive(value))
        return max(lengths, default=0.0)

    def rescue_hops(unbuffered):
        for reference, group in unbuffered:
            key = driver_of.get(reference[1]) if reference[0] == "new" else None
            if key is None or key[0] != "slot":
                continue
            now = assigned[key]
            candidates = [name for name in pool_of(key) if name not in taken] + [now]
            best = min(candidates, key=lambda name: (worst_wire(key, name), name))
            if best != now and worst_wire(key, best) <= args.rescue_length \
                    and worst_wire(key, best) < worst_wire(key, now):
                taken.discard(now)
                taken.add(best)
                assigned[key] = best
                print(f"gate of {reference[1]} moved from {now} to {best}: its longest drive-weighted wire"
                      f" {worst_wire(key, now):.0f} um becomes {worst_wire(key, best):.0f} um")
        # the longest drive-weighted hops take the inverters first
        remaining = []
        for reference, group in unbuffered:
            start = driver_place(reference)
            takers = [taker for taker in takers_now(reference)
                      if any(taker == other for other, _ in group)]
            if not takers:
                continue
            middle = mean([taker_place(taker) for taker in takers])
            span = max(distance(start, taker_place(taker), macros) for taker in takers)
            remaining.append((-span / drive(reference), str(reference), reference, start, middle, span, takers))
        remaining.sort(key=lambda hop: hop[:2])
        for _, _, reference, start, middle, span, takers in remaining:
            if span <= args.hop or drive(reference) >= 4:
                print(f"hop of {reference[1]} now reaches {span:.0f} um, driven at x{drive(reference)}")
                continue
            # a free strong buffer beside the driver takes the loads, wherever they lie
            beside = [name for name in repeaters if name not in taken
                      and distance(spare_place(name), start, macros) <= args.hop / 2]
            if beside:
                choice = min(beside, key=lambda name: (distance(spare_place(name), start, macros), name))
                repeaters.remove(choice)
                taken.add(choice)
                label = f"eco_net_hop{len(slots)}"
                label_of_net.setdefault(label, label)
                slots.append({"master": REPEATER, "inputs": {"A": reference}, "output": label,
                              "for": f"buffer of a long hop ({len(takers)} loads)"})
                buffer_key = ("slot", len(slots) - 1)
                assigned[buffer_key] = choice
                position[buffer_key] = spare_place(choice)
                driver_of[label] = buffer_key
                retarget([(taker, None) for taker in takers], ("new", label))
                if reference in fanout_now:
                    fanout_now[reference] -= len(takers) - 1
                print(f"buffer {choice} beside the driver for {len(takers)} loads of {reference[1]} up to"
                      f" {span:.0f} um away, {distance(spare_place(choice), start, macros):.0f} um from the driver")
                continue
            inverters = [name for name in free.get("sg13g2_inv_2", []) if name not in taken]
            near = [name for name in inverters if distance(spare_place(name), start, macros) <= args.hop
                    and distance(spare_place(name), start, macros) < distance(spare_place(name), middle, macros)]
            first = min(near, key=lambda name: (distance(spare_place(name), start, macros), name), default=None)
            far = [name for name in inverters if name != first
                   and distance(spare_place(name), middle, macros) <= args.hop
                   and distance(spare_place(name), middle, macros) < distance(spare_place(name), start, macros)]
            second = min(far, key=lambda name: (distance(spare_place(name), middle, macros), name), default=None)
            if first is None or second is None:
                print(f"hop of {reference[1]}, {span:.0f} um, kept unbuffered: no free inverter pair")
                continue
            labels = []
            for name, feed in ((first, reference), (second, None)):
                label = f"eco_net_pair{len(slots)}"
                label_of_net.setdefault(label, label)
                slots.append({"master": "sg13g2_inv_2", "inputs": {"A": feed or ("new", labels[-1])},
                              "output": label, "for": f"inverter pair of a long hop ({len(takers)} loads)"})
                pair_key = ("slot", len(slots) - 1)
                assigned[pair_key] = name
                position[pair_key] = spare_place(name)
                driver_of[label] = pair_key
                taken.add(name)
                labels.append(label)
            retarget([(taker, None) for taker in takers], ("new", labels[-1]))
            if reference in fanout_now:
                fanout_now[reference] -= len(takers) - 1
            print(f"inverter pair {first} and {second} for {len(takers)} loads {span:.0f} um from their driver,"
                  f" {distance(spare_place(first), start, macros):.0f} and"
                  f" {distance(spare_place(second), middle, macros):.0f} um from its ends")

    if args.rescue_hops:
        rescue_hops(unbuffered)

    # A crowded driver that is still over the limit once its new loads are behind buffers (a base gate that
    # already drives eight) hands its base loads nearest its first buffer over to that buffer.
    moved = []
    for reference in sorted(fanout_now, key=str):
        excess = fanout_now[reference] - args.fanout
        if excess <= 0:
            continue
        if reference not in first_buffer:
            print(f"driver {reference[1]} stays {excess} over the fanout limit: no buffer took its loads")
            continue
        choice, label = first_buffer[reference]
        cell, pin = reference[1]
        net = routed.cells[cell][1].get(pin)
        # only a logic input is handed over: a macro's, a flop's or a clock gate's pins keep their timing
        loads = [(name, load_pin) for name, (master, connections) in sorted(routed.cells.items())
                 for load_pin, load_net in connections.items()
                 if load_net == net and load_pin not in outputs.get(master, ())
                 and not master.startswith("RM_") and not is_register(master) and "gcp" not in master]
        loads.sort(key=lambda load: (distance(pin_place(places, macro_pins, sizes, load[0], load[1]),
                                              spare_place(choice), macros), load))
        for name, load_pin in loads[:excess]:
            moved.append((name, load_pin, label))
            print(f"base load {name}/{load_pin} of {cell}/{pin} moved to buffer {choice}, within the fanout limit")

    # edits
    lines = []
    emit = lines.append
    emit("set block [ord::get_db_block]")
    emit("set eco_nets {}")
    emit("")
    emit("proc net_at {name pin} {")
    emit("    set inst [[ord::get_db_block] findInst $name]")
    emit("    if {$inst eq \"NULL\"} { error \"eco_metal: no cell $name\" }")
    emit("    set net [[$inst findITerm $pin] getNet]")
    emit("    if {$net eq \"NULL\"} {")
    emit("        set net [odb::dbNet_create [ord::get_db_block] \"eco_[$inst getName]_$pin\"]")
    emit("        [$inst findITerm $pin] connect $net")
    emit("        lappend ::eco_nets $net")
    emit("    }")
    emit("    return $net")
    emit("}")
    emit("")
    emit("# a pin moves to another net; the cell and the nets are held again afterwards")
    emit("proc rewire {name pin net} {")
    emit("    set inst [[ord::get_db_block] findInst $name]")
    emit("    if {$inst eq \"NULL\"} { error \"eco_metal: no cell $name\" }")
    emit("    set held [$inst isDoNotTouch]")
    emit("    $inst setDoNotTouch 0")
    emit("    set iterm [$inst findITerm $pin]")
    emit("    set old [$iterm getNet]")
    emit("    if {$old ne \"NULL\"} {")
    emit("        $old setDoNotTouch 0")
    emit("        $iterm disconnect")
    emit("    }")
    emit("    $net setDoNotTouch 0")
    emit("    $iterm connect $net")
    emit("    $inst setDoNotTouch $held")
    emit("}")
    emit("")

    spare_of_label = {}
    for key, spare in assigned.items():
        output = slots[key[1]]["output"] if key[0] == "slot" else flops[key[1]]["output"]
        spare_of_label[output] = (key, spare)

    def reference(value):
        kind, item = value
        if kind == "routed":
            return f"[net_at {{{item[0]}}} {{{item[1]}}}]"
        if kind == "port":
            return f"[[$block findBTerm {{{item}}}] getNet]"
        if kind == "new":
            key, spare = spare_of_label[item]
            pin = "Q" if key[0] == "flop" else OUTPUT_PIN.get(slots[key[1]]["master"], "Y")
            return f"[net_at {{{spare}}} {pin}]"
        raise ValueError(value)

    net_loads = {}
    for master, connections in routed.cells.values():
        for pin, net in connections.items():
            if pin not in outputs.get(master, ()):
                net_loads[net] = net_loads.get(net, 0) + 1

    def constant_source(value, spare):
        """A constant input: the spare's own tie net if it has the value, else the nearest tie of that value."""
        kind, item = value
        want = 0 if item == "1'b0" else 1
        master = "sg13g2_tielo" if want == 0 else "sg13g2_tiehi"
        pin = "L_LO" if want == 0 else "L_HI"
        best = None
        for name, (tie_master, connections) in routed.cells.items():
            if tie_master != master:
                continue
            if net_loads.get(connections.get(pin), 0) >= 8:
                continue
            span = distance(spare_place(name.replace("\\", "")), spare_place(spare))
            if best is None or span < best[0]:
                best = (span, name)
        if best is None:
            sys.exit(f"eco_metal: no {master} with room near {spare}")
        return f"[net_at {{{best[1]}}} {pin}]"

    emit("# spare gates")
    report = []
    for key in sorted(assigned, key=lambda key: (key[0], key[1])):
        spare = assigned[key]
        if key[0] == "slot":
            slot = slots[key[1]]
            what = slot["for"]
            master = routed.cells[spare][0]
            for pin, value in sorted(slot["inputs"].items()):
                if value[0] == "tie":
                    current = routed.cells[spare][1].get(pin)
                    if tie_value(current) == (0 if value[1] == "1'b0" else 1):
                        continue
                    emit(f"rewire {{{spare}}} {pin} {constant_source(value, spare)}")
                else:
                    emit(f"rewire {{{spare}}} {pin} {reference(value)}")
            emit(f"net_at {{{spare}}} {OUTPUT_PIN.get(master, 'Y')}")
        else:
            flop = flops[key[1]]
            what = flop["name"]
            master = "sg13g2_sdfrbpq_1"
            emit(f"rewire {{{spare}}} D {reference(flop['data'])}")
        place = spare_place(spare)
        target = position.get(key, place)
        report.append(f"spare {spare} {master} for {what} at {place[0]:.1f} {place[1]:.1f}"
                      f" distance {distance(place, target, macros):.1f}")
    emit("")

    emit("# changed sinks")
    for index, (name, pin, net) in enumerate(change.changed):
        routed_name = routed.by_register.get(register_name(name), name)
        emit(f"rewire {{{routed_name}}} {{{pin}}} {reference(sink_source[index])}")
    for name, pin, label in moved:
        emit(f"rewire {{{name}}} {{{pin}}} {reference(('new', label))}")

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for name, pin, net in change.changed:
        print(f"changed {name} {pin}")
    print(f"copied gates {len(change.order)}")
    print(f"new registers {len(change.new_registers)}: {' '.join(change.new_registers)}")
    for line in report:
        print(line)
    used = len(assigned)
    spans = [float(line.split()[-1]) for line in report]
    print(f"summary spares used {used} gates {len(slots)} flops {len(flops)}"
          f" mean distance {sum(spans) / max(1, len(spans)):.1f} um max {max(spans, default=0):.1f} um")


if __name__ == "__main__":
    main()
