# A partition under a top of two flops. Its port register hangs on a long clock chain, while
# the flop it feeds and its SRAM sit at the root, with a long data chain between them.
import os
import sys

CLOCK_BUFFERS = 50
DATA_BUFFERS = 40
FLOP = "DFFHQNx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_R"
BUS_WIDTHS = {"addr_in": 8}


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.cells = []

    def add(self, master, name, pins):
        self.cells.append((master, name, pins))

    def nets(self):
        found = {}
        for port, direction in self.ports:
            found.setdefault(port, []).append(("port", port, direction))
        for master, name, pins in self.cells:
            for pin, (net, direction) in pins.items():
                found.setdefault(net, []).append((name, pin, direction))
        return found

    def verilog(self):
        lines = [f"module {self.name} ({', '.join(p for p, _ in self.ports)});"]
        for port, direction in self.ports:
            lines.append(f"  {direction} {port};")
        wires = sorted(set(self.nets()) - {p for p, _ in self.ports})
        for wire in wires:
            lines.append(f"  wire {wire};")
        for master, name, pins in self.cells:
            connections = []
            buses = {}
            for pin, (net, _) in pins.items():
                if "[" in pin:
                    bus, bit = pin.rstrip("]").split("[")
                    buses.setdefault(bus, {})[int(bit)] = net
                else:
                    connections.append(f".{pin}({net})")
            for bus, bits in buses.items():
                value = ", ".join(bits.get(bit, "1'b0") for bit in reversed(range(BUS_WIDTHS[bus])))
                connections.append(f".{bus}({{{value}}})")
            lines.append(f"  {master} {name} ({', '.join(connections)});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self):
        lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{self.name}"', "*DIVIDER /", "*DELIMITER :",
                 "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
        for net, pins in sorted(self.nets().items()):
            nodes = []
            driver = None
            lines.append(f"*D_NET {net} {0.0005 * len(pins):.4f}")
            lines.append("*CONN")
            for owner, pin, direction in pins:
                if owner == "port":
                    node = pin
                    kind = "I" if direction == "input" else "O"
                    lines.append(f"*P {node} {kind}")
                else:
                    node = f"{owner}:{pin}"
                    kind = "O" if direction == "output" else "I"
                    lines.append(f"*I {node} {kind}")
                if (owner == "port") == (kind == "I"):
                    driver = node
                nodes.append(node)
            lines.append("*CAP")
            for index, node in enumerate(nodes, 1):
                lines.append(f"{index} {node} 0.0005")
            lines.append("*RES")
            driver = driver or nodes[0]
            loads = [node for node in nodes if node != driver]
            for index, node in enumerate(loads, 1):
                lines.append(f"{index} {driver} {node} 10")
            lines.append("*END")
            lines.append("")
        return "\n".join(lines)


def flop(module, name, clock, data, out):
    module.add(FLOP, name, {"CLK": (clock, "input"), "D": (data, "input"), "QN": (out, "output")})


def chain(module, prefix, start, end, length):
    net = start
    for index in range(length):
        following = end if index == length - 1 else f"{prefix}_{index}"
        module.add(BUFFER, f"{prefix}{index}", {"A": (net, "input"), "Y": (following, "output")})
        net = following


def flat(out):
    part = Module("tiny_part", [("core_clk", "input"), ("data_in", "input"), ("data_out", "output")])
    chain(part, "clock_buffer", "core_clk", "late_clk", CLOCK_BUFFERS)
    flop(part, "port_flop", "late_clk", "data_in", "port_q")
    chain(part, "data_buffer", "port_q", "far_d", DATA_BUFFERS)
    flop(part, "inner_flop", "core_clk", "far_d", "data_out")
    part.add("fakeram_256x128", "u_ram", {"clk": ("core_clk", "input"), "addr_in[0]": ("port_q", "input")})

    top = Module("tiny_top", [("core_clk", "input"), ("data_in", "input"), ("data_out", "output")])
    flop(top, "launch_flop", "core_clk", "data_in", "launch_q")
    top.cells.append(("tiny_part", "u_part", {"core_clk": ("core_clk", "input"), "data_in": ("launch_q", "input"),
                                              "data_out": ("part_q", "output")}))
    flop(top, "capture_flop", "core_clk", "part_q", "data_out")

    for module in (part, top):
        with open(os.path.join(out, f"{module.name}.v"), "w") as handle:
            handle.write(module.verilog())
        with open(os.path.join(out, f"{module.name}.spef"), "w") as handle:
            handle.write(module.spef())
    with open(os.path.join(out, "func.sdc"), "w") as handle:
        handle.write("create_clock -name core_clk -period 693 [get_ports core_clk]\n")


if __name__ == "__main__":
    os.makedirs(sys.argv[1], exist_ok=True)
    flat(sys.argv[1])
