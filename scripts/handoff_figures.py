import re
import sys
from fnmatch import fnmatchcase

USAGE = "usage: handoff_figures.py LEVEL CORNER LIBERTY MODEL_TABLE [LEVEL CORNER LIBERTY MODEL_TABLE ...]"

# Outputs that carry no function; the latest functional clock-to-output leaves them out.
TEST_OUTPUTS = ["scan_out*"]


class Failure(Exception):
    pass


# LIBERTY MODEL
# Minimum period and clock insertion come from the clock pin's groups, insertion from the
# rising tables at no slew on the clock pin.
def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    raise Failure("unterminated group at character %d" % start)


def first_value(group, table, templates, path):
    match = re.search(r"%s\((\w+)\)\s*\{\s*values\(\s*\"([^\",]+)" % table, group)
    if not match:
        raise Failure("%s: no %s table" % (path, table))
    template = match.group(1)
    if template != "scalar":
        if template not in templates:
            raise Failure("%s: unknown template %s" % (path, template))
        if float(templates[template]) != 0:
            raise Failure("%s: template %s starts at slew %s, not 0" % (path, template, templates[template]))
    return float(match.group(2))


def liberty_figures(path):
    text = open(path).read()
    templates = dict(re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\",]+)", text))
    start = text.find('pin("clk") {')
    if start < 0:
        raise Failure("%s: no clock pin clk" % path)
    groups = {}
    pin = block(text, start)
    for match in re.finditer(r"timing\(\)\s*\{", pin):
        group = block(pin, match.start())
        kind = re.search(r"timing_type : (\w+);", group)
        if kind:
            groups[kind.group(1)] = group
    for kind in ("minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
        if kind not in groups:
            raise Failure("%s: clock pin has no %s group" % (path, kind))
    return {
        "period": first_value(groups["minimum_period"], "rise_constraint", templates, path),
        "earliest": first_value(groups["min_clock_tree_path"], "cell_rise", templates, path),
        "latest": first_value(groups["max_clock_tree_path"], "cell_rise", templates, path),
    }


# PORT ARCS
# The model's table from the port comparison: NAME in SETUP HOLD or NAME out LATEST EARLIEST.
def largest(current, value, name):
    return (value, name) if current is None or value > current[0] else current


def port_figures(path):
    hold = late = functional = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) != 4 or words[1] not in ("in", "out"):
                raise Failure("%s:%d: unparsed line %r" % (path, number, line.rstrip()))
            name, direction = words[:2]
            word = words[3] if direction == "in" else words[2]
            if word == "none":
                continue
            try:
                value = float(word)
            except ValueError:
                raise Failure("%s:%d: unparsed value %r" % (path, number, word))
            if direction == "in":
                hold = largest(hold, value, name)
                continue
            late = largest(late, value, name)
            if not any(fnmatchcase(name.split("[")[0], pattern) for pattern in TEST_OUTPUTS):
                functional = largest(functional, value, name)
    for figure, found in (("input hold", hold), ("clock-to-output", late), ("functional clock-to-output", functional)):
        if found is None:
            raise Failure("%s: no %s arc" % (path, figure))
    return {"hold": hold, "late": late, "functional": functional}


def main(args):
    if not args or len(args) % 4:
        print(USAGE)
        return 2
    rows = []
    try:
        for index in range(0, len(args), 4):
            level, corner, liberty, table = args[index:index + 4]
            rows.append((level, corner, liberty_figures(liberty), port_figures(table)))
    except (Failure, OSError, ValueError) as error:
        print("FIGURES error: %s" % error)
        return 2

    print("%-10s %-8s %7s %13s %7s %-14s %7s %-14s %10s %s" % (
        "level", "corner", "period", "insertion", "hold", "at", "output", "at", "functional", "at"))
    for level, corner, clock, ports in rows:
        insertion = "%.1f-%.1f" % (clock["earliest"], clock["latest"])
        arcs = [part for figure in ("hold", "late", "functional") for part in ports[figure]]
        print("%-10s %-8s %7.1f %13s %7.1f %-14s %7.1f %-14s %10.1f %s" % (level, corner, clock["period"], insertion, *arcs))
    print("FIGURES %d levels and corners, in ps" % len(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
