#!/usr/bin/env python3
"""Write a copy of the stitched netlist with one scan chain broken."""
import argparse
import re
import sys


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def instance_span(text, name):
    match = re.search(r"\s" + re.escape(verilog_name(name)) + r"\s*\(", text)
    if match is None:
        sys.exit(f"instance {name} not found in the netlist")
    end = text.index(");", match.end())
    return match.start(), end + 2


def scan_pin(text, span):
    start, end = span
    match = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
    if match is None:
        sys.exit(f"no SCD pin in {text[start:end][:80]}")
    return start + match.start(), start + match.end(), match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written at placement")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--mode", choices=["cut", "short"], required=True,
                        help="cut leaves the first flop's scan input open, short feeds the last flop from the chain's input")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = {}
    with open(args.chains) as file:
        for line in file:
            index, clock, length, first, last = line.split()
            chains[int(index)] = (clock, int(length), first, last)
    if args.chain not in chains:
        sys.exit(f"chain {args.chain} not in {args.chains}")
    clock, length, first, last = chains[args.chain]

    with open(args.netlist) as file:
        text = file.read()

    first_start, first_end, first_net = scan_pin(text, instance_span(text, first))
    if args.mode == "cut":
        text = text[:first_start] + ".SCD()" + text[first_end:]
        detail = f"{first} has no scan input"
    else:
        if length < 2:
            sys.exit(f"chain {args.chain} is too short to shorten")
        last_start, last_end, last_net = scan_pin(text, instance_span(text, last))
        text = text[:last_start] + f".SCD({first_net})" + text[last_end:]
        detail = f"{last} takes {first_net.strip()} instead of {last_net.strip()}"

    with open(args.out, "w") as file:
        file.write(text)
    print(f"chain {args.chain} ({clock}, {length} flops) {args.mode}: {detail}")


if __name__ == "__main__":
    main()
