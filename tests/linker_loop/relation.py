#!/usr/bin/env python3
"""Sequential equivalence of two linker versions by k-induction, with a relation between their
registers proved together with the outputs. Exit 0 for a proof, 1 for a counterexample from reset,
2 for no answer."""
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from miter import copy_script, wrapper  # noqa: E402

REGISTERS = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce",
             "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}


def yosys(out, name, script):
    path = os.path.join(out, f"{name}.ys")
    with open(path, "w") as handle:
        handle.write(script)
    subprocess.run(["yosys", "-q", "-l", os.path.join(out, f"{name}.log"), "-s", path], check=True)


def pattern(name):
    return re.sub(r"([\[\]*?])", r"\\\1", name)


def registers(module):
    """Public wires whose every bit is a register output, and all register bits."""
    state = set()
    for cell in module["cells"].values():
        if cell["type"] in REGISTERS:
            state.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    wires = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or name.startswith("$"):
            continue
        if net["bits"] and all(isinstance(bit, int) and bit in state for bit in net["bits"]):
            wires[name] = net["bits"]
    return state, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--gold", nargs="+", required=True, help="files of the earlier version")
    parser.add_argument("--gold-top", default="linker")
    parser.add_argument("--gate", nargs="+", required=True, help="files of the later version")
    parser.add_argument("--gate-top", default="linker")
    parser.add_argument("--relation", nargs="+", required=True,
                        help="files of the relation, whose module is named as the first file; its ports gold__NAME "
                             "and gate__NAME are the copies' wires, the others the wrapper's signals")
    parser.add_argument("--gate-scope", default="",
                        help="instance path of the gold unit's registers inside the gate's top, with its dot")
    parser.add_argument("--tables-at-row-end", action="store_true")
    parser.add_argument("--gold-tables-in-segment", action="store_true")
    parser.add_argument("--clock-gates", action="store_true")
    parser.add_argument("--depth", type=int, default=4, help="induction length, and the first bound of the base case")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    relation = " ".join(os.path.abspath(path) for path in args.relation)
    relation_top = os.path.splitext(os.path.basename(args.relation[0]))[0]

    # the relation's ports
    yosys(out, "relation", f"read -formal {relation}\nhierarchy -top {relation_top}\nproc\nwrite_json {out}/relation.json\n")
    relation_ports = json.load(open(os.path.join(out, "relation.json")))["modules"][relation_top]["ports"]
    named = {"gold": set(), "gate": set()}
    for port in relation_ports:
        side, _, rest = port.partition("__")
        if side in named:
            named[side].add(rest.replace("__", "."))

    # both copies, and the registers of each
    modules = {}
    for side, files, top in (("gold", args.gold, args.gold_top), ("gate", args.gate, args.gate_top)):
        moved = side == "gold" and args.gold_tables_in_segment
        script = copy_script(files, top, side, os.path.join(out, f"{side}.il"), moved)
        yosys(out, side, script.replace("write_rtlil", f"write_json {out}/{side}.json\nwrite_rtlil"))
        modules[side] = json.load(open(os.path.join(out, f"{side}.json")))["modules"][side]

    state = {}
    wires = {}
    held = {}
    scope = {"gold": "", "gate": args.gate_scope}
    for side, module in modules.items():
        state[side], found = registers(module)
        wires[side] = {name[len(scope[side]):]: bits for name, bits in found.items() if name.startswith(scope[side])}
        missing = sorted(name for name in named[side] if name not in module["netnames"])
        if missing:
            print(f"relation names wires that {side} lacks: {' '.join(missing)}")
            sys.exit(2)
        held[side] = set()
        for name in named[side]:
            held[side].update(bit for bit in module["netnames"][name]["bits"] if bit in state[side])

    # every other register that both copies name is compared like an output
    compared = sorted(name for name in set(wires["gold"]) & set(wires["gate"])
                      if not any(set(wires[side][name]) & held[side] for side in modules))
    with open(os.path.join(out, "registers.txt"), "w") as handle:
        handle.write("".join(f"compared {name}\n" for name in compared))
        for side in modules:
            covered = held[side].union(*(wires[side][name] for name in compared))
            loose = sorted(name for name, bits in wires[side].items() if not set(bits) <= covered)
            handle.write("".join(f"{side} unpaired {name}\n" for name in loose))
    print(f"{len(compared)} registers compared, relation on {len(held['gold'])} gold and "
          f"{len(held['gate'])} gate bits")

    selection = " ".join(f"w:{pattern(name)}" for name in compared)
    for side in modules:
        renames = "".join(f"rename {scope[side]}{name} {name}\n" for name in compared) if scope[side] else ""
        yosys(out, f"{side}_expose", f"read_rtlil {out}/{side}.il\ncd {side}\n{renames}cd\n"
              f"expose {selection}\nwrite_rtlil {out}/{side}_exposed.il\n")

    observed = sorted(f"{side}.{name}" for side in named for name in named[side])
    yosys(out, "miter", f"""read_rtlil {out}/gold_exposed.il
read_rtlil {out}/gate_exposed.il
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
expose {" ".join(f"miter/w:{pattern(name)}" for name in observed)}
opt_clean
write_rtlil {out}/miter.il
write_json {out}/miter.json
""")

    module = json.load(open(os.path.join(out, "miter.json")))["modules"]["miter"]
    ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
    observed_ports = [(name, ports[name][1]) for name in observed]
    relation_links = [(port, port) for port in relation_ports]
    with open(os.path.join(out, "check.sv"), "w") as handle:
        # a relation port that the wrapper lacks must not become a free wire
        handle.write("`default_nettype none\n")
        handle.write(wrapper(ports, args.tables_at_row_end, observed_ports, relation_top, relation_links))

    yosys(out, "model", f"""read_rtlil {out}/miter.il
read -formal {relation}
read -formal {out}/check.sv
prep -top check
flatten
{"clk2fflogic" if args.clock_gates else "async2sync"}
setundef -undriven -anyseq
setundef -zero -init
opt -fast
setundef -zero
opt_clean
write_rtlil {out}/model.il
""")

    # k-induction beside a base case from reset
    with open(os.path.join(out, "prove.sby"), "w") as handle:
        handle.write(f"""[options]
mode prove
depth {args.depth}
timeout {max(60, args.timeout - 60)}
multiclock {"on" if args.clock_gates else "off"}

[engines]
smtbmc yices

[script]
read_rtlil model.il
prep -top check

[files]
{out}/model.il
""")
    result = subprocess.run(["timeout", str(args.timeout), "sby", "-f", "prove.sby"], cwd=out,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(out, "prove.log"), "w") as handle:
        handle.write(result.stdout)
    status_file = os.path.join(out, "prove", "status")
    status = open(status_file).read().split()[0] if os.path.exists(status_file) else f"none (exit {result.returncode})"
    print(f"status {status}")
    for line in result.stdout.splitlines():
        failed = re.search(r"failed assertion (\S+) at (\S*)\s*(step \d+)?", line)
        if failed:
            where = os.path.basename(failed.group(2)).split(".")[0:2] if failed.group(2) else []
            place = ".".join(where) if where else ("miter outputs" if "miter" in failed.group(1) else failed.group(1))
            print(f"counterexample from reset: {place} {failed.group(3) or ''}".rstrip())
        if "Temporal induction successful" in line:
            print("induction successful")
    if status == "PASS":
        sys.exit(0)
    if status == "FAIL":
        sys.exit(1)
    sys.exit(2)


if __name__ == "__main__":
    # a crash is no answer, never a difference
    try:
        main()
    except Exception as error:
        print(f"no answer: {error}")
        sys.exit(2)
