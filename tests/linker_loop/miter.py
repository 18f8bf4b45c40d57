#!/usr/bin/env python3
"""Sequential equivalence of two linker versions, by a miter of their RTL. Exit 0 for a proof,
1 for a difference, 2 for no answer."""
import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "linker_loop")
BOXES = "t:sram_1p_512x64 t:sram_2p_512x32 t:$paramod*sram_1p_512x64*"


TABLE_PINS = ("clk", "scan_mode", "scan_en", "read", "read_addr", "rdata", "write", "write_addr", "wdata")


def copy_script(files, top, name, out, tables_in_segment=False):
    sources = " ".join([os.path.abspath(path) for path in files] + [os.path.join(CASES, "boxes.sv")])
    # before 2c0e39a SEG0 and SEG1 sat inside the segment unit
    renames = ""
    if tables_in_segment:
        renames = f"cd {top}\n" + "".join(f"rename u_segment.{table}.{pin} {table}.{pin}\n"
                                         for table in ("u_seg0", "u_seg1") for pin in TABLE_PINS) + "cd\n"
    return f"""read_slang --top {top} --ignore-assertions {sources}
hierarchy -top {top}
proc
flatten
chformal -remove
expose -evert {BOXES}
{renames}opt_clean
# every register starts at zero in both copies
setundef -zero -init
rename {top} {name}
write_rtlil {out}
"""


def local(name):
    return name[3:].replace(".", "__")


TABLES = ("merge_loser", "merge_winner")


def wrapper(ports, tables, observed=(), relation=None, links=()):
    inputs = [(name, width) for name, (direction, width) in ports.items() if direction == "input"]
    held = [(name, width) for name, width in inputs if tables and local(name) in TABLES]
    lines = ["module check ("]
    lines.append(",\n".join(f"  input logic [{width - 1}:0] {local(name)}" for name, width in inputs))
    lines.append(");")
    if held:
        # the linker loads the last row's tables at a row end only, as these registers do
        lines.append("")
        for name, width in held:
            lines.append(f"  logic [{width - 1}:0] {local(name)}_table = '0;")
        lines.append("")
        lines.append("  always_ff @(posedge clk) begin")
        lines.append("    if (row_done) begin")
        for name, _ in held:
            lines.append(f"      {local(name)}_table <= {local(name)};")
        lines.append("    end")
        lines.append("  end")
        lines.append("")
    lines.append("""  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end
""")
    driven = {"rst_n": "rst_n & started", "scan_mode": "1'b0", "scan_en": "1'b0"}

    def source(name, width):
        if local(name) in driven:
            return driven[local(name)]
        return local(name) + ("_table" if (name, width) in held else "")

    for name, width in observed:
        lines.append(f"  logic [{width - 1}:0] {name.replace('.', '__')};")
    if observed:
        lines.append("")
    lines.append("  // reset in the first cycle, functional mode throughout")
    lines.append("  miter u_miter (")
    lines.append(",\n".join(f"    .\\{name} ({source(name, width)})" for name, width in inputs) + ",")
    lines.extend(f"    .\\{name} ({name.replace('.', '__')})," for name, _ in observed)
    lines.append("    .trigger()")
    lines.append("  );")
    lines.append("")
    if relation:
        lines.append(f"  {relation} u_relation (")
        lines.append(",\n".join(f"    .{port} ({signal})" for port, signal in links))
        lines.append("  );")
        lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--gold", nargs="+", required=True, help="files of the earlier version")
    parser.add_argument("--gold-top", default="linker")
    parser.add_argument("--gate", nargs="+", required=True, help="files of the later version")
    parser.add_argument("--gate-top", default="linker")
    parser.add_argument("--tables-at-row-end", action="store_true", help="segment unit alone: tables loaded at row ends")
    parser.add_argument("--gold-tables-in-segment", action="store_true",
                        help="the earlier version holds SEG0 and SEG1 inside u_segment")
    parser.add_argument("--clock-gates", action="store_true",
                        help="gated clocks: every flip-flop and latch sampled on a global step, clk an input")
    parser.add_argument("--pdr-seconds", type=int, default=600)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for name, files, top in (("gold", args.gold, args.gold_top), ("gate", args.gate, args.gate_top)):
        moved = name == "gold" and args.gold_tables_in_segment
        with open(os.path.join(out, f"{name}.ys"), "w") as handle:
            handle.write(copy_script(files, top, name, os.path.join(out, f"{name}.il"), moved))
        subprocess.run(["yosys", "-q", "-l", os.path.join(out, f"{name}.log"), "-s", os.path.join(out, f"{name}.ys")],
                       check=True)

    # gold X is not ignored: zero start and reset leave none
    with open(os.path.join(out, "miter.ys"), "w") as handle:
        handle.write(f"""read_rtlil {out}/gold.il
read_rtlil {out}/gate.il
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
write_rtlil {out}/miter.il
write_json {out}/miter.json
""")
    subprocess.run(["yosys", "-q", "-l", os.path.join(out, "miter.log"), "-s", os.path.join(out, "miter.ys")], check=True)

    module = json.load(open(os.path.join(out, "miter.json")))["modules"]["miter"]
    ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
    with open(os.path.join(out, "check.sv"), "w") as handle:
        handle.write(wrapper(ports, args.tables_at_row_end))

    with open(os.path.join(out, "aiger.ys"), "w") as handle:
        handle.write(f"""read_rtlil {out}/miter.il
read -formal {out}/check.sv
prep -top check
flatten
{"clk2fflogic" if args.clock_gates else "async2sync"}
setundef -undriven -anyseq
setundef -zero -init
opt -fast
setundef -zero
memory_map
techmap
opt -fast
setundef -zero
dffunmap
aigmap
opt_clean
write_aiger -zinit -B {out}/miter.aig
""")
    subprocess.run(["yosys", "-q", "-l", os.path.join(out, "aiger.log"), "-s", os.path.join(out, "aiger.ys")], check=True)

    # register correspondence by induction, then interpolation and PDR
    command = f"read_aiger {out}/miter.aig; print_stats; dprove -v -T {args.pdr_seconds}"
    # the prover writes what it leaves open into its working folder
    result = subprocess.run(["timeout", str(args.timeout), "yosys-abc", "-c", command], cwd=out,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(out, "prove.log"), "w") as handle:
        handle.write(result.stdout)
    verdict = [line for line in result.stdout.splitlines() if line.startswith("Networks are")]
    print(verdict[-1] if verdict else f"no verdict (exit {result.returncode})")
    if verdict and verdict[-1].startswith("Networks are equivalent"):
        sys.exit(0)
    if verdict and verdict[-1].startswith("Networks are NOT EQUIVALENT"):
        sys.exit(1)
    sys.exit(2)


if __name__ == "__main__":
    # a crash is no answer, never a difference
    try:
        main()
    except Exception as error:
        print(f"no answer: {error}")
        sys.exit(2)
