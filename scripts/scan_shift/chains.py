import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
REPEATER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# The first stage of a two-flop synchronizer, as synthesis names it.
SYNCHRONIZER_FIRST = "*.stage1$*"

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}


def strip_escape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_top(text, separator):
    parts = []
    depth = 0
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return parts


# Nets of one connection, most significant bit first, as the writer gives them.
def connection_bits(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1], ","):
            bits.extend(connection_bits(part))
        return bits
    return [strip_escape(expression)]


def read_modules(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
        module = Module(match.group(1))
        body = match.group(2)
        header_end = body.index(";")
        for statement in split_top(body[header_end + 1:], ";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
            if declaration:
                for name in declaration.group(5).split(","):
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        module.ports[strip_escape(name)] = (declaration.group(1), high, low)
                    else:
                        module.ports[strip_escape(name)] = (declaration.group(1), None, None)
                continue
            if re.match(r"^(wire|reg|supply[01]|tri)\b", statement):
                continue
            if statement.startswith("assign "):
                left, right = statement[len("assign "):].split("=", 1)
                for target, source in zip(connection_bits(left), connection_bits(right)):
                    module.instances[f"assign {target}"] = ("assign", {"A": [source], "Y": [target]})
                continue
            instance = re.match(rf"^(\w+)\s+(#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)$", statement)
            if not instance:
                raise SystemExit(f"chains: cannot read statement in {module.name}: {statement[:120]}")
            pins = {}
            for connection in split_top(instance.group(4), ","):
                connection = connection.strip()
                if not connection:
                    continue
                pin = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, flags=re.S)
                if not pin:
                    raise SystemExit(f"chains: positional connection on {instance.group(3)}")
                pins[pin.group(1)] = connection_bits(pin.group(2))
            module.instances[strip_escape(instance.group(3))] = (instance.group(1), pins)
        modules[module.name] = module
    return modules


def port_bits(module, port):
    direction, high, low = module.ports[port]
    if high is None:
        return [port]
    step = -1 if high >= low else 1
    return [f"{port}[{index}]" for index in range(high, low + step, step)]


class Netlist:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = modules[top]
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in self.top.instances.items():
            for pin, bits in pins.items():
                if cell in modules:
                    sub = modules[cell]
                    direction = sub.ports[pin][0]
                    names = port_bits(sub, pin)
                else:
                    direction = "output" if pin in CELL_OUTPUTS else "input"
                    names = [pin] * len(bits)
                if len(names) != len(bits):
                    raise SystemExit(f"chains: {name}.{pin} has {len(bits)} bits, the port {len(names)}")
                for bit, sub_pin in zip(bits, names):
                    if re.fullmatch(r"\d*'[bh][0-9a-fA-FxzXZ]+", bit):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (name, sub_pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, sub_pin))

    def cell(self, name):
        return self.top.instances[name][0]

    def pin_net(self, name, pin):
        cell, pins = self.top.instances[name]
        if cell in self.modules:
            port = pin.split("[")[0]
            names = port_bits(self.modules[cell], port)
            return pins[port][names.index(pin)]
        bits = pins.get(pin)
        return bits[0] if bits else None

    # Scan stages reached from a net through repeaters and inverters, with their polarity.
    def next_stages(self, net, outputs):
        found = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            net, inversions, depth = stack.pop()
            if net in seen or depth > 64:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", net, inversions))
            for name, pin in self.loads.get(net, []):
                cell = self.cell(name)
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("block", (name, pin), inversions))
                elif cell == "assign" or REPEATER.match(cell):
                    stack.append((self.pin_net(name, "Y"), inversions, depth + 1))
                elif INVERTER.match(cell):
                    stack.append((self.pin_net(name, "Y"), inversions + 1, depth + 1))
        return found


class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.flops = []
        self.inversions = 0
        self.blocks = []
        self.error = None

    def length(self):
        return len(self.flops)


# Walks one chain from an input port bit to the output port bit that it reaches.
def trace(netlist, start, outputs, block_chains):
    chain = Chain(start)
    net = start
    while True:
        stages = netlist.next_stages(net, outputs)
        if len(stages) != 1:
            names = ", ".join(str(stage[1]) for stage in stages[:4])
            after = chain.flops[-1] if chain.flops else start
            chain.error = f"{len(stages)} scan stages after {after}" + (f": {names}" if names else "")
            return chain
        kind, target, inversions = stages[0]
        chain.inversions += inversions
        if kind == "port":
            chain.end = target
            return chain
        if kind == "flop":
            if target in chain.flops:
                chain.error = f"loop at {target}"
                return chain
            chain.flops.append(target)
            chain.inversions += 1
            net = netlist.pin_net(target, "QN")
            continue
        name, pin = target
        inner = block_chains.get((netlist.cell(name), pin))
        if inner is None:
            chain.error = f"no chain behind {name}/{pin}"
            return chain
        if inner.error:
            chain.error = f"behind {name}/{pin}, {inner.error}"
            return chain
        chain.blocks.append((name, pin, inner.length()))
        chain.flops.extend(f"{name}/{flop}" for flop in inner.flops)
        chain.inversions += inner.inversions
        net = netlist.pin_net(name, inner.end)


def trace_module(modules, top):
    netlist = Netlist(modules, top)
    block_chains = {}
    for cell in sorted({cell for cell, _ in netlist.top.instances.values() if cell in modules}):
        for (start, chain) in trace_module(modules, cell)[0].items():
            block_chains[(cell, start)] = chain
    if "scan_in" not in netlist.top.ports or "scan_out" not in netlist.top.ports:
        raise SystemExit(f"chains: {top} has no scan_in and scan_out ports")
    inputs = port_bits(netlist.top, "scan_in")
    outputs = set(port_bits(netlist.top, "scan_out"))
    chains = {start: trace(netlist, start, outputs, block_chains) for start in inputs}
    return chains, netlist


def scan_flops(netlist):
    return {name for name, (cell, _) in netlist.top.instances.items() if SCAN_FLOP.match(cell)}


# Faults of every chain of the top module, and one line a chain for the report.
def check(modules, top, max_length):
    chains, netlist = trace_module(modules, top)
    faults = []
    lines = []
    on_chain = set()
    for start, chain in sorted(chains.items(), key=lambda item: chain_index(item[0])):
        index = chain_index(start)
        expected_end = f"scan_out[{index}]"
        if chain.error:
            faults.append(f"chain {index}: {chain.error}")
        elif chain.end != expected_end:
            faults.append(f"chain {index}: ends on {chain.end}, not {expected_end}")
        if chain.length() > max_length:
            faults.append(f"chain {index}: {chain.length()} flops, more than {max_length}")
        last = chain.flops[-1] if chain.flops else ""
        if fnmatchcase(last.split("/")[-1], SYNCHRONIZER_FIRST):
            faults.append(f"chain {index}: ends on a synchronizer's first stage {last}")
        on_chain.update(flop for flop in chain.flops if "/" not in flop)
        through = " ".join(f"{name}/{pin}" for name, pin, _ in chain.blocks) or "-"
        lines.append(f"chain {index} length {chain.length()} inversions {chain.inversions} "
                     f"through {through} last {last or '-'}")

    own = scan_flops(netlist)
    missing = sorted(own - on_chain)
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    plain = sorted(name for name, (cell, _) in netlist.top.instances.items() if PLAIN_FLOP.match(cell))
    if plain:
        faults.append(f"{len(plain)} flops or latches without scan, such as {plain[0]}")
    return chains, lines, faults, len(own)


def chain_index(port):
    return int(re.search(r"\[(\d+)\]", port).group(1))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: chains.py TOP MAX_LENGTH NETLIST...")
    modules = {}
    for path in sys.argv[3:]:
        modules.update(read_modules(path))
    if sys.argv[1] not in modules:
        sys.exit(f"chains: no module {sys.argv[1]}")
    chains, lines, faults, own = check(modules, sys.argv[1], int(sys.argv[2]))
    for line in lines + [f"fault {fault}" for fault in faults]:
        print(line)
    print(f"chains: {len(chains)} chains, {own} scan flops, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
