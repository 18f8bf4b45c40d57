#!/usr/bin/env python3
"""The speed grade's design description: design.json with the pixel clock's period and target, so that
sign-off runs the testbench, the workload's power and the constraints' check at the grade's period.

usage: grade_design.py design.json PERIOD_NS > grade.json
"""
import json
import sys


def main():
    design = json.load(open(sys.argv[1]))
    period = float(sys.argv[2])
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_pix"]
    if len(clocks) != 1:
        sys.exit("%s: expected one clock on clk_pix" % sys.argv[1])
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    json.dump(design, sys.stdout, indent=1)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
