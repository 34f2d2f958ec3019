"""Run-time copies of the kit's sequential libraries for the open timer's hand-off sessions.

The kit's integrated clock gates (cells with clock_gating_integrated_cell) give their GCLK
output two falling arcs from CLK, one with the condition "(ENA) + (!ENA * SE)" and one with
"(!ENA * !SE)", and a rising arc with none. Where case analysis holds SE at 1, as the shift
mode does, the open timer then passes no rising edge through the gate, and every register
behind it goes untimed (12,698 endpoints of the top). Each copy takes the condition off the
first of the falling arcs, and changes nothing else.

usage: icg_liberty.py OUT_FOLDER LIBERTY...
Writes OUT_FOLDER/NAME (uncompressed, without .gz) for each library that holds a clock gate
and prints one line for each. Fails if a clock gate has no such conditioned falling arc, or
if no library given holds a clock gate.
"""
import gzip
import os
import re
import sys

CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')
GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')


class Failure(Exception):
    pass


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read().split("\n")


def groups(lines):
    """Each group as (kind, name, first line, last line, depth), in order of opening."""
    found = []
    stack = []
    for number, line in enumerate(lines):
        text = line.split("/*")[0]
        match = GROUP.match(text)
        opened = text.count("{")
        closed = text.count("}")
        if match and opened > closed:
            stack.append([match.group(1), match.group(2).strip().strip('"'), number, None, len(stack)])
            found.append(stack[-1])
            opened -= 1
        # Braces of single-line groups and attributes balance on their own line.
        for _ in range(closed - opened):
            if not stack:
                raise Failure("line %d: a brace closes no group" % (number + 1))
            stack.pop()[3] = number
    if stack:
        raise Failure("group %s (%s) is not closed" % (stack[-1][0], stack[-1][1]))
    return found


def inside(outer, inner):
    return outer[2] < inner[2] and inner[3] <= outer[3]


def strip_gates(lines, path):
    found = groups(lines)
    cells = [group for group in found if group[0] == "cell"]
    drop = []
    gates = []
    for cell in cells:
        body = lines[cell[2]:cell[3] + 1]
        if not any("clock_gating_integrated_cell" in line for line in body):
            continue
        gates.append(cell[1])
        pins = [group for group in found if group[0] == "pin" and group[1] == "GCLK" and inside(cell, group)]
        arcs = [group for pin in pins for group in found if group[0] == "timing" and inside(pin, group)]
        for arc in arcs:
            text = lines[arc[2]:arc[3] + 1]
            if not any(re.search(r'related_pin\s*:\s*"CLK"', line) for line in text):
                continue
            if not any(re.search(r"timing_type\s*:\s*combinational_fall", line) for line in text):
                continue
            conditions = [arc[2] + offset for offset, line in enumerate(text) if CONDITION.match(line)]
            if conditions:
                drop.append(conditions[0])
                break
        else:
            raise Failure("%s: clock gate %s has no falling GCLK arc with the condition (ENA) + (!ENA * SE)"
                          % (path, cell[1]))
    return gates, [line for number, line in enumerate(lines) if number not in set(drop)]


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip().split("\n\n")[-1], file=sys.stderr)
        return 2
    folder = argv[1]
    os.makedirs(folder, exist_ok=True)
    copied = 0
    try:
        for path in argv[2:]:
            gates, lines = strip_gates(read(path), path)
            if not gates:
                continue
            name = os.path.basename(path)
            if name.endswith(".gz"):
                name = name[:-3]
            with open(os.path.join(folder, name), "w") as stream:
                stream.write("\n".join(lines))
            copied += 1
            print("ICG %s: %d clock gates, condition taken off one falling arc each" % (name, len(gates)))
    except (Failure, OSError) as error:
        print("ICG error: %s" % error)
        return 1
    if not copied:
        print("ICG error: no library given holds a clock gate")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
