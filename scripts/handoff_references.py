"""Hand-off constraints against the constraints that sign-off read, mode by mode and corner by corner.

usage: handoff_references.py LEVEL HANDOFF_FOLDER SIGNOFF_TIMING_FOLDER [MODE...]

For each mode (default func and shift) and corner (slow, typical, fast, which sign-off names SS,
TT and FF), HANDOFF_FOLDER/LEVEL_MODE_CORNER.sdc is compared with
SIGNOFF_TIMING_FOLDER/MODE/CORNER/effective.sdc: every port delay (port, clock, -min or -max,
edge) must stand in both, count from the same reference register, and carry the same value
within 0.01 ps, in each file's own time unit (read from the period of the first of its clocks
clk_core and clk_shift, 714 ps and 10 ns in the interface specification).
One line a case, then a verdict; exit 1 on any difference, 2 on a missing or unreadable file.
"""
import os
import re
import sys

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+(.*)$")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
PORT = re.compile(r"\[get_ports \{([^}]*)\}\]\s*$")
PERIOD = re.compile(r"^create_clock\s.*-name (clk_core|clk_shift)\s.*-period\s+(\S+)")
TOLERANCE_PS = 0.01
PERIODS_PS = {"clk_core": 714.0, "clk_shift": 10000.0}


class Unreadable(Exception):
    pass


def delays(path):
    """{(direction, port, clock, bound, edges): (reference, value in ps)} of one SDC file."""
    if not os.path.isfile(path):
        raise Unreadable("missing %s" % path)
    found = {}
    scale = None
    lines = open(path).read().split("\n")
    for line in lines:
        match = PERIOD.match(line)
        if match and scale is None:
            scale = PERIODS_PS[match.group(1)] / float(match.group(2))
    if not scale:
        raise Unreadable("%s: no period of clk_core or clk_shift" % path)
    for number, line in enumerate(lines, 1):
        match = DELAY.match(line)
        if not match:
            continue
        direction, value, rest = match.groups()
        clock = CLOCK.search(rest)
        port = PORT.search(rest)
        if not clock or not port:
            raise Unreadable("%s:%d: a port delay without a clock or a port" % (path, number))
        reference = REFERENCE.search(rest)
        bounds = [word for word in ("-min", "-max") if word in rest.split()] or ["-min", "-max"]
        edges = "".join(word for word in ("-rise", "-fall", "-clock_fall") if word in rest.split())
        for bound in bounds:
            key = (direction, port.group(1), clock.group(1), bound, edges)
            if key in found:
                raise Unreadable("%s:%d: a second delay for %s" % (path, number, " ".join(key)))
            found[key] = (reference.group(1) if reference else "none", float(value) * scale)
    if not found:
        raise Unreadable("%s: no port delay" % path)
    return found


def compare(handoff, signoff):
    """Lines that describe each difference, at most ten, and their count."""
    faults = []
    for key in sorted(set(handoff) | set(signoff)):
        name = " ".join(part for part in key if part)
        if key not in handoff:
            faults.append("only sign-off has %s" % name)
        elif key not in signoff:
            faults.append("only the hand-off has %s" % name)
        else:
            (ours, value), (theirs, wanted) = handoff[key], signoff[key]
            if ours != theirs:
                faults.append("%s counts from %s, sign-off from %s" % (name, ours, theirs))
            elif abs(value - wanted) > TOLERANCE_PS:
                faults.append("%s is %.3f ps, sign-off %.3f ps" % (name, value, wanted))
    return faults


def main(argv):
    if len(argv) < 4:
        print(__doc__.strip().split("\n\n")[1], file=sys.stderr)
        return 2
    level, folder, timing = argv[1:4]
    modes = argv[4:] or ["func", "shift"]
    failed = 0
    for mode in modes:
        for corner, name in CORNERS:
            ours = os.path.join(folder, "%s_%s_%s.sdc" % (level, mode, corner))
            theirs = os.path.join(timing, mode, name, "effective.sdc")
            try:
                handoff, signoff = delays(ours), delays(theirs)
            except Unreadable as error:
                print("REFERENCES error: %s" % error)
                return 2
            faults = compare(handoff, signoff)
            pins = sorted({reference for reference, _ in handoff.values()})
            print("REFERENCES %s %s %s: %d port delays, %d differences; registers %s"
                  % (level, mode, corner, len(handoff), len(faults), ", ".join(pins)))
            for fault in faults[:10]:
                print("REFERENCES difference: %s %s: %s" % (mode, corner, fault))
            failed += bool(faults)
    verdict = "FAIL" if failed else "PASS"
    print("REFERENCES %s %d of %d cases differ %s" % (level, failed, len(modes) * len(CORNERS), verdict))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
