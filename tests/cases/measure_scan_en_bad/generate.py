# A partition of one scan flop under a top of two. scan_en reaches the partition's SE pin through a
# chain of buffers far longer than the capture mode's lead allows, and everything else is short.
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "measure_flat_bad"))
from generate import Module, chain  # noqa: E402

SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
ENABLE_BUFFERS = 600


def scan_flop(module, name, clock, data, enable, scan_in, out):
    module.add(SCAN_FLOP, name, {"CLK": (clock, "input"), "D": (data, "input"), "SE": (enable, "input"),
                                 "SI": (scan_in, "input"), "QN": (out, "output")})


def flat(out):
    part = Module("tiny_part", [("core_clk", "input"), ("scan_en", "input"), ("data_in", "input"),
                                ("data_out", "output")])
    chain(part, "enable_buffer", "scan_en", "late_enable", ENABLE_BUFFERS)
    scan_flop(part, "part_flop", "core_clk", "data_in", "late_enable", "data_in", "data_out")

    top = Module("tiny_top", [("core_clk", "input"), ("scan_en", "input"), ("data_in", "input"),
                              ("data_out", "output")])
    scan_flop(top, "launch_flop", "core_clk", "data_in", "scan_en", "data_in", "launch_q")
    top.cells.append(("tiny_part", "u_part", {"core_clk": ("core_clk", "input"), "scan_en": ("scan_en", "input"),
                                              "data_in": ("launch_q", "input"), "data_out": ("part_q", "output")}))
    scan_flop(top, "capture_flop", "core_clk", "part_q", "scan_en", "part_q", "data_out")

    for module in (part, top):
        with open(os.path.join(out, f"{module.name}.v"), "w") as handle:
            handle.write(module.verilog())
        with open(os.path.join(out, f"{module.name}.spef"), "w") as handle:
            handle.write(module.spef())
    with open(os.path.join(out, "capture.sdc"), "w") as handle:
        handle.write("create_clock -name core_clk -period 4000 [get_ports core_clk]\n")
        handle.write("set_case_analysis 0 [get_ports scan_en]\n")


if __name__ == "__main__":
    os.makedirs(sys.argv[1], exist_ok=True)
    flat(sys.argv[1])
