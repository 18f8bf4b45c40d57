#!/usr/bin/env python3
"""Write a copy of the metal-only revision's routed netlist in which the spare flop that stands for a new
register has its reset pin tied inactive."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the metal-only edits")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="RTL register, e.g. u_regs.link_two_bin_q")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # spare flop of the register, as the edits' log pairs them
    log = open(args.log).read()
    new_registers = re.search(r"^new registers \d+: (.*)$", log, re.M)
    if new_registers is None or not any(name.split("$")[0] == args.register for name in new_registers.group(1).split()):
        sys.exit(f"tie_spare_reset: {args.register} is not a new register in {args.log}")
    spares = [spare for spare, register in re.findall(r"^spare (\S+) sg13g2_sdfr\w+ for (\S+) at ", log, re.M)
              if register.split("$")[0] == args.register]
    if len(spares) != 1:
        sys.exit(f"tie_spare_reset: {len(spares)} spare flops for {args.register} in {args.log}")
    spare = spares[0]

    text = open(args.netlist).read()
    pattern = re.compile(r"^\s*sg13g2_sdfr\w+\s+%s\s*\((.*?)\);" % re.escape(spare), re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"tie_spare_reset: {spare} found {len(matches)} times in {args.netlist}")
    instance = matches[0]
    reset = re.search(r"\.RESET_B\(([^()]*)\)", instance.group(1))
    if reset is None:
        sys.exit(f"tie_spare_reset: {spare} has no RESET_B pin")

    # a reset already tied off would make the copy no fault at all
    net = reset.group(1).strip()
    driver = re.search(r"^\s*(sg13g2_\w+)\s+\S+\s*\(\s*\.\w+\(%s\)\);" % re.escape(net), text, re.M)
    if net in ("", "1'b1", "1'b0") or (driver and driver.group(1) in ("sg13g2_tiehi", "sg13g2_tielo")):
        sys.exit(f"tie_spare_reset: {spare} RESET_B is already constant ({net})")

    start = instance.start(1) + reset.start()
    end = instance.start(1) + reset.end()
    open(args.out, "w").write(text[:start] + ".RESET_B(1'b1)" + text[end:])
    print(f"tie_spare_reset: {spare} for {args.register}, RESET_B {net} tied to 1'b1")


if __name__ == "__main__":
    main()
