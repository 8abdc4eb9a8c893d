import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"^sg13g2_inv_")
CLOCK_GATES = re.compile(r"^sg13g2_(s?lgcp)_")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def parse_range(toks, i):
    if toks[i] != "[":
        return 1, i
    high = int(toks[i + 1])
    low = int(toks[i + 3])
    return abs(high - low) + 1, i + 5


def parse_expression(toks, i):
    # Returns the nets of one connection, most significant first.
    if toks[i] == "{":
        nets = []
        i += 1
        while toks[i] != "}":
            part, i = parse_expression(toks, i)
            nets.extend(part)
            if toks[i] == ",":
                i += 1
        return nets, i + 1
    if toks[i] == ")":
        return [], i
    name = toks[i]
    i += 1
    if "'" in name:
        width = int(name.split("'")[0])
        return ["const:" + name] * width, i
    if toks[i] == "[":
        high = int(toks[i + 1])
        if toks[i + 2] == ":":
            low = int(toks[i + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{b}]" for b in range(high, low + step, step)], i + 5
        return [f"{name}[{high}]"], i + 3
    return [name], i


def parse_netlist(path, cells_only=False):
    with open(path) as handle:
        toks = tokens(handle.read())
    modules = {}
    i = 0
    while i < len(toks):
        if toks[i] != "module":
            i += 1
            continue
        module = Module(toks[i + 1])
        i += 2
        while toks[i] != ";":
            if toks[i] not in "(),":
                module.ports.append(toks[i])
            i += 1
        i += 1
        while toks[i] != "endmodule":
            word = toks[i]
            if word in ("input", "output", "inout"):
                i += 1
                if toks[i] in ("wire", "reg", "logic"):
                    i += 1
                width, i = parse_range(toks, i)
                while toks[i] != ";":
                    if toks[i] != ",":
                        module.direction[toks[i]] = word
                        module.width[toks[i]] = width
                    i += 1
                i += 1
            elif cells_only:
                i += 1
            elif word == "assign":
                left, i = parse_expression(toks, i + 1)
                right, i = parse_expression(toks, i + 1)
                module.assigns.extend(zip(left, right))
                i += 1
            elif word in ("wire", "supply0", "supply1"):
                while toks[i] != ";":
                    i += 1
                i += 1
            elif re.match(r"[A-Za-z_]", word) and toks[i + 2] == "(":
                cell, name = word, toks[i + 1]
                pins = {}
                i += 3
                while toks[i] != ")":
                    if toks[i] == ".":
                        pin = toks[i + 1]
                        nets, i = parse_expression(toks, i + 3)
                        pins[pin] = nets
                        i += 1
                    else:
                        i += 1
                module.instances.append((cell, name, pins))
                i += 2
            else:
                i += 1
        modules[module.name] = module
        i += 1
    return modules


class Design:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.views = {}
        self.chains = {}

    def direction(self, cell, pin):
        for table in (self.modules, self.library):
            if cell in table and pin in table[cell].direction:
                return table[cell].direction[pin]
        raise ChainError(f"no direction known for pin {pin} of cell {cell}")

    def view(self, name):
        # Loads and drivers of every net of one module, bit by bit.
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        alias = {}

        def find(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in module.assigns:
            if not right.startswith("const:"):
                a, b = find(left), find(right)
                if a != b:
                    alias[a] = b
        loads = {}
        drivers = {}
        pins = {}
        for cell, inst, connections in module.instances:
            for pin, nets in connections.items():
                width = len(nets)
                for position, net in enumerate(nets):
                    bit = f"{pin}[{width - 1 - position}]" if width > 1 or self.is_bus(cell, pin) else pin
                    net = find(net)
                    pins[(inst, bit)] = net
                    if self.direction(cell, pin) == "output":
                        drivers[net] = (cell, inst, bit)
                    else:
                        loads.setdefault(net, []).append((cell, inst, bit))
        ports = {}
        for port in module.ports:
            width = module.width.get(port, 1)
            bits = [port] if width == 1 else [f"{port}[{b}]" for b in range(width)]
            for bit in bits:
                net = find(bit)
                ports[bit] = net
                if module.direction[port] == "input":
                    drivers[net] = ("port", bit, None)
                else:
                    loads.setdefault(net, []).append(("port", bit, None))
        cells = {inst: cell for cell, inst, _ in module.instances}
        view = (loads, drivers, pins, ports, cells)
        self.views[name] = view
        return view

    def is_bus(self, cell, pin):
        for table in (self.modules, self.library):
            if cell in table and pin in table[cell].width:
                return table[cell].width[pin] > 1
        return False

    def is_scan_flop(self, cell):
        return cell in self.library and "SCD" in self.library[cell].direction

    def next_element(self, name, net, inverted):
        # The one scan element that a chain net reaches, through buffers
        # and inverters, or an error where the chain breaks or forks.
        loads, drivers, pins, ports, cells = self.view(name)
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, inst, bit in loads.get(current, []):
                if cell == "port":
                    if inst.startswith("scan_out"):
                        found.append(("port", inst, parity))
                elif self.is_scan_flop(cell) and bit == "SCD":
                    found.append(("flop", inst, parity))
                elif cell in self.modules and bit.startswith("scan_in["):
                    found.append(("block", inst, parity, bit))
                elif BUFFERS.match(cell) or INVERTERS.match(cell):
                    out = pins.get((inst, "Y" if INVERTERS.match(cell) else "X"))
                    if out is not None:
                        pending.append((out, parity ^ bool(INVERTERS.match(cell))))
        if len(found) != 1:
            what = "no scan load" if not found else "several scan loads: " + ", ".join(f[1] for f in found)
            raise ChainError(f"module {name}: net {net} has {what}")
        return found[0]

    def clock_source(self, name, net, inst):
        # The port that clocks a flop, through the tree's buffers and gates.
        loads, drivers, pins, ports, cells = self.view(name)
        inverted = False
        for _ in range(200):
            driver = drivers.get(net)
            if driver is None:
                raise ChainError(f"module {name}: clock net {net} of {inst} has no driver")
            cell, source, bit = driver
            if cell == "port":
                return source, inverted
            if CLOCK_GATES.match(cell):
                net = pins[(source, "CLK")]
            elif BUFFERS.match(cell) or INVERTERS.match(cell):
                inverted ^= bool(INVERTERS.match(cell))
                net = pins[(source, "A")]
            else:
                raise ChainError(f"module {name}: clock of {inst} passes {cell} {source}")
        raise ChainError(f"module {name}: clock of {inst} does not reach a port")

    def chain(self, name, index):
        # Elements of chain index of module name, with its length in flops.
        key = (name, index)
        if key in self.chains:
            return self.chains[key]
        loads, drivers, pins, ports, cells = self.view(name)
        head = f"scan_in[{index}]"
        if head not in ports:
            raise ChainError(f"module {name} has no port {head}")
        net = ports[head]
        inverted = False
        elements = []
        length = 0
        clocks = set()
        visited = set()
        while True:
            element = self.next_element(name, net, inverted)
            kind, inst, inverted = element[0], element[1], element[2]
            if kind == "port":
                if inst != f"scan_out[{index}]":
                    raise ChainError(f"module {name}: chain {index} ends at {inst}")
                break
            step = inst if kind == "flop" else (inst, element[3])
            if step in visited:
                raise ChainError(f"module {name}: chain {index} loops at {inst}")
            visited.add(step)
            if kind == "flop":
                length += 1
                port, clock_inverted = self.clock_source(name, pins[(inst, "CLK")], inst)
                clocks.add((port, clock_inverted))
                elements.append(("flop", inst))
                net = pins.get((inst, "Q"))
                if net is None:
                    raise ChainError(f"module {name}: chain {index} stops at {inst}, whose Q is open")
            else:
                block = cells[inst]
                bit = element[3]
                block_index = int(bit[len("scan_in["):-1])
                inner = self.chain(block, block_index)
                length += inner["length"]
                inverted ^= inner["inverted"]
                for port, clock_inverted in inner["clocks"]:
                    outer = self.clock_source(name, pins[(inst, port)], inst)
                    clocks.add((outer[0], outer[1] ^ clock_inverted))
                elements.append(("block", inst, block_index, inner["length"]))
                net = pins[(inst, f"scan_out[{block_index}]")]
        result = {"length": length, "inverted": inverted, "elements": elements, "clocks": clocks}
        self.chains[key] = result
        return result


def bench_include(design, top, chains, resets, source):
    module = design.modules[top]
    loads, drivers, pins, ports, cells = design.view(top)
    clocks = sorted({port for chain in chains for port, _ in chain["clocks"]})
    lines = [
        f"// Generated by checks/scan_chains.py from {source}. Do not edit.",
        f"localparam int CHAINS = {len(chains)};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
        "localparam bit CHAIN_INVERTED [CHAINS] = '{" + ", ".join(str(int(c["inverted"])) for c in chains) + "};",
        "localparam int MAX_LENGTH = " + str(max(c["length"] for c in chains)) + ";",
        "",
        f"{top} dut (",
    ]
    connections = []
    for port in module.ports:
        width = module.width.get(port, 1)
        if module.direction[port] == "output":
            value = f"scan_out[{width - 1}:0]" if port == "scan_out" else ""
        elif port == "scan_in":
            value = f"scan_in[{width - 1}:0]"
        elif port in clocks:
            value = "shift_clk"
        elif port in ("scan_en", "test_mode"):
            value = port
        elif port in resets:
            value = "reset_n"
        else:
            value = f"{width}'d0"
        connections.append(f"  .{port} ({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--through", default="", help="blocks that chains 0 to THROUGH_CHAINS-1 pass in order")
    parser.add_argument("--through-chains", type=int, default=0)
    parser.add_argument("--svh", required=True)
    parser.add_argument("--list", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(parse_netlist(path))
    library = {}
    for path in args.cells:
        library.update(parse_netlist(path, cells_only=True))
    design = Design(modules, library)
    if args.top not in modules:
        print(f"scan chains: no module {args.top} in {' '.join(args.netlist)}")
        return 1

    chains = []
    try:
        for index in range(args.chains):
            chains.append(design.chain(args.top, index))
    except ChainError as error:
        print(f"scan chains: FAIL: {error}")
        return 1

    # CHAIN REPORT
    failed = False
    report = [f"# Generated by checks/scan_chains.py from {' '.join(args.netlist)}. Do not edit."]
    for index, chain in enumerate(chains):
        clocks = ", ".join(f"{'~' if inv else ''}{port}" for port, inv in sorted(chain["clocks"]))
        parts = [f"{e[1]}:{e[2]}({e[3]})" for e in chain["elements"] if e[0] == "block"]
        own = sum(1 for e in chain["elements"] if e[0] == "flop")
        line = (f"chain {index}: {chain['length']} flops, {own} in {args.top}"
                f"{', blocks ' + ' '.join(parts) if parts else ''}, clock {clocks}"
                f"{', inverted' if chain['inverted'] else ''}")
        print(line)
        report.append(line)
        passed = [(e[1], e[2]) for e in chain["elements"] if e[0] == "block"]
        expected = [(block, index) for block in args.through.split(",") if block] if index < args.through_chains else []
        if passed != expected:
            print(f"scan chains: FAIL: chain {index} passes {passed or 'no block'}, not {expected or 'no block'}")
            failed = True
        if len(chain["clocks"]) != 1:
            print(f"scan chains: FAIL: chain {index} mixes clocks {clocks}")
            failed = True

    # Scan flops off the chains
    traced = {}
    for (name, index), chain in design.chains.items():
        traced.setdefault(name, set()).update(e[1] for e in chain["elements"] if e[0] == "flop")
    for name in sorted(traced):
        scan_flops = {inst for cell, inst, _ in modules[name].instances if design.is_scan_flop(cell)}
        off = sorted(scan_flops - traced[name])
        line = f"module {name}: {len(scan_flops)} scan flops, {len(off)} off the chains"
        print(line)
        report.append(line)
        if off:
            print(f"scan chains: FAIL: {name} has scan flops off the chains, first {off[0]}")
            failed = True

    # OUTPUTS
    for index, chain in enumerate(chains):
        for element in chain["elements"]:
            report.append(f"{index} " + " ".join(str(e) for e in element))
    with open(args.list, "w") as handle:
        handle.write("\n".join(report) + "\n")
    with open(args.svh, "w") as handle:
        handle.write(bench_include(design, args.top, chains, args.reset, " ".join(args.netlist)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
