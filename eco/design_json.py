#!/usr/bin/env python3
"""Prints the ECO copy's design.json: the base one with the ECO's bench runs."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument('design')
parser.add_argument('runs')
parser.add_argument('--prefix', default='',
                    help='folder of the patched RTL, from the project root')
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)
with open(args.runs) as handle:
    runs = [line.strip() for line in handle if line.strip()]

# the copy's paths are relative to its own root, as the base's are; sign-off
# runs from the project's root, so its copy names the patched RTL by prefix
design['bench']['plusargs'] = runs
if args.prefix:
    design['files'] = [args.prefix + '/' + path for path in design['files']]
print(json.dumps(design, indent=2))
