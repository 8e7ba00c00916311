#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
import tomllib

EDGE_LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal2"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
CLOCKS = ("rx_clk", "hclk")
SRAM_COUNT = 10
SRAM = re.compile(r"^RM_IHPSG13_1P_\w+_bm_bist$")
SESSION_ERROR = re.compile(r"^\[ERROR |^Error|^error:|Segmentation fault|^Traceback|^terminate called")
CORNER = re.compile(r"^(slow|typ|fast)_(\d+)p(\d+)V_(m?)(\d+)C$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
SUPPLY_CONNECTION = re.compile(r"^\s*\.\\?VDD!? ?\(VDD\)")
INSTANCE = re.compile(r"^ (?!wire |input |output |inout |assign )([A-Za-z_]\w*) +(\\\S+|[A-Za-z_][\w$]*) +\(")

# Arcs that must grow from the fast to the slow corner, read at one slew and one load
ORDERED_TYPES = {"rising_edge", "falling_edge", "combinational", "setup_rising", "setup_falling",
                 "max_clock_tree_path", "min_clock_tree_path"}
PROBE = {"transition": 0.1, "capacitance": 0.02}
LEF_EDGE_TOLERANCE = 0.01


class Findings:
    def __init__(self):
        self.errors = []

    def fail(self, text):
        self.errors.append(text)


# NETLIST
def read_netlist(path):
    ports, cells, power_pins = {}, {}, 0
    with open(path) as netlist:
        for line in netlist:
            match = DECLARATION.match(line)
            if match:
                direction, left, right, names = match.groups()
                for name in (part.strip() for part in names.split(",")):
                    if left is None:
                        ports[name] = direction
                        continue
                    step = 1 if int(right) >= int(left) else -1
                    for bit in range(int(left), int(right) + step, step):
                        ports[f"{name}[{bit}]"] = direction
                continue
            match = INSTANCE.match(line)
            if match:
                cells[match.group(1)] = cells.get(match.group(1), 0) + 1
            elif SUPPLY_CONNECTION.match(line):
                power_pins += 1
    return ports, cells, power_pins


def check_netlists(views, top, findings):
    ports, cells, _ = read_netlist(os.path.join(views, f"{top}.v"))
    power_ports, power_cells, power_pins = read_netlist(os.path.join(views, f"{top}_pg.v"))
    signal_ports = {name: direction for name, direction in ports.items() if name not in SUPPLIES}
    if not signal_ports:
        findings.fail(f"{top}.v: no ports of module {top}")
    if ports.keys() & SUPPLIES.keys():
        findings.fail(f"{top}.v: has supply ports")
    if {name: direction for name, direction in power_ports.items() if name not in SUPPLIES} != signal_ports:
        findings.fail(f"{top}_pg.v: its signal ports differ from {top}.v")
    if not SUPPLIES.keys() <= power_ports.keys():
        findings.fail(f"{top}_pg.v: no VDD and VSS ports")
    if cells != power_cells:
        findings.fail(f"{top}_pg.v: its instances differ from {top}.v")
    instances = sum(cells.values())
    macros = sum(count for cell, count in cells.items() if SRAM.match(cell))
    if macros != SRAM_COUNT:
        findings.fail(f"{top}.v: {macros} SRAM instances, not {SRAM_COUNT}")
    if power_pins < instances:
        findings.fail(f"{top}_pg.v: {power_pins} VDD connections for {instances} instances")
    print(f"netlists: {len(signal_ports)} port bits, {instances} instances ({macros} SRAMs)")
    return signal_ports


# PIN ORDER
def read_pinorder(path):
    edges = {}
    edge = None
    with open(path) as pinorder:
        for line in pinorder:
            text = line.split("#")[0].strip()
            if not text:
                continue
            if not line[0].isspace():
                edge = text
                continue
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", text)
            if match:
                name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                for bit in range(first, last + step, step):
                    edges[f"{name}[{bit}]"] = edge
            else:
                edges[text] = edge
    return edges


# LEF
def read_lef(path):
    tokens = open(path).read().replace(";", " ; ").split()
    macro = {"pins": {}, "obstructions": set(), "size": None, "name": None}
    position = 0
    pin = layer = None
    in_obstruction = False
    while position < len(tokens):
        token = tokens[position]
        if token == "MACRO":
            macro["name"] = tokens[position + 1]
        elif token == "SIZE" and macro["name"]:
            macro["size"] = (float(tokens[position + 1]), float(tokens[position + 3]))
        elif token == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][tokens[position + 1]] = pin
        elif token == "DIRECTION" and pin is not None:
            pin["direction"] = tokens[position + 1]
        elif token == "USE" and pin is not None:
            pin["use"] = tokens[position + 1]
        elif token == "OBS":
            in_obstruction, pin = True, None
        elif token == "LAYER" and tokens[position + 2] == ";":
            layer = tokens[position + 1]
            if in_obstruction:
                macro["obstructions"].add(layer)
        elif token == "RECT" and pin is not None:
            pin["shapes"].append((layer, *map(float, tokens[position + 1:position + 5])))
        elif token == "END" and pin is not None and position + 1 < len(tokens) \
                and tokens[position + 1] in macro["pins"]:
            pin = None
        elif token == "END" and in_obstruction:
            in_obstruction = False
        position += 1
    return macro


def pin_edge(shape, width, height):
    _, left, bottom, right, top = shape
    if abs(left) < LEF_EDGE_TOLERANCE:
        return "west"
    if abs(right - width) < LEF_EDGE_TOLERANCE:
        return "east"
    if abs(top - height) < LEF_EDGE_TOLERANCE:
        return "north"
    if abs(bottom) < LEF_EDGE_TOLERANCE:
        return "south"
    return None


def check_lef(views, top, ports, pinorder, findings):
    macro = read_lef(os.path.join(views, f"{top}.lef"))
    if macro["name"] != top or not macro["size"]:
        findings.fail(f"{top}.lef: no macro {top} with a size")
        return
    width, height = macro["size"]
    pins = macro["pins"]
    signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - signal_pins):
        findings.fail(f"{top}.lef: no pin {name}")
    for name in sorted(signal_pins - set(ports)):
        findings.fail(f"{top}.lef: pin {name} is no port of the netlist")
    for name in sorted(signal_pins & set(ports)):
        pin = pins[name]
        if pin["direction"] != ports[name].upper():
            findings.fail(f"{top}.lef: pin {name} is {pin['direction']}, the netlist has {ports[name]}")
        edge = pinorder.get(name)
        placed = [shape for shape in pin["shapes"]
                  if pin_edge(shape, width, height) == edge and shape[0] == EDGE_LAYERS.get(edge)]
        if not placed:
            findings.fail(f"{top}.lef: pin {name} has no {EDGE_LAYERS.get(edge)} shape on the {edge} edge")
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if not pin or pin["use"] != use or not any(shape[0] == SUPPLY_LAYER for shape in pin["shapes"]):
            findings.fail(f"{top}.lef: no {use} pin {name} on {SUPPLY_LAYER}")
    if not macro["obstructions"]:
        findings.fail(f"{top}.lef: no obstructions")
    if CHIP_LAYER in macro["obstructions"] or any(shape[0] == CHIP_LAYER for pin in pins.values()
                                                   for shape in pin["shapes"]):
        findings.fail(f"{top}.lef: {CHIP_LAYER} is not left free for the chip")
    print(f"LEF: {width} x {height} um, {len(signal_pins)} signal pins, "
          f"obstructions on {' '.join(sorted(macro['obstructions']))}")


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            arguments = [part.strip('"') for part in tokens[position + 2:end] if part != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes[token] = arguments
                position = end + 1
        else:
            raise ValueError(f"{path}: cannot read the Liberty near '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def numbers(strings):
    return [float(value) for text in strings for value in text.split(",") if value.strip()]


def interpolate(index, values, probe):
    if len(index) == 1:
        return values[0]
    probe = min(max(probe, index[0]), index[-1])
    for position in range(len(index) - 1):
        if index[position + 1] >= probe:
            share = (probe - index[position]) / (index[position + 1] - index[position])
            return values[position] + share * (values[position + 1] - values[position])
    return values[-1]


def table_value(table, templates):
    template = templates.get(table.arguments[0] if table.arguments else "", Group("none", []))
    variables = [template.attributes.get(f"variable_{number}", "") for number in (1, 2)]
    indices = [numbers(table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}", [])))
               for number in (1, 2)]
    values = numbers(table.attributes.get("values", []))
    probes = [PROBE["capacitance"] if "capacitance" in variable else PROBE["transition"] for variable in variables]
    if not indices[1]:
        return interpolate(indices[0] or [0.0], values, probes[0])
    columns = len(indices[1])
    rows = [interpolate(indices[1], values[row * columns:(row + 1) * columns], probes[1])
            for row in range(len(indices[0]))]
    return interpolate(indices[0], rows, probes[0])


def check_liberty(path, top, corner, ports, findings):
    name = os.path.basename(path)
    try:
        root = read_liberty(path)
    except ValueError as error:
        findings.fail(str(error))
        return {}
    libraries = root.find("library")
    if len(libraries) != 1:
        findings.fail(f"{name}: {len(libraries)} libraries")
        return {}
    library = libraries[0]
    kind, volts, hundredths, minus, degrees = CORNER.match(corner).groups()
    voltage = float(f"{volts}.{hundredths}")
    temperature = -float(degrees) if minus else float(degrees)
    if library.arguments != [f"{top}_{corner}"]:
        findings.fail(f"{name}: library {library.arguments} is not {top}_{corner}")
    for attribute, expected in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        try:
            value = float(library.attributes.get(attribute, "nan"))
        except ValueError:
            value = float("nan")
        if not abs(value - expected) < 1e-6:
            findings.fail(f"{name}: {attribute} is {library.attributes.get(attribute)}, not {expected}")
    cells = [cell for cell in library.find("cell") if cell.arguments == [top]]
    if len(cells) != 1:
        findings.fail(f"{name}: no cell {top}")
        return {}
    templates = {template.arguments[0]: template for template in library.find("lu_table_template")}
    pins = {}
    for group in cells[0].children:
        if group.kind == "pin":
            pins[group.arguments[0]] = group
        elif group.kind == "bus":
            pins.update({pin.arguments[0]: pin for pin in group.find("pin")})
    for missing in sorted(set(ports) - set(pins)):
        findings.fail(f"{name}: no pin {missing}")
    for extra in sorted(set(pins) - set(ports)):
        findings.fail(f"{name}: pin {extra} is no port of the netlist")
    for pin_name in set(pins) & set(ports):
        if pins[pin_name].attributes.get("direction") != ports[pin_name]:
            findings.fail(f"{name}: pin {pin_name} is not an {ports[pin_name]}")
    for clock in CLOCKS:
        if clock not in pins or pins[clock].attributes.get("clock") != "true":
            findings.fail(f"{name}: {clock} is no clock pin")
    arcs = {}
    for pin_name, pin in pins.items():
        for timing in pin.find("timing"):
            key = (pin_name, timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
                   timing.attributes.get("timing_sense", ""), timing.attributes.get("sdf_cond", ""))
            for table in timing.children:
                if table.attributes.get("values"):
                    arcs[key + (table.kind,)] = table_value(table, templates)
    if not arcs:
        findings.fail(f"{name}: no timing arcs")
    print(f"{name}: {len(pins)} pins, {len(arcs)} tables, {voltage} V, {temperature} C")
    return arcs


# A setup constraint counts from the clock pin, and the clock tree slows down more than the data
# path toward the slow corner, so the tree's latest insertion is added back before comparing.
def data_side(model, key):
    if not key[2].startswith("setup"):
        return model[key]
    edge = "cell_rise" if key[2].endswith("rising") else "cell_fall"
    insertion = [value for (pin, _, kind, _, _, table), value in model.items()
                 if pin == key[1] and kind == "max_clock_tree_path" and table == edge]
    return model[key] + insertion[0] if len(insertion) == 1 else None


def check_corner_order(corners, models, top, findings):
    by_kind = {CORNER.match(corner).group(1): corner for corner in corners}
    if set(by_kind) != {"slow", "typ", "fast"}:
        findings.fail("the corners are not one slow, one typical and one fast")
        return
    fast, typical, slow = (models[by_kind[kind]] for kind in ("fast", "typ", "slow"))
    for corner in (by_kind["fast"], by_kind["slow"]):
        for key in sorted(set(models[corner]) ^ set(typical)):
            findings.fail(f"{top}_{corner}.lib and the typical model differ in the arc {key}")
    ordered = unordered = 0
    for key in sorted(set(fast) & set(typical) & set(slow)):
        if key[2] not in ORDERED_TYPES or key[5].endswith("transition"):
            continue
        values = [data_side(model, key) for model in (fast, typical, slow)]
        if None not in values and values[0] < values[1] < values[2]:
            ordered += 1
        else:
            unordered += 1
            findings.fail(f"arc {key}: " + ", ".join(f"{corner} {value if value is None else round(value, 4)}"
                                                     for corner, value in zip(("fast", "typical", "slow"), values)))
    if not ordered:
        findings.fail("no delay or setup arc to compare between the corners")
    print(f"corners: {ordered} delay, setup and clock tree tables grow from fast to slow, {unordered} do not")


# SPEF
def check_spef(path, top, scale, findings):
    name = os.path.basename(path)
    design = unit = None
    nets = 0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT"):
                unit = line.split()[1:]
    if design != top:
        findings.fail(f"{name}: design {design}, not {top}")
    if unit != [scale, "PF"]:
        findings.fail(f"{name}: C_UNIT {' '.join(unit or [])}, not {scale} PF")
    if not nets:
        findings.fail(f"{name}: no nets")
    return nets


# SDC
SOURCE_ENTRY = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]", re.M)
SOURCE_SIBLING = re.compile(r"source \[file join (?:\$constraints_dir|\[file dirname \[info script\]\]) (\S+)\]")


def signoff_modes(path):
    with open(path, "rb") as file:
        configuration = tomllib.load(file)
    included = configuration.get("include", [])
    tables = [configuration]
    for name in [included] if isinstance(included, str) else included:
        with open(name, "rb") as file:
            tables.append(tomllib.load(file))
    return {mode["name"]: mode["sdc"] for table in tables for mode in table.get("mode", [])}


def check_sdc(views, top, mode, listed, findings):
    name = f"{top}_{mode}.sdc"
    files = SOURCE_ENTRY.findall(open(os.path.join(views, name)).read())
    if files != listed:
        findings.fail(f"{name}: reads {files}, sign-off reads {listed}")
    for file in files:
        path = os.path.join(views, file)
        if not os.path.isfile(path):
            findings.fail(f"{name}: {file} is missing")
            continue
        for sourced in SOURCE_SIBLING.findall(open(path).read()):
            if not os.path.isfile(os.path.join(os.path.dirname(path), sourced)):
                findings.fail(f"{file}: sources {sourced}, which is missing")


# LOGS
def check_logs(logs, expected, warnings, findings):
    for log in expected:
        if not os.path.isfile(os.path.join(logs, log)):
            findings.fail(f"no session log {log}")
    pattern = re.compile(warnings) if warnings else None
    for log in sorted(os.listdir(logs)):
        if not log.endswith(".log"):
            continue
        with open(os.path.join(logs, log), errors="replace") as text:
            for number, line in enumerate(text, 1):
                if SESSION_ERROR.search(line) or (pattern and pattern.search(line)):
                    findings.fail(f"{log}:{number}: {line.strip()}")


# GDS
def check_gds(path, top, findings):
    try:
        import klayout.db
    except ImportError:
        findings.fail("the klayout module is missing, so the GDS cannot be read")
        return
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        findings.fail(f"{os.path.basename(path)}: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        findings.fail(f"{os.path.basename(path)}: top cells {tops}, not {top}")
        return
    box = layout.top_cell().dbbox()
    macros = sum(1 for instance in layout.top_cell().each_inst() if SRAM.match(instance.cell.name))
    if macros != SRAM_COUNT:
        findings.fail(f"{os.path.basename(path)}: {macros} SRAM instances, not {SRAM_COUNT}")
    print(f"GDS: top cell {top}, {box.width():.2f} x {box.height():.2f} um, {macros} SRAMs")


# ALL VIEWS
def expected_views(top, corners, modes):
    names = [f"{top}.gds", f"{top}.def", f"{top}.lef", f"{top}.v", f"{top}_pg.v", f"{top}.pinorder"]
    names += [f"{top}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
    names += [f"{top}_{mode}.sdc" for mode in modes]
    return names


def expected_logs(corners, modes):
    return ["abstract.log", "extract.log"] + [f"model_{corner}.log" for corner in corners] + \
        [f"read_{mode}.log" for mode in modes]


def check(views, logs, args):
    findings = Findings()
    corners = [corner for corner, _ in args.corners]
    for name in expected_views(args.top, corners, args.modes):
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            findings.fail(f"view {name} is missing or empty")
    if findings.errors:
        return findings.errors
    check_logs(logs, expected_logs(corners, args.modes), args.warnings, findings)
    if open(os.path.join(views, f"{args.top}.pinorder")).read() != open(args.pinorder).read():
        findings.fail(f"{args.top}.pinorder differs from {args.pinorder}")
    pinorder = read_pinorder(args.pinorder)
    ports = check_netlists(views, args.top, findings)
    for name in sorted(set(ports) ^ set(pinorder)):
        findings.fail(f"port {name} is " + ("missing from the pin order" if name in ports else "in the pin order only"))
    check_lef(views, args.top, ports, pinorder, findings)
    models = {corner: check_liberty(os.path.join(views, f"{args.top}_{corner}.lib"), args.top, corner, ports, findings)
              for corner in corners}
    check_corner_order(corners, models, args.top, findings)
    nets = {corner: check_spef(os.path.join(views, f"{args.top}_{corner}.spef"), args.top, scale, findings)
            for corner, scale in args.corners}
    if len(set(nets.values())) != 1:
        findings.fail(f"the SPEFs hold different numbers of nets: {nets}")
    print(f"SPEF: {max(nets.values())} nets, C_UNIT " + ", ".join(f"{scale} PF ({corner})" for corner, scale in args.corners))
    modes = signoff_modes(args.signoff)
    if sorted(modes) != sorted(args.modes):
        findings.fail(f"{args.signoff} has the modes {sorted(modes)}, the views {sorted(args.modes)}")
    for mode in args.modes:
        check_sdc(views, args.top, mode, modes.get(mode, []), findings)
    check_gds(os.path.join(views, f"{args.top}.gds"), args.top, findings)
    return findings.errors


# SELF-TEST
def damaged_copy(views, logs, work, case):
    copy_views, copy_logs = os.path.join(work, case, "views"), os.path.join(work, case, "logs")
    shutil.rmtree(os.path.join(work, case), ignore_errors=True)
    for source, target in ((views, copy_views), (logs, copy_logs)):
        os.makedirs(target)
        for name in os.listdir(source):
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))
    return copy_views, copy_logs


def replace(folder, name, text):
    os.remove(os.path.join(folder, name))
    with open(os.path.join(folder, name), "w") as file:
        file.write(text)


def relink(folder, name, target):
    os.remove(os.path.join(folder, name))
    os.symlink(os.path.abspath(target), os.path.join(folder, name))


def self_test(views, logs, args):
    errors = check(views, logs, args)
    if errors:
        print("self-test FAILED: the views themselves fail", *errors, sep="\n  ")
        return 1
    top = args.top
    corners = dict(args.corners)
    slow = next(corner for corner in corners if corner.startswith("slow"))
    fast = next(corner for corner in corners if corner.startswith("fast"))
    typical = next(corner for corner in corners if corner.startswith("typ"))
    lef = open(os.path.join(views, f"{top}.lef")).read()
    cases = {
        "empty GDS": lambda copy, log: replace(copy, f"{top}.gds", ""),
        "LEF without the pin irq": lambda copy, log: replace(
            copy, f"{top}.lef", re.sub(r"  PIN irq\n.*?  END irq\n", "", lef, flags=re.S)),
        "slow and fast models swapped": lambda copy, log: (
            replace(copy, f"{top}_{slow}.lib", open(os.path.join(views, f"{top}_{fast}.lib")).read()
                    .replace(f"{top}_{fast}", f"{top}_{slow}").replace("nom_voltage : 1.32", "nom_voltage : 1.08")
                    .replace("nom_temperature : -40", "nom_temperature : 125")),
            replace(copy, f"{top}_{fast}.lib", open(os.path.join(views, f"{top}_{slow}.lib")).read()
                    .replace(f"{top}_{slow}", f"{top}_{fast}").replace("nom_voltage : 1.08", "nom_voltage : 1.32")
                    .replace("nom_temperature : 125", "nom_temperature : -40"))),
        "error in a session log": lambda copy, log: replace(
            log, "extract.log", open(os.path.join(logs, "extract.log")).read() + "[ERROR RCX-0001] no rules\n"),
        "typical SPEF in place of the slow one": lambda copy, log: relink(
            copy, f"{top}_{slow}.spef", os.path.join(views, f"{top}_{typical}.spef")),
        "SDC view without its last file": lambda copy, log: replace(
            copy, f"{top}_{args.modes[0]}.sdc", "".join(
                open(os.path.join(views, f"{top}_{args.modes[0]}.sdc")).readlines()[:-1])),
    }
    status = 0
    for case, damage in cases.items():
        copy_views, copy_logs = damaged_copy(views, logs, args.self_test, re.sub(r"\W+", "_", case))
        damage(copy_views, copy_logs)
        print(f"\nself-test: {case}")
        errors = check(copy_views, copy_logs, args)
        if errors:
            print(f"failed as it must, with {len(errors)} findings; the first: {errors[0]}")
        else:
            print(f"self-test FAILED: the views passed with {case}")
            status = 1
    if status == 0:
        print(f"\nself-test passed: each of the {len(cases)} damaged copies failed")
    return status


def main():
    parser = argparse.ArgumentParser(description="checks the hand-off views of one revision")
    parser.add_argument("--views", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--pinorder", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off configuration whose modes the SDC views follow")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, type=lambda text: tuple(text.split("=")),
                        help="corner=capacitance scale of its SPEF")
    parser.add_argument("--warnings", default="", help="pattern of warnings that no session log may hold")
    parser.add_argument("--self-test", metavar="WORK", help="check damaged copies in WORK, each of which must fail")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.views, args.logs, args)
    errors = check(args.views, args.logs, args)
    if errors:
        print(f"views check FAILED: {len(errors)} findings", *errors[:50], sep="\n  ")
        return 1
    print(f"views check passed: {args.views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
