#!/usr/bin/env python3
import argparse
import math
import re
import sys

BUMP_PITCH_UM = 50.0
PAD_UM = 16.0
POINT_STEP_UM = 2.0
LAYER = "M9"
NETS = ("VDD", "VSS")
BEGIN = "# BUMP FEED POINTS: written by scripts/power_sources.py from the floorplan DEF; do not edit"
END = "# END OF BUMP FEED POINTS"


def read_def(path):
    """Returns the die box and each supply net's M9 straps, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    special = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.S | re.M)
    if not special:
        sys.exit("power_sources: the DEF has no SPECIALNETS")
    straps = {net: [] for net in NETS}
    for block in re.split(r"^\s*-\s+", special.group(0), flags=re.M)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+\S+\s+\S+)*\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                block):
            if layer != LAYER:
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = float(width) / units / 2
            xa, xb = sorted((float(x0) / units, float(x1) / units))
            ya, yb = sorted((float(y0) / units, float(y1) / units))
            if xa == xb:
                straps[net].append((xa - half, ya, xb + half, yb))
    for net in NETS:
        if not straps[net]:
            sys.exit(f"power_sources: no {LAYER} straps on {net}")
    return die, straps


def bumps(die):
    """Bump centres on the 50 um grid, centred on the die, with each pad inside it."""
    x0, y0, x1, y1 = die
    count_x = int(math.floor((x1 - x0 - PAD_UM) / BUMP_PITCH_UM)) + 1
    count_y = int(math.floor((y1 - y0 - PAD_UM) / BUMP_PITCH_UM)) + 1
    first_x = (x0 + x1) / 2 - (count_x - 1) * BUMP_PITCH_UM / 2
    first_y = (y0 + y1) / 2 - (count_y - 1) * BUMP_PITCH_UM / 2
    for j in range(count_y):
        for i in range(count_x):
            net = NETS[(i + j) % 2]
            yield net, first_x + i * BUMP_PITCH_UM, first_y + j * BUMP_PITCH_UM


# A bump feeds every strap of its net under its pad, so the feed points cover the pad's
# area on those straps; one point a bump would overstate the drop on the thin M9.
def feed_points(die, straps):
    points = {net: [] for net in NETS}
    pads = {net: 0 for net in NETS}
    half = PAD_UM / 2
    for net, cx, cy in bumps(die):
        found = 0
        points[net].append([])
        for sx0, sy0, sx1, sy1 in straps[net]:
            x = (sx0 + sx1) / 2
            if x < cx - half or x > cx + half:
                continue
            y = max(cy - half, sy0)
            while y <= min(cy + half, sy1) + 1e-9:
                points[net][-1].append((round(x, 3), round(y, 3)))
                found += 1
                y += POINT_STEP_UM
        if found == 0:
            sys.exit(f"power_sources: the {net} bump at ({cx:.1f}, {cy:.1f}) covers no {net} strap")
        pads[net] += 1
    return points, pads


def block_text(points, pads):
    lines = [BEGIN,
             f"# {pads['VDD']} VDD and {pads['VSS']} VSS bumps, {PAD_UM:g} um pads on a {BUMP_PITCH_UM:g} um grid"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for pad in points[net]:
            lines.append("  " + ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in pad) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="bump feed points into [power] sources")
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true", help="fail if the configuration is out of date")
    parser.add_argument("--vsrc", metavar="FOLDER", help="also write each net's bumps as a source file of the drop estimate")
    parser.add_argument("--volts", type=float, default=0.63, help="supply in the source files")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    points, pads = feed_points(die, straps)
    new_block = block_text(points, pads)

    if args.vsrc:
        for net in NETS:
            with open(f"{args.vsrc}/{net}.vsrc", "w") as out:
                for name, cx, cy in bumps(die):
                    if name == net:
                        volts = args.volts if net == "VDD" else 0.0
                        out.write(f"{cx:.3f}, {cy:.3f}, {PAD_UM:g}, {volts:g}\n")

    config = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if not pattern.search(config):
        sys.exit(f"power_sources: {args.config} has no block between '{BEGIN}' and '{END}'")
    updated = pattern.sub(lambda match: new_block, config)
    if args.check:
        if updated != config:
            sys.exit(f"power_sources: the feed points in {args.config} are out of date")
        print("power_sources: up to date")
        return
    open(args.config, "w").write(updated)
    print(f"power_sources: {pads['VDD']} VDD and {pads['VSS']} VSS bumps, "
          f"{sum(map(len, points['VDD']))} and {sum(map(len, points['VSS']))} feed points")


if __name__ == "__main__":
    main()
