# Two copies of a partition 20 um apart, half of its cells SLVT, more cell area than rows when placed,
# and a cell in its latest layout whose name tells no kind.
import os
import sys


def lef_text(name, width, height):
    return (f"VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\nMACRO {name}\n  CLASS BLOCK ;\n"
            f"  ORIGIN 0 0 ;\n  SIZE {width} BY {height} ;\nEND {name}\nEND LIBRARY\n")


def def_text(design, width, height, rows, components):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
    for index, (x, y, sites) in enumerate(rows):
        lines.append(f"ROW ROW_{index} asap7sc7p5t {x} {y} N DO {sites} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y in components:
        lines.append(f"- {name} {master} + PLACED ( {x} {y} ) N ;")
    lines.append("END COMPONENTS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def cells(out):
    write(os.path.join(out, "part_a", "place", "part_a.lef"), lef_text("part_a", 20, 20))
    parts = []
    for index in range(40):
        parts.append((f"u_logic.fast{index}", "BUFx2_ASAP7_75t_SL", 1080 + 324 * (index % 50), 1080))
        parts.append((f"u_logic.slow{index}", "BUFx2_ASAP7_75t_R", 1080 + 324 * (index % 50), 1350))
    parts += [("u_logic.state_q$_DFF_P_", "SDFHx1_ASAP7_75t_R", 1080, 1620), ("scan_tap_1", "BUFx2_ASAP7_75t_R", 2160, 1620),
              ("rebuffer1", "BUFx2_ASAP7_75t_R", 2700, 1620)]
    latest = parts + [("hold1", "BUFx2_ASAP7_75t_R", 3240, 1620), ("clkbuf_0_core_clk", "BUFx4_ASAP7_75t_L", 3780, 1620),
                      ("spare0", "BUFx2_ASAP7_75t_R", 4320, 1620)]
    rows = [(1080, 1080, 333)]
    write(os.path.join(out, "part_a", "place", "placed.def"), def_text("part_a", 20000, 20000, rows, parts))
    write(os.path.join(out, "part_a", "place", "13_final.def"), def_text("part_a", 20000, 20000, rows, latest))
    tops = [("u_a0", "part_a", 5000, 5000), ("u_a1", "part_a", 45000, 5000)]
    tops += [(f"u_top.glue{index}", "BUFx2_ASAP7_75t_L", 1080 + 324 * index, 30000) for index in range(10)]
    for stage in ("placed", "13_final"):
        write(os.path.join(out, "tiny_top", "place", f"{stage}.def"),
              def_text("tiny_top", 100000, 50000, [(1080, 30000, 1500)], tops))


if __name__ == "__main__":
    os.makedirs(sys.argv[1], exist_ok=True)
    cells(sys.argv[1])
