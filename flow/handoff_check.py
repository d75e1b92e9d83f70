import argparse
import bisect
import re
import sys

# A setup or hold figure is read at the first point of its table, at the zero slews of an undriven
# port, so the view and the layout differ only by the 0.01 ps to which the view is rounded. A clock
# to output figure is interpolated in load between the view's own table points, which lie as far
# apart as 0.2 and 5.8 fF, and the delay bends there with the output slew. The allowances cover
# these with room and stay under 0.3% of the 693 ps period.
TOLERANCE_PS = {"setup": 0.5, "hold": 0.5, "late": 2.0, "early": 2.0}

failures = []


def fail(item, text):
    failures.append(f"FAIL {item}: {text}")
    print(failures[-1])


# liberty

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    starts = [0] + [match.end() for match in re.finditer("\n", text)]
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = bisect.bisect_right(starts, len(text) - len(text[position:].lstrip()))
                raise ValueError(f"line {line}: unreadable")
            return
        line = bisect.bisect_right(starts, match.start(0) + len(match.group(0)) - len(match.group(0).lstrip()))
        if match.group(1) is not None:
            yield line, "string", match.group(1)
        elif match.group(2) is not None:
            yield line, match.group(2), match.group(2)
        else:
            yield line, "word", match.group(3)
        position = match.end()


def parse_liberty(path):
    tokens = list(liberty_tokens(open(path).read()))
    index = 0

    def take(*kinds):
        nonlocal index
        if index >= len(tokens):
            raise ValueError("the file ends inside a group")
        line, kind, value = tokens[index]
        if kinds and kind not in kinds:
            raise ValueError(f"line {line}: unexpected '{value}'")
        index += 1
        return line, kind, value

    def statements(group):
        nonlocal index
        while index < len(tokens) and tokens[index][1] != "}":
            line, _, name = take("word")
            _, kind, _ = take(":", "(")
            if kind == ":":
                values = []
                while tokens[index][1] in ("word", "string"):
                    values.append(take()[2])
                take(";")
                if len(values) != 1:
                    raise ValueError(f"line {line}: attribute {name} has {len(values)} values")
                group.simple[name] = values[0]
                continue
            args = []
            while tokens[index][1] != ")":
                args.append(take("word", "string")[2])
                if tokens[index][1] == ",":
                    take(",")
            take(")")
            if tokens[index][1] == "{":
                take("{")
                child = Group(name, args, line)
                statements(child)
                take("}")
                group.groups.append(child)
            else:
                take(";")
                group.complex.setdefault(name, []).append(args)

    root = Group("file", [], 0)
    statements(root)
    if index != len(tokens):
        raise ValueError(f"line {tokens[index][0]}: unexpected '{tokens[index][2]}'")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]


# a table's value at a point given by variable name, linear between its points
def table_value(table, templates, point, item):
    if not table.args:
        raise ValueError(f"{item}: table without a template")
    template = table.args[0]
    values = [numbers(row) for row in table.complex.get("values", [[]])[0]]
    if template == "scalar":
        return values[0][0]
    if template not in templates:
        raise ValueError(f"{item}: no template {template}")
    variables, indexes = templates[template]
    indexes = dict(indexes)
    for number in (1, 2):
        if f"index_{number}" in table.complex:
            indexes[number] = numbers(table.complex[f"index_{number}"][0][0])
    axes = []
    for number, variable in enumerate(variables, 1):
        if variable not in point:
            raise ValueError(f"{item}: table variable {variable} is not compared")
        axes.append((indexes[number], point[variable]))

    def weights(axis, value):
        if len(axis) == 1:
            return [(0, 1.0)]
        upper = 1
        while upper < len(axis) - 1 and axis[upper] < value:
            upper += 1
        lower = upper - 1
        share = (value - axis[lower]) / (axis[upper] - axis[lower])
        return [(lower, 1.0 - share), (upper, share)]

    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        return sum(row[i] * w for i, w in weights(*axes[0]))
    total = 0.0
    for i, wi in weights(*axes[0]):
        for j, wj in weights(*axes[1]):
            total += values[i][j] * wi * wj
    return total


def liberty_view(path, load, item):
    library = parse_liberty(path)
    templates = {}
    for template in library.find("lu_table_template"):
        variables = [template.simple[f"variable_{n}"] for n in (1, 2) if f"variable_{n}" in template.simple]
        indexes = {n: numbers(template.complex[f"index_{n}"][0][0]) for n in (1, 2)
                   if f"index_{n}" in template.complex}
        templates[template.args[0]] = (variables, indexes)
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the library")
    pins = {}
    arcs = {}
    skipped = 0
    groups = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        groups.extend(bus.find("pin"))
    for pin in groups:
        name = pin.args[0]
        pins[name] = pin.simple.get("direction", "")
        # the load axis starts at the pin's own capacitance, which the timer counts into the net
        total_load = load + float(pin.simple.get("capacitance", 0.0))
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": total_load}
        for timing in pin.find("timing"):
            kind = timing.simple.get("timing_type", "combinational")
            clock = timing.simple.get("related_pin", "")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge":
                check = "early" if "sdf_cond" in timing.simple else "late"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                skipped += 1
                continue
            else:
                raise ValueError(f"line {timing.line}: timing type {kind} of {name} is not compared")
            for edge, table_name in tables.items():
                table = timing.find(table_name)
                if len(table) != 1:
                    fail(f"{item}/{name}", f"{kind} to {clock} has {len(table)} {table_name} tables")
                    continue
                key = (name, clock, check, edge)
                if key in arcs:
                    fail(f"{item}/{name}", f"two {check} arcs from {clock} for the {edge} edge")
                arcs[key] = table_value(table[0], templates, point, f"{name} {table_name}")
    return pins, arcs, skipped


def session_timing(path, corner, item):
    ports = {}
    arcs = {}
    lifted = {}
    ended = False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "corner" and len(fields) == 2:
                if fields[1].lower() != corner.lower():
                    fail(item, f"{path} was timed at {fields[1]}")
            elif fields[0] == "level" and len(fields) == 2:
                continue
            elif fields[0] == "port" and len(fields) == 3:
                ports[fields[1]] = fields[2]
            elif fields[0] in ("arc", "lifted") and len(fields) == 7:
                (arcs if fields[0] == "arc" else lifted)[tuple(fields[1:5])] = (float(fields[5]), fields[6])
            elif fields == ["end"]:
                ended = True
            else:
                fail(item, f"{path} line {number} is unreadable")
    if not ended:
        fail(item, f"{path} has no end line, so the session stopped early")
    return ports, arcs, lifted


def output_load(path):
    loads = [float(match.group(1)) for match in re.finditer(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]",
                                                             open(path).read(), re.M)]
    if len(loads) != 1:
        raise ValueError(f"{path} sets the output load {len(loads)} times")
    return loads[0]


def check_timing(corner, view, timing, load):
    item = f"liberty/{corner}"
    try:
        pins, arcs, skipped = liberty_view(view, load, item)
    except (OSError, ValueError, IndexError, KeyError) as error:
        fail(item, f"{view}: {error}")
        return
    try:
        ports, measured, lifted = session_timing(timing, corner, item)
    except OSError as error:
        fail(item, str(error))
        return
    for name in sorted(set(pins) | set(ports)):
        if name not in pins:
            fail(f"{item}/{name}", "port of the layout is missing from the view")
        elif name not in ports:
            fail(f"{item}/{name}", "pin of the view is no port of the layout")
        elif pins[name] != ports[name]:
            fail(f"{item}/{name}", f"direction {pins[name]} in the view, {ports[name]} in the layout")
    # a path delay from a port is no clock check, so the view is held against the port's clock check
    measured.update(lifted)
    for name in sorted({key[0] for key in lifted}):
        print(f"liberty {corner}: {name} is bounded by a path delay in the constraints, "
              f"compared as a plain clock check")
    worst = {}
    for key in sorted(set(arcs) | set(measured)):
        name, clock, check, edge = key
        if key not in arcs:
            value, end = measured[key]
            fail(f"{item}/{name}", f"{check} {edge} from {clock} is missing from the view ({value:.2f} ps in the layout, at {end})")
            continue
        if key not in measured:
            fail(f"{item}/{name}", f"{check} {edge} from {clock} is in the view ({arcs[key]:.2f} ps) and has no path in the layout")
            continue
        value, end = measured[key]
        difference = arcs[key] - value
        if abs(difference) > abs(worst.get(check, (0.0,))[0]):
            worst[check] = (difference, name)
        if abs(difference) > TOLERANCE_PS[check]:
            fail(f"{item}/{name}", f"{check} {edge} from {clock}: {arcs[key]:.2f} ps in the view, {value:.2f} ps in the layout (at {end})")
    compared = len(set(arcs) & set(measured))
    print(f"liberty {corner}: {len(pins)} pins, {compared} arcs compared, {skipped} clock pin checks not compared")
    for check, (difference, name) in sorted(worst.items()):
        print(f"liberty {corner}: {check} differs by at most {difference:+.3f} ps ({name}), "
              f"allowed {TOLERANCE_PS[check]} ps")
    if not compared:
        fail(item, "no arc was compared")


# abstract

def parse_lef(path):
    macros = {}
    macro = pin = units = None
    in_obs = False
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            if macro is None:
                if keyword == "MACRO":
                    macro = {"name": words[1], "pins": {}, "size": None}
                    macros[words[1]] = macro
                elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                    if keyword == "DATABASE":
                        units = int(float(words[2]))
                        if units <= 0:
                            raise ValueError(f"line {number}: database units {words[2]}")
                else:
                    raise ValueError(f"line {number}: unreadable")
            elif pin is not None:
                if keyword == "END" and len(words) == 2 and words[1] == pin["name"]:
                    pin = None
                elif keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    pin["shapes"].add((layer,) + tuple(float(value) for value in words[1:5]))
                elif keyword in ("PORT", "END", "SHAPE") or keyword.startswith("ANTENNA"):
                    pass
                else:
                    raise ValueError(f"line {number}: unreadable in pin {pin['name']}")
            elif in_obs:
                if keyword == "END":
                    in_obs = False
                elif keyword == "LAYER":
                    macro["obstructions"].add(words[1])
                elif keyword != "RECT":
                    raise ValueError(f"line {number}: unreadable in the obstructions")
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": set()}
                macro["pins"][words[1]] = pin
            elif keyword == "OBS":
                in_obs = True
                macro.setdefault("obstructions", set())
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "END" and len(words) == 2 and words[1] == macro["name"]:
                macro = None
            elif keyword == "SYMMETRY":
                macro["symmetry"] = " ".join(words[1:])
            elif keyword in ("FOREIGN", "CLASS", "ORIGIN", "SITE"):
                pass
            else:
                raise ValueError(f"line {number}: unreadable")
    if units is None:
        raise ValueError("no DATABASE MICRONS line")
    return macros, units


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


# the DEF is read only up to the end of its PINS section
def def_statements(path):
    design = units = die = None
    statements = []
    in_pins = False
    with open(path) as design_file:
        text = ""
        for number, raw in enumerate(design_file, 1):
            line = raw.strip()
            if not in_pins:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                return design, units, die, statements
            text += " " + line
            if text.rstrip().endswith(";"):
                statements.append((number, text.strip()))
                text = ""
    raise ValueError("no complete PINS section")


def def_pins(path):
    design, units, die, statements = def_statements(path)
    if units is None or die is None or len(die) != 4:
        raise ValueError("no UNITS or DIEAREA before the PINS section")
    pins = {}
    for number, text in statements:
        words = text.rstrip(";").split()
        if words[0] != "-":
            raise ValueError(f"line {number}: unreadable pin")
        pin = {"name": words[1], "direction": None, "use": None, "shapes": set()}
        pins[words[1]] = pin
        pending = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise ValueError(f"line {number}: unreadable at '{words[index]}'")
            keyword = words[index + 1]
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower()] = words[index + 2]
                index += 3
            elif keyword in ("SPECIAL", "PORT"):
                index += 2
            elif keyword == "LAYER":
                end = words.index(")", words.index(")", index) + 1)
                coordinates = [int(value) for value in words[index + 2:end + 1] if re.fullmatch(r"-?\d+", value)]
                if len(coordinates) != 4 or words[index + 3] != "(":
                    raise ValueError(f"line {number}: unreadable layer shape")
                pending.append((words[index + 2], coordinates))
                index = end + 1
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                if orient not in ORIENT:
                    raise ValueError(f"line {number}: orientation {orient}")
                for layer, (x1, y1, x2, y2) in pending:
                    (ax, ay), (bx, by) = ORIENT[orient](x1, y1), ORIENT[orient](x2, y2)
                    pin["shapes"].add((layer, min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y))
                pending = []
                index += 7
            else:
                raise ValueError(f"line {number}: pin keyword {keyword} is not compared")
        if pending:
            raise ValueError(f"line {number}: pin {words[1]} has shapes without a place")
    return design, units, die, pins


def check_abstract(lef_path, def_path):
    item = "lef"
    try:
        macros, lef_units = parse_lef(lef_path)
    except (OSError, ValueError, IndexError) as error:
        fail(item, f"{lef_path}: {error}")
        return
    try:
        design, units, die, pins = def_pins(def_path)
    except (OSError, ValueError, IndexError) as error:
        fail(item, f"{def_path}: {error}")
        return
    if design not in macros:
        fail(item, f"{lef_path} has no macro {design}")
        return
    macro = macros[design]
    if lef_units != units:
        fail(item, f"database units {lef_units} in the LEF, {units} in the DEF")

    def scaled(value):
        return round(value * units)

    size = macro["size"] and (scaled(macro["size"][0]), scaled(macro["size"][1]))
    if die[:2] != [0, 0] or size != (die[2], die[3]):
        fail(f"{item}/size", f"SIZE {macro['size']} against DIEAREA {die}")
    moved = 0
    for name in sorted(set(pins) | set(macro["pins"])):
        if name not in macro["pins"]:
            fail(f"{item}/{name}", "pin of the DEF is missing from the LEF")
            continue
        if name not in pins:
            fail(f"{item}/{name}", "pin of the LEF is not in the DEF")
            continue
        lef_pin, def_pin = macro["pins"][name], pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            fail(f"{item}/{name}", f"direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        if lef_pin["use"] != def_pin["use"]:
            fail(f"{item}/{name}", f"use {lef_pin['use']} in the LEF, {def_pin['use']} in the DEF")
        lef_shapes = {(shape[0],) + tuple(scaled(value) for value in shape[1:]) for shape in lef_pin["shapes"]}
        if lef_shapes != def_pin["shapes"]:
            moved += 1
            extra = sorted(lef_shapes - def_pin["shapes"])[:2]
            missing = sorted(def_pin["shapes"] - lef_shapes)[:2]
            fail(f"{item}/{name}", f"shapes differ, LEF only {extra}, DEF only {missing} (database units)")
    layers = sorted({shape[0] for pin in pins.values() for shape in pin["shapes"]})
    print(f"lef: {len(macro['pins'])} pins against {len(pins)} in the DEF on {', '.join(layers)}, "
          f"{moved} with other shapes, obstructions on {len(macro.get('obstructions', ()))} layers, "
          f"symmetry {macro.get('symmetry', 'none')}")


def main():
    parser = argparse.ArgumentParser(description="hand-off views against the routed layout")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", required=True, help="the constraints of the views, for the output load")
    parser.add_argument("--view", nargs=3, action="append", required=True, metavar=("CORNER", "LIBERTY", "TIMING"))
    options = parser.parse_args()

    try:
        load = output_load(options.sdc)
    except (OSError, ValueError) as error:
        fail("sdc", str(error))
        load = None
    if load is not None:
        for corner, view, timing in options.view:
            check_timing(corner, view, timing, load)
    check_abstract(options.lef, options.def_path)
    print(f"handoff: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
