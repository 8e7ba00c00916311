#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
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
# A view may use SDC and these Tcl commands only. The helper's names may not appear at all.
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs",
    "get_nets", "get_pins", "get_ports", "set_case_analysis", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_hierarchy_separator", "set_ideal_latency", "set_ideal_network", "set_ideal_transition", "set_input_delay",
    "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition",
    "set_min_capacitance", "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions",
    "set_output_delay", "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate", "set_units",
    "set_wire_load_mode", "set_wire_load_model", "set_wire_load_selection_group",
}
TCL_COMMANDS = {"set", "list", "lappend", "lindex", "llength", "concat", "join", "expr", "incr", "if", "else", "elseif",
                "foreach", "for", "while", "info", "string", "format"}
HELPER_NAMES = ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_arrival", "clock_tree_built")
BRACKET_COMMAND = re.compile(r"(?<![\\\w\]])\[\s*([A-Za-z_:][\w:]*)")
REFERENCE_PIN = re.compile(r"-reference_pin \[get_pins \{([^{}]+)\}\]")
RESOLVED = re.compile(r"^resolved (\w+): -clock (\w+) -reference_pin (?:\{(.+)\}|(\S+))$")
SDC_FILE = re.compile(r"^sdc file: (.+)$")
SLACK_HEADER = "port\tsetup_ns\thold_ns"
SLACK_ROW = re.compile(r"^(\S+)\t(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?|none)\t(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?|none)$")
SLACK_TOLERANCE_NS = 0.001


def signoff_modes(path):
    with open(path, "rb") as file:
        configuration = tomllib.load(file)
    included = configuration.get("include", [])
    tables = [configuration]
    for name in [included] if isinstance(included, str) else included:
        with open(name, "rb") as file:
            tables.append(tomllib.load(file))
    return {mode["name"]: mode["sdc"] for table in tables for mode in table.get("mode", [])}


# Command words at the start of each line or statement and after each open bracket
def commands(text):
    for number, line in enumerate(re.sub(r"\\\n", " ", text).split("\n"), 1):
        if line.strip().startswith("#"):
            continue
        for part in line.split(";"):
            words = part.strip().lstrip("}").split()
            if words:
                yield number, words[0], words[1:]
            for word in BRACKET_COMMAND.findall(part):
                yield number, word, []


def check_sdc(views, top, mode, corner, listed, findings):
    name = f"{top}_{mode}_{corner}.sdc"
    text = open(os.path.join(views, name)).read()
    lines = text.split("\n")
    if not lines[0].startswith("# Generated by scripts/views_sdc_resolve.tcl") or \
            f"mode {mode} " not in lines[0] or not lines[0].endswith(f" at {corner}."):
        findings.fail(f"{name}: no header naming its generator, mode {mode} and corner {corner}")
    files = next((line.split(":", 1)[1].split() for line in lines[:5] if line.startswith("# Constraint files:")), None)
    if files != listed:
        findings.fail(f"{name}: written from {files}, sign-off reads {listed}")
    for helper in HELPER_NAMES:
        if helper in text:
            findings.fail(f"{name}: names {helper}")
    for number, word, arguments in commands(text):
        if word == "source":
            findings.fail(f"{name}:{number}: sources {' '.join(arguments)}, but a view reads no other file")
        elif word not in SDC_COMMANDS | TCL_COMMANDS:
            findings.fail(f"{name}:{number}: {word} is no SDC or Tcl command")
    return REFERENCE_PIN.findall(text)


def stray_sdc(views, expected, findings):
    for folder, _, files in os.walk(views):
        for file in files:
            path = os.path.relpath(os.path.join(folder, file), views)
            if file.endswith((".sdc", ".tcl")) and path not in expected:
                findings.fail(f"{path} is no view of this revision")


def read_port_slack(path, findings):
    name = os.path.basename(path)
    if not os.path.isfile(path):
        findings.fail(f"no port slack table {name}")
        return {}
    lines = open(path).read().split("\n")
    if lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != SLACK_HEADER:
        findings.fail(f"{name}: no header {SLACK_HEADER!r}")
        return {}
    table = {}
    for number, line in enumerate(lines[1:], 2):
        match = SLACK_ROW.match(line)
        if not match:
            findings.fail(f"{name}:{number}: cannot read {line!r}")
            continue
        port, setup, hold = match.groups()
        if port in table:
            findings.fail(f"{name}:{number}: {port} twice")
        table[port] = tuple(None if value == "none" else float(value) for value in (setup, hold))
    return table


def compare_port_slack(logs, pair, ports, findings):
    reference = read_port_slack(os.path.join(logs, f"ports_{pair}_constraints.tsv"), findings)
    view = read_port_slack(os.path.join(logs, f"ports_{pair}_view.tsv"), findings)
    if not reference or not view:
        return None
    for name, table in (("constraints", reference), ("view", view)):
        for port in sorted(set(ports) ^ (set(table) - SUPPLIES.keys())):
            findings.fail(f"ports_{pair}_{name}.tsv: port {port} is " +
                          ("missing" if port in ports else "no port of the netlist"))
        if not any(value is not None for values in table.values() for value in values):
            findings.fail(f"ports_{pair}_{name}.tsv: no port is timed")
    largest = 0.0
    for port in sorted(set(reference) & set(view)):
        for check, expected, found in zip(("setup", "hold"), reference[port], view[port]):
            if (expected is None) != (found is None):
                findings.fail(f"{pair}: {check} slack of {port} is {expected} with the helper, {found} from the view")
            elif expected is not None:
                largest = max(largest, abs(found - expected))
                if abs(found - expected) > SLACK_TOLERANCE_NS:
                    findings.fail(f"{pair}: {check} slack of {port} is {expected} ns with the helper, "
                                  f"{found} ns from the view")
    return len(set(reference) & set(view) - SUPPLIES.keys()), largest


def resolved_pins(logs, pair, findings):
    path = os.path.join(logs, f"resolve_{pair}.log")
    pins, files = {}, []
    for line in open(path, errors="replace").read().split("\n") if os.path.isfile(path) else []:
        if line.startswith("resolved "):
            match = RESOLVED.match(line)
            if not match or match.group(1) != match.group(2):
                findings.fail(f"resolve_{pair}.log: cannot read {line!r}")
                continue
            pins[match.group(1)] = match.group(3) or match.group(4)
        elif SDC_FILE.match(line):
            files.append(SDC_FILE.match(line).group(1))
    if not any(file.startswith("/opt/signoff/") for file in files):
        findings.fail(f"resolve_{pair}.log: the constraint files were read without the helper")
    for clock in CLOCKS:
        if clock not in pins:
            findings.fail(f"resolve_{pair}.log: no reference pin resolved for {clock}")
    return pins


def check_view_session(logs, top, pair, findings):
    path = os.path.join(logs, f"read_{pair}.log")
    if not os.path.isfile(path):
        return
    text = open(path, errors="replace").read().split("\n")
    files = [SDC_FILE.match(line).group(1) for line in text if SDC_FILE.match(line)]
    for file in files:
        if file.startswith("/opt/signoff/"):
            findings.fail(f"read_{pair}.log: the session read the helper {file}")
    if [os.path.basename(file) for file in files] != [f"{top}_{pair}.sdc"]:
        findings.fail(f"read_{pair}.log: read {files}, not the view {top}_{pair}.sdc alone")
    if "helper procedures: none" not in text:
        findings.fail(f"read_{pair}.log: no proof that the helper's procedures were left undefined")


def check_sdc_views(views, logs, args, ports, findings):
    modes = signoff_modes(args.signoff)
    if sorted(modes) != sorted(args.modes):
        findings.fail(f"{args.signoff} has the modes {sorted(modes)}, the views {sorted(args.modes)}")
    corners = [corner for corner, _ in args.corners]
    stray_sdc(views, {f"{args.top}_{mode}_{corner}.sdc" for mode in args.modes for corner in corners}, findings)
    compared, largest = 0, 0.0
    for mode in args.modes:
        for corner in corners:
            pair = f"{mode}_{corner}"
            written = check_sdc(views, args.top, mode, corner, modes.get(mode, []), findings)
            pins = resolved_pins(logs, pair, findings)
            if sorted(written) != sorted(pins.values()):
                findings.fail(f"{args.top}_{pair}.sdc: reference pins {sorted(written)}, "
                              f"the helper gave {sorted(pins.values())}")
            check_view_session(logs, args.top, pair, findings)
            result = compare_port_slack(logs, pair, ports, findings)
            if result:
                compared += result[0]
                largest = max(largest, result[1])
                print(f"SDC {pair}: {result[0]} ports, largest difference {result[1] * 1000:.3f} ps; " +
                      ", ".join(f"{clock} at {pin}" for clock, pin in pins.items()))
    print(f"SDC: {compared} port rows compared with the helper's, largest difference {largest * 1000:.3f} ps")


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
    names += [f"{top}_{mode}_{corner}.sdc" for mode in modes for corner in corners]
    return names


def expected_logs(corners, modes):
    return ["abstract.log", "extract.log"] + [f"model_{corner}.log" for corner in corners] + \
        [f"{session}_{mode}_{corner}.log" for session in ("resolve", "read") for mode in modes for corner in corners]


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
    check_sdc_views(views, logs, args, ports, findings)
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
    if os.path.lexists(os.path.join(folder, name)):
        os.remove(os.path.join(folder, name))
    with open(os.path.join(folder, name), "w") as file:
        file.write(text)


def relink(folder, name, target):
    os.remove(os.path.join(folder, name))
    os.symlink(os.path.abspath(target), os.path.join(folder, name))


# The links to the real log and table go first, or the session would write through them.
def read_again(copy, log, top, pair, command, text):
    replace(copy, f"{top}_{pair}.sdc", text)
    for name in (f"read_{pair}.log", f"ports_{pair}_view.tsv"):
        os.remove(os.path.join(log, name))
    environment = dict(os.environ, UBR_SDC=os.path.abspath(os.path.join(copy, f"{top}_{pair}.sdc")),
                       UBR_PORT_SLACK=os.path.abspath(os.path.join(log, f"ports_{pair}_view.tsv")))
    with open(os.path.join(log, f"read_{pair}.log"), "w") as output:
        subprocess.run(command, shell=True, env=environment, stdout=output, stderr=subprocess.STDOUT)


# Another register of the same cell in the same unit, the first by name
def other_register(views, top, pin):
    instance, _, terminal = pin.rpartition("/")
    registers = {}
    with open(os.path.join(views, f"{top}.v")) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                registers[match.group(2).lstrip("\\")] = match.group(1)
    unit = instance.split(".")[0] + "."
    others = sorted(name for name, cell in registers.items()
                    if cell == registers.get(instance) and name.startswith(unit) and name != instance)
    if not others:
        raise ValueError(f"no register like {instance} in {top}.v")
    return f"{others[0]}/{terminal}"


def setup_slack_moved(path, shift):
    return re.sub(r"^([^\t\n]+\t)(-?\d[\d.]*)\t", lambda match: f"{match.group(1)}{float(match.group(2)) + shift:.6f}\t",
                  open(path).read(), count=1, flags=re.M)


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
    }

    # SDC VIEWS
    corner, command = args.corner_session
    pair = f"{args.modes[0]}_{corner}"
    view = open(os.path.join(views, f"{top}_{pair}.sdc")).read()
    pin = REFERENCE_PIN.search(view).group(1)
    moved = other_register(views, top, pin)
    print(f"self-test: the moved reference pin goes from {pin} to {moved}")
    helper_line = "source /opt/signoff/sdc.tcl\nset_propagated_clock [all_clocks]"
    cases.update({
        "SDC view sourcing the helper again": lambda copy, log: read_again(
            copy, log, top, pair, command, view.replace("set_propagated_clock [all_clocks]", helper_line, 1)),
        "SDC view with a reference pin on another register": lambda copy, log: read_again(
            copy, log, top, pair, command, view.replace(f"{{{pin}}}", f"{{{moved}}}", 1)),
        "SDC view asking the helper for the mean arrival": lambda copy, log: replace(
            copy, f"{top}_{pair}.sdc", re.sub(r"(set rx_clk_edge ).*", r"\1[at_mean_arrival rx_clk]", view, count=1)),
        "SDC view calling an undefined procedure": lambda copy, log: replace(
            copy, f"{top}_{pair}.sdc", view.replace("set_propagated_clock [all_clocks]", "propagate_clocks", 1)),
        "SDC view of the earlier form left in the folder": lambda copy, log: replace(
            copy, f"{top}_{args.modes[0]}.sdc", "source [file join [file dirname [info script]] constraints/ubr_func.sdc]\n"),
        "port slack table without the view's": lambda copy, log: os.remove(os.path.join(log, f"ports_{pair}_view.tsv")),
        "port slack 2 ps off in the view's table": lambda copy, log: replace(
            log, f"ports_{pair}_view.tsv", setup_slack_moved(os.path.join(logs, f"ports_{pair}_view.tsv"), 0.002)),
        "unparsed line in a port slack table": lambda copy, log: replace(
            log, f"ports_{pair}_constraints.tsv",
            open(os.path.join(logs, f"ports_{pair}_constraints.tsv")).read() + "worst slack max 2.424\n"),
    })
    # These two must be caught by the port slacks themselves.
    by_slack = {"SDC view with a reference pin on another register", "port slack 2 ps off in the view's table"}

    status = 0
    for case, damage in cases.items():
        copy_views, copy_logs = damaged_copy(views, logs, args.self_test, re.sub(r"\W+", "_", case))
        damage(copy_views, copy_logs)
        print(f"\nself-test: {case}")
        errors = check(copy_views, copy_logs, args)
        slack_errors = [error for error in errors if "slack of" in error]
        if case in by_slack and not slack_errors:
            print(f"self-test FAILED: no port slack differs with {case}", *errors[:5], sep="\n  ")
            status = 1
        elif errors:
            shown = slack_errors or errors
            print(f"failed as it must, with {len(errors)} findings; the first: {shown[0]}")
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
    parser.add_argument("--corner-session", nargs=2, metavar=("CORNER", "COMMAND"),
                        help="shell command that reads $UBR_SDC at CORNER and writes $UBR_PORT_SLACK, for the self-test")
    args = parser.parse_args()
    if args.self_test and not args.corner_session:
        parser.error("--self-test needs --corner-session to read the damaged SDC views")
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
