#!/usr/bin/env python3
"""Writes the eqcheck job for the placed netlist against the RTL reference (gatesyn ref)."""
import os
import re
import sys

folder, top = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
sram = os.environ["SRAM_DIR"]

# scan outputs leave the reference, so they leave a copy of the netlist too
netlist = open(os.path.join(folder, "in", "netlist.v")).read()
netlist = re.sub(r"^\s*output\s+\[7:0\]\s+scan_out\s*;\s*$", "", netlist, flags=re.M)
netlist = re.sub(r"^\s*assign\s+scan_out\[\d+\]\s*=.*;\s*$", "", netlist, flags=re.M)
# once the chains are stitched, a port buffer drives each scan output
netlist = re.sub(r"^[ \t]*\w+[ \t]+\S+[ \t]*\([^;]*?\(scan_out\[\d+\]\)\);[ \t]*\n", "", netlist, flags=re.M)
netlist = re.sub(r"(module\s+%s\s*\()([^;]*?)\);" % re.escape(top),
                 lambda m: m.group(1) + re.sub(r",?\s*scan_out\b", "", m.group(2)) + ");", netlist, count=1, flags=re.S)
with open(os.path.join(folder, "in", "netlist_noscan.v"), "w") as handle:
    handle.write(netlist)

libraries = [
    f"{platform}/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{sram}/lib/{os.environ.get('SRAM_1P', 'RM_IHPSG13_1P_512x64_c2_bm_bist')}_slow_1p08V_125C.lib",
    f"{sram}/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
]
job = f"""input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist_noscan.v', 'in/reference.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{", ".join(repr(path) for path in libraries)}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_pix', 'clk_reg']
control_rule: off
constants: {{scan_en: 0, scan_mode: 0}}
hints: ['in/stages']
budget_wall_s: 900
"""
with open(os.path.join(folder, "job.yaml"), "w") as handle:
    handle.write(job)
