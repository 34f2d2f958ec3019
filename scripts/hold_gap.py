"""Compare the hold slack of the same endpoints under two extractions of one layout.

Each input is an endpoint list written by the hold ECO's select step. The worst endpoints of the
reference list (the sign-off's parasitics) are looked up in the other (the flow's), and the gap
is the flow's slack minus the reference's: a positive gap means the flow reads the path better
than sign-off does, which its hold margin has to cover.
"""
import sys


def read(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "pin" and len(words) == 4:
                slacks[f"{words[1]}/{words[2]}"] = float(words[3])
            elif words[0] == "port" and len(words) == 3:
                slacks[words[1]] = float(words[2])
            else:
                raise SystemExit(f"{path}: cannot read line: {line.rstrip()}")
    return slacks


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: hold_gap.py REFERENCE_LIST FLOW_LIST COUNT MARGIN_PS")
    reference = read(sys.argv[1])
    flow = read(sys.argv[2])
    count = int(sys.argv[3])
    margin = float(sys.argv[4])
    worst = sorted(reference.items(), key=lambda item: item[1])[:count]
    if len(worst) < count:
        raise SystemExit(f"only {len(worst)} endpoints in {sys.argv[1]}, {count} asked for")
    missing = [name for name, _ in worst if name not in flow]
    if missing:
        raise SystemExit(f"{len(missing)} endpoints missing from {sys.argv[2]}, first {missing[0]}")
    gaps = [flow[name] - slack for name, slack in worst]
    for (name, slack), gap in zip(worst, gaps):
        print(f"endpoint {name} reference_ps {slack:.2f} flow_ps {flow[name]:.2f} gap_ps {gap:+.2f}")
    verdict = "PASS" if max(gaps) <= margin else "FAIL"
    print(f"HOLD GAP endpoints {count} largest_ps {max(gaps):+.2f} smallest_ps {min(gaps):+.2f} "
          f"mean_ps {sum(gaps) / count:+.2f} margin_ps {margin:.1f} {verdict}")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
