#!/usr/bin/env python3
"""Hold one flow stage's reports to the rules that CI enforces.

Usage: check_stage.py LEVEL REPORT_DIR PENDING [ROUTER_DRC_REPORT]

REPORT_DIR holds summary.txt (one line per corner: CORNER setup_wns_ps X
setup_tns_ps Y hold_wns_ps Z). Optional files: drc.txt (a line 'violations N')
and routing.txt (a line 'unrouted_nets N'). ROUTER_DRC_REPORT is the detailed
router's marker report, which must exist after routing. Negative slack or violations fail
unless PENDING lists a row for LEVEL:slack or LEVEL:routing. Unconstrained
endpoints and constraints that match nothing are judged by the early sign-off
run on the same level, since the flow's own constraints leave the scan enable
untimed for setup on purpose.
"""
import pathlib
import sys


def pending_keys(path, level):
    keys = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key = line.split()[0]
        if key.startswith(level + ":"):
            keys.append(key)
    return keys


def listed(keys, level, check):
    return any(key == f"{level}:{check}" or key.startswith(f"{level}:{check}:") for key in keys)


def read_summary(path):
    corners = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 7 or words[1::2] != ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps"]:
            raise SystemExit(f"FAIL {path}:{number}: unparsed line: {line}")
        corners[words[0]] = {name: float(value) for name, value in zip(words[1::2], words[2::2])}
    if not corners:
        raise SystemExit(f"FAIL {path}: no corner figures")
    return corners


def read_count(path, name):
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == name:
            return int(words[1])
    raise SystemExit(f"FAIL {path}: no line '{name} N'")


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    level, folder, pending = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3]
    keys = pending_keys(pending, level)
    failures = []

    if not (folder / "summary.txt").is_file():
        raise SystemExit(f"FAIL {folder / 'summary.txt'}: missing")

    for corner, figures in read_summary(folder / "summary.txt").items():
        for name in ["setup_wns_ps", "hold_wns_ps"]:
            if figures[name] < 0 and not listed(keys, level, "slack"):
                failures.append(f"{corner} {name} {figures[name]} and no pending row {level}:slack")

    if (folder / "drc.txt").is_file():
        count = read_count(folder / "drc.txt", "violations")
        if count and not listed(keys, level, "routing"):
            failures.append(f"{count} router violations and no pending row {level}:routing")
    if (folder / "routing.txt").is_file():
        count = read_count(folder / "routing.txt", "unrouted_nets")
        if count:
            failures.append(f"{count} unrouted nets")

    if len(sys.argv) == 5:
        report = pathlib.Path(sys.argv[4])
        if not report.is_file():
            raise SystemExit(f"FAIL {report}: missing")
        markers = sum(1 for line in report.read_text().splitlines() if line.lower().startswith("violation type"))
        if markers and not listed(keys, level, "routing"):
            failures.append(f"{markers} router markers in {report} and no pending row {level}:routing")

    for failure in failures:
        print(f"FAIL {level} {folder}: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {level} {folder}")


if __name__ == "__main__":
    main()
