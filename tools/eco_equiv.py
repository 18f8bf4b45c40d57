#!/usr/bin/env python3
"""Writes the reference of the patched RTL and runs the two eqcheck jobs that chain the ECO's routed
netlist to it through the ECO's synthesized netlist."""
import json
import os
import re
import subprocess
import sys

PORT = "scan_out"


def fail(message):
    # exit 1 stands for a difference, so a run that cannot start ends as 5
    print(f"eco_equiv: {message}", file=sys.stderr)
    sys.exit(5)


def remove_port(text, top, path):
    # the port, its declaration and every pin on it; the buffers that drove it are left unloaded
    header = re.compile(r"(module\s+%s\s*\()([^;]*?)\);" % re.escape(top), re.S)
    if not header.search(text):
        fail(f"no module {top} in {path}")
    text = header.sub(lambda m: m.group(1) + re.sub(r",?\s*\b%s\b" % PORT, "", m.group(2)) + ");", text, count=1)
    text = re.sub(r"^\s*output\s+(\[\d+:\d+\]\s*)?%s\s*;[ \t]*\n" % PORT, "", text, flags=re.M)
    text = re.sub(r"^\s*assign\s+%s\b[^;]*;[ \t]*\n" % PORT, "", text, flags=re.M)
    text = re.sub(r"\.(\w+)\s*\(\s*%s(\s*\[\d+\])?\s*\)" % PORT, r".\1()", text)
    left = [line for line in text.splitlines() if re.search(r"\b%s\b" % PORT, line)]
    if left:
        fail(f"{path} still names {PORT}: {left[0].strip()}")
    return text


def write_netlist(folder, source, target, top):
    path = os.path.join(folder, "in", source)
    with open(os.path.join(folder, "in", target), "w") as handle:
        handle.write(remove_port(open(path).read(), top, path))


def write_job(folder, name, lines):
    with open(os.path.join(folder, name + ".yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    folder, top, sources = os.path.realpath(sys.argv[1]), sys.argv[2], sys.argv[3:]
    if not sources:
        fail("no RTL files given")
    platform = os.environ["PLATFORM_DIR"]
    sram = os.environ["SRAM_DIR"]
    threads = os.environ.get("THREADS", "4")
    libraries = [
        f"{platform}/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
        f"{sram}/lib/{os.environ.get('SRAM_1P', 'RM_IHPSG13_1P_512x64_c2_bm_bist')}_slow_1p08V_125C.lib",
        f"{sram}/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
    ]

    # reference of the patched RTL, scan outputs removed
    reference = [os.environ.get("SYNTH_TOOL", "gatesyn"), "ref", "--threads", threads, "--remove-port", PORT,
                 "--top", top, *[word for path in libraries for word in ("--lib", path)],
                 "-o", os.path.join(folder, "in", "reference.v"), *sources]
    with open(os.path.join(folder, "reference.log"), "w") as log:
        if subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"no reference, see {folder}/reference.log")

    write_netlist(folder, "synth.v", "synth_noscan.v", top)
    write_netlist(folder, "routed.v", "routed_noscan.v", top)

    common = [
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: [{', '.join(repr(path) for path in libraries)}]",
        "clock: ['clk_pix', 'clk_reg']",
        "control_rule: off",
        "constants: {scan_en: 0, scan_mode: 0}",
        f"threads: {threads}",
        "budget_wall_s: 1200",
    ]

    # synthesized netlist against the RTL, as for the base
    write_job(folder, "synth", [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/synth_noscan.v', 'in/reference.v.boxes']",
        *common,
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "hints: ['in/stages']",
        "report_json: synth_report.json",
    ])

    # routed netlist against the synthesized one; the clock tree copies clock gates
    # The base's spare flops have no partner in the synthesized netlist, so the registers are matched by
    # behaviour, as in the placed netlist's proof, and the sweep that names suspects pairs them by name.
    route = [
        "input_paths:",
        "  - ['in/synth_noscan.v']",
        "  - ['in/routed_noscan.v']",
        *common,
        "cloned_gates: allow",
    ]
    write_job(folder, "route", route + ["registers: free", "mode: replace", "report_json: route_report.json"])

    codes = {name: run(folder, name) for name in ("synth", "route")}

    # where the routed proof fails, one sweep under the name pairs lists the differing points and suspect cells
    if codes["route"] != 0:
        write_job(folder, "route_points", route + ["registers: paired", "search: points",
                                                   "report_json: route_points_report.json"])
        run(folder, "route_points")
        report = read_report(folder, "route_points")
        diagnosis = (report or {}).get("diagnosis") or {}
        for point in diagnosis.get("failing") or []:
            print(f"eco_equiv route: differs at {point.get('candidate')}")
        for suspect in diagnosis.get("suspects") or []:
            print(f"eco_equiv route: suspect {suspect.get('cell')}")

    if all(code == 0 for code in codes.values()):
        sys.exit(0)
    if 1 in codes.values():
        sys.exit(1)
    sys.exit(max(codes.values()))


def read_report(folder, name):
    path = os.path.join(folder, name + "_report.json")
    return json.load(open(path)) if os.path.exists(path) else None


def run(folder, name):
    report = os.path.join(folder, name + "_report.json")
    if os.path.exists(report):
        os.remove(report)
    with open(os.path.join(folder, name + ".log"), "w") as log:
        code = subprocess.run([os.environ.get("EQUIV_TOOL", "eqcheck"), "--config", name + ".yaml"], cwd=folder,
                              stdout=log, stderr=subprocess.STDOUT).returncode
    verdicts = [line.strip() for line in open(os.path.join(folder, name + ".log")) if "Verdict:" in line]
    verdict = (read_report(folder, name) or {}).get("verdict")
    # a pass counts only with the report's verdict beside it
    if code == 0 and verdict != "EQUIVALENT":
        code = 5
    print(f"eco_equiv {name}: exit {code}, {verdict or 'no report'}")
    print(verdicts[-1] if verdicts else f"eco_equiv {name}: no verdict in {name}.log")
    return code


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError) as error:
        fail(str(error))
