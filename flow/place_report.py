#!/usr/bin/env python3
import re
import sys

text = open(sys.argv[1]).read()
failures = []

# an unconstrained endpoint
found = re.search(r"There (?:is|are) (\d+) unconstrained endpoints?", text)
if found:
    failures.append(f"{found.group(1)} unconstrained endpoints")

# a constraint that matches nothing
for line in text.splitlines():
    if re.search(r"(Warning|WARNING).*(not found|matches nothing|no objects matched)", line):
        failures.append(line.strip())

# an unconnected supply or an illegal placement
for code in ("PSM-0069", "PSM-0038", "PSM-0039", "DPL-0033", "DPL-0044", "MPL-0041"):
    if code in text:
        failures.append(f"{code} in the log")

for key in ("wns max", "tns max", "worst slack min"):
    found = re.search(rf"^{key} (\S+)", text, re.M)
    if found:
        print(f"{key}: {found.group(1)} ns")
for line in failures:
    print(f"FAIL: {line}")
sys.exit(1 if failures else 0)
