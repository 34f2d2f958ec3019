import re
import sys
from pathlib import Path

GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
FLAVORS = ["R", "L", "SL"]
CLOCK_TO_OUTPUT = "0.01"
USAGE = "usage: cell_models.py MODEL_DIR OUTPUT.v"


# The timing block drove the delayed copies of the inputs; without it they follow the inputs.
def plain(module):
    module = re.sub(r"\n\s*specify\b.*?\bendspecify", "", module, flags=re.S)
    lines = []
    for line in module.splitlines():
        lines.append(line)
        match = re.match(r"\s*wire\s+(delayed_[^;]*);", line)
        if match:
            for name in [word.strip() for word in match.group(1).split(",")]:
                if name.startswith("delayed_") and not name.endswith("__bar"):
                    lines.append(f"\tassign {name} = {name[len('delayed_'):]};")
    text = "\n".join(lines)

    # Flop and latch outputs change 10 ps after the clock edge, so that a flop behind a
    # deeper branch of the zero-delay clock tree still captures the value from before it.
    text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf #({CLOCK_TO_OUTPUT}) (\1, \2);", text)
    return text + "\n"


def write_models(model_dir, output):
    model_dir = Path(model_dir)
    output = Path(output)
    primitives = {}
    modules = []
    for group in GROUPS:
        found = sorted(model_dir.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if not found:
            sys.exit(f"cell_models: no model file for {group} in {model_dir}")
        text = found[-1].read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+\w+.*?^endmodule", text, flags=re.S | re.M):
            modules.append(plain(match.group(0)))

    if not modules or not primitives:
        sys.exit(f"cell_models: no models read from {model_dir}")

    # Every model once a threshold flavor, every primitive table once
    parts = ["`timescale 1ns/1ps\n"]
    parts.extend(body + "\n" for body in primitives.values())
    for flavor in FLAVORS:
        for body in modules:
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", body))
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(parts))
    print(f"cell_models: {len(FLAVORS) * len(modules)} models, {len(primitives)} tables in {output}")


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    write_models(sys.argv[1], sys.argv[2])


if __name__ == "__main__":
    main()
