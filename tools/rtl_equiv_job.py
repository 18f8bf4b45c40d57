#!/usr/bin/env python3
"""Writes the eqcheck job that compares a synthesized netlist with an earlier RTL reference (gatesyn ref), cycle by cycle after reset."""
import os
import sys

folder, top = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
sram = os.environ["SRAM_DIR"]

libraries = [
    f"{platform}/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{sram}/lib/{os.environ.get('SRAM_1P', 'RM_IHPSG13_1P_512x64_c2_bm_bist')}_slow_1p08V_125C.lib",
    f"{sram}/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
]
# registers are free, so copies of a register in the candidate are matched by function
job = f"""input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/golden.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{", ".join(repr(path) for path in libraries)}]
registers: free
mode: reset
reset: {{rst_pix_n: 0, rst_reg_n: 0}}
reset_cycles: 4
golden_x: free
coarse_cells: true
clock: ['clk_pix', 'clk_reg']
control_rule: off
constants: {{scan_en: 0, scan_mode: 0}}
hints: ['in/stages']
budget_wall_s: 1200
"""
with open(os.path.join(folder, "job.yaml"), "w") as handle:
    handle.write(job)
