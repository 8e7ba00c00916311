#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import math
import os
import re
import sys
import time

import area_breakdown as area
from area_breakdown import Failure, render

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01
# The sign-off table sums each row in single precision.
ROW_TOLERANCE = 1e-6

UNITS = ["u_slope", "u_probe", "g_lane[0]", "g_lane[1]", "u_egress", "u_ntab", "u_coef", "u_ahb", "u_track",
         "u_ingress", "u_ctl", "u_bcoef", "u_lss", "u_rst"]
UNIT_LABELS = {"g_lane[0]": "g_lane[0].u_lane", "g_lane[1]": "g_lane[1].u_lane"}
REST = "rest"
PORTS = "output ports"
UNLOADED = "unloaded"
CLOCK_PINS = "logic on clock pins"
PHYSICAL = "fill and antenna cells"
PSEUDO_UNITS = (area.SPARES, PORTS, CLOCK_PINS, UNLOADED, PHYSICAL)
KINDS = ["flops", "clock gates", "clock tree", "other logic", "SRAMs"]
PHYSICAL_MASTER = re.compile(r"^sg13g2_(fill|decap|antenna)")
SRAM_BUFFER_NAME = re.compile(r"_clock_buffer\d*$")

# Sign-off figures against the kinds that make them up
FIGURES = [
    ("clock_power_mw", ["clock tree", "clock gates"]),
    ("sequential_power_mw", ["flops"]),
    ("combinational_power_mw", ["other logic", "physical"]),
    ("macro_power_mw", ["SRAMs"]),
    ("pad_power_mw", []),
]


def mw(value):
    return f"{value * 1e3:,.3f}"


# POWER TABLE
def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise Failure(f"{path}:1: the header is not {' '.join(TABLE_HEADER)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_HEADER) or not fields[0] or not fields[1]:
                raise Failure(f"{path}:{number}: cannot parse row, {len(fields)} columns: {line.strip()[:80]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse row, not a number: {line.strip()[:80]}") from None
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: cannot parse row, not a finite number: {line.strip()[:80]}")
            internal, switching, leakage, total = values
            if abs(total - (internal + switching + leakage)) > ROW_TOLERANCE * abs(total) + 1e-15:
                raise Failure(f"{path}:{number}: total_w of {fields[0]} is not the sum of its parts")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Failure(f"{path}: no instance")
    return rows


# SIGN-OFF RUN
def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("power")
    if check is None:
        raise Failure(f"{path}: the run has no power check")
    figures = {}
    for name in ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"] + \
            [figure for figure, _ in FIGURES]:
        value = check.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            raise Failure(f"{path}: the power check has no figure {name}")
        figures[name] = float(value)
    return report, check, figures


def check_layout(report, def_path):
    digest = hashlib.sha256()
    with open(def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    if digest.hexdigest() not in report.get("inputs", {}).values():
        raise Failure(f"{def_path} is not the layout that the run judged (no input of the run has its checksum)")


# CLASSIFICATION
def classify_masters(rows, lefs):
    for name, (master, _) in rows.items():
        if master not in lefs:
            raise Failure(f"cannot classify cell {master} of {name}: it is in none of the LEF files")
        if not (area.MACRO_MASTER.match(master) or master.startswith("sg13g2_")):
            raise Failure(f"cannot classify cell {master} of {name}: neither a kit cell nor an SRAM")


def match_instances(rows, netlist, components):
    masters = {name: master for name, master, _ in netlist.instances}
    missing = sorted(name for name in masters if name not in rows)
    if missing:
        raise Failure(f"netlist instance {missing[0]} is not in the power table ({len(missing)} in all)")
    for name, (master, _) in rows.items():
        if name in masters:
            if masters[name] != master:
                raise Failure(f"instance {name} is {master} in the power table and {masters[name]} in the netlist")
        elif name not in components or not PHYSICAL_MASTER.match(master):
            raise Failure(f"instance {name} ({master}) is in the power table but not in the netlist")
        elif components[name][0] != master:
            raise Failure(f"instance {name} is {master} in the power table and {components[name][0]} in the DEF")


# CLOCK TREES
def connectivity(netlist, lefs):
    alias = {}

    def find(net):
        while net in alias:
            net = alias[net]
        return net
    for left, right in netlist.aliases:
        if left is not None and right is not None and find(left) != find(right):
            alias[find(left)] = find(right)
    loads = collections.defaultdict(list)
    outputs = {}
    for name, master, connections in netlist.instances:
        outputs[name] = []
        for pin, bits in connections:
            direction = lefs[master]["pins"].get(pin)
            for bit in bits:
                if bit is None:
                    continue
                if direction == "OUTPUT":
                    outputs[name].append(find(bit))
                elif direction == "INPUT":
                    loads[find(bit)].append((name, pin))
    return find, loads, outputs


def trace_clocks(netlist, lefs, clocks, unit_of_sink):
    find, loads, outputs = connectivity(netlist, lefs)
    masters = {name: master for name, master, _ in netlist.instances}
    tree = {}
    sinks = {}
    order = []
    for clock in clocks:
        if clock not in netlist.port_direction:
            raise Failure(f"clock {clock} is no port of the netlist")
        pending = [(find(clock), None)]
        while pending:
            net, gate = pending.pop()
            for owner, pin in loads.get(net, []):
                master = masters[owner]
                if area.BUFFER_MASTER.match(master) or (area.CLOCK_GATE_MASTER.match(master) and pin == "CLK"):
                    if owner in tree:
                        raise Failure(f"{owner} is reached twice in the clock trees ({tree[owner][0]} and {clock})")
                    is_gate = area.CLOCK_GATE_MASTER.match(master) is not None
                    tree[owner] = (clock, gate, is_gate)
                    order.append(owner)
                    pending.extend((output, owner if is_gate else gate) for output in outputs[owner])
                elif area.CLOCK_PIN.search(pin) and (area.FLOP_MASTER.match(master) or area.MACRO_MASTER.match(master)):
                    if owner in sinks:
                        raise Failure(f"{owner} is clocked from two clock nets")
                    sinks[owner] = (clock, gate)
                else:
                    raise Failure(f"clock {clock} reaches pin {pin} of {owner} ({master}), which is no buffer, "
                                  f"inverter, clock gate or clock pin")

    # Units below each tree cell, leaves first
    below = {}
    for name in reversed(order):
        units = collections.Counter()
        for net in outputs[name]:
            for owner, _ in loads.get(net, []):
                if owner in tree:
                    units.update(below[owner])
                elif owner in sinks:
                    units[unit_of_sink(owner)] += 1
        below[name] = units

    for name, master, _ in netlist.instances:
        if area.CLOCK_NAME.search(name) and name not in tree:
            raise Failure(f"{name} ({master}) is named as a clock tree cell but is on no clock net from "
                          f"{' or '.join(clocks)}")
        if area.FLOP_MASTER.match(master) and name not in sinks:
            raise Failure(f"flop {name} is clocked from none of {' or '.join(clocks)}")
    return tree, sinks, below


# BREAKDOWN
def unit_label(unit):
    return UNIT_LABELS.get(unit, unit)


def analyse(rows, netlist, components, lefs, clocks):
    result = area.analyse(netlist, components, lefs)
    group_names = result["group_names"]
    flop_group = result["flop_group"]
    masters = {name: master for name, master, _ in netlist.instances}

    def unit_of_sink(name):
        if area.MACRO_MASTER.match(masters[name]):
            return area.unit_of(name)
        return area.unit_of(group_names[flop_group[name]])
    tree, sinks, below = trace_clocks(netlist, lefs, clocks, unit_of_sink)

    # Shares of a cell among units
    def sink_share(name):
        units = below[name]
        count = sum(units.values())
        if count == 0:
            return {UNLOADED: 1.0}
        return {unit: value / count for unit, value in units.items()}

    def group_share(group):
        unit = area.unit_of(group)
        if group.startswith("clock gate "):
            return sink_share(group[len("clock gate "):])
        if unit == "ports":
            return {PORTS: 1.0}
        if unit == "unloaded":
            return {UNLOADED: 1.0}
        if unit == "clock tree":
            return {CLOCK_PINS: 1.0}
        return {unit: 1.0}

    power = collections.defaultdict(float)          # (unit, kind) -> W
    flop_counts = collections.Counter()
    kind_cells = collections.Counter()
    kind_power = collections.defaultdict(float)
    group_power = collections.defaultdict(lambda: [0, 0.0, 0.0])
    macros = []
    for name, (master, values) in rows.items():
        total = values[3]
        if name not in masters:
            kind, share = "physical", {PHYSICAL: 1.0}
        elif area.MACRO_MASTER.match(master):
            kind, share = "SRAMs", {area.unit_of(name): 1.0}
            macros.append((name, master, values))
        elif name in tree:
            kind = "clock gates" if tree[name][2] else "clock tree"
            share = sink_share(name)
        elif area.FLOP_MASTER.match(master):
            kind = "flops"
            group = group_names[flop_group[name]]
            share = {area.unit_of(group): 1.0}
            group_power[group][0] += 1
            group_power[group][1] += total
        elif result["kind_of"].get(name) == "spare cells":
            kind, share = "other logic", {area.SPARES: 1.0}
        elif result["kind_of"].get(name) in area.ATTRIBUTED_KINDS:
            kind = "other logic"
            share = collections.defaultdict(float)
            for group_id, fraction in result["share"][name].items():
                group = group_names[group_id]
                group_power[group][2] += total * fraction
                for unit, part in group_share(group).items():
                    share[unit] += fraction * part
        elif result["kind_of"].get(name) in ("antenna cells", "decap cells"):
            kind, share = "physical", {PHYSICAL: 1.0}
        else:
            raise Failure(f"cannot classify {name} ({master}): {result['kind_of'].get(name)} off the clock nets")
        kind_cells[kind] += 1
        kind_power[kind] += total
        for unit, fraction in share.items():
            power[(unit, kind if kind != "physical" else "other logic")] += total * fraction
        if kind == "flops":
            flop_counts[next(iter(share))] += 1

    # Clock subtrees
    subtrees = collections.defaultdict(lambda: {"gate": 0.0, "cells": 0, "tree": 0.0, "flops": 0, "flop_power": 0.0,
                                                "srams": 0, "sram_power": 0.0, "units": collections.Counter(),
                                                "sram_buffers": [0, 0.0]})
    for name, (clock, gate, is_gate) in tree.items():
        total = rows[name][1][3]
        if is_gate:
            subtrees[(clock, name)]["gate"] += total
        else:
            entry = subtrees[(clock, gate)]
            entry["cells"] += 1
            entry["tree"] += total
            if SRAM_BUFFER_NAME.search(name):
                entry["sram_buffers"][0] += 1
                entry["sram_buffers"][1] += total
    for name, (clock, gate) in sinks.items():
        entry = subtrees[(clock, gate)]
        total = rows[name][1][3]
        if area.MACRO_MASTER.match(masters[name]):
            entry["srams"] += 1
            entry["sram_power"] += total
        else:
            entry["flops"] += 1
            entry["flop_power"] += total
        entry["units"][unit_of_sink(name)] += 1

    return {
        "power": power, "flop_counts": flop_counts, "kind_cells": kind_cells, "kind_power": kind_power,
        "groups": group_power, "macros": macros, "subtrees": subtrees, "clocks": clocks,
        "broken": result["broken"],
    }


def check_totals(rows, figures, result):
    columns = [sum(values[column] for _, values in rows.values()) * 1e3 for column in range(4)]
    for label, value, figure in [("internal power", columns[0], "internal_power_mw"),
                                 ("switching power", columns[1], "switching_power_mw"),
                                 ("leakage power", columns[2], "leakage_power_mw"),
                                 ("power", columns[3], "power_mw")]:
        if abs(value - figures[figure]) > TOLERANCE_MW:
            raise Failure(f"the table's {label} adds up to {value:.4f} mW, the run reports {figures[figure]:.4f} mW")
    table_sum = sum(result["power"].values()) * 1e3
    if abs(table_sum - figures["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"the breakdown adds up to {table_sum:.4f} mW, the run reports {figures['power_mw']:.4f} mW")
    return table_sum


# TABLES
def report(result, figures, check, table_sum, top, sources, seconds):
    text = []
    tsv = {}
    power = result["power"]
    total = figures["power_mw"] / 1e3

    def percent(value):
        return f"{100.0 * value / total:.1f}" if total else "-"

    # By unit and kind
    units = sorted({unit for unit, _ in power})
    named = [unit for unit in UNITS if unit in units]
    others = sorted(unit for unit in units if unit not in UNITS and unit not in PSEUDO_UNITS)
    trailing = [unit for unit in PSEUDO_UNITS if unit in units]
    named.sort(key=lambda unit: -sum(power[(unit, kind)] for kind in KINDS))
    header = ["unit", "flops", "flops mW", "gates mW", "clock tree mW", "other logic mW", "SRAMs mW", "total mW", "%"]
    tsv["units"] = [["unit", "flops", "flops_mw", "clock_gates_mw", "clock_tree_mw", "other_logic_mw", "srams_mw",
                     "total_mw"]]
    table = []

    def add(label, unit_list):
        values = [sum(power[(unit, kind)] for unit in unit_list) for kind in KINDS]
        count = sum(result["flop_counts"][unit] for unit in unit_list)
        table.append([label, f"{count:,}"] + [mw(value) for value in values] + [mw(sum(values)),
                                                                              percent(sum(values))])
        tsv["units"].append([label, str(count)] + [f"{value * 1e3:.6f}" for value in values + [sum(values)]])
    for unit in named:
        add(unit_label(unit), [unit])
    if others:
        add(f"{REST} ({', '.join(others)})", others)
    for unit in trailing:
        add(unit, [unit])
    add("total", units)
    text.append(f"Power by unit and kind, {figures['power_mw']:.3f} mW\n")
    text.append(render(table, header))
    text.append("Every cell's power is the sign-off table's own. The clock tree and the clock gates are shared\n"
                "among units by the flops and SRAMs that they clock. Other logic is shared by fan-out, as in the\n"
                "area breakdown, among the register groups, SRAM inputs and output ports that each cell reaches,\n"
                "in proportion to its loads. Logic on a clock gate's enable goes with the gate's flops. Logic that\n"
                "reaches output ports or clock pins, and cells that reach nothing, stand in rows of their own.\n")
    if area.SPARES in units:
        text.append("Spare cells stand in a row of their own too, with their flops' share of the clock tree and the\n"
                    "logic on the flops' scan and enable pins.\n")

    # By kind
    header = ["kind", "cells", "mW", "%"]
    tsv["kinds"] = [["kind", "cells", "mw"]]
    table = []
    for kind in KINDS + ["physical"]:
        count, value = result["kind_cells"][kind], result["kind_power"][kind]
        label = PHYSICAL if kind == "physical" else kind
        table.append([label, f"{count:,}", mw(value), percent(value)])
        tsv["kinds"].append([label, str(count), f"{value * 1e3:.6f}"])
    table.append(["total", f"{sum(result['kind_cells'].values()):,}", mw(sum(result["kind_power"].values())), "100.0"])
    text.append("\nPower by kind\n")
    text.append(render(table, header))

    # Against the sign-off figures
    header = ["sign-off figure", "sign-off mW", "kinds here", "mW here", "difference mW"]
    tsv["figures"] = [["figure", "signoff_mw", "kinds", "breakdown_mw"]]
    table = []
    for figure, kinds in FIGURES + [("power_mw", KINDS + ["physical"])]:
        value = sum(result["kind_power"][kind] for kind in kinds) * 1e3
        label = ", ".join(PHYSICAL if kind == "physical" else kind for kind in kinds) or "none"
        if figure == "power_mw":
            label = "all"
        table.append([figure, f"{figures[figure]:,.3f}", label, f"{value:,.3f}", f"{value - figures[figure]:+.3f}"])
        tsv["figures"].append([figure, f"{figures[figure]:.6f}", label, f"{value:.6f}"])
    text.append("\nKinds against the sign-off figures (clock_power_mw holds every cell that drives a clock net,\n"
                "the clock gates included)\n")
    text.append(render(table, header, right={1, 3, 4}))

    # Clock trees
    header = ["subtree", "gate mW", "tree cells", "tree mW", "flops", "flops mW", "SRAMs", "SRAMs mW", "total mW",
              "flops and SRAMs by unit"]
    tsv["clock"] = [["clock", "subtree", "gate_mw", "tree_cells", "tree_mw", "flops", "flops_mw", "srams", "srams_mw",
                     "total_mw", "units"]]
    text.append("\nClock trees by gate and subtree (the tree of a gate ends at the next gate below it)\n")
    for clock in result["clocks"]:
        keys = sorted((key for key in result["subtrees"] if key[0] == clock),
                      key=lambda key: (key[1] is not None, key[1] or ""))
        table = []
        sums = [0.0, 0, 0.0, 0, 0.0, 0, 0.0]
        notes = []
        for key in keys:
            entry = result["subtrees"][key]
            label = key[1] or "ungated"
            values = [entry["gate"], entry["cells"], entry["tree"], entry["flops"], entry["flop_power"],
                      entry["srams"], entry["sram_power"]]
            sums = [left + right for left, right in zip(sums, values)]
            overall = entry["gate"] + entry["tree"] + entry["flop_power"] + entry["sram_power"]
            units = ", ".join(f"{unit_label(unit)} {count:,}" for unit, count in entry["units"].most_common())
            table.append([label, mw(entry["gate"]) if key[1] else "-", f"{entry['cells']:,}", mw(entry["tree"]),
                          f"{entry['flops']:,}", mw(entry["flop_power"]), str(entry["srams"]),
                          mw(entry["sram_power"]), mw(overall), units])
            tsv["clock"].append([clock, label] + [f"{value * 1e3:.6f}" if isinstance(value, float) else str(value)
                                                  for value in values + [overall]]
                                + ["; ".join(f"{unit_label(unit)} {count}" for unit, count in entry["units"].items())])
            count, value = entry["sram_buffers"]
            if count:
                notes.append(f"The {label} tree holds {count} SRAM clock buffers, {mw(value)} mW.\n")
        table.append(["total", mw(sums[0]), f"{sums[1]:,}", mw(sums[2]), f"{sums[3]:,}", mw(sums[4]), str(sums[5]),
                      mw(sums[6]), mw(sums[0] + sums[2] + sums[4] + sums[6]), ""])
        text.append(f"\n{clock}\n")
        text.append(render(table, header, right=set(range(1, 9))))
        text.append("".join(notes))

    # SRAMs
    header = ["SRAM", "master", "internal mW", "switching mW", "leakage mW", "total mW"]
    tsv["srams"] = [["instance", "master", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]]
    table = []
    for name, master, values in sorted(result["macros"], key=lambda item: -item[2][3]):
        table.append([name, master] + [mw(value) for value in values])
        tsv["srams"].append([name, master] + [f"{value * 1e3:.6f}" for value in values])
    text.append("\nSRAMs\n")
    text.append(render(table, header, right={2, 3, 4, 5}))

    # Register groups
    header = ["register group", "flops", "flops mW", "logic mW"]
    ranked = sorted(result["groups"].items(), key=lambda item: (-item[1][1] - item[1][2], item[0]))
    tsv["groups"] = [["group", "unit", "flops", "flops_mw", "logic_mw"]]
    for group, (count, flops, logic) in ranked:
        tsv["groups"].append([group, area.unit_of(group), str(count), f"{flops * 1e3:.6f}", f"{logic * 1e3:.6f}"])
    table = [[group, f"{count:,}", mw(flops), mw(logic)] for group, (count, flops, logic) in ranked[:top]]
    text.append(f"\nTop {top} register groups by the power of their flops and of the logic that feeds them\n")
    text.append(render(table, header))

    text.append("\n")
    for item in check.get("items", []):
        text.append(f"power check {item.get('status')}: {item.get('name')}: {item.get('text')}\n")
    for note in check.get("notes", []):
        text.append(f"power check note: {note}\n")
    for label, path in sources:
        text.append(f"{label} {path}\n")
    text.append(f"breakdown {table_sum:.4f} mW, sign-off power_mw {figures['power_mw']:.4f} mW, "
                f"within {TOLERANCE_MW} mW\n")
    if result["broken"]:
        text.append(f"loops broken in the fan-out walk: {result['broken']}\n")
    text.append(f"power breakdown: {seconds:.0f} s\n")
    return "".join(text), tsv


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="the sign-off run's power/instances.tsv")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock port to trace")
    parser.add_argument("--out", required=True, help="folder for the TSV files and the tables")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    start = time.time()
    try:
        rows = read_table(args.table)
        report_json, check, figures = read_report(args.report)
        lefs = area.read_lefs(args.lef)
        classify_masters(rows, lefs)
        check_layout(report_json, args.def_file)
        components = area.read_components(args.def_file)
        netlist = area.Netlist(args.netlist)
        match_instances(rows, netlist, components)
        result = analyse(rows, netlist, components, lefs, args.clock)
        table_sum = check_totals(rows, figures, result)
    except (Failure, OSError, ValueError) as error:
        print(f"power_breakdown: FAIL {error}", file=sys.stderr)
        return 1
    sources = [("power table", args.table), ("netlist", args.netlist), ("layout", args.def_file)]
    text, tsv = report(result, figures, check, table_sum, args.top, sources, time.time() - start)
    os.makedirs(args.out, exist_ok=True)
    for name, table in tsv.items():
        with open(os.path.join(args.out, f"{name}.tsv"), "w") as handle:
            handle.write("".join("\t".join(row) + "\n" for row in table))
    with open(os.path.join(args.out, "power.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
