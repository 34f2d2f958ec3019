import os
import re
import sys
import time
from pathlib import Path

from cell_models import write_models
from chains import check, chain_index, read_modules

USAGE = "usage: run_LEVEL.py prepare WORK NETLIST... | check WORK STATUS"


# Traces the chains, builds the cell models and writes the simulator's argument file.
def prepare(level, work, netlists):
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    modules = {}
    for path in netlists:
        if not Path(path).is_file():
            sys.exit(f"scan shift: no netlist {path}")
        modules.update(read_modules(path))
    if level["top"] not in modules:
        sys.exit(f"scan shift: no module {level['top']} in {' '.join(netlists)}")
    chains, lines, faults, own = check(modules, level["top"], level["max_length"])

    with (work / "chains.txt").open("w") as out:
        for line in lines:
            out.write(line + "\n")
        for fault in faults:
            out.write(f"fault {fault}\n")
    for line in lines:
        print(line)
    for fault in faults:
        print(f"fault {fault}")
    print(f"scan shift: {len(chains)} chains traced, {own} scan flops of {level['top']} itself, "
          f"{len(faults)} faults, {time.time() - started:.1f} s")

    model_dir = os.environ.get("CELL_MODEL_DIR")
    if not model_dir:
        sys.exit("scan shift: CELL_MODEL_DIR is not set")
    write_models(model_dir, work / "cells.v")

    # A chain that could not be traced is simulated without an expected length.
    longest = max(chain.length() for chain in chains.values())
    arguments = [str(work / "cells.v")]
    arguments += [str(Path(path).resolve()) for path in level["models"]]
    arguments += [str(Path(path).resolve()) for path in netlists]
    arguments += [str(Path(path).resolve()) for path in level["bench"]]
    arguments.append(f"+cycles={2 * longest + 16}")
    for start, chain in chains.items():
        if chain.error is None:
            index = chain_index(start)
            arguments.append(f"+length{index}={chain.length()}")
            arguments.append(f"+invert{index}={chain.inversions % 2}")
    (work / "sim.f").write_text("\n".join(arguments) + "\n")


# Holds the simulation to the traced chains: same length, every bit through.
def finish(level, work, status):
    traced = {}
    faults = []
    for line in (work / "chains.txt").read_text().splitlines():
        match = re.match(r"chain (\d+) length (\d+)", line)
        if match:
            traced[int(match.group(1))] = int(match.group(2))
        elif line.startswith("fault "):
            faults.append(line[len("fault "):])

    log = (work / "sim.log").read_text() if (work / "sim.log").is_file() else ""
    simulated = {}
    for match in re.finditer(r"^chain (\d+) length (\d+) first_known (\d+) checked (\d+) mismatches (\d+)", log, re.M):
        simulated[int(match.group(1))] = [int(value) for value in match.groups()[1:]]

    rows = []
    for index in sorted(traced):
        if index not in simulated:
            faults.append(f"chain {index}: no result from the simulation")
            rows.append(f"{index:>5} {traced[index]:>7} {'-':>9} {'-':>10}  no result")
            continue
        length, first_known, checked, mismatches = simulated[index]
        good = length == traced[index] and first_known == traced[index] and mismatches == 0 and checked >= length
        if not good:
            faults.append(f"chain {index}: simulated length {first_known}, traced {traced[index]}, "
                          f"{mismatches} of {checked} bits wrong")
        rows.append(f"{index:>5} {traced[index]:>7} {first_known:>9} {mismatches:>10}  {'pass' if good else 'FAIL'}")
    if status != 0:
        faults.append(f"the simulation exited with {status}")
    if "SCAN SHIFT PASS" not in log:
        faults.append("the bench did not pass")

    report = [f"{level['top']}: scan shift", "chain  traced  simulated  mismatches"] + rows
    report += [f"fault {fault}" for fault in faults]
    report.append(f"SCAN SHIFT {'PASS' if not faults else 'FAIL'}: {len(traced)} chains")
    (work / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if faults else 0)


def main(level):
    if len(sys.argv) >= 4 and sys.argv[1] == "prepare":
        prepare(level, Path(sys.argv[2]), sys.argv[3:])
    elif len(sys.argv) == 4 and sys.argv[1] == "check":
        finish(level, Path(sys.argv[2]), int(sys.argv[3]))
    else:
        sys.exit(USAGE)
