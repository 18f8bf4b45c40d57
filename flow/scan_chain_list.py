#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and writes them in the scan bench's chain list format.

Each chain is followed from its scan_in port through buffers, delay cells and inverter pairs to a scan flop's SCD pin, from that flop's Q
to the next SCD pin, and so on to its scan_out port. The clock of each chain is taken from a reference
chain list of the same index (the base's, whose chains the ECO only lengthens).
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="chain list whose clock names are kept")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    loads = {}
    cells = {}
    for master, name, pins in INSTANCE.findall(text[text.index(");") + 2:]):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = clean(name)
        connections = {pin: clean(net) for pin, net in CONNECTION.findall(pins) if net}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))
    assigns = {clean(left): clean(right) for left, right in
               re.findall(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", text, re.M)}
    port_of = {right: left for left, right in assigns.items()}

    def next_link(net):
        """The scan flop or scan_out port that a net reaches through buffers, delay cells and inverter pairs."""
        seen = set()
        pending = [(net, 0)]
        found = []
        while pending:
            current, inverted = pending.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            links = []
            if re.fullmatch(r"scan_out\[\d+\]", current):
                links.append(("port", current))
            if current in port_of and port_of[current].startswith("scan_out"):
                links.append(("port", port_of[current]))
            for name, pin in loads.get(current, []):
                master, connections = cells[name]
                if pin == "SCD" and "_sdf" in master:
                    links.append(("flop", name))
                elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")) and pin == "A":
                    pending.append((connections["X"], inverted))
                elif master.startswith("sg13g2_inv") and pin == "A":
                    pending.append((connections["Y"], 1 - inverted))
            # an odd number of inverters on a link would shift complemented bits, which the bench does not expect
            found.extend(link for link in links if not inverted)
            if inverted and links:
                sys.exit(f"scan_chain_list: {net} reaches {links[0][1]} through an odd number of inverters")
        if len(found) != 1:
            sys.exit(f"scan_chain_list: {net} reaches {len(found)} chain links: {found[:4]}")
        return found[0]

    reference = {}
    for line in open(args.reference):
        words = line.split()
        if words:
            reference[int(words[0])] = words[1]
    lines = []
    for index in sorted(reference):
        kind, name = next_link(f"scan_in[{index}]")
        flops = []
        while kind == "flop":
            if name in flops:
                sys.exit(f"scan_chain_list: chain {index} comes back to {name}")
            flops.append(name)
            kind, name = next_link(cells[name][1]["Q"])
        if name != f"scan_out[{index}]":
            sys.exit(f"scan_chain_list: chain {index} ends at {name}")
        lines.append(f"{index} {reference[index]} {len(flops)} {flops[0]} {flops[-1]}")
        print(lines[-1])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
