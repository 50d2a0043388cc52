#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist for the scan shift simulation."""

import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.*);")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.drivers = {}
        self.pins = {}

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_cell_outputs(model_dir):
    # Output pins of every kit cell, taken from the cell models and keyed
    # without the threshold suffix, since the variants share their pins.
    outputs = {}
    for path in sorted(pathlib.Path(model_dir).glob("*.v")):
        text = strip_comments(path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name = re.sub(r"_75t_[A-Z]+$", "", match.group(1))
            pins = set()
            for declaration in re.finditer(r"\boutput\s+([^;]+);", match.group(3)):
                pins.update(p.strip() for p in declaration.group(1).split(","))
            outputs[name] = pins
    return outputs


def split_statements(body):
    statement = []
    for token in TOKEN.findall(body):
        statement.append(token)
        if token == ";":
            yield statement
            statement = []


def connection_bits(module, tokens):
    # Expand one port expression into bit names, most significant first.
    bits = []
    position = 0
    if tokens and tokens[0] == "{":
        tokens = tokens[1:-1]
    while position < len(tokens):
        token = tokens[position]
        if token == ",":
            position += 1
            continue
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            bits.extend(["constant"] * width)
            position += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            close = tokens.index("]", position)
            index = "".join(tokens[position + 2:close])
            if ":" in index:
                high, low = (int(v) for v in index.split(":"))
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
            else:
                bits.append(f"{name}[{index}]")
            position = close + 1
        else:
            bits.extend(module.bits(name))
            position += 1
    return bits


def read_netlist(path, modules):
    text = strip_comments(pathlib.Path(path).read_text())
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        body = match.group(3)
        for line in body.splitlines():
            declaration = PORT_DECLARATION.match(line)
            if declaration:
                direction, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = name.strip().lstrip("\\")
                    module.ports[name] = direction
                    if high is not None:
                        module.widths[name] = (int(high), int(low))
            elif re.match(r"^\s*wire\s+\[", line):
                wire = re.match(r"^\s*wire\s+\[(\d+):(\d+)\]\s+(\S+)\s*;", line)
                if wire:
                    module.widths[wire.group(3).lstrip("\\")] = (int(wire.group(1)), int(wire.group(2)))
        for statement in split_statements(body):
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                continue
            if keyword == "assign":
                equals = statement.index("=")
                left = connection_bits(module, statement[1:equals])
                right = connection_bits(module, statement[equals + 1:-1])
                for bit_left, bit_right in zip(left, right):
                    module.instances.append(("assign", f"assign {bit_left}", {"Y": [bit_left], "A": [bit_right]}))
                continue
            cell = keyword
            name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
            pins = {}
            position = statement.index("(") + 1
            while position < len(statement) - 2:
                if statement[position] != ".":
                    position += 1
                    continue
                pin = statement[position + 1]
                depth = 0
                start = position + 3
                end = start
                while True:
                    token = statement[end]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = connection_bits(module, statement[start:end])
                position = end + 1
            module.instances.append((cell, name, pins))
        for _, name, pins in module.instances:
            module.pins[name] = pins
        if module.name in modules:
            raise TraceError(f"module {module.name} is defined twice, the second time in {path}")
        modules[module.name] = module


def index_drivers(modules, cell_outputs):
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell == "assign":
                outputs = {"Y"}
            elif cell in modules:
                outputs = {p for p, d in modules[cell].ports.items() if d == "output"}
            else:
                outputs = cell_outputs.get(re.sub(r"_75t_[A-Z]+$", "", cell), set())
            for pin, bits in pins.items():
                if pin not in outputs:
                    continue
                if cell in modules:
                    port_bits = modules[cell].bits(pin)
                else:
                    port_bits = [pin]
                for net, port_bit in zip(bits, port_bits):
                    module.drivers[net] = (cell, name, port_bit)


def kind(cell):
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)
    if cell == "assign" or re.match(r"^(BUF|HB|CKBUF)", base):
        return "buffer"
    if re.match(r"^(INV|CKINV)", base):
        return "inverter"
    if re.match(r"^SDF", base):
        return "flop"
    if re.match(r"^(DFF|ASYNC_DFF)", base):
        return "plain flop"
    if re.match(r"^(DLL|DHL)", base):
        return "latch"
    return None


def is_input(module, net):
    base = re.sub(r"\[\d+\]$", "", net)
    return module.ports.get(base) == "input" and (net == base or base in module.widths)


def trace_segment(modules, module_name, output_bit, cache):
    # Walk back from an output port bit to the input port bit that feeds it.
    # Returns that bit, the flops from input to output as (path, inverters
    # behind it), the inverters ahead of the first flop, and the latches.
    module = modules[module_name]
    net = output_bit
    flops = []
    latches = []
    inverters = 0
    visited = set()
    while not is_input(module, net):
        if net in visited:
            raise TraceError(f"{module_name}: loop at net {net}")
        visited.add(net)
        if net not in module.drivers:
            raise TraceError(f"{module_name}: net {net} on the chain to {output_bit} has no driver")
        cell, name, pin = module.drivers[net]
        pins = module.pins[name]
        role = kind(cell)

        # descend into a partition and go on from its input
        if cell in modules:
            key = (cell, pin)
            if key not in cache:
                cache[key] = trace_segment(modules, cell, pin, cache)
            source, inner, leading, inner_latches = cache[key]
            inner = [((name,) + path, after) for path, after in inner]
            if inner:
                inner[-1] = (inner[-1][0], inner[-1][1] + inverters)
                flops[:0] = inner
                inverters = leading
            else:
                inverters += leading
            latches[:0] = [(name,) + path for path in inner_latches]
            port = re.sub(r"\[\d+\]$", "", source)
            net = pins[port][modules[cell].bits(port).index(source)]
        elif role == "buffer":
            net = pins["A"][0]
        elif role == "inverter":
            inverters += 1
            net = pins["A"][0]
        elif role == "latch":
            latches.insert(0, (name,))
            net = pins["D"][0]
        elif role == "flop":
            flops.insert(0, ((name,), inverters))
            inverters = 0
            net = pins["SI"][0]
        else:
            raise TraceError(f"{module_name}: the chain to {output_bit} passes through {cell} {name}")
    return net, flops, inverters, latches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True, help="folder for chains.txt and sample.svh")
    parser.add_argument("--dut", default="dut", help="bench path of the netlist's top")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    cell_outputs = read_cell_outputs(args.models)
    modules = {}
    try:
        for netlist in args.netlists:
            print(f"trace: reading {netlist}", flush=True)
            read_netlist(netlist, modules)
    except TraceError as error:
        sys.exit(f"trace: FAIL: {error}")
    if args.top not in modules:
        sys.exit(f"trace: no module {args.top} in {' '.join(args.netlists)}")
    index_drivers(modules, cell_outputs)
    top = modules[args.top]

    # trace every chain back from its scan_out bit
    chains = []
    cache = {}
    try:
        for output in top.bits("scan_out"):
            chain = int(re.search(r"\[(\d+)\]", output).group(1))
            source, flops, leading, latches = trace_segment(modules, args.top, output, cache)
            if source != f"scan_in[{chain}]":
                raise TraceError(f"{output} traces back to {source}, not scan_in[{chain}]")
            chains.append((chain, flops, leading, latches))
    except TraceError as error:
        sys.exit(f"trace: FAIL: {error}")
    chains.sort()

    # every scan flop of the design must sit on exactly one chain
    def all_flops(module_name, prefix, role):
        for cell, name, _ in modules[module_name].instances:
            if cell in modules:
                yield from all_flops(cell, prefix + (name,), role)
            elif kind(cell) == role:
                yield prefix + (name,)
    plain = sorted(all_flops(args.top, (), "plain flop"))
    if plain:
        sys.exit(f"trace: FAIL: {len(plain)} flops are not scan flops, such as {'/'.join(plain[0])}")
    design = set(all_flops(args.top, (), "flop"))
    seen = {}
    for chain, flops, _, _ in chains:
        for name, _ in flops:
            seen[name] = seen.get(name, 0) + 1
    repeated = [name for name, count in seen.items() if count > 1]
    missing = sorted(design - set(seen))
    if repeated:
        sys.exit(f"trace: FAIL: {len(repeated)} flops sit on two chains, such as {'/'.join(repeated[0])}")
    if missing:
        sys.exit(f"trace: FAIL: {len(missing)} scan flops are on no chain, such as {'/'.join(missing[0])}")

    # write the chain table and the bench's sampling task
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    table = [f"chains {len(chains)}", f"flops {len(seen)}"]
    sample = ["task automatic sample_flops();"]
    index = 0
    for chain, flops, leading, latches in chains:
        length = len(flops)
        total = leading + sum(1 + after for _, after in flops)
        table.append(f"chain {chain} {length} {total % 2} {len(latches)}")
        into = leading
        for position, (name, after) in enumerate(flops):
            into += 1
            out_parity = total - into
            table.append(f"flop {chain} {position} {into % 2} {out_parity % 2} {'/'.join(name)}")
            into += after
            path = ".".join(f"\\{part} " if re.search(r"\W", part) else part for part in name)
            sample.append(f"  flop_data[{index}] = {args.dut}.{path}.D;")
            sample.append(f"  flop_clock[{index}] = {args.dut}.{path}.CLK;")
            index += 1
        print(f"trace: chain {chain:2d}: {length} flops, {len(latches)} lockup latches, "
              f"{'inverting' if total % 2 else 'not inverting'}", flush=True)
    sample.append("endtask")
    (out / "chains.txt").write_text("\n".join(table) + "\n")
    (out / "sample.svh").write_text("\n".join(sample) + "\n")
    lengths = [len(flops) for _, flops, _, _ in chains]
    print(f"trace: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {len(seen)} in all")


if __name__ == "__main__":
    main()
