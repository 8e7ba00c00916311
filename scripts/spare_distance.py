#!/usr/bin/env python3
import argparse
import bisect
import collections
import math
import re
import sys

# SPARE CELLS
# Names are spare_<group>_<kind>_<index>, with group c<NN> for a cluster and k<C>_<NN> for a group
# in a macro channel. The master of each kind is held to its kit cell, so that a renamed or
# resized cell cannot count for a kind that it is not.
SPARE_NAME = re.compile(r"^spare_(c\d+|k\d+_\d+)_([a-z0-9]+)_(\d+)$")
KIND_MASTER = {
    "nand2": r"sg13g2_nand2_\d+", "nor2": r"sg13g2_nor2_\d+", "inv": r"sg13g2_inv_\d+",
    "and2": r"sg13g2_and2_\d+", "or2": r"sg13g2_or2_\d+", "xor2": r"sg13g2_xor2_\d+",
    "mux2": r"sg13g2_mux2_\d+", "aoi21": r"sg13g2_a21oi_\d+", "oai21": r"sg13g2_o21ai_\d+",
    "buf": r"sg13g2_buf_\d+", "delay": r"sg13g2_dlygate\w+", "flop": r"sg13g2_sdf\w+",
    "tiehi": r"sg13g2_tiehi", "tielo": r"sg13g2_tielo",
}
CLASSES = [
    ("gate", ["nand2", "nor2", "inv", "and2", "or2", "xor2", "mux2", "aoi21", "oai21"]),
    ("buffer", ["buf"]),
    ("delay", ["delay"]),
    ("flop", ["flop"]),
]
# Flops and latches; clock gates and delay cells are no registers.
REGISTER_MASTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
BANK_MASTER = re.compile(r"^RM_IHPSG13_1P_512x64_")
ROTATED = {"E", "W", "FE", "FW"}
PLACE = re.compile(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class Failure(Exception):
    pass


def read_lefs(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise Failure(f"no cell sizes in {' '.join(paths)}")
    return sizes


# DEF COMPONENTS
def read_def(path):
    units = None
    components = {}
    declared = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        if units is None or declared is None:
            raise Failure(f"{path}: no UNITS or no COMPONENTS section")
        statement = ""
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise Failure(f"{path}: cannot parse component line: {line.strip()}")
            place = PLACE.search(statement)
            if place is None:
                raise Failure(f"{path}: component {words[1]} has no place")
            x, y, orient = place.groups()
            components[re.sub(r"\\(.)", r"\1", words[1])] = (words[2], (int(x) / units, int(y) / units, orient))
            statement = ""
        else:
            raise Failure(f"{path}: no END COMPONENTS")
    if len(components) != declared:
        raise Failure(f"{path}: {len(components)} components read, the header says {declared}")
    return components


def box(master, place, sizes):
    if master not in sizes:
        raise Failure(f"master {master} has no size in the LEF files")
    width, height = sizes[master]
    if place[2] in ROTATED:
        width, height = height, width
    return place[0], place[1], place[0] + width, place[1] + height


def centre(master, place, sizes):
    x1, y1, x2, y2 = box(master, place, sizes)
    return (x1 + x2) / 2, (y1 + y2) / 2


# MACRO CHANNELS
# The banks of each stack, from the south, are pairs facing each other across a channel; a
# channel spans the stack's width plus the halo at the open end.
def channels(components, sizes, halo):
    banks = [box(master, place, sizes) for master, place in components.values() if BANK_MASTER.match(master)]
    if len(banks) != 8:
        raise Failure(f"{len(banks)} 512x64 SRAMs found, not 8")
    middle = (min(bank[0] for bank in banks) + max(bank[2] for bank in banks)) / 2
    areas = []
    for side, letter in (("west", "W"), ("east", "E")):
        stack = sorted((bank for bank in banks if ((bank[0] + bank[2]) / 2 < middle) == (side == "west")),
                       key=lambda bank: bank[1])
        if len(stack) != 4:
            raise Failure(f"the {side} stack holds {len(stack)} 512x64 SRAMs, not 4")
        x1 = min(bank[0] for bank in stack) - halo
        x2 = max(bank[2] for bank in stack) + halo
        for pair in (0, 1):
            y1, y2 = stack[2 * pair][3], stack[2 * pair + 1][1]
            if y2 <= y1:
                raise Failure(f"the banks of pair {letter}{pair} do not face each other across a channel")
            areas.append((f"{letter}{pair}", x1, y1, x2, y2))
    return areas


# NEAREST SPARE
class Points:
    def __init__(self, points):
        self.points = sorted(points)
        self.xs = [point[0] for point in self.points]

    def nearest(self, x, y):
        best = math.inf
        start = bisect.bisect_left(self.xs, x)
        for step in (1, -1):
            index = start if step == 1 else start - 1
            while 0 <= index < len(self.points):
                px, py = self.points[index]
                if abs(px - x) >= best:
                    break
                best = min(best, math.hypot(px - x, py - y))
                index += step
        return best


def measure(components, sizes, halo):
    spares = {kind: [] for kind in KIND_MASTER}
    spare_area = {kind: 0.0 for kind in KIND_MASTER}
    groups = set()
    registers = []
    for name, (master, place) in components.items():
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match or match.group(2) not in KIND_MASTER:
                raise Failure(f"cannot parse the spare name {name}")
            group, kind = match.group(1), match.group(2)
            if not re.fullmatch(KIND_MASTER[kind], master):
                raise Failure(f"spare {name} is {master}, which is no {kind}")
            spares[kind].append(centre(master, place, sizes))
            width, height = sizes[master]
            spare_area[kind] += width * height
            groups.add(group)
        elif REGISTER_MASTER.match(master):
            registers.append((name, centre(master, place, sizes)))
    if not registers:
        raise Failure("no register found")
    missing = [kind for kind, points in spares.items() if not points]
    if missing:
        raise Failure(f"no spare of kind {', '.join(missing)}")

    areas = channels(components, sizes, halo)
    nearest = {label: Points([point for kind in kinds for point in spares[kind]]) for label, kinds in CLASSES}
    rows = []
    for name, (x, y) in registers:
        inside = next((label for label, x1, y1, x2, y2 in areas if x1 <= x < x2 and y1 <= y < y2), None)
        rows.append((name, inside, {label: points.nearest(x, y) for label, points in nearest.items()}))
    return spares, spare_area, groups, areas, rows


# REPORT
def render(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[column]) if column in (0, 3) else str(cell).rjust(widths[column])
                       for column, cell in enumerate(row)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def summary(rows, figure, text):
    table = []
    failures = []
    for label, _ in CLASSES:
        worst, where = max((distances[label], name) for name, _, distances in rows)
        over = [(distances[label], name, channel or "outside the channels") for name, channel, distances in rows
                if distances[label] > figure(label, channel)]
        table.append([label, f"{len(rows):,}", f"{worst:.1f}", where, text(label), f"{len(over):,}"])
        if over:
            places = collections.Counter(place for _, _, place in over)
            distance, name, _ = max(over)
            failures.append(f"{len(over)} registers lie further than {text(label)} um from a spare {label} ("
                            + ", ".join(f"{place} {count}" for place, count in sorted(places.items()))
                            + f"), the worst {name} at {distance:.1f} um")
    return table, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--halo", type=float, required=True, help="the macros' halo in um")
    parser.add_argument("--reach", type=float, required=True, help="um from every register to each kind class")
    parser.add_argument("--flop-reach-channel", type=float, required=True,
                        help="um from a register in a macro channel to a spare flop")
    args = parser.parse_args()

    try:
        sizes = read_lefs(args.lef)
        components = read_def(args.def_file)
        spares, spare_area, groups, areas, rows = measure(components, sizes, args.halo)
    except (Failure, OSError, ValueError) as error:
        print(f"spare_distance: FAIL {error}", file=sys.stderr)
        return 1

    header = ["class", "registers", "worst um", "register", "figure um", "over"]

    def figure(label, channel):
        return args.flop_reach_channel if label == "flop" and channel else args.reach

    def text(label):
        if label == "flop":
            return f"{args.reach:g} (in the channels {args.flop_reach_channel:g})"
        return f"{args.reach:g}"
    table, failures = summary(rows, figure, text)
    print(f"Distance from each register to the nearest spare of each class, {args.def_file}")
    print(render(table, header))

    inside = [row for row in rows if row[1]]
    if inside:
        table, _ = summary(inside, figure, lambda label: f"{figure(label, True):g}")
        counts = ", ".join(f"{label} {sum(1 for row in inside if row[1] == label):,}" for label, *_ in areas)
        print(f"Registers in the macro channels ({counts})")
        print(render(table, header))
    else:
        failures.append("no register lies in a macro channel")

    clusters = sum(1 for group in groups if group.startswith("c"))
    table = [[kind, f"{len(points):,}", f"{spare_area[kind]:,.1f}"] for kind, points in spares.items()]
    table.append(["total", f"{sum(len(points) for points in spares.values()):,}", f"{sum(spare_area.values()):,.1f}"])
    print(f"Spare cells by kind, {clusters} clusters and {len(groups) - clusters} channel groups")
    print(render(table, ["kind", "cells", "area um2"]))

    if failures:
        for failure in failures:
            print(f"spare_distance: FAIL {failure}", file=sys.stderr)
        return 1
    print("spare_distance: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
