#!/usr/bin/env python3

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?"
                         r"\s*([\w\s,]*?)\s*(?=[;)]|\b(?:input|output|inout)\b)")


def models(text):
    # port directions and widths only
    found = {}
    text = re.sub(r"//[^\n]*", "", text)
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
        module = Module(name)
        for direction, msb, lsb, names in DECLARATION.findall(body):
            for port in filter(None, (word.strip() for word in names.split(","))):
                module.ports.append(port)
                module.direction[port] = direction
                if msb:
                    module.ranges[port] = (int(msb), int(lsb))
        found[name] = module
    return found


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, i) for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise SyntaxError("netlist ends early")
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected!r}, found {token!r} at token {self.at}")
        self.at += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
            elif token == "primitive":
                while self.take() != "endprimitive":
                    pass
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout", "wire", "reg", "logic"):
                    continue
                if token == "[":
                    self.at -= 1
                    self.range()
                    continue
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif token == "specify":
                while self.take() != "endspecify":
                    pass
            elif token in ("`celldefine", "`endcelldefine"):
                continue
            elif re.match(r"[A-Za-z_]", token) and self.peek() not in ("(", "=", "<="):
                self.instance(module, token)
            else:
                self.skip_statement()

    def skip_statement(self):
        while self.take() != ";":
            pass

    def declaration(self, module, kind):
        span = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            span = self.range()
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if span is not None:
                module.ranges[name] = span
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.skip_statement()
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        if self.peek() != "(":
            self.skip_statement()
            return
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                token = self.take()
                if token == "}":
                    return bits
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            return [("const", int(b)) for b in digits.zfill(int(width))[-int(width):]]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [(token, i) for i in range(high, low + step, step)]
            self.take("]")
            return [(token, high)]
        return module.bits(token)


class Chains:
    def __init__(self, modules, scan_cells):
        self.modules = modules
        self.scan_cells = re.compile(scan_cells)
        self.cache = {}
        self.drivers = {}
        self.inputs = {}
        self.failures = []

    def index(self, module):
        if module.name in self.drivers:
            return
        drivers = {}
        inputs = {}
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                drivers[target] = ("assign", source)
        for name, (cell, pins) in module.instances.items():
            master = self.modules.get(cell)
            if master is None:
                raise KeyError(f"{module.name}: no model for cell {cell} of {name}")
            for pin, bits in pins.items():
                pin_bits = master.bits(pin)
                if len(pin_bits) != len(bits) and bits:
                    raise ValueError(f"{module.name}: {name}.{pin} joins {len(bits)} bits to {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    if master.direction.get(pin) == "output":
                        if net in drivers and net[0] != "const":
                            self.failures.append(f"{module.name}: net {net} has several drivers")
                        drivers[net] = ("cell", name, pin_bit)
                    else:
                        inputs[(name, pin_bit)] = net
        self.drivers[module.name] = drivers
        self.inputs[module.name] = inputs

    # scan_en through buffers and pairs of inverters alone
    def enable(self, module, net):
        drivers = self.drivers[module.name]
        inverted = False
        for _ in range(64):
            found = drivers.get(net)
            if found is None:
                return False
            if found[0] == "port":
                return found[1][0] == "scan_en" and not inverted
            if found[0] == "assign":
                net = found[1]
                continue
            cell = module.instances[found[1]][0]
            if re.match(r"INV", cell):
                inverted = not inverted
            elif not re.match(r"(BUF|HB)", cell):
                return False
            net = self.inputs[module.name][(found[1], ("A", None))]
        return False

    def trace(self, module, start):
        # back from a scan_out bit through buffers, inverters, the scan_en gate, scan flops and partitions
        self.index(module)
        drivers = self.drivers[module.name]
        inputs = self.inputs[module.name]
        net = start
        flops = 0
        inversions = 0
        visited = set()
        order = []
        # each flop as (path, inversions from its QN to scan_out, partition chain or None)
        detail = []
        for _ in range(len(drivers) + 1):
            found = drivers.get(net)
            if found is None:
                return None, flops, f"net {net[0]}{'' if net[1] is None else f'[{net[1]}]'} has no driver"
            if found[0] == "port":
                if found[1][0] != "scan_in":
                    return None, flops, f"reaches input {found[1][0]}"
                return found[1][1], flops, inversions, visited, order, detail
            if found[0] == "assign":
                net = found[1]
                if net[0] == "const":
                    return None, flops, f"tied to {net[1]}"
                continue
            name, pin = found[1], found[2]
            cell = module.instances[name][0]
            if name in visited:
                return None, flops, f"loops at {name}"
            if self.scan_cells.match(cell) and pin[0] == "QN":
                visited.add(name)
                order.append(name)
                flops += 1
                inversions += 1
                detail.append(((name,), inversions, None))
                net = inputs.get((name, ("SI", None)))
            elif re.match(r"(BUF|HB)", cell):
                net = inputs.get((name, ("A", None)))
            elif re.match(r"INV", cell):
                inversions += 1
                net = inputs.get((name, ("A", None)))
            elif re.match(r"AND2", cell):
                a = inputs.get((name, ("A", None)))
                b = inputs.get((name, ("B", None)))
                if self.enable(module, b):
                    net = a
                elif self.enable(module, a):
                    net = b
                else:
                    return None, flops, f"reaches AND {name} without scan_en"
            elif cell in self.modules and pin[0] == "scan_out" and self.modules[cell].instances:
                inner = self.chains(self.modules[cell])[pin[1]]
                if inner[0] is None:
                    return None, flops, f"inside {name}: {inner[2]}"
                flops += inner[1]
                detail += [((name,) + path, inversions + count, segment or (name, pin[1]))
                           for path, count, segment in inner[5]]
                inversions += inner[2]
                visited.add(name + f".scan_out[{pin[1]}]")
                order += [f"{name}.{inner_name}" for inner_name in inner[4]]
                net = inputs.get((name, ("scan_in", inner[0])))
            else:
                return None, flops, f"reaches {cell} {name}.{pin[0]}"
            if net is None:
                return None, flops, f"{name} has an open input"
            if net[0] == "const":
                return None, flops, f"{name} input tied to {net[1]}"
        return None, flops, "loops through buffers"

    def chains(self, module):
        if module.name not in self.cache:
            self.cache[module.name] = [self.trace(module, bit)
                                       for bit in reversed(module.bits("scan_out"))]
        return self.cache[module.name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--table", required=True,
                        help="for the testbench: a word a chain, the flop count above the inversion parity in bit 0")
    parser.add_argument("--order", help="flops of every chain, from scan_out back to scan_in")
    parser.add_argument("--limit", type=int, default=500)
    parser.add_argument("--scan-cells", default=r"SDF[HL]x")
    args = parser.parse_args()

    modules = {}
    for path in args.models:
        with open(path) as source:
            modules.update(models(source.read()))
    for path in args.netlists:
        with open(path) as source:
            modules.update(Parser(source.read()).modules())
    if args.top not in modules:
        sys.exit(f"chains: no module {args.top}")
    top = modules[args.top]
    tracer = Chains(modules, args.scan_cells)
    chains = tracer.chains(top)
    if not chains:
        sys.exit(f"chains: {args.top} has no scan_out")

    failures = list(tracer.failures)
    words = []
    chained = set()
    for index, chain in enumerate(chains):
        if chain[0] is None:
            failures.append(f"chain {index}: broken after {chain[1]} flops from scan_out, {chain[2]}")
            print(f"chain {index}: broken after {chain[1]} flops from scan_out: {chain[2]}")
            words.append(0)
            continue
        entry, flops, inversions, visited = chain[:4]
        print(f"chain {index}: {flops} flops, from scan_in[{entry}], {'inverted' if inversions % 2 else 'true'} at scan_out")
        if entry != index:
            failures.append(f"chain {index}: enters at scan_in[{entry}]")
        if flops > args.limit:
            failures.append(f"chain {index}: {flops} flops, above {args.limit}")
        if flops == 0:
            failures.append(f"chain {index}: no flop")
        overlap = chained & visited
        if overlap:
            failures.append(f"chain {index}: shares {sorted(overlap)[0]} with another chain")
        chained |= visited
        words.append(flops << 1 | inversions % 2)

    # every scan flop of this level must stand on a chain
    scan_flops = {name for name, (cell, _) in top.instances.items() if tracer.scan_cells.match(cell)}
    loose = sorted(scan_flops - chained)
    if loose:
        failures.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")

    with open(args.table, "w") as table:
        for word in words:
            table.write(f"{word:05x}\n")

    if args.order:
        with open(args.order, "w") as listing:
            for index, chain in enumerate(chains):
                for name in (chain[4] if chain[0] is not None else []):
                    listing.write(f"{index} {name}\n")

    lengths = [chain[1] for chain in chains if chain[0] is not None]
    print(f"chains: {len(chains)} chains of {args.top}, {len(scan_flops)} scan flops at this level, "
          f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"chains: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
