#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import functools
import os
import re
import sys
import time

# CELL KINDS
# Names come from the layout's repair and clock steps, masters from the kit.
FILL_MASTER = re.compile(r"^sg13g2_fill_")
MACRO_MASTER = re.compile(r"^RM_IHPSG13_")
FLOP_MASTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE_MASTER = re.compile(r"^sg13g2_[sl]*gcp")
TIE_MASTER = re.compile(r"^sg13g2_tie")
ANTENNA_MASTER = re.compile(r"^sg13g2_antenna")
DECAP_MASTER = re.compile(r"^sg13g2_decap")
DELAY_MASTER = re.compile(r"^sg13g2_dlygate")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload)|_clock_buffer")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|fanout|load_slew|wire|split|input|output|max_cap)\d+$")
CLOCK_PIN = re.compile(r"(^|_)CLK$")
SPARE_NAME = re.compile(r"^spare_")

KINDS = ["flops", "logic", "clock tree", "hold cells", "repair buffers", "tie cells", "antenna cells", "decap cells",
         "spare cells"]
ATTRIBUTED_KINDS = {"logic", "hold cells", "repair buffers", "tie cells"}

# LOGIC CLASSES
# The first class with a matching pattern takes the register group.
LOGIC_CLASSES = [
    ("multipliers and squares", [
        "u_probe.power_beat", "u_probe.r_even_*", "u_probe.r_odd_*",
        "u_slope.c_inner_*", "u_slope.c_outer_*",
        "u_probe.product_?",                                          # shared products of C and R (release 1.1)
        "u_slope.ramp_base_*", "u_slope.rot_angle_*",                 # products with phi
        "u_coef.g_pipe[*].u_pipe.product_*", "u_coef.g_pipe[*].u_pipe.weighted_*",
        "u_coef.g_pipe[*].u_pipe.m",                                  # squared magnitude of G1
        "u_coef.g_pipe[*].u_pipe.w_?_sum",                            # G1 times the reciprocal
        "u_coef.u_noise.partial_*", "u_coef.u_noise.sigma2",
        "g_lane[*].u_lane.w?_y?_s4", "g_lane[*].u_lane.z?_d?_s15", "g_lane[*].u_lane.ramp_upper_s2",
    ]),
    ("CORDIC rows", ["*.u_vec.*", "*.u_rot.*", "*.u_rot_even.*", "*.u_rot_odd.*"]),
    ("adders, compares and accumulators", [
        "*_sum*", "u_track.sum_?", "u_coef.s_i", "u_coef.s_q",
        "u_probe.sum_?", "u_slope.ramp_next",                         # shared sum and ramp accumulator (release 1.1)
        "u_probe.h_q", "u_probe.est_data",                            # sign flips and the probe-B average
        "u_coef.g_pipe[*].u_pipe.l",                                  # ten threshold compares
        "u_coef.g_pipe[*].u_pipe.h2_?", "u_coef.g_pipe[*].u_pipe.g1_?", "u_coef.g_pipe[*].u_pipe.g1_q_negated",
        "u_coef.u_noise.noise", "u_coef.u_noise.tp",
        "u_slope.phi", "u_slope.toff_data", "u_slope.delta_early", "u_slope.theta_early",
        "u_track.error_?", "u_track.vec_?", "u_track.theta", "u_track.omega", "u_track.err",
        "g_lane[*].u_lane.pe_?", "g_lane[*].u_lane.z0_?_s5", "g_lane[*].u_lane.ramp_s3",
        "g_lane[*].u_lane.angle_s4", "g_lane[*].u_lane.offset_s1",
        "u_ctl.burst_count", "u_ctl.format_count",
    ]),
    ("muxes, shifts and read selects", [
        "u_egress.beat_out", "u_egress.fifo_mem", "u_egress.g_entry[*].beat_q",
        "u_ntab.rd_data", "u_ntab.win_rdata", "u_ntab.u_pair_*.din_q", "u_ntab.u_pair_*.addr_q",
        "u_ntab.u_pair_*.fen_q", "u_ntab.u_pair_*.u_bank_?.u_macro",
        "u_bcoef.din_q", "u_bcoef.addr_q", "u_bcoef.u_bank.u_macro", "u_lss.din_q", "u_lss.addr_q",
        "u_lss.u_bank.u_macro",
        "u_ahb.u_h.ahb_hrdata", "u_ahb.u_rx.rsp_rdata", "u_ahb.u_h.cmd_set", "u_ahb.u_h.thresh_q",
        "u_ahb.u_rx.thresh", "u_ahb.u_rx.applied_thresh",
        "u_slope.r_mag", "u_slope.r_mag_early", "u_slope.delta", "u_slope.theta_g", "u_slope.cos_*",
        "u_slope.sin_*",
        "u_coef.g_pipe[*].u_pipe.cf_wdata", "u_coef.g_pipe[*].u_pipe.nt_wdata",
        "u_coef.g_pipe[*].u_pipe.recip_index",
        "g_lane[*].u_lane.d_?_s14",                                   # slicer shifts
        "u_ingress.bt_data", "u_probe.r_?", "u_probe.est_idx", "u_slope.odd_previous",
        "u_ahb.u_h.cmd_wdata", "u_ahb.u_h.cmd_addr", "u_ahb.u_h.rx_addr_q", "u_ahb.u_h.alpha_q",
        "u_ahb.u_rx.win_wdata", "u_ahb.u_rx.win_word", "u_ahb.u_rx.alpha", "u_ahb.u_rx.applied_alpha",
    ]),
]
OTHER_CLASS = "other logic"
SPLIT_UNITS = ("u_coef", "u_slope", "u_track")

CLOCK_GROUP = "(clock)"
UNLOADED_GROUP = "(unloaded)"
SPARES = "spares"
PSEUDO_UNITS = {CLOCK_GROUP: "clock tree", UNLOADED_GROUP: "unloaded"}
TOLERANCE = 0.01


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": None, "size": None, "pins": {}}
                    macros[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macro["size"] = (words[1], words[3].rstrip(";"))
                elif words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                    macro["pins"].setdefault(pin, None)
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and re.sub(r"\[\d+\]$", "", words[1]) == pin:
                    pin = None
    if not macros:
        raise Failure(f"no MACRO in {' '.join(paths)}")
    return macros


# Exact area in nm2, from the SIZE figures in um.
def nm2(size):
    def nanometres(text):
        whole, _, fraction = text.partition(".")
        fraction = fraction.rstrip("0").ljust(3, "0")
        if not whole.isdigit() or not fraction.isdigit() or len(fraction) > 3:
            raise Failure(f"size {text} is not a number of nm")
        return int(whole) * 1000 + int(fraction)
    return nanometres(size[0]) * nanometres(size[1])


# DEF COMPONENTS
def read_components(path):
    components = {}
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        if declared is None:
            raise Failure(f"{path}: no COMPONENTS section")
        statement = ""
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise Failure(f"{path}: cannot parse component line: {line.strip()}")
            placed = any(word in ("PLACED", "FIXED", "COVER", "FIRM") for word in words[3:])
            components[unescape(words[1])] = (words[2], placed)
        else:
            raise Failure(f"{path}: no END COMPONENTS")
        if statement.strip():
            raise Failure(f"{path}: unfinished component: {statement.strip()[:80]}")
    if len(components) != declared:
        raise Failure(f"{path}: {len(components)} components read, the header says {declared}")
    return components


# VERILOG NETLIST
STATEMENT = re.compile(r"(?:[^;\\]+|\\\S+\s)*+;|\s*endmodule\b|\s*\S")
EXPRESSION = re.compile(
    r"\s*(?:\\(\S+)\s|([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?|(\d*)\s*'\s*[bB]\s*([01xXzZ_]+)|([{},]))")
CONNECTION = re.compile(r"\s*\.\s*(\w+)\s*\(((?:[^()\\]+|\\\S+\s)*+)\)\s*(,|$)")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*);\s*$", re.S)


def line_of(text, position):
    return text.count("\n", 0, position) + 1


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", handle.read()), flags=re.S)
        self.path = path
        self.ranges = {}
        self.port_direction = {}
        self.instances = []
        self.aliases = []
        module_seen = False
        ended = False
        for match in STATEMENT.finditer(text):
            statement = match.group(0)
            if not statement.strip():
                continue
            if ended:
                raise Failure(f"{path}:{line_of(text, match.start())}: text after endmodule")
            if not statement.endswith(";"):
                if statement.strip() == "endmodule":
                    ended = True
                    continue
                if ";" not in text[match.start():]:
                    break
                raise Failure(f"{path}:{line_of(text, match.start())}: cannot parse, "
                              f"statement without ';': {text[match.start():match.start() + 80].strip()}")
            position = match.start()
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword == "module":
                if module_seen:
                    raise Failure(f"{path}:{line_of(text, position)}: a second module; the netlist must be flat")
                module_seen = True
                continue
            if not module_seen:
                raise Failure(f"{path}:{line_of(text, position)}: cannot parse, statement before the module")
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(statement, text, position)
            elif keyword == "assign":
                self.assign(statement, text, position)
            else:
                self.instance(statement, text, position)
        if not module_seen or not ended:
            raise Failure(f"{path}: the module does not end (truncated netlist?)")

    def fail(self, text, position, message):
        raise Failure(f"{self.path}:{line_of(text, position)}: {message}")

    def declare(self, statement, text, position):
        match = DECLARATION.match(statement)
        if not match:
            self.fail(text, position, f"cannot parse declaration: {statement.strip()[:80]}")
        kind, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", name):
                self.fail(text, position, f"cannot parse declared name '{name}'")
            name = name.lstrip("\\")
            if msb is not None:
                self.ranges[name] = (int(msb), int(lsb))
            if kind != "wire":
                self.port_direction[name] = kind

    def bits(self, expression, text, position):
        bits = []
        depth = 0
        at = 0
        expression = expression + " "
        while at < len(expression):
            if expression[at:].strip() == "":
                break
            match = EXPRESSION.match(expression, at)
            if not match or match.end() == at:
                self.fail(text, position, f"cannot parse connection '{expression.strip()[:80]}'")
            at = match.end()
            escaped, name, msb, lsb, width, constant, symbol = match.groups()
            if symbol == "{":
                depth += 1
            elif symbol == "}":
                depth -= 1
            elif symbol == ",":
                if depth < 1:
                    self.fail(text, position, f"cannot parse connection '{expression.strip()[:80]}'")
            elif constant is not None:
                digits = constant.replace("_", "")
                bits.extend([None] * (int(width) if width else len(digits)))
            elif escaped is not None:
                bits.append(escaped)
            elif msb is not None:
                high, low = int(msb), int(lsb) if lsb is not None else int(msb)
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            elif name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                bits.append(name)
        if depth != 0:
            self.fail(text, position, f"unbalanced braces in '{expression.strip()[:80]}'")
        return bits

    def assign(self, statement, text, position):
        match = re.match(r"\s*assign\s+(.*?)\s*=\s*(.*?)\s*;\s*$", statement, re.S)
        if not match:
            self.fail(text, position, f"cannot parse assign: {statement.strip()[:80]}")
        left = self.bits(match.group(1), text, position)
        right = self.bits(match.group(2), text, position)
        if len(left) != len(right):
            self.fail(text, position, "assign with unequal widths")
        self.aliases.extend(zip(left, right))

    def instance(self, statement, text, position):
        match = INSTANCE.match(statement)
        if not match:
            self.fail(text, position, f"cannot parse instance: {statement.strip()[:80]}")
        master, name, body = match.groups()
        connections = []
        at = 0
        body = body.strip()
        while at < len(body):
            connection = CONNECTION.match(body, at)
            if not connection or connection.end() == at:
                self.fail(text, position, f"cannot parse the connections of {name.strip()}: {body[at:at + 60]}")
            at = connection.end()
            connections.append((connection.group(1), self.bits(connection.group(2), text, position)))
        self.instances.append((name.strip().lstrip("\\"), master, connections))


# NAMES
def register_group(name):
    group = re.sub(r"\$_[A-Za-z0-9]+(_[A-Za-z0-9]+)*_$", "", name)
    return re.sub(r"(\[\d+\])+$", "", group)


def unit_of(group):
    if group in PSEUDO_UNITS:
        return PSEUDO_UNITS[group]
    if group.startswith("port "):
        return "ports"
    if group.startswith("clock gate "):
        return "clock tree"
    return group.split(".", 1)[0]


def part_of(group):
    levels = group.split(".")
    return levels[1] if len(levels) >= 3 else "rest"


@functools.cache
def logic_class(group):
    for name, patterns in LOGIC_CLASSES:
        if any(fnmatch.fnmatchcase(group, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns):
            return name
    return OTHER_CLASS


# ANALYSIS
def analyse(netlist, components, lefs):
    total_nm2 = 0
    kind_of = {}
    area_of = {}

    def size(master):
        macro = lefs.get(master)
        if macro is None or macro["size"] is None:
            raise Failure(f"master {master} has no size in the LEF files")
        return nm2(macro["size"])

    # Placed cells
    netlist_names = set()
    for name, master, _ in netlist.instances:
        if name in netlist_names:
            raise Failure(f"instance {name} appears twice in the netlist")
        netlist_names.add(name)
        size(master)
        if name not in components:
            raise Failure(f"netlist instance {name} ({master}) is not in the DEF")
        if components[name][0] != master:
            raise Failure(f"instance {name} is {master} in the netlist and {components[name][0]} in the DEF")
    for name, (master, placed) in components.items():
        if FILL_MASTER.match(master) or MACRO_MASTER.match(master):
            size(master)
            continue
        if not placed:
            raise Failure(f"cell {name} ({master}) is not placed")
        area_of[name] = size(master)
        total_nm2 += area_of[name]
        if name not in netlist_names:
            if ANTENNA_MASTER.match(master) or "ANTENNACELL" in (lefs[master]["class"] or ""):
                kind_of[name] = "antenna cells"
            elif DECAP_MASTER.match(master):
                kind_of[name] = "decap cells"
            else:
                raise Failure(f"DEF cell {name} ({master}) is not in the netlist and is no physical-only cell")

    # Connectivity
    alias = {}

    def find(net):
        while net in alias:
            net = alias[net]
        return net
    for left, right in netlist.aliases:
        if left is not None and right is not None and find(left) != find(right):
            alias[find(left)] = find(right)

    drivers = {}
    loads = collections.defaultdict(list)
    inputs_of = {}
    outputs_of = {}
    role = {}
    for name, master, connections in netlist.instances:
        macro = lefs[master]
        inputs = []
        outputs = []
        for pin, bits in connections:
            direction = macro["pins"].get(pin)
            if direction is None:
                raise Failure(f"pin {pin} of {name} ({master}) has no direction in the LEF")
            for bit in bits:
                if bit is None:
                    continue
                net = find(bit)
                if direction == "OUTPUT":
                    if net in drivers:
                        raise Failure(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                    drivers[net] = (name, pin)
                    outputs.append(net)
                elif direction == "INPUT":
                    loads[net].append((name, pin))
                    inputs.append(net)
        inputs_of[name] = inputs
        outputs_of[name] = outputs
        if MACRO_MASTER.match(master):
            role[name] = "macro"
        elif CLOCK_GATE_MASTER.match(master):
            role[name] = "gate"
        elif FLOP_MASTER.match(master):
            role[name] = "flop"
        else:
            role[name] = "cell"
    for port, direction in netlist.port_direction.items():
        if port in netlist.ranges:
            high, low = netlist.ranges[port]
            step = -1 if high >= low else 1
            bits = [f"{port}[{index}]" for index in range(high, low + step, step)]
        else:
            bits = [port]
        for bit in bits:
            net = find(bit)
            if direction == "input":
                drivers.setdefault(net, ("port", port))
            elif direction == "output":
                loads[net].append(("port", port))

    # Kinds
    # Spare cells are a kind of their own, whatever their master, with the flops, logic and the
    # rest (ties, buffers, delay cells) told apart for the unit table.
    spare_column = {}
    for name, master, _ in netlist.instances:
        if role[name] == "macro":
            continue
        if SPARE_NAME.match(name):
            kind = "spare cells"
            spare_column[name] = 0 if role[name] == "flop" else \
                2 if TIE_MASTER.match(master) or master.startswith("sg13g2_buf_") or DELAY_MASTER.match(master) else 1
        elif CLOCK_NAME.search(name) or role[name] == "gate":
            kind = "clock tree"
        elif TIE_MASTER.match(master):
            kind = "tie cells"
        elif role[name] == "flop":
            kind = "flops"
        elif ANTENNA_MASTER.match(master):
            kind = "antenna cells"
        elif DECAP_MASTER.match(master):
            kind = "decap cells"
        elif HOLD_NAME.match(name) or DELAY_MASTER.match(master):
            kind = "hold cells"
        elif REPAIR_NAME.match(name):
            kind = "repair buffers"
        else:
            kind = "logic"
        kind_of[name] = kind

    def is_clock_load(load):
        owner, pin = load
        if owner == "port":
            return False
        if role[owner] != "cell":
            return CLOCK_PIN.search(pin) is not None
        return kind_of[owner] == "clock tree"

    # A buffer or inverter that reaches clock pins only belongs to the clock tree, whatever its name.
    changed = True
    while changed:
        changed = False
        for name, master, _ in netlist.instances:
            if role[name] != "cell" or kind_of[name] == "clock tree" or not BUFFER_MASTER.match(master):
                continue
            sinks = [load for net in outputs_of[name] for load in loads.get(net, [])]
            if sinks and all(is_clock_load(load) for load in sinks):
                kind_of[name] = "clock tree"
                changed = True

    # Register groups of the endpoints
    group_index = {}
    group_names = []

    def group_id(group):
        if group not in group_index:
            group_index[group] = len(group_names)
            group_names.append(group)
        return group_index[group]
    clock_id = group_id(CLOCK_GROUP)
    unloaded_id = group_id(UNLOADED_GROUP)
    # Spare flops form one group, which takes the logic on their scan and enable pins.
    flop_group = {}
    for name in netlist_names:
        if role[name] == "flop":
            flop_group[name] = group_id(SPARES if SPARE_NAME.match(name) else register_group(name))
        elif role[name] == "macro":
            flop_group[name] = group_id(name)
        elif role[name] == "gate":
            flop_group[name] = group_id(f"clock gate {name}")

    attributed = [name for name in netlist_names if role[name] == "cell" and kind_of[name] in ATTRIBUTED_KINDS]
    attributed_set = set(attributed)

    # A tie cell on a clock pin (the macros' BIST clock) belongs to the pin's owner.
    def contribution(load, tie):
        owner, pin = load
        if owner == "port":
            return {group_id(f"port {pin}"): 1.0}
        if role[owner] != "cell" and (tie or not is_clock_load(load)):
            return {flop_group[owner]: 1.0}
        if is_clock_load(load):
            return {clock_id: 1.0}
        return None

    # Reverse topological walk
    pending = {}
    for name in attributed:
        pending[name] = sum(1 for net in outputs_of[name] for load in loads.get(net, [])
                            if load[0] in attributed_set)
    share = {}
    ready = collections.deque(name for name in attributed if pending[name] == 0)
    broken = 0
    remaining = set(attributed)

    def settle(name):
        total = collections.defaultdict(float)
        count = 0
        tie = kind_of[name] == "tie cells"
        for net in outputs_of[name]:
            for load in loads.get(net, []):
                part = share.get(load[0]) if load[0] in attributed_set else contribution(load, tie)
                if part is None:
                    continue
                for group, value in part.items():
                    total[group] += value
                count += 1
        if count == 0:
            share[name] = {unloaded_id: 1.0}
        else:
            share[name] = {group: value / count for group, value in total.items()}
        remaining.discard(name)
        for net in inputs_of[name]:
            driver = drivers.get(net)
            if driver and driver[0] in remaining:
                pending[driver[0]] -= 1
                if pending[driver[0]] == 0:
                    ready.append(driver[0])

    while remaining:
        while ready:
            name = ready.popleft()
            if name in remaining:
                settle(name)
        if remaining:
            # A loop through cells: settle one cell from the loads known so far.
            broken += 1
            name = min(remaining, key=lambda cell: (pending[cell], cell))
            settle(name)

    # Tie cells by the pins they hold
    ties = collections.defaultdict(lambda: [0, 0])
    tied_flops = [0, 0]
    for name, master, _ in netlist.instances:
        if kind_of.get(name) != "tie cells":
            continue
        pins = set()
        for net in outputs_of[name]:
            for owner, pin in loads.get(net, []):
                if owner == "port":
                    pins.add("output port")
                elif role[owner] == "cell":
                    pins.add("cell input")
                else:
                    pins.add(f"{role[owner]} {pin}")
                    if role[owner] == "flop" and pin == "D":
                        tied_flops[0] += 1
                        tied_flops[1] += area_of[owner]
        key = ", ".join(sorted(pins)) or "nothing"
        ties[key][0] += 1
        ties[key][1] += area_of[name]

    return {
        "total_nm2": total_nm2,
        "ties": dict(ties),
        "tied_flops": tied_flops,
        "kind_of": kind_of,
        "area_of": area_of,
        "flop_group": flop_group,
        "group_names": group_names,
        "share": share,
        "broken": broken,
        "spare_column": spare_column,
    }


# TABLES
def summarise(result):
    total = result["total_nm2"] / 1e6
    kind_of = result["kind_of"]
    area_of = result["area_of"]
    group_names = result["group_names"]

    kinds = {kind: [0, 0] for kind in KINDS}
    for name, area in area_of.items():
        kinds[kind_of[name]][0] += 1
        kinds[kind_of[name]][1] += area

    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    parts = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    classes = collections.defaultdict(lambda: [0.0, 0.0])
    for name, area in area_of.items():
        kind = kind_of[name]
        area = area / 1e6
        if kind == "flops":
            group = group_names[result["flop_group"][name]]
            units[unit_of(group)][0] += area
            parts[(unit_of(group), part_of(group))][0] += area
            groups[group][0] += 1
            groups[group][1] += area
        elif kind in ATTRIBUTED_KINDS:
            column = 1 if kind == "logic" else 2
            for group_id, fraction in result["share"][name].items():
                group = group_names[group_id]
                units[unit_of(group)][column] += area * fraction
                parts[(unit_of(group), part_of(group))][column] += area * fraction
                groups[group][column + 1] += area * fraction
                if kind == "logic":
                    classes[logic_class(group)][0] += fraction
                    classes[logic_class(group)][1] += area * fraction
        elif kind == "spare cells":
            units[SPARES][result["spare_column"][name]] += area
        else:
            units[kind][2] += area

    # Sums
    checks = [
        ("units", sum(sum(row) for row in units.values())),
        ("kinds", sum(row[1] for row in kinds.values()) / 1e6),
        ("logic classes", sum(row[1] for row in classes.values()) + kinds["flops"][1] / 1e6
         + sum(kinds[kind][1] for kind in KINDS if kind not in ("flops", "logic")) / 1e6),
        ("groups", sum(row[1] + row[2] + row[3] for row in groups.values())
         + sum(kinds[kind][1] for kind in KINDS if kind not in ATTRIBUTED_KINDS and kind != "flops") / 1e6),
    ]
    for label, value in checks:
        if abs(value - total) > TOLERANCE:
            raise Failure(f"the {label} add up to {value:.4f} um2, the cell area is {total:.4f} um2")
    return total, kinds, units, parts, groups, classes


def percent(value, total):
    return f"{100.0 * value / total:.2f}"


def render(rows, header, right=None):
    right = right if right is not None else set(range(1, len(header)))
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]

    def line(row):
        return "  ".join(str(cell).rjust(widths[column]) if column in right else str(cell).ljust(widths[column])
                         for column, cell in enumerate(row)).rstrip()
    rule = "  ".join("-" * width for width in widths)
    return "\n".join([line(header), rule] + [line(row) for row in rows]) + "\n"


def report(result, total, kinds, units, parts, groups, classes, top, layout, seconds):
    text = []
    tsv = {}
    area = lambda value: f"{value:,.0f}"

    # By unit
    trailing = (SPARES, "ports", "unloaded", "clock tree", "antenna cells", "decap cells")
    order = sorted((unit for unit in units if unit not in trailing), key=lambda unit: -sum(units[unit]))
    order += [unit for unit in trailing if unit in units]
    header = ["unit", "flops", "logic", "buffers, hold, ties", "total", "% of cells"]
    rows = []
    tsv["units"] = [["unit", "flops_um2", "logic_um2", "buffers_hold_ties_um2", "total_um2", "percent"]]
    for unit in order:
        flops, logic, other = units[unit]
        rows.append([unit, area(flops), area(logic), area(other), area(flops + logic + other),
                     percent(flops + logic + other, total)])
        tsv["units"].append([unit, f"{flops:.3f}", f"{logic:.3f}", f"{other:.3f}", f"{flops + logic + other:.3f}",
                             percent(flops + logic + other, total)])
    sums = [sum(units[unit][column] for unit in units) for column in range(3)]
    rows.append(["total", area(sums[0]), area(sums[1]), area(sums[2]), area(sum(sums)), "100.00"])
    text.append(f"Standard-cell area by unit, {area(total)} um2 (flops, clock tree, spare and antenna cells exact, the rest by fan-out)\n")
    text.append(render(rows, header))

    # Second level
    rows = []
    tsv["parts"] = [["part"] + tsv["units"][0][1:]]
    for unit in SPLIT_UNITS:
        for (owner, part), (flops, logic, other) in sorted(parts.items(),
                                                            key=lambda item: (item[0][1] == "rest", -sum(item[1]))):
            if owner == unit:
                label = f"{unit}.{part}" if part != "rest" else f"{unit} rest"
                rows.append([label, area(flops), area(logic), area(other), area(flops + logic + other),
                             percent(flops + logic + other, total)])
                tsv["parts"].append([label, f"{flops:.3f}", f"{logic:.3f}", f"{other:.3f}",
                                     f"{flops + logic + other:.3f}", percent(flops + logic + other, total)])
    text.append("\nSecond level\n")
    text.append(render(rows, ["part"] + header[1:]))

    # By kind
    header = ["kind", "cells", "area", "% of cells"]
    rows = []
    tsv["kinds"] = [["kind", "cells", "area_um2", "percent"]]
    for kind in KINDS:
        count, value = kinds[kind]
        if count == 0 and kind in ("decap cells", "spare cells"):
            continue
        rows.append([kind, f"{count:,}", area(value / 1e6), percent(value / 1e6, total)])
        tsv["kinds"].append([kind, str(count), f"{value / 1e6:.3f}", percent(value / 1e6, total)])
        if kind == "logic":
            for name in [name for name, _ in LOGIC_CLASSES] + [OTHER_CLASS]:
                count, value = classes.get(name, (0.0, 0.0))
                rows.append([f"  {name}", f"{count:,.0f}", area(value), percent(value, total)])
                tsv["kinds"].append([f"logic: {name}", f"{count:.1f}", f"{value:.3f}", percent(value, total)])
    rows.append(["total", f"{sum(row[0] for row in kinds.values()):,}", area(total), "100.00"])
    text.append("\nStandard-cell area by kind (logic classes by fan-out)\n")
    text.append(render(rows, header))

    # Register groups
    header = ["register group", "class", "flops", "logic", "buffers, hold, ties"]
    tsv["groups"] = [["group", "unit", "class", "flops", "flops_um2", "logic_um2", "buffers_hold_ties_um2"]]
    ranked = sorted(groups.items(), key=lambda item: (-item[1][2], item[0]))
    for group, (count, flops, logic, other) in ranked:
        tsv["groups"].append([group, unit_of(group), logic_class(group), str(count), f"{flops:.3f}", f"{logic:.3f}",
                              f"{other:.3f}"])
    rows = [[group, logic_class(group), f"{count:,}", area(logic), area(other)]
            for group, (count, flops, logic, other) in ranked[:top]]
    text.append(f"\nTop {top} register groups by logic area (by fan-out)\n")
    text.append(render(rows, header, right={2, 3, 4}))

    others = [(group, values) for group, values in ranked if logic_class(group) == OTHER_CLASS and values[2] > 0]
    other_total = sum(values[2] for _, values in others)
    text.append(f"\nGroups in '{OTHER_CLASS}' that carry logic: {len(others)}, {area(other_total)} um2\n")
    text.append(render([[group, area(values[2])] for group, values in others], ["register group", "logic"]))

    rows = [[pins, f"{count:,}", area(value / 1e6)]
            for pins, (count, value) in sorted(result["ties"].items(), key=lambda item: -item[1][0])]
    text.append("\nTie cells by the pins they hold\n")
    text.append(render(rows, ["pins", "cells", "area"]))
    count, value = result["tied_flops"]
    text.append(f"flops with a tied D input: {count:,}, {area(value / 1e6)} um2\n")

    text.append(f"\nlayout {layout}\n")
    text.append(f"cells {sum(row[0] for row in kinds.values()):,}, cell area {total:,.3f} um2, "
                f"units, kinds, logic classes and groups each within {TOLERANCE} um2 of it\n")
    if result["broken"]:
        text.append(f"loops broken in the walk: {result['broken']}\n")
    text.append(f"area breakdown: {seconds:.0f} s\n")
    return "".join(text), tsv


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="folder for the TSV files and the table")
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--expect-total", type=float, help="cell area in um2 that the total must round to")
    args = parser.parse_args()

    start = time.time()
    try:
        lefs = read_lefs(args.lef)
        components = read_components(args.def_file)
        netlist = Netlist(args.netlist)
        result = analyse(netlist, components, lefs)
        total, kinds, units, parts, groups, classes = summarise(result)
        if args.expect_total is not None and round(total) != round(args.expect_total):
            raise Failure(f"the cell area is {total:,.3f} um2, not {args.expect_total:,.0f} um2")
    except Failure as error:
        print(f"area_breakdown: FAIL {error}", file=sys.stderr)
        return 1
    except (OSError, ValueError) as error:
        print(f"area_breakdown: FAIL {error}", file=sys.stderr)
        return 1
    text, tsv = report(result, total, kinds, units, parts, groups, classes, args.top,
                       os.path.dirname(args.def_file), time.time() - start)
    os.makedirs(args.out, exist_ok=True)
    for name, rows in tsv.items():
        with open(os.path.join(args.out, f"{name}.tsv"), "w") as handle:
            handle.write("".join("\t".join(row) + "\n" for row in rows))
    with open(os.path.join(args.out, "area.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
