#!/usr/bin/env python3
"""Write a copy of a Liberty view with the tables of one timing arc scaled."""
import argparse
import re
import sys


def block_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit("unbalanced braces")


def scale_values(block, scale):
    def scale_row(match):
        row = ",".join(f"{float(value) * scale:.5f}" for value in match.group(1).split(","))
        return f'"{row}"'

    def scale_table(match):
        return re.sub(r'"([^"]*)"', scale_row, match.group())

    return re.subn(r"values\s*\([^)]*\)", scale_table, block)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.liberty).read()
    match = re.search(r'\bpin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)', text)
    if match is None:
        sys.exit(f"pin {args.pin} not found")
    pin_end = block_end(text, match.start())

    tables = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)", text[match.start():pin_end]):
        start = match.start() + timing.start()
        end = block_end(text, start)
        if re.search(r"timing_type\s*:\s*" + re.escape(args.timing_type) + r"\s*;", text[start:end]):
            block, count = scale_values(text[start:end], args.scale)
            text = text[:start] + block + text[end:]
            tables += count
            break
    if tables == 0:
        sys.exit(f"no {args.timing_type} arc on {args.pin}")

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"scaled {tables} tables of {args.pin} {args.timing_type} by {args.scale}")


if __name__ == "__main__":
    main()
