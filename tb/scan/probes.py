#!/usr/bin/env python3

import argparse
import re
import sys


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# chains of a description as {index: (scan_in, scan_out, length, polarity, [(position, in, out, path)])}
def read(path):
    chains = {}
    chain = None
    for number, line in enumerate(open(path), start=1):
        line = line.rstrip("\n")
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if not line.startswith(" "):
            chain = None
            if words[0] == "chain":
                if len(words) != 2 or not words[1].isdigit() or int(words[1]) in chains:
                    sys.exit(f"probes: {path}:{number}: bad chain line")
                chain = {"flops": []}
                chains[int(words[1])] = chain
            continue
        if chain is None:
            continue
        if words[0] in ("scan_in", "scan_out"):
            chain[words[0]] = words[1].rstrip(",")
        elif words[0] == "length":
            chain["length"] = int(words[1])
        elif words[0] == "polarity":
            chain["inverted"] = {"inverted": 1, "true": 0}[words[1]]
        elif words[0].isdigit() and len(words) == 4:
            chain["flops"].append((int(words[0]), int(words[1]), int(words[2]), words[3]))
        elif words[0] not in ("clock", "positions", "position"):
            sys.exit(f"probes: {path}:{number}: line not understood: {line.strip()}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--description", required=True)
    parser.add_argument("--scope", required=True, help="hierarchical name of the level's instance in the testbench")
    parser.add_argument("--table", required=True, help="chain table for the testbench, one word a scan_in pin")
    parser.add_argument("--probes", required=True, help="chain, position and inversion of every probe")
    parser.add_argument("--module", required=True, help="scan_probes module with every flop's state")
    args = parser.parse_args()

    chains = read(args.description)
    if not chains:
        sys.exit(f"probes: {args.description} has no chain")
    failures = []
    pins = {}
    for index, chain in sorted(chains.items()):
        missing = [key for key in ("scan_in", "scan_out", "length", "inverted") if key not in chain]
        if missing:
            failures.append(f"chain {index} has no {' or '.join(missing)} line")
            continue
        if chain["length"] > 511:
            failures.append(f"chain {index} is longer than a probe word can place")
        entry = re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"])
        exit_pin = re.fullmatch(r"scan_out\[(\d+)\]", chain["scan_out"])
        if not entry or not exit_pin or entry.group(1) != exit_pin.group(1):
            failures.append(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
            continue
        pin = int(entry.group(1))
        if pin in pins:
            failures.append(f"chains {pins[pin]} and {index} share scan_in[{pin}]")
        pins[pin] = index
        positions = [flop[0] for flop in chain["flops"]]
        if positions != list(range(1, chain["length"] + 1)):
            failures.append(f"chain {index} lists positions other than 1 to its length {chain['length']}")
        for position, inverted_in, inverted_out, _ in chain["flops"]:
            if inverted_in ^ inverted_out != chain["inverted"]:
                failures.append(f"chain {index} position {position}: in and out disagree with the chain's polarity")
                break
    if sorted(pins) != list(range(len(pins))) or len(pins) > 256:
        failures.append(f"scan_in pins are not 0 to {len(pins) - 1}, or more than a probe word can place")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(f"probes: {len(failures)} failed")

    # the testbench's table is indexed by pin, as the chains sit on the ports
    with open(args.table, "w") as table:
        for pin in range(len(pins)):
            chain = chains[pins[pin]]
            table.write(f"{chain['length'] << 1 | chain['inverted']:05x}\n")

    count = sum(len(chain["flops"]) for chain in chains.values())
    with open(args.probes, "w") as listing, open(args.module, "w") as module:
        module.write(f"package scan_probes_pkg;\n  localparam int COUNT = {count};\nendpackage\n\n")
        module.write("module scan_probes (\n  output logic [scan_probes_pkg::COUNT-1:0] state\n);\n\n")
        probe = 0
        for pin in range(len(pins)):
            for position, inverted_in, _, path in chains[pins[pin]]["flops"]:
                listing.write(f"{pin << 10 | position << 1 | inverted_in:05x}\n")
                name = ".".join(reference(part) for part in path.split("/"))
                module.write(f"  assign state[{probe}] = ~{args.scope}.{name}.QN;\n")
                probe += 1
        module.write("\nendmodule\n")
    print(f"probes: {len(pins)} chains and {count} flops from {args.description}")


if __name__ == "__main__":
    main()
