#!/usr/bin/env python3
"""Writes a copy of a netlist in which each spare flop that a metal-only change uses is named after the
register that it stands for, as the edits' log records, so that a proof can pair it with the RTL's register.
The layout keeps the spare's own name."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the metal-only edits")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = {}
    for spare, register in re.findall(r"^spare (\S+) sg13g2_sdfr\w+ for (\S+) at ", open(args.log).read(), re.M):
        names[spare] = register
    if not names:
        sys.exit(f"name_spares: no spare flop in {args.log}")
    text = open(args.netlist).read()
    for spare, register in names.items():
        pattern = re.compile(r"^(\s*sg13g2_sdfr\w+\s+)%s(\s*\()" % re.escape(spare), re.M)
        text, count = pattern.subn(lambda m: f"{m.group(1)}\\{register} {m.group(2).lstrip()}", text)
        if count != 1:
            sys.exit(f"name_spares: {spare} found {count} times in {args.netlist}")
    open(args.out, "w").write(text)
    print(f"name_spares: {len(names)} spare flops named after their registers")


if __name__ == "__main__":
    main()
