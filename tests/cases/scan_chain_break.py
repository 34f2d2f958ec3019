import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts/scan_shift"))
from chains import read_modules, trace_module

USAGE = "usage: scan_chain_break.py INPUT.v OUTPUT.v MODULE skip|enable CHAIN [NETLIST...]"


# Rewrites one pin connection inside one instance statement of the netlist text.
def reconnect(text, instance, pin, net):
    escaped = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_]\w*", instance) else instance
    found = re.search(re.escape(escaped) + r"\s*\(", text)
    if not found:
        sys.exit(f"scan_chain_break: no instance {instance}")
    start = found.start()
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\((\\\S+ |[^()]+)\)", f".{pin}({net})", statement)
    if count != 1:
        sys.exit(f"scan_chain_break: no single {pin} pin on {instance}")
    return text[:start] + changed + text[end:]


def net_text(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else "\\" + net + " "


def main():
    if len(sys.argv) < 6 or sys.argv[4] not in ("skip", "enable"):
        sys.exit(USAGE)
    source, output, module, mode, index = sys.argv[1:6]
    modules = read_modules(source)
    for path in sys.argv[6:]:
        modules.update(read_modules(path))
    chains, netlist = trace_module(modules, module)
    chain = chains[f"scan_in[{index}]"]
    own = [flop for flop in chain.flops if "/" not in flop]
    if chain.error or len(own) < 4:
        sys.exit(f"scan_chain_break: chain {index} of {module} cannot be broken here")
    middle = len(own) // 2
    target = own[middle]
    text = Path(source).read_text()

    # A skipped stage: the flop takes the scan input of the one before it.
    if mode == "skip":
        before = netlist.pin_net(own[middle - 1], "SI")
        text = reconnect(text, target, "SI", net_text(before))
        print(f"scan_chain_break: {target} skips {own[middle - 1]} on chain {index}")

    # A flop that never shifts: its scan enable is tied low.
    else:
        text = reconnect(text, target, "SE", "1'b0")
        print(f"scan_chain_break: scan enable of {target} on chain {index} tied low")

    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text(text)


if __name__ == "__main__":
    main()
