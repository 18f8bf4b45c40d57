#!/usr/bin/env python3
"""Join the flow's endpoint slacks with sign-off's and print how far they differ."""

import argparse
import math
import statistics
import sys

CHECKS = {"max": "setup", "min": "hold"}


class ReportError(Exception):
    pass


def read_slacks(path):
    try:
        handle = open(path)
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    slacks = {"setup": {}, "hold": {}}
    ended = False
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                # sign-off's sta.tsv: slack, side, role, port, ns, endpoint, startpoint
                if kind == "slack":
                    check, slack, endpoint = CHECKS[fields[1]], float(fields[4]), fields[5]
                # flow/correlation.tcl: check, endpoint, ns, startpoint
                elif kind in ("setup", "hold") and len(fields) == 4:
                    check, endpoint, slack = kind, fields[1], float(fields[2])
                elif kind == "end":
                    ended = True
                    continue
                elif kind in ("setup", "hold"):
                    raise ValueError
                else:
                    continue
            except (IndexError, KeyError, ValueError):
                raise ReportError(f"{path}:{number}: cannot parse {line.strip()!r}")
            if not endpoint or not math.isfinite(slack):
                raise ReportError(f"{path}:{number}: cannot parse {line.strip()!r}")
            # an endpoint checked twice (setup and recovery, say) keeps its worst slack
            known = slacks[check].get(endpoint)
            slacks[check][endpoint] = slack if known is None else min(known, slack)
    if not ended:
        raise ReportError(f"{path}: no end line, so the report is cut short")
    for check, ends in slacks.items():
        if not ends:
            raise ReportError(f"{path}: no {check} endpoints")
    return slacks


# The difference is flow minus reference, so a positive one means that the flow reads the endpoint better.
def compare(label, flow, reference, count, rank, detail):
    rows = []
    details = []
    for check in ("setup", "hold"):
        ours, theirs = flow[check], reference[check]
        ranked = ours if rank == "flow" else theirs
        worst = sorted(ranked, key=lambda endpoint: (ranked[endpoint], endpoint))[:count]
        missing = [endpoint for endpoint in worst if endpoint not in ours or endpoint not in theirs]
        if missing:
            raise ReportError(f"{label} {check}: {len(missing)} of the worst endpoints are in one report only, "
                              f"first {missing[0]}")
        differences = [ours[endpoint] - theirs[endpoint] for endpoint in worst]
        rows.append((label, check, len(worst), min(ours.values()), min(theirs.values()),
                     statistics.mean(differences), statistics.median(differences),
                     max(differences), min(differences)))
        spread = sorted(worst, key=lambda endpoint: -abs(ours[endpoint] - theirs[endpoint]))
        for endpoint in spread[:detail]:
            details.append((label, check, endpoint, ours[endpoint], theirs[endpoint]))
    return rows, details


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "FLOW", "REFERENCE"),
                        help="the flow's file from flow/correlation.tcl, and sign-off's sta.tsv or another such file")
    parser.add_argument("--count", type=int, default=100, help="worst endpoints compared in each check")
    parser.add_argument("--rank", choices=("flow", "reference"), default="flow",
                        help="whose slack picks the worst endpoints")
    parser.add_argument("--detail", type=int, default=5, help="endpoints listed with the largest difference")
    arguments = parser.parse_args()

    rows, details = [], []
    try:
        for label, flow_file, reference_file in arguments.pair:
            more_rows, more_details = compare(label, read_slacks(flow_file), read_slacks(reference_file),
                                              arguments.count, arguments.rank, arguments.detail)
            rows += more_rows
            details += more_details
    except ReportError as error:
        print(f"correlation: {error}", file=sys.stderr)
        return 1

    header = ("case", "check", "ends", "flow worst", "ref worst", "mean", "median", "max", "min")
    print(f"worst {arguments.count} endpoints by the {arguments.rank}'s slack, flow minus reference in ns")
    print("%-14s %-5s %5s %10s %10s %8s %8s %8s %8s" % header)
    for row in rows:
        print("%-14s %-5s %5d %10.3f %10.3f %8.3f %8.3f %8.3f %8.3f" % row)
    if details:
        print()
        print("largest differences")
        print("%-14s %-5s %9s %9s %8s  %s" % ("case", "check", "flow", "reference", "diff", "endpoint"))
        for label, check, endpoint, ours, theirs in details:
            print("%-14s %-5s %9.3f %9.3f %8.3f  %s" % (label, check, ours, theirs, ours - theirs, endpoint))
    return 0


if __name__ == "__main__":
    sys.exit(main())
