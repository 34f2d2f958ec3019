import re
import sys
from fnmatch import fnmatchcase

USAGE = """usage: port_timing.py wrapper LIBERTY CELL VERILOG
       port_timing.py compare LEVEL CORNER MODE TOLERANCE_PS LAYOUT_TABLE MODEL_TABLE
       port_timing.py shift LIBERTY CASE OUT"""

# PORT GROUPS
# Each port falls in exactly one group of its direction; a port in none is an error.
GROUPS = {
    "lidar_tile": [
        ("in", "column", ["col_strobe*", "col_coarse*", "col_fine*", "col_row*"]),
        ("in", "neighbor", ["nbw_*", "nbe_*"]),
        ("in", "lane ready", ["ev0_ready", "ev1_ready"]),
        ("in", "configuration", ["cfg_*"]),
        ("in", "acquisition and reset", ["acq", "rst_n"]),
        ("in", "scan", ["scan_en", "test_mode", "scan_in*"]),
        ("out", "grant", ["col_grant*"]),
        ("out", "lane", ["ev0_valid", "ev0_data*", "ev1_valid", "ev1_data*"]),
        ("out", "configuration", ["cfg_*"]),
        ("out", "busy", ["busy"]),
        ("out", "scan", ["scan_out*"]),
    ],
    "lidar_top": [
        ("in", "column", ["col_strobe*", "col_coarse*", "col_fine*", "col_row*"]),
        ("in", "frame start", ["frame_start"]),
        ("in", "stream ready", ["ro_ready"]),
        ("in", "control port", ["axil_*"]),
        ("in", "reset", ["rst_core_n", "rst_ctrl_n"]),
        ("in", "scan", ["scan_en", "test_mode", "scan_in*"]),
        ("out", "grant", ["col_grant*"]),
        ("out", "control phase", ["ctrl_phase"]),
        ("out", "stream", ["ro_valid", "ro_data*", "ro_last"]),
        ("out", "control port", ["axil_*"]),
        ("out", "scan", ["scan_out*"]),
    ],
}
ARCS = {"in": ("setup", "hold"), "out": ("clock-to-output late", "clock-to-output early")}


class Failure(Exception):
    pass


# LIBERTY WRAPPER
# One instance of the model cell, each port or bus wired to a port of the same name.
def bus_ranges(text):
    ranges = {}
    for match in re.finditer(r'type \("([^"]+)"\) \{(.*?)\}', text, re.S):
        body = match.group(2)
        start = re.search(r"bit_from : (\d+)", body)
        end = re.search(r"bit_to : (\d+)", body)
        if not start or not end:
            raise Failure("bus type %s has no bit range" % match.group(1))
        ranges[match.group(1)] = (int(start.group(1)), int(end.group(1)))
    return ranges


def cell_ports(text, cell):
    start = text.find('cell ("%s")' % cell)
    if start < 0:
        raise Failure("no cell %s in the Liberty file" % cell)
    ranges = bus_ranges(text)
    ports = []
    depth = 0
    current = None
    for line in text[start:].splitlines():
        if depth == 1:
            match = re.match(r'\s*(pin|bus)\("([^"]+)"\)', line)
            current = None
            if match:
                current = {"name": match.group(2), "direction": None, "range": ""}
                ports.append(current)
        elif depth == 2 and current:
            match = re.match(r"\s*direction : (\w+)", line)
            if match:
                current["direction"] = match.group(1)
            match = re.match(r"\s*bus_type : (\w+)", line)
            if match:
                if match.group(1) not in ranges:
                    raise Failure("bus %s has an unknown type" % current["name"])
                current["range"] = "[%d:%d] " % ranges[match.group(1)]
        depth += line.count("{") - line.count("}")
        if depth <= 0:
            break
    signals = [port for port in ports if port["direction"] in ("input", "output", "inout")]
    if not any(port["name"] == "clk" for port in signals):
        raise Failure("the model of %s has no clock pin clk" % cell)
    return signals


def wrapper(liberty, cell, verilog):
    ports = cell_ports(open(liberty).read(), cell)
    names = [port["name"] for port in ports]
    lines = ["module %s_wrapper (%s);" % (cell, ", ".join(names))]
    for port in ports:
        lines.append("  %s %s%s;" % (port["direction"], port["range"], port["name"]))
    connections = ", ".join(".%s(%s)" % (name, name) for name in names)
    lines.append("  %s u_block (%s);" % (cell, connections))
    lines.append("endmodule")
    with open(verilog, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("PORTS wrapper %s with %d ports and buses" % (cell, len(ports)))


# COMPARISON
def read_table(path):
    table = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) != 4 or words[1] not in ARCS:
                raise Failure("%s:%d: unparsed line %r" % (path, number, line.rstrip()))
            values = []
            for word in words[2:]:
                if word == "none":
                    values.append(None)
                else:
                    try:
                        values.append(float(word))
                    except ValueError:
                        raise Failure("%s:%d: unparsed value %r" % (path, number, word))
            table[words[0]] = (words[1], values)
    if not table:
        raise Failure("%s holds no port" % path)
    return table


def group_of(level, name, direction):
    base = name.split("[")[0]
    for group_direction, group, patterns in GROUPS[level]:
        if group_direction == direction and any(fnmatchcase(base, pattern) for pattern in patterns):
            return group
    raise Failure("port %s (%s) is in no group of %s" % (name, direction, level))


def compare(level, corner, mode, tolerance, layout_path, model_path):
    if level not in GROUPS:
        raise Failure("unknown level %s" % level)
    layout = read_table(layout_path)
    model = read_table(model_path)
    if set(layout) != set(model):
        only = sorted(set(layout) ^ set(model))
        raise Failure("the two views have different ports: %s" % " ".join(only[:10]))

    worst = {}
    gaps = []
    one_sided = {}
    unmodelled = []
    for name in sorted(layout):
        direction, layout_values = layout[name]
        model_direction, model_values = model[name]
        if direction != model_direction:
            raise Failure("port %s is %s in the layout and %s in the model" % (name, direction, model_direction))
        group = group_of(level, name, direction)
        if any(value is not None for value in layout_values) and all(value is None for value in model_values):
            unmodelled.append(name)
        for arc, layout_value, model_value in zip(ARCS[direction], layout_values, model_values):
            key = (direction, group, arc)
            entry = worst.setdefault(key, {"ports": 0, "layout": None, "model": None, "gap": 0.0, "port": "-"})
            if layout_value is None or model_value is None:
                if layout_value is not None or model_value is not None:
                    side = "layout" if layout_value is not None else "model"
                    one_sided.setdefault((group, arc, side), []).append(name)
                continue
            entry["ports"] += 1
            # The worst arc of a group: the largest setup, hold and late arrival, the earliest early one.
            pick = min if arc == "clock-to-output early" else max
            entry["layout"] = layout_value if entry["layout"] is None else pick(entry["layout"], layout_value)
            entry["model"] = model_value if entry["model"] is None else pick(entry["model"], model_value)
            gap = model_value - layout_value
            if abs(gap) > abs(entry["gap"]):
                entry["gap"] = gap
                entry["port"] = name
            if abs(gap) > tolerance:
                gaps.append((abs(gap), name, arc, layout_value, model_value))

    print("PORTS %s %s %s: %d ports, layout against model, tolerance %.1f ps" % (level, corner, mode, len(layout), tolerance))
    print("%-4s %-22s %-22s %6s %10s %10s %8s  %s" % ("dir", "group", "arc", "ports", "layout", "model", "gap", "largest gap at"))
    for (direction, group, arc), entry in sorted(worst.items()):
        if entry["ports"] == 0:
            print("%-4s %-22s %-22s %6d %10s %10s %8s  %s" % (direction, group, arc, 0, "-", "-", "-", "-"))
            continue
        print("%-4s %-22s %-22s %6d %10.1f %10.1f %8.1f  %s" % (
            direction, group, arc, entry["ports"], entry["layout"], entry["model"], entry["gap"], entry["port"]))
    for (group, arc, side), names in sorted(one_sided.items()):
        print("PORTS one-sided: %s %s timed in the %s only, %d ports (%s)" % (group, arc, side, len(names), " ".join(names[:4])))
    for gap, name, arc, layout_value, model_value in sorted(gaps, reverse=True)[:20]:
        print("PORTS gap: %s %s layout %.1f model %.1f gap %.1f ps" % (name, arc, layout_value, model_value, model_value - layout_value))
    for name in unmodelled:
        print("PORTS unmodelled: %s has arcs in the layout and none in the model" % name)

    largest = max([abs(entry["gap"]) for entry in worst.values()] + [0.0])
    verdict = "PASS" if not gaps and not unmodelled else "FAIL"
    print("PORTS %s %s %s largest_gap_ps %.1f over_tolerance %d unmodelled %d %s" % (
        level, corner, mode, largest, len(gaps), len(unmodelled), verdict))
    return verdict == "PASS"


# SHIFTED ARC
# A test case names one pin, one timing type and a shift; every value of the delay tables of
# that pin's timing groups of that type without an sdf_cond (the late ones) moves by it.
def read_case(path):
    case = {}
    with open(path) as lines:
        for line in lines:
            line = line.split("#")[0].strip()
            if not line:
                continue
            key, _, value = line.partition(" ")
            case[key] = value.strip()
    for key in ("pin", "timing_type", "shift_ps"):
        if key not in case:
            raise Failure("%s has no %s" % (path, key))
    return case["pin"], case["timing_type"], float(case["shift_ps"])


def shift(liberty, case_path, out):
    pin, timing_type, amount = read_case(case_path)
    lines = open(liberty).read().split("\n")
    start = next((index for index, line in enumerate(lines) if line.strip() == 'pin("%s") {' % pin), None)
    if start is None:
        raise Failure("no pin %s in %s" % (pin, liberty))
    depth = 0
    group = None
    moved = 0
    index = start
    while True:
        line = lines[index]
        if re.match(r"\s*timing\(\) \{", line):
            group = {"start": index, "type": None, "early": False, "tables": []}
        elif group is not None:
            if "timing_type : %s;" % timing_type in line:
                group["type"] = timing_type
            if "sdf_cond" in line:
                group["early"] = True
            if re.match(r"\s*(cell_rise|cell_fall)\(", line):
                group["tables"].append(index)
        depth += line.count("{") - line.count("}")
        if group is not None and depth == 1 and line.strip() == "}":
            if group["type"] and not group["early"]:
                for table in group["tables"]:
                    moved += shift_table(lines, table, amount)
            group = None
        if depth == 0 and index > start:
            break
        index += 1
    if moved == 0:
        raise Failure("no %s table of pin %s was moved" % (timing_type, pin))
    with open(out, "w") as written:
        written.write("\n".join(lines))
    print("PORTS shifted %d values of %s %s by %.1f ps into %s" % (moved, pin, timing_type, amount, out))


def shift_table(lines, index, amount):
    moved = []

    def move(match):
        values = [float(value) + amount for value in match.group(1).split(",")]
        moved.extend(values)
        return '"%s"' % ",".join("%.2f" % value for value in values)

    while "}" not in lines[index]:
        lines[index] = re.sub(r'"(-?[0-9][-0-9.,e]*)"', move, lines[index])
        index += 1
    return len(moved)


def main(args):
    try:
        if args[:1] == ["wrapper"] and len(args) == 4:
            wrapper(*args[1:])
            return 0
        if args[:1] == ["compare"] and len(args) == 7:
            return 0 if compare(args[1], args[2], args[3], float(args[4]), args[5], args[6]) else 1
        if args[:1] == ["shift"] and len(args) == 4:
            shift(*args[1:])
            return 0
    except (Failure, OSError, ValueError) as error:
        print("PORTS error: %s" % error)
        return 2
    print(USAGE)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
