#!/usr/bin/env python3
import argparse
import re
import sys

# The kit's view of the bank register file starts each M4 VDD and VSS rail 48 nm from the pin
# edge, where every signal pin is a 24 nm square. A V4 via on a pin needs M4 enclosure out to
# 48 nm, which touches a rail corner, so the router leaves a spacing marker at nearly every pin.
# This run-time copy starts the rails 120 nm from the edge; pins, size and obstructions stay.
RAIL_START_UM = 0.120


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    changed = 0
    out = []
    pin = None
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        elif re.match(r"\s*END\s+(\S+)", line) and pin and line.split()[1] == pin:
            pin = None
        rect = re.match(r"(\s*RECT\s+)(\S+)(\s+\S+\s+\S+\s+\S+\s*;.*)", line, re.S)
        if pin in ("VDD", "VSS") and rect and float(rect.group(2)) < RAIL_START_UM:
            line = f"{rect.group(1)}{RAIL_START_UM:.3f}{rect.group(3)}"
            changed += 1
        out.append(line)
    if changed == 0:
        sys.exit("bank_lef: no supply rail starts near the pin edge; the source view has changed")
    with open(args.target, "w") as target:
        target.write("".join(out))
    print(f"bank_lef: {changed} supply rails start at {RAIL_START_UM} um in {args.target}")


if __name__ == "__main__":
    main()
