"""Cell models for gate-level activity: the kit's models, with each timing block
replaced by plain assignments and renamed for every threshold flavor.

The simulator writes activity only into modules that are not cells, and it
takes a module with a timing block or a cell define for a cell. Without those,
every cell instance gets its own scope in the activity file, with its pins as
nets, which is what the power session matches pins against. The time scale of the kit's files
is dropped too, because it would carry over into the bench and round its
clock period.

usage: cell_models.py MODEL_DIR OUTPUT.v
"""

import re
import sys
from pathlib import Path

GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVORS = ["R", "L", "SL"]


def plain(text):
    # The timing block drives the delayed copies of the inputs; without it they
    # follow their inputs directly.
    text = re.sub(r"`(end)?celldefine|`timescale[^\n]*", "", text)
    text = re.sub(r"\n\s*specify\b.*?\bendspecify", "", text, flags=re.S)
    lines = []
    for line in text.splitlines():
        lines.append(line)
        match = re.match(r"\s*wire\s+(delayed_[^;]*);", line)
        if match:
            for name in [word.strip() for word in match.group(1).split(",")]:
                if not name.endswith("__bar"):
                    lines.append(f"\tassign {name} = {name[len('delayed_'):]};")
    return "\n".join(lines) + "\n"


def main():
    model_dir = Path(sys.argv[1])
    output = Path(sys.argv[2])
    sources = []
    for group in GROUPS:
        found = sorted(model_dir.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if not found:
            sys.exit(f"no model file for {group} in {model_dir}")
        sources.append(plain(found[-1].read_text()))
    base = "".join(sources)
    parts = []
    for flavor in FLAVORS:
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", base)
        parts.append(text.replace("altos_", f"altos_{flavor}_"))
    output.write_text("".join(parts))
    print(f"{output}: {3 * base.count('endmodule')} cell models")


if __name__ == "__main__":
    main()
