#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../tb/scan"))
import chains as tracing

EDGES = {"SDFH": "rising", "SDFL": "falling"}


def fail(text):
    sys.exit(f"describe: {text}")


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# shift mode settings, read from the level's shift constraints
def shift_settings(path):
    text = open(path).read()
    settings = {"periods": {}, "cases": {}, "budgets": {}}
    for name, period in re.findall(r"create_clock -name (\w+) -period (\d+)", text):
        settings["periods"][name] = int(period)
    for value, port in re.findall(r"set_case_analysis ([01]) \[get_ports (\w+)\]", text):
        settings["cases"][port] = int(value)
    for direction, clock, bound, delay, kind, side in re.findall(
            r"set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\d+) \$(ring|core)_scan_(in|out)", text):
        if clock != kind or (direction == "input") != (side == "in"):
            fail(f"{path}: {direction} delay of the {kind}_clk scan_{side} ports taken from ${clock}")
        settings["budgets"][(kind, side, bound)] = int(delay)
    listed = re.search(r"set ring_chains \{([\d ]+)\}", text)
    below = re.search(r"if \{\$chain < (\d+)\}", text)
    if listed:
        settings["ring_chains"] = lambda index: index in {int(word) for word in listed.group(1).split()}
    elif below:
        settings["ring_chains"] = lambda index: index < int(below.group(1))
    else:
        fail(f"{path}: no ring_clk chain list")
    for clock in ("core_clk", "ring_clk"):
        if clock not in settings["periods"]:
            fail(f"{path}: no clock {clock}")
    for port in ("test_mode", "scan_en"):
        if port not in settings["cases"]:
            fail(f"{path}: no case value for {port}")
    for kind in ("ring", "core"):
        for side in ("in", "out"):
            for bound in ("max", "min"):
                if (kind, side, bound) not in settings["budgets"]:
                    fail(f"{path}: no {bound} delay of the {kind}_clk scan_{side} ports")
    return settings


class Netlist:
    def __init__(self, tracer, top):
        self.tracer = tracer
        self.top = top

    def pin(self, module, name, pin):
        self.tracer.index(module)
        return self.tracer.inputs[module.name].get((name, (pin, None)))

    def module_of(self, path):
        module = self.top
        for name in path[:-1]:
            module = self.tracer.modules[module.instances[name][0]]
        return module

    # back from a net through buffers, inverters and clock gates to a port of the module
    def source(self, module, net):
        self.tracer.index(module)
        drivers = self.tracer.drivers[module.name]
        inputs = self.tracer.inputs[module.name]
        inversions = 0
        for _ in range(256):
            found = drivers.get(net)
            if found is None:
                return None, f"net {net} has no driver"
            if found[0] == "port":
                return (found[1][0], inversions), None
            if found[0] == "assign":
                net = found[1]
                continue
            name = found[1]
            cell = module.instances[name][0]
            if re.match(r"(BUF|HB)", cell):
                net = inputs.get((name, ("A", None)))
            elif re.match(r"INV", cell):
                inversions += 1
                net = inputs.get((name, ("A", None)))
            elif re.match(r"ICG", cell):
                net = inputs.get((name, ("CLK", None)))
            else:
                return None, f"reaches {cell} {name}"
            if net is None:
                return None, f"{name} has an open input"
        return None, "loops"

    # the clock port of the top that reaches a flop, and the edge that it shifts on
    def clock(self, path):
        module = self.module_of(path)
        cell = module.instances[path[-1]][0]
        edge = next((value for key, value in EDGES.items() if cell.startswith(key)), None)
        if edge is None:
            return None, f"{path[-1]} is a {cell}"
        net = self.pin(module, path[-1], "CLK")
        inversions = 0
        for depth in range(len(path) - 1, -1, -1):
            found, error = self.source(module, net)
            if error:
                return None, f"clock of {'/'.join(path)}: {error}"
            port, count = found
            inversions += count
            if depth == 0:
                break
            module = self.module_of(path[:depth])
            net = self.pin(module, path[depth - 1], port)
        if inversions % 2:
            edge = "falling" if edge == "rising" else "rising"
        return (port, edge), None

    # a scan_out bit that holds 0 unless scan_en is high
    def gated(self, index):
        self.tracer.index(self.top)
        drivers = self.tracer.drivers[self.top.name]
        net = ("scan_out", index)
        for _ in range(64):
            found = drivers.get(net)
            if found is None or found[0] == "port":
                return False
            if found[0] == "assign":
                net = found[1]
                continue
            name = found[1]
            cell = self.top.instances[name][0]
            if re.match(r"(BUF|HB)", cell):
                net = self.pin(self.top, name, "A")
                continue
            if re.match(r"AND2", cell):
                return any(self.tracer.enable(self.top, self.pin(self.top, name, pin)) for pin in "AB")
            return False
        return False


def nanoseconds(picoseconds):
    return f"{picoseconds / 1000:.1f} ns"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--layouts", nargs="+", required=True, help="the DEF files that the netlists were written from")
    parser.add_argument("--constraints", required=True, help="the level's shift constraints")
    parser.add_argument("--output", required=True)
    parser.add_argument("--scan-cells", default=r"SDF[HL]x")
    args = parser.parse_args()

    modules = {}
    for path in args.models:
        with open(path) as source:
            modules.update(tracing.models(source.read()))
    for path in args.netlists:
        with open(path) as source:
            modules.update(tracing.Parser(source.read()).modules())
    if args.top not in modules:
        fail(f"no module {args.top}")
    top = modules[args.top]
    tracer = tracing.Chains(modules, args.scan_cells)
    netlist = Netlist(tracer, top)
    settings = shift_settings(args.constraints)

    chains = tracer.chains(top)
    failures = list(tracer.failures)
    sections = []
    flops_in_all = 0
    for index, chain in enumerate(chains):
        if chain[0] is None:
            failures.append(f"chain {index} is broken after {chain[1]} flops from scan_out: {chain[2]}")
            continue
        entry, length, inversions, _, _, detail = chain
        if entry != index:
            failures.append(f"chain {index} enters at scan_in[{entry}]")
        clocks = set()
        for path, _, _ in detail:
            found, error = netlist.clock(path)
            if error:
                failures.append(f"chain {index}: {error}")
            else:
                clocks.add(found)
        if len(clocks) != 1:
            failures.append(f"chain {index} has {len(clocks)} clocks: {sorted(clocks)}")
            continue
        clock, edge = clocks.pop()
        kind = "ring" if settings["ring_chains"](index) else "core"
        if clock != f"{kind}_clk":
            failures.append(f"chain {index} shifts on {clock}, the shift constraints time it on {kind}_clk")

        # from scan_in to scan_out
        flops = list(reversed(detail))
        segments = []
        for position, (path, _, segment) in enumerate(flops, start=1):
            if segments and segments[-1][0] == segment:
                segments[-1][2] = position
            else:
                segments.append([segment, position, position])
        lines = [
            f"chain {index}",
            f"  scan_in     scan_in[{entry}]",
            f"  scan_out    scan_out[{index}]{', 0 while scan_en is 0' if netlist.gated(index) else ''}",
            f"  clock       {clock}, {edge} edge",
            f"  length      {length}",
            f"  polarity    {'inverted' if inversions % 2 else 'true'} from scan_in to scan_out",
        ]
        for segment, first, last in segments if segments[0][0] is not None or len(segments) > 1 else []:
            where = f"flops of {args.top}" if segment is None else f"{segment[0]} chain {segment[1]}"
            lines.append(f"  positions   {first} to {last}: {where}")
        lines.append("  position  in  out  flop")
        for position, (path, count, _) in enumerate(flops, start=1):
            lines.append(f"  {position:8d}  {(inversions - count) % 2:2d}  {count % 2:3d}  {'/'.join(path)}")
        sections.append("\n".join(lines))
        flops_in_all += length

    # every scan flop of every netlist lies on a chain
    listed = {tuple(path) for chain in chains if chain[0] is not None for path, _, _ in chain[5]}

    def scan_flops(module, prefix):
        for name, (cell, _) in module.instances.items():
            if tracer.scan_cells.match(cell):
                yield prefix + (name,)
            elif cell in modules and modules[cell].instances:
                yield from scan_flops(modules[cell], prefix + (name,))
    loose = sorted(set(scan_flops(top, ())) - listed)
    if loose:
        failures.append(f"{len(loose)} scan flops on no chain, first {'/'.join(loose[0])}")
    if len(listed) != flops_in_all:
        failures.append(f"{flops_in_all - len(listed)} flops stand on two chains")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        fail(f"{len(failures)} failed, {args.output} not written")

    lengths = [chain[1] for chain in chains]
    ring = [str(index) for index in range(len(chains)) if settings["ring_chains"](index)]
    budgets = settings["budgets"]
    period = settings["periods"]["core_clk"]
    header = [
        "# generated by doc/scan/describe.py (make scan-description) from the final netlists; do not edit",
        "",
        f"Scan chains of {args.top}" + (" with its partitions" if any(len(path) > 1 for path in listed) else ""),
        "",
        "layouts",
    ]
    header += [f"  {path}  sha1 {sha1(path)}" for path in args.layouts]
    header += [
        "",
        "chains",
        f"  {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {flops_in_all} flops in all",
        f"  ring_clk    chain{'s' if len(ring) > 1 else ''} {', '.join(ring)}",
        "  core_clk    all other chains",
        "",
        "shift",
        f"  test_mode   {settings['cases']['test_mode']} for the whole scan test",
        f"  scan_en     {settings['cases']['scan_en']} while shifting, 0 in capture",
        f"  clocks      core_clk {nanoseconds(settings['periods']['core_clk'])}, "
        f"ring_clk {nanoseconds(settings['periods']['ring_clk'])} ({1e6 / period:.0f} MHz)",
    ]
    kinds = [("core", "core_clk chains: "), ("ring", "ring_clk chains: ")]
    if all(budgets[("core",) + key] == budgets[("ring",) + key] for key in
           [(side, bound) for side in ("in", "out") for bound in ("min", "max")]):
        kinds = [("core", "")]
    for kind, which in kinds:
        header += [
            f"  scan_in     {which}changes {nanoseconds(budgets[(kind, 'in', 'min')])} to "
            f"{nanoseconds(budgets[(kind, 'in', 'max')])} after each clock edge",
            f"  scan_out    {which}settled {nanoseconds(budgets[(kind, 'out', 'max')])} before each "
            f"clock edge, changes no earlier than {nanoseconds(budgets[(kind, 'out', 'min')])} after it",
        ]
    header.append("  reference   both delays count from the mean arrival of the clock at the level's registers")
    if "core_rst_n" in top.ports:
        header.append("  resets      core_rst_n and ring_rst_n act directly, low active, while test_mode is 1")
    header += [
        "  capture     scan_en 0 with test_mode 1 and the same clocks, timed flat across the block by the",
        "              project's capture mode, not by the sign-off command",
        f"  switch      scan_en changes only in a tester cycle without a clock pulse, within "
        f"{nanoseconds(budgets[('core', 'in', 'max')])} of its start",
        "",
        "order",
        "  Flops are listed from scan_in (position 1) to scan_out (the chain's length), with the",
        "  hierarchy divided by /. A flop takes the bit applied at scan_in, complemented where in",
        "  is 1, and its value reaches scan_out complemented where out is 1.",
        "",
    ]
    with open(args.output, "w") as listing:
        listing.write("\n".join(header) + "\n" + "\n\n".join(sections) + "\n")
    print(f"describe: {len(chains)} chains of {args.top}, {flops_in_all} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
