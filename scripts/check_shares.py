import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent / "scan_shift"))
from chains import read_modules

SLVT_MAX_PCT = 32.0
GATED_MIN_PCT = 90.0

CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*")
CONSTANT = re.compile(r"^\d*'[bh][01]$")
USAGE = "usage: check_shares.py TOP REPORT NETLIST..."


class Counts:
    def __init__(self):
        self.flavors = Counter()
        self.flops = 0
        self.gated = 0
        self.constant_gated = 0
        self.blocks = Counter()

    def add(self, other, copies=1):
        for flavor, count in other.flavors.items():
            self.flavors[flavor] += copies * count
        self.flops += copies * other.flops
        self.gated += copies * other.gated
        self.constant_gated += copies * other.constant_gated

    def cells(self):
        return sum(self.flavors.values())

    def slvt_pct(self):
        return 100.0 * self.flavors["SL"] / max(self.cells(), 1)

    def gated_pct(self):
        return 100.0 * self.gated / max(self.flops, 1)


def drivers_of(module):
    drivers = {}
    for name, (cell, pins) in module.instances.items():
        for pin in ("Y", "GCLK", "H", "L"):
            for net in pins.get(pin, []):
                drivers[net] = (name, cell)
    return drivers


# A flop is gated when its clock, back through repeaters, comes from a clock gate whose
# enable is a signal; a gate with a tied enable is counted apart and gates nothing.
def clock_source(module, drivers, net):
    for _ in range(64):
        if net not in drivers:
            return "port"
        name, cell = drivers[net]
        pins = module.instances[name][1]
        if GATE.match(cell):
            enable = pins.get("ENA", [""])[0]
            if CONSTANT.match(enable) or (enable in drivers and drivers[enable][1].startswith("TIE")):
                return "constant"
            return "gate"
        if CLOCK_REPEATER.match(cell) or cell == "assign":
            net = pins["A"][0]
            continue
        return "logic"
    return "deep"


def count(modules, top):
    module = modules[top]
    drivers = drivers_of(module)
    counts = Counts()
    for name, (cell, pins) in module.instances.items():
        if cell in modules:
            counts.blocks[cell] += 1
            continue
        match = CELL.match(cell)
        if not match or PHYSICAL.match(cell):
            continue
        counts.flavors[match.group(2)] += 1
        if FLOP.match(cell):
            counts.flops += 1
            source = clock_source(module, drivers, pins["CLK"][0])
            counts.gated += source == "gate"
            counts.constant_gated += source == "constant"
    return counts


def lines_of(counts):
    return [
        f"cells {counts.cells()}",
        f"rvt_cells {counts.flavors['R']}",
        f"lvt_cells {counts.flavors['L']}",
        f"slvt_cells {counts.flavors['SL']}",
        f"slvt_share_pct {counts.slvt_pct():.1f}",
        f"flops {counts.flops}",
        f"gated_flops {counts.gated}",
        f"constant_gated_flops {counts.constant_gated}",
        f"gated_share_pct {counts.gated_pct():.1f}",
    ]


def main():
    if len(sys.argv) < 4:
        sys.exit(USAGE)
    top, report = sys.argv[1], Path(sys.argv[2])
    modules = {}
    for path in sys.argv[3:]:
        if not Path(path).is_file():
            sys.exit(f"check_shares: no netlist {path}")
        modules.update(read_modules(path))
    if top not in modules:
        sys.exit(f"check_shares: no module {top}")

    # The level's own cells, then the level with every block below it counted in
    own = count(modules, top)
    whole = Counts()
    whole.add(own)
    for block, copies in own.blocks.items():
        whole.add(count(modules, block), copies)
    scopes = [("own", own)] + ([("with_blocks", whole)] if own.blocks else [])

    output = []
    faults = []
    for scope, counts in scopes:
        output.append(f"# {top} {scope}" + "".join(f" {copies}x{block}" for block, copies in own.blocks.items()
                                                   if scope != "own"))
        output += lines_of(counts)
        if counts.cells() == 0 or counts.flops == 0:
            faults.append(f"{scope}: no cells or no flops counted")
        if counts.slvt_pct() > SLVT_MAX_PCT:
            faults.append(f"{scope}: SLVT {counts.slvt_pct():.1f}% of cells, above {SLVT_MAX_PCT:.0f}%")
        if counts.gated_pct() < GATED_MIN_PCT:
            faults.append(f"{scope}: {counts.gated_pct():.1f}% of flops behind clock gates, below {GATED_MIN_PCT:.0f}%")
    output += [f"fault {fault}" for fault in faults]
    output.append(f"SHARES {'PASS' if not faults else 'FAIL'}: {top}")

    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(output) + "\n")
    print("\n".join(output))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
